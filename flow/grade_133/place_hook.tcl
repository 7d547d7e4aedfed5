#==============================================================================
# place_hook.tcl    Grade's scan stitch, scan output gates, spares
#==============================================================================

set flow_dir [file join [file dirname [info script]] ..]
source [file join $flow_dir scan_stitch.tcl]
source [file join [file dirname [info script]] scan_out_gates.tcl]
source [file join $flow_dir spare_cells.tcl]
