#==============================================================================
# cts_repair.tcl    Trunk rule, subtree balance and timing repair
#==============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree only once it is marked built. The SDC is
# read again for that, before the repair.
set ::clock_tree_built 1
source $::env(SIC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock network walk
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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register and macro clock pins below a clock net, through buffers and gates.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || [is_repeater $inst]} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend sinks {*}[clock_sinks $below]
            }
        } else {
            lappend sinks [pin_name $iterm]
        }
    }
    return $sinks
}

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# With both corners loaded, the latest arrival is the slow corner's late one.
proc latest_arrival {pins} {
    set latest -1.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

#------------------------------------------------------------------------------
# Clock delay padding
#------------------------------------------------------------------------------

set ::pad_cell  sg13g2_buf_2
set ::pad_limit 12
set ::pads      {}


# Puts buffers in front of a clock pin while the latest arrival of the
# measured sinks comes nearer the target, and takes back the one that
# overshoots.
proc pad_clock {pin measured target} {
    set added 0
    set before [latest_arrival $measured]
    while {$added < $::pad_limit && $before < $target} {
        set pad [insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $pin] \
            -location [pin_location $pin] -buffer_name clock_pad -net_name clock_pad]
        set pad_name [get_full_name $pad]
        estimate_parasitics -placement
        set after [latest_arrival $measured]
        if {abs($after - $target) >= abs($before - $target)} {
            remove_buffers [get_cells $pad_name]
            estimate_parasitics -placement
            break
        }
        lappend ::pads $pad_name
        set before $after
        incr added
    }
    return $added
}

#------------------------------------------------------------------------------
# SRAM clock pins
#------------------------------------------------------------------------------

# Each SRAM clock pin is brought to the mean arrival of the registers that
# capture its DOUT. They share the bank gate, so the read path keeps its CRPR. A
# pin that is late moves up a level where the net there has room under the
# fanout limit of 8.
set fanout_limit 8
set step_ns      0.05
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm A_CLK]
    set clock_pin [pin_name $clock_iterm]
    set registers {}
    foreach endpoint [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only] {
        set load [$block findITerm [get_full_name $endpoint]]
        if {$load ne "NULL" && [[$load getInst] findITerm CLK] ne "NULL"} {
            lappend registers "[[$load getInst] getName]/CLK"
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        error "cts_repair.tcl: no DOUT registers found for [$inst getName]"
    }
    set target [mean_arrival $registers]
    set start [latest_arrival [list $clock_pin]]

    set raised 0
    while {[latest_arrival [list $clock_pin]] > $target + $step_ns} {
        set driver NULL
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            break
        }
        set upper NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upper [$iterm getNet]
            }
        }
        if {$upper eq "NULL" || [llength [$upper getITerms]] > $fanout_limit} {
            break
        }
        $clock_iterm disconnect
        $clock_iterm connect $upper
        estimate_parasitics -placement
        incr raised
    }
    set padded [pad_clock $clock_pin [list $clock_pin] $target]
    puts [format "SRAM clock %-48s DOUT mean %.3f ns, pin %.3f -> %.3f ns, %d up, %d pads" \
        [$inst getName] $target $start [latest_arrival [list $clock_pin]] $raised $padded]
}

#------------------------------------------------------------------------------
# Spread register-level gates
#------------------------------------------------------------------------------

# A register-level gate drives its few registers without a tree, and the
# gate cell is the kit's weakest. Where the placer spreads them, as it put
# five writer registers 242 um apart (run 30), the clock slew at typical
# reached 202 ps against the 150 ps limit, and moving the gate does not help,
# because its load stays the same. Such a gate gets one buffer at the centre
# of its registers, ahead of the balance below, which then counts it. Spreads
# up to 100 um measured 130 ps at most on the placement estimate.
set spread_cell  sg13g2_buf_4
set spread_limit 100.0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set direct 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_clock_gate [$iterm getInst]] || [is_repeater [$iterm getInst]]} {
            set direct 0
        }
        lassign [pin_location [pin_name $iterm]] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$direct || [llength $xs] == 0} {
        continue
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$spread <= $spread_limit} {
        continue
    }
    set centre_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set centre_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    insert_buffer -buffer_cell $spread_cell -net [get_nets [$net getName]] \
        -location [list $centre_x $centre_y] -buffer_name clock_spread -net_name clock_spread
    puts [format "Register-level gate %s: %d registers over %.0f um, buffer at %.1f %.1f um" \
        [$inst getName] [llength $xs] $spread $centre_x $centre_y]
}
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Subtree balance
#------------------------------------------------------------------------------

# The tree builder balances within each gate's subtree but not across them.
# Each gate, and the register branch, gets buffers at its clock input until
# the latest sink below it meets the latest sink of the whole clock. Gates
# are taken from the root down, so a nested gate pads only what its parent
# left.
#
# SIC_PAD_REGISTER_GATES = 0, where a build gives it, pads only the unit and
# bank gates (SIC_UNIT_GATES) and the register branch, and leaves the
# register-level gates' branches to the tree builder, which balances the
# branches behind gates against the rest of their tree.
set ::pad_register_gates 1
set ::unit_gate_pattern *
if {[info exists ::env(SIC_PAD_REGISTER_GATES)] && $::env(SIC_PAD_REGISTER_GATES) eq "0"} {
    set ::pad_register_gates 0
    set ::unit_gate_pattern $::env(SIC_UNIT_GATES)
}
set clk_net [[$block findBTerm clk] getNet]
set latest [latest_arrival [clock_sinks $clk_net]]

set points {}
set level [list $clk_net]
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                if {$::pad_register_gates || [string match $::unit_gate_pattern [$inst getName]]} {
                    lappend points [list [pin_name $iterm] [output_net $inst]]
                }
                lappend next [output_net $inst]
            } elseif {[is_repeater $inst]} {
                if {[string match clk_branch_registers* [$inst getName]]} {
                    lappend points [list [pin_name $iterm] [output_net $inst]]
                }
                lappend next [output_net $inst]
            }
        }
    }
    set level $next
}

foreach point $points {
    lassign $point pin net
    set sinks [clock_sinks $net]
    if {[llength $sinks] == 0} {
        continue
    }
    set start [latest_arrival $sinks]
    set padded [pad_clock $pin $sinks $latest]
    if {$padded > 0} {
        puts [format "Clock pads %-44s latest %.3f -> %.3f ns against %.3f ns, %d pads" \
            $pin $start [latest_arrival $sinks] $latest $padded]
    }
}

if {[llength $::pads] > 0} {
    set_dont_touch [get_cells $::pads]
}
puts "Clock pads: [llength $::pads] $::pad_cell"

#------------------------------------------------------------------------------
# Trunk rule
#------------------------------------------------------------------------------

# Every clock net above the leaves gets double width and spacing.
proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_clock_gate $inst] || [is_repeater $inst])} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend nets {*}[clock_nets $below]
            }
        }
    }
    return $nets
}

if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width *2 -spacing *2
}
set trunk_nets 0
foreach port {clk pclk} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_clock_gate $inst] && ![is_repeater $inst]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "Clock trunk rule on $trunk_nets nets"

detailed_placement
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
