#==============================================================================
# liberty_check.tcl    Port timing of the routed block at one corner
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

# ::clock_tree_built stays unset, so the port budgets name their clock and
# no reference pin. The budgets of the checked inputs are replaced below,
# and a budget with a reference pin can't be replaced.
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

set inputs  $::env(SIC_INPUTS)
set outputs $::env(SIC_OUTPUTS)
set slews   $::env(SIC_SLEWS)
set load    $::env(SIC_LOAD)

foreach {port clock} $inputs {
    set_input_delay 0.0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_load $load [get_ports $port]
}

#------------------------------------------------------------------------------
# Worst path of one arc
#------------------------------------------------------------------------------

proc worst_path {label args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        error "no single worst path for $label"
    }
    return [lindex $ends 0]
}

set times [open $::env(SIC_TIMES) w]
puts $times [join {kind port clock edge check slew load own endpoint} "\t"]

#------------------------------------------------------------------------------
# Inputs: setup and hold against the capture clock at the clock port
#------------------------------------------------------------------------------

# With no input delay the data leaves the port at the clock edge, so the
# setup the model should give is the arrival less the capture clock latency
# plus the register setup time, which is also the period less the slack and
# the uncertainty. Hold is the latency less the arrival plus the hold time.
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach {port clock} $inputs {
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set end [worst_path "$check $edge from $port" -${edge}_from [get_ports $port] \
                    -to [get_clocks $clock] -path_delay $side]
                set arrival [sta::time_sta_ui [$end data_arrival_time]]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin  [sta::time_sta_ui [$end margin]]
                if {$check eq "setup"} {
                    set value [expr {$arrival - $latency + $margin}]
                } else {
                    set value [expr {$latency - $arrival + $margin}]
                }
                puts [format "%-5s %-14s %-5s %-4s slew %.3f  slack %9.4f  arrival %8.4f  latency %8.4f  margin %8.4f  model %8.4f  %s" \
                    $check $port $clock $edge $slew [sta::time_sta_ui [$end slack]] $arrival $latency $margin $value \
                    [get_full_name [$end pin]]]
                puts $times [join [list input $port $clock $edge $check $slew 0 [format %.5f $value] \
                    [get_full_name [$end pin]]] "\t"]
            }
        }
    }
}

#------------------------------------------------------------------------------
# Outputs: clock to output
#------------------------------------------------------------------------------

# Timed with the derates, as the model's delay arcs carry them: the late
# arrival for the max arc and the early one for the min arc.
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach {port clock} $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                set end [worst_path "$side $edge from $clock to $port" -from [get_clocks $clock] \
                    -${edge}_to [get_ports $port] -path_delay $side]
                set value [sta::time_sta_ui [$end data_arrival_time]]
                set start [get_full_name [$end startpoint]]
                puts [format "%-5s %-14s %-5s %-4s slew %.3f  load %.4f  arrival %8.4f  %s" \
                    $side $port $clock $edge $slew $load $value $start]
                puts $times [join [list output $port $clock $edge $side $slew $load [format %.5f $value] $start] "\t"]
            }
        }
    }
}
close $times
