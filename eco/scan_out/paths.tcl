#==============================================================================
# paths.tcl    Scan output paths of one mode and corner
#==============================================================================

# Setup and hold slack and the latest arrival at each scan output, in the
# test modes, before and after the scan output fix. One corner a session.
#
# Environment: SIC_ODB, SIC_SPEF, SIC_CORNER (slow or fast), SIC_SDC (the
# mode's SDC), SIC_LABEL (a name for the layout), SIC_TABLE (rows appended)

set corner $::env(SIC_CORNER)
set corner_names [dict create slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${corner}_$sram_corner.lib
}
read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

set mode [file rootname [file tail $::env(SIC_SDC)]]
set table [open $::env(SIC_TABLE) a]
foreach n {0 1 2 3 4 5 6 7} {
    set port [get_ports "scan_out\[$n\]"]
    set setup_path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set hold_path  [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$setup_path eq "" || $hold_path eq ""} {
        puts "SCAN OUT PATHS FAIL: scan_out\[$n\] has no timed path in $mode at $corner"
        exit 1
    }
    set line [format "%-8s %-7s %-5s scan_out\[%d\]  setup %8.3f ns  hold %7.3f ns  arrival %7.3f ns" \
        $::env(SIC_LABEL) $mode $corner $n [get_property $setup_path slack] [get_property $hold_path slack] \
        [get_property $setup_path arrival]]
    puts $line
    puts $table $line
}
close $table
report_checks -to [get_ports {scan_out[0]}] -path_delay max -format full_clock_expanded
report_checks -to [get_ports {scan_out[0]}] -path_delay min -format full_clock_expanded
