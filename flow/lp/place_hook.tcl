#==============================================================================
# place_hook.tcl    Recovered base's scan stitch, scan output gates, spares
#==============================================================================

# As the 133 MHz grade's: the scan outputs are gated by test_mode in the
# stitch, and the spare cells are released 1.1's.
set flow_dir [file join [file dirname [info script]] ..]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir grade_133 scan_out_gates.tcl]
source [file join $flow_dir spare_cells.tcl]
