#==============================================================================
# shift_133.sdc  133 MHz grade, shift mode on the 40 ns scan clock
#==============================================================================

set sic_mode shift
source [file join [file dirname [info script]] batangas_sic.sdc]
