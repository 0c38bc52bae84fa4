# ============================================================================
# eco_sram_shift.tcl  SRAM chip enables held low in scan shift
# ============================================================================

source flow/wge_top/setup.tcl

set start    build/wge_top/6_final.odb
set eco      build/wge_top_eco
set inverter INVx1_ASAP7_75t_R
set gate     AND2x2_ASAP7_75t_R

read_db $start
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $eco/reports

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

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

set changed {}
set added   {}
set places  {}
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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill within a few rows and microns of each gate's place makes room; the
# finishing step fills again around the new cells
set window_x [expr {round(6.0 * $dbu)}]
set window_y [expr {3 * $row_height}]
set removed 0
foreach place $places {
    lassign $place inst x y
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $window_x && abs($other_y - $y) <= $window_y} {
            odb::dbInst_destroy $other
            incr removed
        }
    }
}
utl::info FLW 304 "$removed fill cells removed beside the SRAM enable pins"

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach place $places {
    lassign $place inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supplies of the new cells
global_connect
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 305 "[$inst getName]/[[$iterm getMTerm] getName] on no net"
        }
    }
    lassign [$inst getLocation] x y
    utl::info FLW 306 [format "%s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Their wires go, so that only they are routed again
set handle [open $eco/eco_nets.txt w]
set names [lsort -unique [lmap net $changed {$net getName}]]
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
}
close $handle
utl::info FLW 307 "[llength $names] nets to route, listed in $eco/eco_nets.txt"

write_db  $eco/1_edit.odb
write_def $eco/1_edit.def
