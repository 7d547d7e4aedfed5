#==============================================================================
# scan_out_gates.tcl    Scan outputs gated by test_mode
#==============================================================================

# Runs after the scan stitch. Each scan output is its chain's end AND
# test_mode, so that in func mode it is 0 from reset on, as in the RTL and
# as release 1.2 made it with spare cells. The spare cells that remain
# stay free for later fixes.
set gate_cell sg13g2_and2_1

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_cell]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$gate_master eq "NULL" || $test_mode_net eq "NULL"} {
    error "scan_out_gates.tcl: no $gate_cell or no test_mode net"
}

set gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set chain_net [$bterm getNet]
    if {$chain_net eq "NULL"} {
        error "scan_out_gates.tcl: [$bterm getName] has no chain end"
    }
    set driver NULL
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "scan_out_gates.tcl: [$bterm getName] has no driving cell"
    }

    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_gated\[$index\]"]
    $bterm connect $out_net

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    lassign [$driver getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
}
if {$gates != 8} {
    error "scan_out_gates.tcl: gated $gates scan outputs, expected 8"
}

global_connect
puts "Scan outputs gated by test_mode: $gates $gate_cell"
