#==============================================================================
# floorplan.tcl    Outline, macro places and keep-outs from the netlist
#==============================================================================

# Runs before the floorplan is initialized. It sets DIE_AREA and CORE_AREA,
# which the flow then uses, places the macros and blocks their halos.

set utilization 0.50
set aspect      1.6
set strip_share 0.05
set halo        40.0
set channel     140.0
# Core margins of whole sites and rows
set margin_x    20.16
set margin_y    18.90
set site_x      0.48
set row_y       3.78

set block [ord::get_db_block]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc snap_down {value grid {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}
}
proc snap_up {value grid {origin 0.0}} {
    expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}
}

#------------------------------------------------------------------------------
# Areas
#------------------------------------------------------------------------------

set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area   [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]

set cell_area  0.0
set scan_added 0.0
set flop_count 0
set banks      {}
set desc_store {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        switch -glob [$master getName] {
            RM_IHPSG13_1P_512x64_* { lappend banks $inst }
            RM_IHPSG13_1P_256x64_* { lappend desc_store $inst }
            default { error "floorplan.tcl: unexpected macro [$inst getName]" }
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
        incr flop_count
        set scan_added [expr {$scan_added + $scan_area - $area}]
    }
}
if {[llength $banks] != 8 || [llength $desc_store] != 1} {
    error "floorplan.tcl: found [llength $banks] banks and [llength $desc_store] descriptor stores, expected 8 and 1"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_w      [um [$bank_master getWidth]]
set bank_h      [um [$bank_master getHeight]]
set desc_store  [lindex $desc_store 0]
set desc_w      [um [[$desc_store getMaster] getWidth]]
set desc_h      [um [[$desc_store getMaster] getHeight]]
set macro_area  [expr {8 * $bank_w * $bank_h + $desc_w * $desc_h}]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Core area at the target utilization, then the die height from
# (aspect * H - 2 * margin_x) * (H - 2 * margin_y) = core area.
set core_target [expr {($cell_area + $scan_added + $macro_area) / $utilization}]
set a [expr {$aspect}]
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_h [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Rows fill the core exactly, and the width follows on the site grid.
set die_h [snap_up $die_h $row_y]
set die_w [snap_up [expr {$aspect * $die_h}] $site_x]

# The outline derived above at the RTL freeze is frozen, and every build
# gives it, so that a later netlist does not move it.
if {[info exists ::env(SIC_DIE_SIZE)] && $::env(SIC_DIE_SIZE) ne ""} {
    lassign $::env(SIC_DIE_SIZE) die_w die_h
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_w - $margin_x}]
set core_y1 [expr {$die_h - $margin_y}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]

# The narrowed revision loses a strip of the die width on the east.
set strip_w          [expr {$strip_share * $die_w}]
set narrow_core_x1   [expr {$die_w - $strip_w - $margin_x}]

#------------------------------------------------------------------------------
# Bank columns
#------------------------------------------------------------------------------

# Bottom to top in each column: MX (pins up), channel, R0 (pins down), one
# halo, MX, channel, R0. The pins of each pair face across the channel.
set stack_h [expr {4 * $bank_h + 2 * $channel + $halo + 3 * $row_y}]
set north_band_min [expr {$desc_h + $halo}]
set stack_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_h) / 2.0}]
if {$stack_y0 + $stack_h > $core_y1 - $north_band_min} {
    set stack_y0 [expr {$core_y1 - $north_band_min - $stack_h}]
}
set stack_y0 [snap_down $stack_y0 $row_y $core_y0]
if {$stack_y0 < $core_y0} {
    error "floorplan.tcl: the bank columns ([format %.1f $stack_h] um) do not fit under the descriptor store"
}

# Each bank's lower edge lies on a row boundary, so the channel and the gap
# round up to the next row.
set slot_y [list $stack_y0]
foreach space [list $channel $halo $channel] {
    set below [lindex $slot_y end]
    lappend slot_y [snap_up [expr {$below + $bank_h + $space}] $row_y $core_y0]
}
set slot_orient {MX R0 MX R0}

