#==============================================================================
# abstract.tcl    Abstract LEF and pin places of the block
#==============================================================================

read_db $::env(SIC_ODB)
write_abstract_lef -bloat_occupied_layers $::env(SIC_LEF)

# The bloated obstruction on TopMetal1 would cover the supply pins there, so
# the chip could not drop its TopMetal2 grid onto them. Metal1 to Metal5
# stay obstructed.
set lef [open $::env(SIC_LEF)]
set text [read $lef]
close $lef
set obstruction {\n    LAYER TopMetal1 ;\n     RECT  [^;]* ;}
if {[regsub -all $obstruction $text {} text] != 1} {
    error "abstract.tcl: expected one TopMetal1 obstruction in $::env(SIC_LEF)"
}

# TopMetal1 fill lies between the supply pins, at least 4.9 um from them.
# Obstructions over those gaps, 2 um clear of each pin, keep chip wiring
# on TopMetal1 out of the fill and at least 3 um from it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tm1_fills 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal1"} {
        incr tm1_fills
    }
}
if {$tm1_fills > 0} {
    set edges {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend edges [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set clearance [expr {2 * $dbu}]
    set left [$die xMin]
    set rects {}
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge pin_left pin_right
        if {$pin_left - $clearance > $left} {
            lappend rects [format "     RECT  %g %g %g %g ;" [expr {double($left) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($pin_left - $clearance) / $dbu}] \
                [expr {double([$die yMax]) / $dbu}]]
        }
        set left [expr {max($left, $pin_right + $clearance)}]
    }
    if {$left < [$die xMax]} {
        lappend rects [format "     RECT  %g %g %g %g ;" [expr {double($left) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
            [expr {double([$die yMax]) / $dbu}]]
    }
    set obstruction "  OBS\n    LAYER TopMetal1 ;\n[join $rects \n]\n"
    if {[regsub {\n  OBS\n} $text "\n$obstruction" text] != 1} {
        error "abstract.tcl: expected one OBS section in $::env(SIC_LEF)"
    }
    puts "TopMetal1 obstructions between the supply pins: [llength $rects]"
}

set lef [open $::env(SIC_LEF) w]
puts -nonewline $lef $text
close $lef

#------------------------------------------------------------------------------
# Pin places
#------------------------------------------------------------------------------

# Written from the final database, in the form that the floorplan reads.
set lines {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend lines [format "place_pin -pin_name %s -layer %s -location {%g %g}" \
                [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
set pin_file [open $::env(SIC_PINS) w]
puts $pin_file [join [lsort -dictionary $lines] "\n"]
close $pin_file
puts "Wrote [llength $lines] pin places"
