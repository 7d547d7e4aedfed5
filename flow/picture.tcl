#==============================================================================
# picture.tcl    Layout pictures of a stage's DEF
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(SIC_DEF)

# The supply nets and the metal fill are hidden, since the rails and the
# fill would cover the cells and the signal wires.
set view [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Shape Types/Fills" false] \
    -display_option {Misc/Instances/Names false}]

save_image -width 1200 {*}$view -display_option [list "Misc/Scale bar" true] $::env(SIC_PICTURE)

# At 400 pixels a row is under a pixel high, and the viewer drops such
# cells unless the detailed view is on.
save_image -width 400 {*}$view -display_option [list "Misc/Detailed view" true] $::env(SIC_PICTURE_SMALL)
