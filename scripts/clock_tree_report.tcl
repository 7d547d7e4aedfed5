#==============================================================================
# clock_tree_report.tcl    clk insertion delay and skew against limits
#==============================================================================

set latency_limit 2.7
set skew_limit    0.6
if {[info exists ::env(SIC_SKEW_LIMIT)] && $::env(SIC_SKEW_LIMIT) ne ""} {
    set skew_limit $::env(SIC_SKEW_LIMIT)
    if {![string is double -strict $skew_limit]} {
        puts "CLOCK TREE FAIL: skew limit $skew_limit is not a number"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(SIC_CORNER)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# One corner a session, so that every arrival is that corner's own
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${sram}_$sram_corner($corner).lib
}
read_db $::env(SIC_ODB)

set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

# The SDC's 5% derates stay on: the skew limit holds the latest late against
# the earliest early arrival, as the clock tree's budget counts it.

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

if {[info exists ::env(SIC_SPEF)] && $::env(SIC_SPEF) ne ""} {
    read_spef $::env(SIC_SPEF)
    set parasitics "SPEF"
} else {
    source $platform/setRC.tcl
    set parasitics $::env(SIC_PARASITICS)
    if {$parasitics eq "global_routing"} {
        global_route -start_incremental
        global_route -end_incremental
    }
    estimate_parasitics -$parasitics
}

#------------------------------------------------------------------------------
# Tree walk from the clk port
#------------------------------------------------------------------------------

set block [ord::get_db_block]

proc output_net {inst} {
    set outputs {}
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {[llength $outputs] == 1 && $inputs == 1} {
        return [lindex $outputs 0]
    }
    return NULL
}

# Each sink keeps the clock gates above it, root first, and whether it
# hangs below a designed DOUT skew buffer (dout_skew*).
set sinks {}
set others {}
set gates {}
set skew_buffers {}
set pending [list [list [[$block findBTerm clk] getNet] {} 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net above delayed
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin_name "$name/[[$iterm getMTerm] getName]"
        set gated_clock [$inst findITerm GCLK]
        if {$gated_clock ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $name
                lappend pending [list [$gated_clock getNet] [concat $above [list $name]] $delayed]
            } else {
                lappend others $pin_name
            }
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            puts "pin $pin_name matches [llength $pin] pins"
            exit 1
        }
        if {[get_property $pin is_register_clock]} {
            lappend sinks [list $pin_name $above $delayed]
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            if {[string match dout_skew* $name]} {
                lappend skew_buffers $name
                lappend pending [list $next $above 1]
            } else {
                lappend pending [list $next $above $delayed]
            }
        } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            lappend others $pin_name
        }
    }
}

#------------------------------------------------------------------------------
# Arrivals
#------------------------------------------------------------------------------

proc spread {pins} {
    set earliest 1e9
    set latest -1e9
    set early_pin ""
    set late_pin ""
    foreach pin $pins {
        lassign $::arrival($pin) early late
        if {$early < $earliest} {
            set earliest $early
            set early_pin $pin
        }
        if {$late > $latest} {
            set latest $late
            set late_pin $pin
        }
    }
    return [list $earliest $latest $early_pin $late_pin]
}

set unit_gates {}
set unit_sinks(root) {}
set srams 0
set unknown 0
set undelayed {}
foreach sink $sinks {
    lassign $sink pin_name above delayed
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        incr unknown
        puts "no arrival at $pin_name"
        continue
    }
    set arrival($pin_name) [list $early $late]
    if {[string match */A_CLK $pin_name]} {
        incr srams
    }
    if {!$delayed} {
        lappend undelayed $pin_name
    }
    set unit root
    foreach gate $above {
        if {[string match *u_cg_* $gate]} {
            set unit $gate
            break
        }
    }
    if {![info exists unit_sinks($unit)]} {
        lappend unit_gates $unit
        set unit_sinks($unit) {}
    }
    lappend unit_sinks($unit) $pin_name
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

puts ""
puts "clk tree, $corner corner, $parasitics parasitics, SDC derates"
puts [format "  %d sinks (%d SRAM clock pins), %d clock gates, %d other loads" \
    [array size arrival] $srams [llength $gates] [llength $others]]
puts [format "  %d DOUT skew buffers with %d register clock pins below them" \
    [llength $skew_buffers] [expr {[array size arrival] - [llength $undelayed]}]]
foreach pin [lrange $others 0 9] {
    puts "  other load: $pin"
}

puts ""
puts [format "  %-44s %6s %8s %8s %8s" "unit gate subtree" sinks earliest latest skew]
foreach unit [concat root [lsort $unit_gates]] {
    if {[llength $unit_sinks($unit)] == 0} {
        continue
    }
    lassign [spread $unit_sinks($unit)] earliest latest
    set flag ""
    if {$latest - $earliest > $skew_limit} {
        set flag "  over $skew_limit"
    }
    puts [format "  %-44s %6d %8.3f %8.3f %8.3f%s" [string map {\\ ""} $unit] [llength $unit_sinks($unit)] \
        $earliest $latest [expr {$latest - $earliest}] $flag]
}

lassign [spread [array names arrival]] earliest latest early_pin late_pin
set skew [expr {$latest - $earliest}]
puts ""
puts [format "  earliest early %6.3f ns at %s" $earliest [string map {\\ ""} $early_pin]]
puts [format "  latest late    %6.3f ns at %s" $latest [string map {\\ ""} $late_pin]]

# The limit counts the designed skew, so it holds the skew over every sink.
# The skew without the DOUT branches is the tree's own and is only reported.
set tree_skew 0.0
if {[llength $undelayed] > 0} {
    lassign [spread $undelayed] tree_earliest tree_latest tree_early_pin tree_late_pin
    set tree_skew [expr {$tree_latest - $tree_earliest}]
}
puts ""
puts [format "  %-34s %6s %8s %8s %8s" "skew" sinks earliest latest skew]
puts [format "  %-34s %6d %8.3f %8.3f %8.3f" "every sink" [array size arrival] $earliest $latest $skew]
if {[llength $undelayed] > 0} {
    puts [format "  %-34s %6d %8.3f %8.3f %8.3f" "without the DOUT branches" [llength $undelayed] \
        $tree_earliest $tree_latest $tree_skew]
}
puts ""

set faults {}
if {[array size arrival] == 0 || $unknown > 0} {
    lappend faults "$unknown sinks without an arrival"
}
if {[llength $undelayed] == 0} {
    lappend faults "no sink outside the DOUT branches"
}
if {$latest > $latency_limit} {
    lappend faults [format "insertion delay %.3f ns over %.1f ns" $latest $latency_limit]
}
if {$skew > $skew_limit} {
    lappend faults [format "skew %.3f ns over %g ns" $skew $skew_limit]
}
set summary [format "%s: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %g), %d sinks" \
    $corner $latest $latency_limit $skew $skew_limit [array size arrival]]
append summary [format ", skew without the DOUT branches %.3f ns" $tree_skew]
if {[llength $faults] > 0} {
    puts "CLOCK TREE FAIL $summary: [join $faults {, }]"
    exit 1
}
puts "CLOCK TREE PASS $summary"
