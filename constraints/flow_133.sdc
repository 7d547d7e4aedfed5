#==============================================================================
# flow_133.sdc  133 MHz grade, layout constraints at 7.5 ns
#==============================================================================

set sic_mode        flow
set sic_core_period 7.5
source [file join [file dirname [info script]] batangas_sic.sdc]

# The grade gates each scan output with test_mode in the stitch. test_mode
# is a constant in every sign-off mode, but this layout mode leaves it free,
# and its path through the gate of the pclk chain to scan_out[7] would be
# bounded as a clk to pclk crossing. It never toggles in operation, so the
# layout does not time it.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[7]}]
