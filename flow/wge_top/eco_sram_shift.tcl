# ============================================================================
# eco_sram_shift.tcl  SRAM chip enables held low in scan shift
# ============================================================================

# Sourced by eco_edit.tcl. Each SRAM's ce_in passes an AND gate whose second
# input is scan_en inverted.

set inverter INVx1_ASAP7_75t_R
set gate     AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# SRAM enable pins
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 5} {
    utl::error FLW 300 "[llength $macros] SRAMs found, not 5"
}

# ----------------------------------------------------------------------------
# scan_en spine nets
# ----------------------------------------------------------------------------

# The nets below the port's buffer that placement marked do-not-touch
set spines {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[$net isDoNotTouch]} {
            lappend spines $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set front $next
}
if {![llength $spines]} {
    utl::error FLW 301 "No do-not-touch net below scan_en"
}

# Distance from a point to the box around a net's pins, in microns
proc distance_to_net {net x y} {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x1 [expr {min($x1, $pin_x)}]
        set y1 [expr {min($y1, $pin_y)}]
        set x2 [expr {max($x2, $pin_x)}]
        set y2 [expr {max($y2, $pin_y)}]
    }
    set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
    set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
    return [um [expr {$dx + $dy}]]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set inverter_master [[ord::get_db] findMaster $inverter]
set gate_master     [[ord::get_db] findMaster $gate]
set row_height      [[lindex [$block getRows] 0] getBBox]
set row_height      [$row_height dy]

# Chosen before any edit, so that a new inverter's pin does not stretch a
# spine's extent
set nearest [dict create]
foreach macro $macros {
    lassign [[$macro findITerm ce_in] getAvgXY] found pin_x pin_y
    set spine ""
    foreach net $spines {
        set distance [distance_to_net $net $pin_x $pin_y]
        if {$spine eq "" || $distance < $spine_distance} {
            set spine $net
            set spine_distance $distance
        }
    }
    dict set nearest $macro [list $spine $spine_distance]
}

foreach macro $macros {
    set name    [regsub {\.u_macro$} [$macro getName] {}]
    set pin     [$macro findITerm ce_in]
    set enable  [$pin getNet]
    set driver  [driver_of $enable]
    if {$driver eq "NULL"} {
        utl::error FLW 302 "[$macro getName]/ce_in: net [$enable getName] has no driver"
    }
    lassign [$pin getAvgXY] found pin_x pin_y

    lassign [dict get $nearest $macro] spine spine_distance

    set inverter_inst [odb::dbInst_create $block $inverter_master eco_${name}_inverter]
    set gate_inst     [odb::dbInst_create $block $gate_master eco_${name}_gate]
    set inverted      [odb::dbNet_create $block eco_${name}_scan_en_n]
    set gated         [odb::dbNet_create $block eco_${name}_ce]

    # ODB-0373 refuses a connection to a do-not-touch net
    $spine setDoNotTouch 0
    [$inverter_inst findITerm A] connect $spine
    $spine setDoNotTouch 1

    [$inverter_inst findITerm Y] connect $inverted
    [$gate_inst findITerm B] connect $inverted
    $pin disconnect
    [$gate_inst findITerm A] connect $enable
    [$gate_inst findITerm Y] connect $gated
    $pin connect $gated

    lappend changed $enable $spine $inverted $gated
    lappend added $inverter_inst $gate_inst
    utl::info FLW 303 [format "%s: ce_in on %s from %s/%s, scan_en from %s (%.1f um)" \
        [$macro getName] [$enable getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [$spine getName] $spine_distance]

    # Beside the pin, outside the macro's halo, on the side that faces the core
    set box [$macro getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - [$gate_master getWidth] - [$inverter_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {$pin_y - $row_height}]
    lappend places [list $inverter_inst $x $y]
    lappend places [list $gate_inst [expr {$x + [$inverter_master getWidth]}] $y]
}

