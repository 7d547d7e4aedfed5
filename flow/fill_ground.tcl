#==============================================================================
# fill_ground.tcl    Final DEF with the metal fill tied to ground
#==============================================================================

# The extractor reads no fill shapes. Here each one becomes a wire of the
# ground net, so that the extractor counts its coupling to the signal wires
# as capacitance to ground. Floating fill couples less, so the timing is
# pessimistic.
read_db $::env(SIC_ODB)
set block [ord::get_db_block]

set ground [$block findNet VSS]
set swire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    odb::dbFill_destroy $fill
    incr count
}
puts "Fill shapes tied to VSS: $count"

write_def $::env(SIC_DEF)
