#==============================================================================
# timing_classes.tcl    Violating endpoints of one mode and corner
#==============================================================================

set corner $::env(SIC_CORNER)
set corner_names [dict create slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner sram_corner
set check $::env(SIC_CHECK)
set path_delay [dict get {setup max hold min} $check]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${corner}_$sram_corner.lib
}
read_db $::env(SIC_ODB)

# A stage before the final one has no SPEF and is timed with the router's
# or the placer's estimates, as SIC_PARASITICS names them.
set spef [expr {[info exists ::env(SIC_SPEF)] ? $::env(SIC_SPEF) : ""}]
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set parasitics $::env(SIC_PARASITICS)
    if {$parasitics eq "global_routing"} {
        global_route -start_incremental
        global_route -end_incremental
    }
    estimate_parasitics -$parasitics
} else {
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]
set mode $::sic_mode

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The spare cells' outputs are open and unused ports have no net, so those
# drivers carry no parasitics. Any other bare driver means that the SPEF
# does not belong to this layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "TIMING CLASSES FAIL: no parasitic annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name] || $name eq ""} {
        continue
    }
    if {[string first / $name] >= 0} {
        if {![string match spare_* $name]} {
            incr bare
        }
    } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]] > 0} {
        incr bare
    }
}
if {$bare > 0 || $partial > 0} {
    error "TIMING CLASSES FAIL: $bare drivers without and $partial with partial parasitics"
}

#------------------------------------------------------------------------------
# Violating endpoints
#------------------------------------------------------------------------------

# One path per endpoint in each path group. An endpoint in several groups
# keeps its worst.
# With SIC_SLACK_MAX above 0 the table lists every endpoint under that
# slack instead, to show the margin of each class where none fails; the
# header then counts the listed endpoints.
set slack_max [expr {[info exists ::env(SIC_SLACK_MAX)] && $::env(SIC_SLACK_MAX) ne "" ? $::env(SIC_SLACK_MAX) : 0}]
set limit 500000
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $slack_max]
if {[llength $path_ends] >= $limit} {
    error "TIMING CLASSES FAIL: $limit paths or more, the list may be cut"
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_property $pin instance] ref_name]
}

proc worst_path {args} {
    set slacks [lmap path_end [find_timing_paths {*}$args] {list [get_property $path_end slack] $path_end}]
    return [lindex [lsort -real -index 0 $slacks] 0 1]
}

proc clock_of {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

set worst [dict create]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack >= $slack_max} {
        continue
    }
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
        continue
    }
    set startpoint [get_property $path_end startpoint]
    dict set worst $name [list $slack [get_full_name $startpoint] $name [cell_of $startpoint] [cell_of $endpoint] \
        [clock_of [get_property $path_end startpoint_clock]] [clock_of [get_property $path_end endpoint_clock]]]
}
set rows [lsort -real -index 0 [dict values $worst]]

# The table must hold every violating endpoint that the timer counts.
set count [sta::endpoint_violation_count $path_delay]
set total [total_negative_slack -$path_delay]
set sum 0.0
foreach row $rows {
    set sum [expr {$sum + [lindex $row 0]}]
}
if {$slack_max > 0} {
    if {$count > 0 && [lindex $rows 0 0] >= 0} {
        error "TIMING CLASSES FAIL: the timer counts $count violations, the margin table none"
    }
    set count [llength $rows]
    set total $sum
}
if {[llength $rows] != $count || abs($sum - $total) > 0.001} {
    error [format "TIMING CLASSES FAIL: %d endpoints with %.4f ns listed, the timer counts %d with %.4f ns" \
        [llength $rows] $sum $count $total]
}

set period [get_property [get_clocks clk] period]
set table [open $::env(SIC_CLASSES_OUT) w]
puts $table [format "# mode %s corner %s check %s period %.3f endpoints %d worst %.4f total %.4f" \
    $mode $corner $check $period $count [worst_slack -$path_delay] $total]
puts $table "# slack startpoint endpoint start_cell end_cell start_clock end_clock"
# Six decimals, so that a violation of less than 0.05 ps keeps its sign.
foreach row $rows {
    puts $table [format "%.6f %s %s %s %s %s %s" {*}$row]
}
close $table
puts [format "  classes %-8s %-5s %-5s clk %.3f ns  WNS %8.3f ns  TNS %10.3f ns  %d endpoints" \
    $mode $corner $check $period [worst_slack -$path_delay] $total $count]

#------------------------------------------------------------------------------
# Bank SRAM pins
#------------------------------------------------------------------------------

# Worst slack into each class of input pin of every bank, and of the read
# path from its DOUT, with the clock-to-DOUT arc of that path. A class
# with no timed path must be tied off.
if {[info exists ::env(SIC_BANKS_OUT)] && $::env(SIC_BANKS_OUT) ne ""} {
    set classes {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM}
    set edge [dict get {max arrival_max_rise min arrival_min_rise} $path_delay]
    set banks [open $::env(SIC_BANKS_OUT) w]
    puts $banks "# mode $mode corner $corner check $check"
    puts $banks "# bank pins slack startpoint endpoint clock_to_dout"
    set bank_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
    foreach bank [lsort -dictionary [lmap cell $bank_cells {get_full_name $cell}]] {
        if {![regexp {g_bank\[(\d+)\]} $bank -> index]} {
            error "TIMING CLASSES FAIL: bank SRAM $bank has no bank index"
        }
        set cell [get_cells $bank]
        set class_pins [dict create]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {^(A_[A-Z]+)(\[|$)} [get_name $pin] -> class] && $class in $classes} {
                dict lappend class_pins $class $pin
            }
        }
        foreach class $classes {
            set pins [dict get $class_pins $class]
            set path_end [worst_path -path_delay $path_delay -to $pins]
            if {$path_end ne ""} {
                puts $banks [format "%s %s %.4f %s %s -" $index $class [get_property $path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
                continue
            }
            foreach pin $pins {
                set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $drivers] != 1 || ![string match sg13g2_tie* [cell_of [lindex $drivers 0]]]} {
                    error "TIMING CLASSES FAIL: [get_full_name $pin] has no timed path and is not tied"
                }
            }
            puts $banks "$index $class tied - - -"
        }

        set path_end [worst_path -path_delay $path_delay -from $cell]
        if {$path_end eq "" || ![string match */A_DOUT* [get_full_name [get_property $path_end startpoint]]]} {
            error "TIMING CLASSES FAIL: no read path from $bank"
        }
        set dout [lindex [get_property $path_end points] 0]
        set arc [expr {[get_property $dout arrival] - [get_property [get_pins $bank/A_CLK] $edge]}]
        puts $banks [format "%s A_DOUT %.4f %s %s %.4f" $index [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $arc]
    }
    close $banks
}

#------------------------------------------------------------------------------
# Worst path
#------------------------------------------------------------------------------

report_checks -path_delay $path_delay -format full_clock_expanded -digits 3