set west_x [snap_up $core_x0 $site_x]
set east_x [snap_down [expr {$narrow_core_x1 - $halo - $bank_w}] $site_x]
set centre_w [expr {$east_x - $west_x - $bank_w - 2 * $halo}]
if {$centre_w <= 0.0} {
    error "floorplan.tcl: the centre between the columns is only [format %.1f $centre_w] um wide"
}

# Banks 0 to 3 fill the west column and 4 to 7 the east, south to north.
foreach inst $banks {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan.tcl: no bank index in [$inst getName]"
    }
    set column_x [expr {$index < 4 ? $west_x : $east_x}]
    set slot     [expr {$index % 4}]
    $inst setOrient [lindex $slot_orient $slot]
    $inst setLocation [dbu $column_x] [dbu [lindex $slot_y $slot]]
    $inst setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# Descriptor store
#------------------------------------------------------------------------------

# North band over the centre, against the core edge, pins down to the
# dispatcher.
set centre_mid [expr {($west_x + $bank_w + $east_x) / 2.0}]
set desc_x [snap_down [expr {$centre_mid - $desc_w / 2.0}] $site_x]
set desc_y [snap_down [expr {$core_y1 - $desc_h}] $row_y $core_y0]
$desc_store setOrient R0
$desc_store setLocation [dbu $desc_x] [dbu $desc_y]
$desc_store setPlacementStatus FIRM

#------------------------------------------------------------------------------
# Port bands
#------------------------------------------------------------------------------

# Each bank's DOUT goes straight into registers, which a region keeps in
# the channel between the halos of its facing pair, in front of the pins.
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend registers [$load getInst]
            }
        }
    }
    return $registers
}

proc port_band {name box registers} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers {
        $group addInst $inst
    }
    return [llength $registers]
}

set band_registers 0
foreach column_x [list $west_x $east_x] side {west east} {
    foreach pair {0 1} {
        set lower_top    [expr {[lindex $slot_y [expr {2 * $pair}]] + $bank_h}]
        set upper_bottom [lindex $slot_y [expr {2 * $pair + 1}]]
        set registers {}
        foreach inst $banks {
            set box [$inst getBBox]
            if {abs([um [$box xMin]] - $column_x) < 1.0
                && (abs([um [$box yMax]] - $lower_top) < 1.0 || abs([um [$box yMin]] - $upper_bottom) < 1.0)} {
                lappend registers {*}[read_registers $inst]
            }
        }
        set box [list $column_x [expr {$lower_top + $halo}] [expr {$column_x + $bank_w}] [expr {$upper_bottom - $halo}]]
        incr band_registers [port_band "port_band_${side}_$pair" $box $registers]
    }
}

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------

# A hard blockage covers each macro and its halo, clipped to the core. It
# also fills the halo-wide gap between the backs of stacked pairs.
foreach inst [concat $banks [list $desc_store]] {
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $halo, $core_x0)}]
    set y0 [expr {max([um [$box yMin]] - $halo, $core_y0)}]
    set x1 [expr {min([um [$box xMax]] + $halo, $core_x1)}]
    set y1 [expr {min([um [$box yMax]] + $halo, $core_y1)}]
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report {
    "standard cells"            cell_area   um2
    "scan swap adds"            scan_added  um2
    "flip-flops"                flop_count  ""
    "macros"                    macro_area  um2
    "core target"               core_target um2
    "die width"                 die_w       um
    "die height"                die_h       um
    "core area"                 core_area   um2
    "east strip"                strip_w     um
    "narrowed core east edge"   narrow_core_x1 um
    "west column x"             west_x      um
    "east column x"             east_x      um
    "column stack bottom"       stack_y0    um
    "centre width"              centre_w    um
    "descriptor store x"        desc_x      um
    "descriptor store y"        desc_y      um
    "registers in port bands"   band_registers ""
}
puts "Floorplan derived from the netlist"
foreach {label name unit} $report {
    puts [format "  %-26s %14.2f %s" $label [set $name] $unit]
}
puts [format "  %-26s %14.4f" "utilization" [expr {($cell_area + $scan_added + $macro_area) / $core_area}]]
puts [format "  %-26s %14.4f" "die aspect" [expr {$die_w / $die_h}]]
