#==============================================================================
# cts_repair.tcl    Recovered base's repair after the tree
#==============================================================================

# The clock nets above the leaves switch every cycle and carried 13.2 pF of
# wire in release 1.2's base, the leaves 14.5 pF (its typical SPEF, run 22).
# The base's trunk rule doubles both width and spacing; here the rule keeps
# the double spacing, which cuts the coupling capacitance, and the default
# width, which the drivers of these short nets do not need. The base's script
# takes a rule of this name where it stands, so it is made first.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing *2
}

# The base's trunk rule, subtree balance and timing repair
source [file join [file dirname [info script]] .. cts_repair.tcl]

# The leaf nets get the same spacing.
set leaf_nets 0
foreach port {clk pclk} {
    foreach net [clock_nets [[$block findBTerm $port] getNet]] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr leaf_nets
        }
    }
}
puts "Clock spacing rule on $leaf_nets leaf nets"

# Power recovery: cells on paths with setup slack above SIC_RECOVER_MARGIN
# are sized down, on SIC_RECOVER_POWER percent of such paths; hold is
# repaired again after it.
if {[info exists ::env(SIC_RECOVER_POWER)] && $::env(SIC_RECOVER_POWER) > 0} {
    repair_timing -recover_power $::env(SIC_RECOVER_POWER) -setup_margin $::env(SIC_RECOVER_MARGIN) \
        -skip_pin_swap -skip_buffer_removal -match_cell_footprint
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal \
        -match_cell_footprint
    detailed_placement
    check_placement -verbose
}
