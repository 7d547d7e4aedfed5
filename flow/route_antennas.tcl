#==============================================================================
# route_antennas.tcl    Slew and antenna repair on the global routes
#==============================================================================

#------------------------------------------------------------------------------
# Slew after the hold repair
#------------------------------------------------------------------------------

# The hold repair of the global route step may size a buffer into a delay
# cell, which the step's slew repair, run before it, never sees. One such
# delay cell drove a bank's A_ADDR[1] over 840 um with 0.71 ns of slew at
# slow against the pin's 0.60 ns (run 30). Buffers that a repair here inserts
# are placed and routed like the hold repair's.
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# SIC_ROUTE_SLEW_MARGIN, where a build gives it, is a slew margin in percent
# for this repair, for a build whose extracted slews came out above the
# global routes' estimate.
set slew_args {}
if {[info exists ::env(SIC_ROUTE_SLEW_MARGIN)] && $::env(SIC_ROUTE_SLEW_MARGIN) ne ""} {
    lappend slew_args -slew_margin $::env(SIC_ROUTE_SLEW_MARGIN)
}
estimate_parasitics -global_routing
repair_design -match_cell_footprint {*}$slew_args
global_route -start_incremental
detailed_placement
global_route -end_incremental

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------

# Runs ahead of the router. The 30% margin also covers nets that pass only
# narrowly on the global routes, because the router moves wires between
# layers and can lengthen the gate side of a net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log]
puts "Antenna violations on the global routes after repair: $antenna_nets"
