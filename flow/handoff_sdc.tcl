#==============================================================================
# handoff_sdc.tcl    Mode constraints with the port budgets in figures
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

set sdc_file [file normalize $::env(SIC_SDC)]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Commands of the mode, as evaluated
#------------------------------------------------------------------------------

# The mode's SDC runs again in an interpreter of its own, in which every
# constraint is written down with its arguments evaluated and every object
# query stays a query. Files beside the SDC are sourced. Any other file is
# the sign-off installation's, and only its at_mean_arrival is stood in for.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load set_timing_derate
    set_max_fanout set_max_transition set_max_capacitance set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_propagated_clock
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers current_design
}

set commands {}
set queries {}
set mean_clocks {}
set skipped {}

proc record_command {name args} {
    lappend ::commands [list $name $args]
    return ""
}

proc query_text {name args} {
    set text "\[[list $name {*}$args]\]"
    dict set ::queries $text 1
    return $text
}

proc mean_arrival_words {clock} {
    if {$clock ni $::mean_clocks} {
        lappend ::mean_clocks $clock
        lappend ::commands [list mean_arrival $clock]
    }
    return [list -clock $clock -reference_pin "mean_arrival:$clock"]
}

proc skip_source {file} {
    lappend ::skipped $file
    return ""
}

set sdc_interp [interp create]
foreach command $sdc_commands {
    $sdc_interp alias $command record_command $command
}
foreach query $sdc_queries {
    $sdc_interp alias $query query_text $query
}
$sdc_interp alias at_mean_arrival mean_arrival_words
$sdc_interp alias skip_source skip_source
$sdc_interp eval [list set sdc_folder [file dirname $sdc_file]]
$sdc_interp eval {
    rename source tcl_source
    proc source {file} {
        if {[file dirname [file normalize $file]] eq $::sdc_folder} {
            uplevel 1 [list tcl_source $file]
        } else {
            skip_source $file
        }
    }
}
$sdc_interp eval [list tcl_source $sdc_file]
interp delete $sdc_interp

if {[llength $skipped] > 1} {
    error "handoff_sdc: more than one outside file is sourced: $skipped"
}

#------------------------------------------------------------------------------
# Clock arrival at each reference register
#------------------------------------------------------------------------------

# at_mean_arrival names the register nearest the clock's mean arrival. The
# timer takes that register's late arrival for a -max input budget and its
# early arrival for a -min one, and the other way round at outputs.
set arrivals {}
foreach clock $mean_clocks {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "handoff_sdc: at_mean_arrival gave no reference register for $clock"
    }
    set pin [lindex $words 3]
    set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]]
}

#------------------------------------------------------------------------------
# Budgets in figures
#------------------------------------------------------------------------------

proc sdc_word {word} {
    if {[dict exists $::queries $word]} {
        return $word
    }
    return [list $word]
}

proc sdc_line {name words} {
    return [join [concat [list $name] [lmap word $words {sdc_word $word}]] " "]
}

# With a reference register the timer credits the clock path that this
# register shares with the one that launches an output, and only at
# outputs. A plain budget must carry that credit to time the same, so each
# output gets figures of its own, from its worst path. The credit is signed
# as it adds to the required time.
proc output_credit {port side} {
    set worst ""
    foreach end [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] {
        if {[$end is_output_delay] && ($worst eq "" || [$end slack] < [$worst slack])} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return 0.0
    }
    return [sta::time_sta_ui [$worst check_crpr]]
}

proc resolved_delay {name words} {
    set clock ""
    set sides {}
    set others {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
            }
            -reference_pin {
                set reference [lindex $words [incr index]]
                if {![string match mean_arrival:* $reference]} {
                    error "handoff_sdc: $name names a reference pin of its own: $reference"
                }
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            -clock_fall - -network_latency_included - -source_latency_included {
                error "handoff_sdc: $name with $word can't be resolved"
            }
            default {
                if {[string match -* $word]} {
                    lappend others $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {![info exists reference]} {
        return [list [sdc_line $name $words]]
    }
    if {[llength $positional] != 2} {
        error "handoff_sdc: $name $words has no single delay and object"
    }
    lassign $positional delay objects
    lassign [dict get $::arrivals $clock] pin early late
    if {![llength $sides]} {
        set sides {max min}
    }

    set lines {}
    foreach side $sides {
        if {$name eq "set_input_delay"} {
            set offset [expr {$side eq "max" ? $late : $early}]
            lappend lines [sdc_line $name [concat [format %.4f [expr {$delay + $offset}]] \
                -clock $clock -$side $others [list $objects]]]
            continue
        }
        set offset [expr {$side eq "max" ? $early : $late}]
        foreach port [subst $objects] {
            set credit [output_credit [get_full_name $port] $side]
            set figure [expr {$delay - $offset - $credit}]
            lappend lines [sdc_line $name [concat [format %.4f $figure] -clock $clock -$side $others \
                [list [query_text get_ports [get_full_name $port]]]]]
        }
    }
    return $lines
}

#------------------------------------------------------------------------------
# Hand-off file
#------------------------------------------------------------------------------

set mode [file rootname [file tail $sdc_file]]
set output [open $::env(SIC_HANDOFF_SDC) w]
puts $output "# $::env(SIC_NOTE)"
puts $output "# Constraints of the $mode mode for the routed block at the $corner corner."
puts $output ""

set previous ""
foreach command $commands {
    lassign $command name words
    if {$name ne $previous && $previous ne ""} {
        puts $output ""
    }
    set previous $name
    if {$name eq "mean_arrival"} {
        lassign [dict get $arrivals $words] pin early late
        puts $output [format "# %s budgets count from the clock at %s, %.4f ns early and %.4f ns late." \
            $words $pin $early $late]
        puts $output "set_propagated_clock \[get_clocks [list $words]\]"
        continue
    }
    if {$name in {set_input_delay set_output_delay}} {
        puts $output [join [resolved_delay $name $words] "\n"]
    } else {
        puts $output [sdc_line $name $words]
    }
}
close $output

puts "Wrote $::env(SIC_HANDOFF_SDC): [llength $commands] commands, [dict size $arrivals] reference registers"
