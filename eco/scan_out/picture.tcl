#==============================================================================
# picture.tcl    Picture of the scan output fix
#==============================================================================

# The south of the die from the scan pins to the chain ends, with the nets
# of the fix highlighted over the cells: the new gate nets and the chain
# ends. Environment: SIC_DEF (the fixed layout), SIC_PICTURE.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(SIC_DEF)

# Other signal nets, the supplies and the fill are hidden.
set view [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Shape Types/Fills" false] \
    -display_option {Misc/Instances/Names false} \
    -display_option [list "Misc/Scale bar" true]]

set nets {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match eco_* $name]} {
        lappend nets $name
    }
}
foreach bterm {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} {
    set port_net [[[ord::get_db_block] findBTerm $bterm] getNet]
    foreach iterm [$port_net getITerms] {
        set buffer_input [[$iterm getInst] findITerm A]
        if {$buffer_input ne "NULL"} {
            lappend nets [[$buffer_input getNet] getName]
        }
    }
}
# The chain ends: the first input of each spare NAND2 that is no longer tied
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_*_nand2_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && ![string match spare_*_tie_net_* [$net getName]]} {
        lappend nets [$net getName]
    }
}
puts "Highlighted nets: [llength $nets]"
foreach name $nets {
    select -type Net -name $name -highlight 0
}
save_image -area {560 0 1960 460} -width 1400 {*}$view $::env(SIC_PICTURE)
exit
