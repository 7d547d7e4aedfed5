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

# The register that a DOUT net reaches, through buffers only, and those
# buffers
proc dout_register {net} {
    set buffers {}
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
        if {[[$load getMTerm] getName] ne "D"} {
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
        foreach buffer $buffers {
            lappend removed [$buffer getName]
        }
    }
}

# remove_buffers with no names would strip every buffer in the design.
if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
}
detailed_placement
puts "DOUT registers moved in front of their pins: $moved, buffers removed between them: [llength $removed]"

source [file join [file dirname [info script]] .. clock_tree.tcl]
