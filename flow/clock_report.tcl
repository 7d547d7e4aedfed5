#==============================================================================
# clock_report.tcl    Clock tree, SRAM input hold and timing
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(SIC_ODB)

# The port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(SIC_PARASITICS) eq "extracted"} {
    # The routed layout's SPEF, as extracted for each corner
    read_spef -corner slow $::env(SIC_SPEF_SLOW)
    read_spef -corner fast $::env(SIC_SPEF_FAST)
} else {
    if {$::env(SIC_PARASITICS) eq "global_routing"} {
        global_route -start_incremental
        global_route -end_incremental
    }
    estimate_parasitics -$::env(SIC_PARASITICS)
}

set stage $::env(SIC_PARASITICS)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The latency range runs from the earliest early to the latest late arrival
# at a register or SRAM clock pin, derates included. The path skew is the
# largest between two ends of one path, with uncertainty and CRPR.
set summary {}
foreach corner {slow fast} {
    with_output_to_variable latency {report_clock_latency -clock clk -corner $corner -digits 3}
    with_output_to_variable skew {report_clock_skew -clock clk -corner $corner -digits 3}
    puts "\nclk latency, $corner corner\n$latency\nclk skew, $corner corner\n$skew"
    regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $latency -> earliest latest
    regexp {([-0-9.]+)\s+setup skew} $skew -> path_skew
    lappend summary [format "  %-14s %-5s clk latency %6.3f to %6.3f ns  spread %6.3f ns  path skew %6.3f ns" \
        $stage $corner $earliest $latest [expr {$latest - $earliest}] $path_skew]
}

#------------------------------------------------------------------------------
# Gate subtrees
#------------------------------------------------------------------------------

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks the tree below a net and fills the subtree record: sinks with their
# depth in cells, and buffer counts by cell.
proc walk_subtree {net depth record_name} {
    upvar 1 $record_name record
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || [is_repeater $inst]} {
            if {[is_repeater $inst]} {
                dict incr record buffers
                dict incr record cells,[[$inst getMaster] getName]
            } else {
                dict incr record gates
            }
            set below [output_net $inst]
            if {$below ne "NULL"} {
                walk_subtree $below [expr {$depth + 1}] record
            }
        } else {
            dict lappend record sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
        }
    }
}

# Early and late arrival of the rising clock edge at one pin and corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Subtrees below each unit gate, and below the root for the ungated
# registers. Depth counts the cells from the clock port.
set subtrees {}
set level [list [list [[$block findBTerm clk] getNet] 0 ""]]
set ungated [dict create buffers 0 gates 0 sinks {}]
while {[llength $level] > 0} {
    set next {}
    foreach item $level {
        lassign $item net depth above
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                set record [dict create buffers 0 gates 1 sinks {} depth [expr {$depth + 1}] above $above]
                walk_subtree [output_net $inst] [expr {$depth + 1}] record
                lappend subtrees [list [$inst getName] $record]
            } elseif {[is_repeater $inst]} {
                dict incr ungated buffers
                lappend next [list [output_net $inst] [expr {$depth + 1}] "$above [[$inst getMaster] getName]"]
            } else {
                dict lappend ungated sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
            }
        }
    }
    set level $next
}
lappend subtrees [list "(ungated, from the root)" $ungated]

