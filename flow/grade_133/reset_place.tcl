#==============================================================================
# reset_place.tcl    Grade's core reset synchronizer at the centre of its loads
#==============================================================================

# Runs after global placement, before the resize step. The core reset leaves
# its synchronizer's second stage, passes the test-mode reset mux and
# reaches about 1,900 register reset pins over the whole core. The placer
# weighs that net's pins little, so the synchronizer and the mux sat where
# their few other pins drew them: the synchronizer at the north-west, the
# mux by test_mode's pin on the south edge. The reset then crossed the core
# twice, through some 45 buffers and 6.6 ns at slow, and the fill tied to
# ground took 0.29 ns more from it, 0.11 ns beyond the recovery check at
# 7.5 ns (release 1.5, run 28). Here the buffers that placement chose for
# the reset are taken out, both stages and the mux go to the point whose
# farthest load is nearest (in Manhattan distance), and the resize step
# buffers the reset again from there. Detailed placement legalizes the
# three cells with the rest.

set reset_stages {
    {u_core_reset_sync.u_sync.stage1_q$_DFF_PN0_}
    {u_core_reset_sync.u_sync.stage2_q$_DFF_PN0_}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc reset_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set stages {}
foreach name $reset_stages {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "reset_place: no instance $name"
    }
    lappend stages $inst
}

# The buffers, the test-mode mux and the register reset pins that the last
# stage drives, through buffers and the mux's data input
set queue   [list [[[lindex $stages end] findITerm Q] getNet]]
set buffers {}
set muxes   {}
set loads   {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers [$inst getName]
            lappend queue [reset_output_net $inst]
        } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
            lappend muxes $inst
            lappend queue [reset_output_net $inst]
        } elseif {$pin eq "RESET_B"} {
            lappend loads $inst
        }
    }
}
if {[llength $muxes] != 1 || [llength $loads] < 1000} {
    error "reset_place: expected one test-mode mux and over 1000 reset loads, found [llength $muxes] and [llength $loads]"
}
set mux [lindex $muxes 0]

# remove_buffers with no names would strip every buffer in the design.
if {[llength $buffers] > 0} {
    remove_buffers [get_cells $buffers]
}

# Minimax point in Manhattan distance: the centre of the loads' extent along
# both diagonals (u = x + y, v = x - y)
set u_min Inf
set u_max -Inf
set v_min Inf
set v_max -Inf
foreach inst $loads {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set u_min [expr {min($u_min, $x + $y)}]
    set u_max [expr {max($u_max, $x + $y)}]
    set v_min [expr {min($v_min, $x - $y)}]
    set v_max [expr {max($v_max, $x - $y)}]
}
set centre_x [expr {round(($u_min + $u_max + $v_min + $v_max) / 4.0)}]
set centre_y [expr {round(($u_min + $u_max - $v_min - $v_max) / 4.0)}]

# The three cells side by side; detailed placement makes them legal.
set x $centre_x
foreach inst [concat $stages [list $mux]] {
    $inst setLocation $x $centre_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}
puts [format "Core reset synchronizer and mux %s at (%.1f, %.1f) um, minimax point of %d reset loads, %d placement buffers taken out" \
    [[$mux getMaster] getName] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
    [llength $loads] [llength $buffers]]
