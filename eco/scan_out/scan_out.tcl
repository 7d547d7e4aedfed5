#==============================================================================
# scan_out.tcl    Metal-only fix: scan outputs held low outside test
#==============================================================================

# Runs on the routed and filled database of release 1.1 of either revision.
# Each scan output becomes the chain end AND test_mode, built from spare
# cells that the layout already holds: a NAND2 of the chain end and
# test_mode, and an inverter that drives the port's output buffer. One
# spare buffer takes test_mode from the nearest net of its buffer tree and
# drives the eight NAND2 inputs. No cell is added, removed, moved or
# resized: the spare cells are taken off their tie nets and wired in the
# metal layers alone.
#
# The metal fill is taken out, the touched nets are routed again on the
# global routes of the start, and the fill is placed again with the flow's
# own rules, so that it clears the new wires.
#
# Environment:
#   SIC_START_ODB   routed, filled database of release 1.1
#   SIC_OUT_ODB     the fixed database
#   SIC_FILL_RULES  the flow's metal fill rules
#   SIC_FLOW        the flow's script folder (layers.tcl)
#   SIC_CELLS       list of the spare cells used and the nets they join
#   SIC_REPORTS     folder for the router's reports

read_db $::env(SIC_START_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc fail {message} {
    puts "SCAN OUT FIX FAIL: $message"
    exit 1
}

# The only output pin of a standard cell
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output pin"
}

#------------------------------------------------------------------------------
# The chains' ends and the test_mode tree
#------------------------------------------------------------------------------

set chains {0 1 2 3 4 5 6 7}

# Each scan output is driven by its port buffer, whose input is the chain's
# last flip-flop or a buffer after it.
set port_buffers {}
set chain_nets   {}
set pins_sum     {0 0}
foreach n $chains {
    set bterm [$block findBTerm "scan_out\[$n\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_out\[$n\]"
    }
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        fail "scan_out\[$n\] has [llength $drivers] drivers"
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
        fail "scan_out\[$n\] is driven by [[$buffer getMaster] getName], not a buffer"
    }
    set chain_net [[$buffer findITerm A] getNet]
    lappend port_buffers $buffer
    lappend chain_nets $chain_net
    set box [$bterm getBBox]
    set pins_sum [list [expr {[lindex $pins_sum 0] + ([$box xMin] + [$box xMax]) / 2}] \
                       [expr {[lindex $pins_sum 1] + ([$box yMin] + [$box yMax]) / 2}]]
}
set pins_centre [list [expr {[lindex $pins_sum 0] / [llength $chains]}] \
                      [expr {[lindex $pins_sum 1] / [llength $chains]}]]

# Nets of the test_mode tree: the port's net and every net behind a buffer
# of it, with the place of the net's driver
set test_mode_port [$block findBTerm test_mode]
set tree_nets [list [list [$test_mode_port getNet] [inst_centre [[lindex [[$test_mode_port getNet] getITerms] 0] getInst]]]]
set queue [list [$test_mode_port getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            set out_net [[output_iterm $inst] getNet]
            lappend tree_nets [list $out_net [inst_centre $inst]]
            lappend queue $out_net
        }
    }
}

#------------------------------------------------------------------------------
# Spare cells: the group nearest the scan outputs
#------------------------------------------------------------------------------

# Spare cells of one kind in one group, nearest first to a place
proc spares_by_distance {block group kind place} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${group}_${kind}_*" [$inst getName]]} {
            lappend found [list [distance [inst_centre $inst] $place] [$inst getName] $inst]
        }
    }
    return [lsort -integer -index 0 [lsort -dictionary -index 1 $found]]
}

set groups {lane0 lane1 lane2 lane3 arbiter writer desc det regs}
set nearest_group ""
foreach group $groups {
    set cells [spares_by_distance $block $group nand2 $pins_centre]
    if {[llength $cells] == 0} {
        fail "no spare NAND2 in group $group"
    }
    set d [lindex $cells 0 0]
    if {$nearest_group eq "" || $d < $nearest_distance} {
        set nearest_group    $group
        set nearest_distance $d
    }
}
puts "Spare group nearest the scan outputs: $nearest_group, [um $nearest_distance] um from their pins"

# A NAND2 and an inverter for each output, nearest the pins first, and the
# buffer nearest the NAND2 cells
set nand_cells {}
foreach cell [lrange [spares_by_distance $block $nearest_group nand2 $pins_centre] 0 [expr {[llength $chains] - 1}]] {
    lappend nand_cells [lindex $cell 2]
}
if {[llength $nand_cells] != [llength $chains]} {
    fail "group $nearest_group has too few NAND2 cells"
}
set inv_cells {}
set used {}
foreach nand $nand_cells {
    foreach cell [spares_by_distance $block $nearest_group inv [inst_centre $nand]] {
        set inv [lindex $cell 2]
        if {[lsearch -exact $used [$inv getName]] < 0} {
            lappend inv_cells $inv
            lappend used [$inv getName]
            break
        }
    }
}
set sum {0 0}
foreach nand $nand_cells {
    lassign [inst_centre $nand] x y
    set sum [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}]]
}
set nand_centre [list [expr {[lindex $sum 0] / [llength $nand_cells]}] [expr {[lindex $sum 1] / [llength $nand_cells]}]]
set buffer_cell [lindex [spares_by_distance $block $nearest_group buf $nand_centre] 0 2]

