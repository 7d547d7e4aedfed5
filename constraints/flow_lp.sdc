#==============================================================================
# flow_lp.sdc  Power-recovered base, layout constraints after the tree
#==============================================================================

set sic_mode flow
source [file join [file dirname [info script]] batangas_sic.sdc]

# The recovered base gates each scan output with test_mode in the stitch,
# as the 133 MHz grade does. test_mode is a constant in every sign-off mode,
# but this layout mode leaves it free, and its path through the gate of the
# pclk chain to scan_out[7] would be bounded as a clk to pclk crossing. It
# never toggles in operation, so the layout does not time it. Left timed, it
# missed by 0.275 ns after the tree and stopped power recovery, which keeps
# every endpoint's slack.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[7]}]
