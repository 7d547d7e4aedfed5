#==============================================================================
# views.tcl    Timing model of the block at one corner
#==============================================================================

set corner $::env(SIC_CORNER)
set corner_names [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner sram_corner

# One corner a session. With several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
# The kit's own SRAM views, because the flow's copies give the read data's
# capacitance limit in farads.
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${corner}_$sram_corner.lib
}

read_db $::env(SIC_ODB)
read_spef $::env(SIC_SPEF)

# The SDC has no set_driving_cell, which would name the slow library and add
# the clock port's driver to every arc of the model.
read_sdc $::env(SIC_SDC)
set_propagated_clock [all_clocks]

# The model keeps the derates in its setup, hold, pulse width and period
# arcs. Its delay arcs come out nominal, and the block's derates are put
# onto them after this session.
write_timing_model -library_name batangas_sic_$corner -cell_name batangas_sic $::env(SIC_LIB)