# The test_mode net whose driver is nearest the spare buffer
set tree_net ""
foreach entry $tree_nets {
    lassign $entry net place
    set d [distance $place [inst_centre $buffer_cell]]
    if {$tree_net eq "" || $d < $tree_distance} {
        set tree_net $net
        set tree_distance $d
    }
}

#------------------------------------------------------------------------------
# Wiring
#------------------------------------------------------------------------------

# Routes before the edit, so that only the touched nets are routed again
source $::env(SIC_FLOW)/layers.tcl
global_route -start_incremental

set touched {}

# Takes a spare's input off its tie net
proc untie {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match {spare_*_tie_net_*} [$net getName]]} {
        fail "[$inst getName]/$pin is not on a spare tie net"
    }
    # The tie nets are don't-touch like the spares, and stay so.
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    lappend ::touched $net
    return $iterm
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "net $name exists"
    }
    $net setSigType SIGNAL
    lappend ::touched $net
    return $net
}

foreach inst [concat $nand_cells $inv_cells [list $buffer_cell]] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "[$inst getName] is not a fixed spare cell"
    }
    if {[[output_iterm $inst] getNet] ne "NULL"} {
        fail "[$inst getName] already drives a net"
    }
    $inst setDoNotTouch 0
}

# test_mode through the spare buffer to the NAND2 cells
set gate_net [new_net eco_test_mode_gate]
[untie $buffer_cell A] connect $tree_net
[output_iterm $buffer_cell] connect $gate_net
lappend touched $tree_net

# The list names only the spare cells and what each serves, so that the
# revisions' lists must be equal; the nets stand in the log.
set cells_file [open $::env(SIC_CELLS) w]
puts $cells_file "# Spare cells of the scan output fix, written by eco/scan_out/scan_out.tcl"
puts $cells_file "[$buffer_cell getName] sg13g2_buf_2 test_mode to the NAND2 cells"
puts "test_mode: [$buffer_cell getName] from [$tree_net getName], [um $tree_distance] um from its driver"

foreach n $chains nand $nand_cells inv $inv_cells buffer $port_buffers chain_net $chain_nets {
    set inverted [new_net "eco_scan_out_${n}_n"]
    set gated    [new_net "eco_scan_out_${n}_gated"]
    [untie $nand A] connect $chain_net
    [untie $nand B] connect $gate_net
    [output_iterm $nand] connect $inverted
    [untie $inv A] connect $inverted
    [output_iterm $inv] connect $gated
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $gated
    lappend touched $chain_net
    puts $cells_file "[$nand getName] sg13g2_nand2_1 scan_out\[$n\]: chain end NAND test_mode"
    puts $cells_file "[$inv getName] sg13g2_inv_2 scan_out\[$n\]: to the port buffer"
    puts [format "scan_out\[%d\]: chain end %s, %s at (%s, %s) um, %s, port buffer %s" $n [$chain_net getName] \
        [$nand getName] {*}[lmap v [inst_centre $nand] {um $v}] [$inv getName] [$buffer getName]]
}
close $cells_file

foreach inst [concat $nand_cells $inv_cells [list $buffer_cell]] {
    $inst setDoNotTouch 1
}

# Every touched net is routed again; tie nets left with no load keep their
# tie cell and no wire.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
puts "Nets routed again: [llength $rerouted]"
puts "  [join [lsort $rerouted] "\n  "]"

global_route -end_incremental

#------------------------------------------------------------------------------
# Fill out, routes, fill in
#------------------------------------------------------------------------------

set fills_before [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "Metal fill taken out: $fills_before shapes"

# The flow's own settings of the router, with the router's options for a
# metal-only change (SIC_ECO_ROUTE_ARGS), which keep its antenna cure to
# metal, so that no cell is added. Its report lists each violation left,
# so it must be empty.
if {![info exists ::env(SIC_ECO_ROUTE_ARGS)]} {
    fail "SIC_ECO_ROUTE_ARGS gives no router options for a metal-only change"
}
set drc_report $::env(SIC_REPORTS)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$::env(SIC_ECO_ROUTE_ARGS)
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    fail "the router left violations, see $drc_report"
}
puts "Router violations: 0"

set antenna_nets [check_antennas -report_file $::env(SIC_REPORTS)/antennas.log]
puts "Antenna violations after the router: $antenna_nets"
if {$antenna_nets != 0} {
    fail "$antenna_nets nets break the antenna rules"
}

density_fill -rules $::env(SIC_FILL_RULES)
puts "Metal fill placed again: [llength [$block getFills]] shapes"

write_db $::env(SIC_OUT_ODB)
