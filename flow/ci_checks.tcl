#==============================================================================
# ci_checks.tcl    Constraint, macro and supply checks after placement
#==============================================================================

set failures {}

foreach library $::env(SIC_LIBS) {
    read_liberty $library
}
read_db $::env(SIC_ODB)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraints that match nothing
#------------------------------------------------------------------------------

# Each query is wrapped while the SDC is sourced; a query without -quiet
# that finds nothing is a constraint that matches nothing.
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename ::$query ::${query}_unchecked
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::QUERY_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
source $::env(SIC_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::${query}_unchecked ::$query
}
foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [file join [file dirname $::env(SIC_ODB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel

# The spare flip-flops' clock pins are tied low on purpose, so they are
# left out. Any other unclocked pin keeps the section and fails.
set kept {}
set spare_clocks 0
foreach line [split $text "\n"] {
    if {[regexp {^\s+spare_\w+_dff_\d+/CLK$} $line]} {
        incr spare_clocks
    } else {
        lappend kept $line
    }
}
set text [join $kept "\n"]
if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $text -> count] && $count == $spare_clocks} {
    set text ""
}
puts "Unclocked pins of spare flip-flops, tied low: $spare_clocks"
if {$text ne ""} {
    lappend failures "constraints leave gaps (see $report):\n$text"
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend failures "power grid of $net is not connected: $message"
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts "Flow CI: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "Flow CI: all checks pass"
