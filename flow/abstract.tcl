#==============================================================================
# abstract.tcl    Abstract LEF and pin places of the block
#==============================================================================

read_db $::env(SIC_ODB)
write_abstract_lef -bloat_occupied_layers $::env(SIC_LEF)

# The bloated obstruction on TopMetal1 would cover the supply pins there, so
# the chip could not drop its TopMetal2 grid onto them. Metal1 to Metal5
# stay obstructed, and TopMetal1 holds only the supply pins.
set lef [open $::env(SIC_LEF)]
set text [read $lef]
close $lef
set obstruction {\n    LAYER TopMetal1 ;\n     RECT  [^;]* ;}
if {[regsub -all $obstruction $text {} text] != 1} {
    error "abstract.tcl: expected one TopMetal1 obstruction in $::env(SIC_LEF)"
}
set lef [open $::env(SIC_LEF) w]
puts -nonewline $lef $text
close $lef

#------------------------------------------------------------------------------
# Pin places
#------------------------------------------------------------------------------

# Written from the final database, in the form that the floorplan reads.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
