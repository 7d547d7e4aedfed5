#==============================================================================
# func_133.sdc  133 MHz grade, functional mode at 7.5 ns
#==============================================================================

set sic_mode        func
set sic_core_period 7.5
source [file join [file dirname [info script]] batangas_sic.sdc]
