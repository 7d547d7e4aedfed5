#==============================================================================
# sdc_check.tcl    Slack of every port under one SDC and corner
#==============================================================================

set corner $::env(SIC_CORNER)
set corner_names [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner sram_corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${corner}_$sram_corner.lib
}

read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)

# Read as sign-off reads a mode: after the tree, clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

set times [open $::env(SIC_TIMES) w]
puts $times [join {item side slack} "\t"]

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

foreach side {max min} {
    puts $times [join [list wns $side [format %.5f [worst_slack -$side]]] "\t"]
    puts $times [join [list tns $side [format %.5f [total_negative_slack -$side]]] "\t"]
}

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------

# The worst path from each input and to each output, over its path groups.
# A port without a constrained path is written as none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    lappend ports $name [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
}

set count 0
foreach {name direction} [lsort -stride 2 -index 0 $ports] {
    foreach side {max min} {
        set worst none
        foreach end [find_timing_paths $direction [get_ports $name] -path_delay $side -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "none"} {
            set worst [format %.5f $worst]
            incr count
        }
        puts $times [join [list "port $name" $side $worst] "\t"]
    }
}
close $times

puts [format "%s %s: setup WNS %.4f ns, hold WNS %.4f ns, %d port paths" [file tail $::env(SIC_SDC)] $corner \
    [worst_slack -max] [worst_slack -min] $count]
