#==============================================================================
# capture_133.sdc  133 MHz grade, capture mode on the 40 ns scan clock
#==============================================================================

set sic_mode capture
source [file join [file dirname [info script]] batangas_sic.sdc]
