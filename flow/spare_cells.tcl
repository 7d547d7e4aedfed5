#==============================================================================
# spare_cells.tcl    Spare cells for metal-only fixes
#==============================================================================

# Runs after the scan stitch, on the first global placement, so that the
# narrowed revision, which starts from the next database, holds the same
# spare cells by name. Each group stands at the centre of its unit's
# registers. Inputs are tied low through tie cells of at most eight loads,
# outputs stay open, and the cells are fixed and don't-touch, so that no
# later step moves, sizes or removes them. The flip-flops' clock and reset
# pins are tied low as well: they load no clock tree and hold a known 0
# until a fix wires them to a leaf net of the tree and a reset.

set spare_units {
    lane0   {g_lane[0]}
    lane1   {g_lane[1]}
    lane2   {g_lane[2]}
    lane3   {g_lane[3]}
    arbiter {u_arbiter}
    writer  {u_writer}
    desc    {u_desc}
    det     {u_det}
    regs    {u_regs u_csr u_done}
}

# Cells of one group, in the order in which they are laid out
set spare_mix {
    inv   sg13g2_inv_2     16
    nand2 sg13g2_nand2_1   16
    nor2  sg13g2_nor2_1    16
    buf   sg13g2_buf_2     12
    mux2  sg13g2_mux2_1    12
    dff   sg13g2_dfrbpq_1  12
}
set spare_tie_cell  sg13g2_tielo
set spare_tie_loads 8
set spare_rows      8
# Free sites left between two spare cells, for the placer's own cells
set spare_gap_sites 3
# Spare cells stay west of this x (um), clear of the narrowed revision's strip.
set spare_east_limit 2560.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Group centres
#------------------------------------------------------------------------------

proc spare_centre {block prefixes} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first "$prefix." $name] == 0} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spare cells: no register of $prefixes"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

#------------------------------------------------------------------------------
# Free sites
#------------------------------------------------------------------------------

# Row pieces outside the placement blockages, as {y x_min x_max orient}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set east_limit [expr {int($spare_east_limit * $dbu)}]

proc spare_row_piece {row blockages east_limit} {
    set box [$row getBBox]
    set y_min [$box yMin]
    set y_max [$box yMax]
    set pieces [list [list [$box xMin] [expr {min([$box xMax], $east_limit)}]]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$by1 <= $y_min || $by0 >= $y_max} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend cut $piece
                continue
            }
            if {$bx0 > $x0} {
                lappend cut [list $x0 $bx0]
            }
            if {$bx1 < $x1} {
                lappend cut [list $bx1 $x1]
            }
        }
        set pieces $cut
    }
    return $pieces
}

#------------------------------------------------------------------------------
# Cells, ties and places
#------------------------------------------------------------------------------

# Input pins that a tie cell drives, in a group's order
proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set total_cells 0
set total_ties  0
set occupied    {}

foreach {group prefixes} $spare_units {
    lassign [spare_centre $block $prefixes] centre_x centre_y registers
    set centre_x [expr {min($centre_x, $east_limit - 100.0 * $dbu)}]

    # Layout order: one of each kind in turn, a tie cell once the current
    # tie net has its loads.
    set remaining {}
    foreach {kind cell count} $spare_mix {
        lappend remaining $kind $cell $count
    }
    set sequence {}
    set placed_kinds 1
    while {$placed_kinds} {
        set placed_kinds 0
        set next {}
        foreach {kind cell count} $remaining {
            if {$count > 0} {
                lappend sequence [list $kind $cell]
                incr count -1
                set placed_kinds 1
            }
            lappend next $kind $cell $count
        }
        set remaining $next
    }

    set instances {}
    set tie_nets {}
    set tie_net  ""
    set tie_load $spare_tie_loads
    set tie_index 0
    array unset kind_index
    foreach item $sequence {
        lassign $item kind cell
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cells: no master $cell"
        }
        if {![info exists kind_index($kind)]} {
            set kind_index($kind) 0
        }
        set name "spare_${group}_${kind}_$kind_index($kind)"
        incr kind_index($kind)
        set inst [odb::dbInst_create $block $master $name]
        foreach pin [spare_inputs $master] {
            if {$tie_load >= $spare_tie_loads} {
                set tie_master [$db findMaster $spare_tie_cell]
                set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie_index"]
                set tie_net [odb::dbNet_create $block "spare_${group}_tie_net_$tie_index"]
                [$tie findITerm L_LO] connect $tie_net
                lappend tie_nets $tie_net
                lappend instances $tie
                incr tie_index
                incr total_ties
                set tie_load 0
            }
            [$inst findITerm $pin] connect $tie_net
            incr tie_load
        }
        lappend instances $inst
        incr total_cells
    }

    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # Row pieces nearest the centre that are long enough, then sites from
    # the west end of each group's strip
    set group_width 0
    foreach inst $instances {
        incr group_width [expr {[[$inst getMaster] getWidth] + $spare_gap_sites * $site_width}]
    }
    set row_width [expr {$group_width / $spare_rows + 8 * $site_width}]
    set candidates {}
    foreach row [$block getRows] {
        foreach piece [spare_row_piece $row $blockages $east_limit] {
            lassign $piece x0 x1
            if {$x1 - $x0 < $row_width + 2 * $site_width} {
                continue
            }
            set row_y [[$row getBBox] yMin]
            set dy [expr {abs($row_y + $row_height / 2.0 - $centre_y)}]
            set dx [expr {$centre_x < $x0 ? $x0 - $centre_x : ($centre_x > $x1 ? $centre_x - $x1 : 0.0)}]
            lappend candidates [list [expr {$dx + $dy}] $row $x0 $x1]
        }
    }
    set chosen [lrange [lsort -real -index 0 $candidates] 0 [expr {$spare_rows - 1}]]

    set queue $instances
    foreach candidate $chosen {
        lassign $candidate distance row x0 x1
        set row_y [[$row getBBox] yMin]
        set row_x0 [[$row getBBox] xMin]
        set start [expr {min(max($centre_x - $row_width / 2.0, $x0), $x1 - $row_width)}]
        set start [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site_width))) * $site_width}]
        set x $start
        while {[llength $queue] > 0 && $x < $start + $row_width} {
            set inst [lindex $queue 0]
            set width [[$inst getMaster] getWidth]
            set fits [expr {$x >= $x0 && $x + $width <= $x1}]
            foreach taken $occupied {
                lassign $taken tx0 ty tx1
                if {$ty == $row_y && $x < $tx1 && $x + $width > $tx0} {
                    set fits 0
                }
            }
            if {!$fits} {
                incr x $site_width
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            lappend occupied [list [expr {$x - $site_width}] $row_y [expr {$x + $width + $site_width}]]
            set queue [lrange $queue 1 end]
            incr x [expr {$width + $spare_gap_sites * $site_width}]
        }
    }
    if {[llength $queue] > 0} {
        error "spare cells: [llength $queue] cells of group $group found no site"
    }
    puts [format "Spare group %-8s at (%7.1f, %7.1f) um, %3d cells, %2d tie cells, centre of %d registers" \
        $group [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
        [expr {[llength $instances] - $tie_index}] $tie_index $registers]
}

global_connect
puts "Spare cells: $total_cells cells and $total_ties tie cells"
