#==============================================================================
# clock_tree.tcl    Grade's DOUT registers at their pins, then the tree
#==============================================================================

# Runs before the tree builder. The placer spreads each bank's DOUT
# registers along the channel with no regard to their bit's pin, up to
# 300 um from it, and repair then buffers the SRAM output, which costs the
# read path about 0.45 ns. Each DOUT register is therefore moved in front
# of its own pin, just outside the macro's halo, and the buffers between
# them are removed. The base revision's clock script follows.
set halo 40.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# The register that a DOUT net reaches, through buffers and inverter pairs
# only, and those cells
proc dout_register {net} {
    set buffers {}
    set inverters 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return [list NULL $buffers]
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            set net [[$inst findITerm X] getNet]
            continue
        }
        if {[is_inverter $inst]} {
            lappend buffers $inst
            incr inverters
            set net [[$inst findITerm Y] getNet]
            continue
        }
        if {[[$load getMTerm] getName] ne "D" || $inverters % 2 != 0} {
            return [list NULL $buffers]
        }
        return [list $inst $buffers]
    }
}

#------------------------------------------------------------------------------
# Register-level clock gates
#------------------------------------------------------------------------------

# Synthesis gives a few small register groups a clock gate of their own,
# which drives them without a tree. The placer left one 800 um from its
# four registers, with a clock slew of 1 ns, so each such gate is moved to
# the centre of its registers. The unit and bank gates hang on the clk
# port itself and are placed beside the root by the base's script.
set root_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set local_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]
        || [lsearch -exact $root_nets [[$inst findITerm CLK] getNet]] >= 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads > 0} {
        $inst setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
        $inst setPlacementStatus PLACED
        incr local_gates
    }
}
puts "Register-level clock gates moved to their registers: $local_gates"

#------------------------------------------------------------------------------
# DOUT registers
#------------------------------------------------------------------------------

set moved 0
set removed {}
set chains {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [dout_register [$iterm getNet]] register buffers
        if {$register eq "NULL"} {
            error "clock_tree.tcl: no DOUT register for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
        set x [expr {$pin_x / double($dbu) - $width / 2.0}]
        set x [expr {floor($x / $site_width) * $site_width}]
        if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
            set y [expr {[$box yMin] / double($dbu) - $halo - $row_height}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $halo}]
        }
        $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $register setPlacementStatus PLACED
        incr moved

        # Placement repair can leave an inverter pair here, which
        # remove_buffers does not take, so such a chain is unlinked by hand
        # after this loop: the register's D goes to the DOUT net and the
        # chain is deleted.
        set chain_inverters 0
        foreach buffer $buffers {
            if {[is_inverter $buffer]} {
                incr chain_inverters
            }
        }
        if {$chain_inverters == 0} {
            foreach buffer $buffers {
                lappend removed [$buffer getName]
            }
        } else {
            lappend chains [list $register [$iterm getNet] $buffers]
        }
    }
}

set unlinked 0
foreach chain $chains {
    lassign $chain register dout_net buffers
    set chain_nets {}
    foreach buffer $buffers {
        foreach pin [$buffer getITerms] {
            if {[$pin isOutputSignal]} {
                lappend chain_nets [$pin getNet]
            }
        }
    }
    set data [$register findITerm D]
    $data disconnect
    $data connect $dout_net
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach net $chain_nets {
        odb::dbNet_destroy $net
    }
    incr unlinked [llength $buffers]
}

# remove_buffers with no names would strip every buffer in the design.
if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
}
detailed_placement
puts "DOUT registers moved in front of their pins: $moved, buffers removed between them: [llength $removed],\
    buffers and inverters unlinked: $unlinked"

source [file join [file dirname [info script]] .. clock_tree.tcl]
