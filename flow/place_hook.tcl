#==============================================================================
# place_hook.tcl    Scan stitch and spare cells after first placement
#==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