set slew_limit 0.150
set worst_slew 0.0
set slew_misses 0
foreach corner {slow fast} {
    puts "\nGate subtrees, $corner corner (late arrival; slew is the worse corner's)"
    puts [format "  %-34s %5s %5s %6s %15s %7s %7s %7s %7s" \
        subtree sinks bufs levels "gate latency" earliest latest spread "slew ps"]
    set all_early 1e9
    set all_late -1e9
    foreach subtree $subtrees {
        lassign $subtree name record
        set sinks [dict get $record sinks]
        if {[llength $sinks] == 0} {
            continue
        }
        set first 1e9
        set last -1e9
        set shallow 1000
        set deep 0
        set slew 0.0
        foreach sink $sinks {
            lassign $sink pin depth
            lassign [clock_arrival $pin $corner] early late
            set first [expr {min($first, $late)}]
            set last  [expr {max($last, $late)}]
            set all_early [expr {min($all_early, $early)}]
            set all_late  [expr {max($all_late, $late)}]
            set shallow [expr {min($shallow, $depth)}]
            set deep    [expr {max($deep, $depth)}]
            if {$corner eq "slow"} {
                set pin_slew [get_property [get_pins $pin] slew_max_rise]
                set slew [expr {max($slew, $pin_slew)}]
                if {$pin_slew > $slew_limit} {
                    incr slew_misses
                }
            }
        }
        set gate_latency ""
        if {[dict exists $record depth]} {
            set gate_latency [format "%.3f" [lindex [clock_arrival "$name/CLK" $corner] 1]]
        }
        set slew_text ""
        if {$corner eq "slow"} {
            set slew_text [format "%.0f" [expr {$slew * 1000}]]
            set worst_slew [expr {max($worst_slew, $slew)}]
        }
        puts [format "  %-34s %5d %5d %6s %15s %7.3f %7.3f %7.3f %7s" \
            [string range $name 0 33] [llength $sinks] [dict get $record buffers] "$shallow-$deep" \
            $gate_latency $first $last [expr {$last - $first}] $slew_text]
    }
    lappend summary [format "  %-14s %-5s sinks: earliest early %6.3f, latest late %6.3f ns" \
        $stage $corner $all_early $all_late]
}
lappend summary [format "  %-14s       clock pin slew at slow: worst %.0f ps, %d pins over %.0f ps" \
    $stage [expr {$worst_slew * 1000}] $slew_misses [expr {$slew_limit * 1000}]]

# Cells of the clock network, by kind.
set cells [dict create]
foreach subtree $subtrees {
    dict for {key count} [lindex $subtree 1] {
        if {[string match cells,* $key]} {
            dict incr cells [string range $key 6 end] $count
        }
    }
}
set cell_text {}
foreach cell [lsort [dict keys $cells]] {
    lappend cell_text "$cell [dict get $cells $cell]"
}
lappend summary [format "  %-14s       clk buffers: %s" $stage [join $cell_text ", "]]

#------------------------------------------------------------------------------
# SRAM inputs
#------------------------------------------------------------------------------

# Worst hold and setup slack into each class of SRAM input pin.
puts "\nSRAM inputs"
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp {^(A_[A-Z]+)} $pin_name -> class]} {
            dict lappend sram_pins $class [sta::find_pin "[$inst getName]/$pin_name"]
        }
    }
}
foreach class [lsort [dict keys $sram_pins]] {
    set pins [dict get $sram_pins $class]
    set line [format "  %-14s %-7s %4d pins" $stage $class [llength $pins]]
    set timed 0
    foreach corner {slow fast} {
        set hold_path  [find_timing_paths -path_delay min -corner $corner -to $pins]
        set setup_path [find_timing_paths -path_delay max -corner $corner -to $pins]
        if {[llength $hold_path] == 0 || [llength $setup_path] == 0} {
            continue
        }
        set timed 1
        append line [format "  %s hold %6.3f setup %6.3f" $corner \
            [get_property [lindex $hold_path 0] slack] [get_property [lindex $setup_path 0] slack]]
    }
    if {$timed} {
        lappend summary $line
    }
}

#------------------------------------------------------------------------------
# Worst endpoints
#------------------------------------------------------------------------------

foreach {check corner count} {max slow 30 min fast 10} {
    puts "\nWorst [expr {$check eq "max" ? "setup" : "hold"}] endpoints, $corner corner"
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
        puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

puts ""
puts [join $summary "\n"]
foreach corner {slow fast} {
    puts [format "  %-14s %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" \
        $stage $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
