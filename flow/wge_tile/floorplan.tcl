# ============================================================================
# floorplan.tcl  wge_tile size, rows, taps, pins and power grid
# ============================================================================

source flow/wge_tile/setup.tcl
open_netlist

source flow/scan/swap.tcl

# ----------------------------------------------------------------------------
# Tile size
# ----------------------------------------------------------------------------

# Sized from the scan netlist, with room for the clock tree and repair
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_area [expr {$cell_area / $target_utilisation * $growth}]
set width    [expr {ceil(sqrt($die_area / $aspect) / $grid_x) * $grid_x}]
set height   [expr {ceil($width * $aspect / $grid_y) * $grid_y}]
set width    [format %.3f $width]
set height   [format %.3f $height]

utl::info FLW 20 [format "Scan cell area %.1f um2, die target %.1f um2, tile %s x %s um" \
    $cell_area $die_area $width $height]

# Rows span the full width so that tiles abut across plain channels. One
# row height stays free at the top and bottom because pdngen drops the vias
# of a rail that lies half outside the die.
set site       [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $kit/openRoad/make_tracks.tcl

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# The M1 and M2 rails end on the west and east edges, where pdngen makes pin
# shapes of them too. Only the M6 shapes are kept.
foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Track centres of a layer across the tile, less those too close to a supply
# strap on that layer
proc free_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set keep  [expr {[$layer getSpacing] + [$layer getWidth]}]

    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }

    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend straps [list [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$track > $low - $keep && $track < $high + $keep} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# A group of pins on every spacing-th free track, centred as near the given
# point as the tracks allow and clear of pins placed earlier on that edge
proc pick_tracks {tracks count centre spacing used_name} {
    upvar $used_name used
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    set available {}
    foreach track $tracks {
        set clear 1
        foreach taken $used {
            if {abs($track - $taken) < $spacing * $pitch} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend available $track }
    }

    set middle 0
    while {$middle < [llength $available] && [lindex $available $middle] < $centre} {
        incr middle
    }
    set first [expr {max(0, $middle - ($count - 1) * $spacing / 2)}]

    set picked {}
    for {set index $first} {[llength $picked] < $count} {incr index $spacing} {
        if {$index >= [llength $available]} {
            utl::error FLW 21 "No room for $count pins near $centre"
        }
        lappend picked [lindex $available $index]
    }
    lappend used {*}$picked
    return $picked
}

# Bits of a port group in name order
proc group_pins {prefix} {
    set names {}
    foreach port [get_ports -quiet $prefix*] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc place_edge_pin {name layer side track} {
    global width height dbu
    set length 0.192
    set thick  [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    set track  [expr {double($track) / $dbu}]
    switch $side {
        west  { set location [list 0 $track];       set size [list $length $thick] }
        east  { set location [list $width $track];  set size [list $length $thick] }
        south { set location [list $track 0];       set size [list $thick $length] }
        north { set location [list $track $height]; set size [list $thick $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
}

set pin_pitch  4
set west_used  {}
set south_used {}
set m4_tracks  [free_tracks M4]
set m5_tracks  [free_tracks M5]
set height_dbu [expr {$height * $dbu}]
set width_dbu  [expr {$width * $dbu}]

# Activation and drain streams cross the tile west to east at mid-height,
# each east bit on the track of its west bit
set act_west [group_pins act_w_]
set act_y    [pick_tracks $m4_tracks [llength $act_west] [expr {$height_dbu * 0.50}] $pin_pitch west_used]
set sum_west [group_pins sum_w_]
set sum_y    [pick_tracks $m4_tracks [llength $sum_west] [expr {$height_dbu * 0.58}] $pin_pitch west_used]

foreach name [concat $act_west $sum_west] y [concat $act_y $sum_y] {
    place_edge_pin $name M4 west $y
    place_edge_pin [string map {act_w_ act_e_ sum_w_ sum_e_} $name] M4 east $y
}

# Chain k runs through the k-th band of rows from the bottom
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set centre [expr {$height_dbu * ($chain + 0.5) / $scan_chains}]
    set y [pick_tracks $m4_tracks 1 $centre $pin_pitch west_used]
    place_edge_pin scan_in\[$chain\]  M4 west $y
    place_edge_pin scan_out\[$chain\] M4 east $y
}

# Gradients cross north to south over the middle of the width, each south
# bit on the track of its north bit
set grad_north [group_pins grad_n_]
set grad_x     [pick_tracks $m5_tracks [llength $grad_north] [expr {$width_dbu * 0.50}] $pin_pitch south_used]
foreach name $grad_north x $grad_x {
    place_edge_pin $name M5 north $x
    place_edge_pin [string map {grad_n_ grad_s_} $name] M5 south $x
}

# Clock, reset and scan enable enter from the south, clear of the gradients
set control {clk rst_n scan_en}
set control_x [pick_tracks $m5_tracks [llength $control] [expr {$width_dbu * 0.25}] $pin_pitch south_used]
foreach name $control x $control_x {
    place_edge_pin $name M5 south $x
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 2_floorplan
save_stage 2_floorplan
