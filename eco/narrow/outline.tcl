#==============================================================================
# outline.tcl    Narrowed outline on the base's stitched placement
#==============================================================================

# Reads the base database after the scan stitch and before the final global
# placement. The die loses a strip on the east, the rows, tracks and power
# grid are rebuilt for the new core, and the east pins move with the edge.
# Macros, the other pins, the netlist and the scan chains stay as they are.

set strip_share 0.05
set site_x      0.48

read_db $::env(SIC_BASE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# The base's core margins stay, and the core keeps whole sites, so the die
# is the widest that leaves at least the strip.
set base_die  [$block getDieArea]
set base_core [$block getCoreArea]
set base_w    [um [$base_die xMax]]
set die_h     [um [$base_die yMax]]
set margin_x  [um [$base_core xMin]]
set core_y0   [um [$base_core yMin]]
set core_y1   [um [$base_core yMax]]

set sites   [expr {int(floor(((1.0 - $strip_share) * $base_w - 2.0 * $margin_x) / $site_x + 1e-9))}]
set core_x1 [expr {$margin_x + $sites * $site_x}]
set die_w   [expr {$core_x1 + $margin_x}]
set shift   [expr {$base_w - $die_w}]

# The fixed spare cells would keep whole rows from being cut under the
# macros (58 row pieces across them, and Metal1 rails shorted to the SRAMs),
# so they are set loose while the rows are made and fixed again after.
set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
}

set site [[lindex [$block getRows] 0] getSite]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $core_y0 $core_x1 $core_y1] -site [$site getName]
source $::env(SIC_FLOW)/tracks.tcl

# Rows under the macros and their halos go, as in the base's floorplan.
cut_rows -halo_width_x 40.0 -halo_width_y 40.0

foreach inst $spares {
    $inst setPlacementStatus FIRM
}
puts "Fixed cells kept in place: [llength $spares]"

#------------------------------------------------------------------------------
# Macros and keep-outs
#------------------------------------------------------------------------------

# Every macro stays where the base put it, inside the new core.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $core_x1} {
        error "outline.tcl: [$inst getName] reaches [um [$box xMax]] um, past the core edge at $core_x1 um"
    }
}

# The halo of the east column reaches 0.32 um past the new core edge, so the
# keep-outs are clipped to it.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] > [dbu $core_x1] && ![$blockage isSoft]} {
        set corners [list [$box xMin] [$box yMin] [dbu $core_x1] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block {*}$corners
    }
}

#------------------------------------------------------------------------------
# Old grid
#------------------------------------------------------------------------------

# The base's grid and its supply pins are removed here and built again over
# the new core by the base's own grid script.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# East pins keep their y, layer and size on the new edge. Every other pin
# lies west of the strip and keeps its place.
set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x1 [um [$box xMax]]
            if {abs($x1 - $base_w) < 1e-6} {
                set layer [$box getTechLayer]
                set x0 [expr {[$box xMin] - [dbu $shift]}]
                set x1 [expr {[$box xMax] - [dbu $shift]}]
                set y0 [$box yMin]
                set y1 [$box yMax]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
                incr moved
            } elseif {$x1 > $die_w} {
                error "outline.tcl: pin [$bterm getName] at x = $x1 um lies in the strip"
            }
        }
    }
}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

pdngen -reset
source $::env(SIC_FLOW)/pdn.tcl
pdngen

#------------------------------------------------------------------------------
# Pin file
#------------------------------------------------------------------------------

# The base writes its pin file before its grid exists, so the supply
# straps are left out here too.
write_pin_placement $::env(SIC_PIN_FILE).all
set all [open $::env(SIC_PIN_FILE).all]
set out [open $::env(SIC_PIN_FILE) w]
foreach line [split [string trimright [read $all] "\n"] "\n"] {
    if {![regexp {^place_pin -pin_name (VDD|VSS) } $line]} {
        puts $out $line
    }
}
close $all
close $out
file delete $::env(SIC_PIN_FILE).all

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $core_x1 && [[$inst getMaster] getType] ne "BLOCK"} {
        incr unplaced
    }
}
puts "Narrowed outline"
puts [format "  %-26s %14.2f um" "base die width" $base_w]
puts [format "  %-26s %14.2f um" "die width" $die_w]
puts [format "  %-26s %14.2f um" "die height" $die_h]
puts [format "  %-26s %14.2f um" "strip" $shift]
puts [format "  %-26s %14.4f" "strip share" [expr {$shift / $base_w}]]
puts [format "  %-26s %14.2f um" "core east edge" $core_x1]
puts [format "  %-26s %14d" "core sites per row" $sites]
puts [format "  %-26s %14d" "east pins moved" $moved]
puts [format "  %-26s %14d" "cells in the strip" $unplaced]

write_db $::env(SIC_ODB)
