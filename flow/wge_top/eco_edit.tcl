# ============================================================================
# eco_edit.tcl  ECO edits on release 1.5's routed top
# ============================================================================

source flow/wge_top/setup.tcl

set start build/wge_top/6_final.odb
set eco   build/wge_top_eco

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

set changed       {}
set added         {}
set places        {}
set removed_cells {}
set scan_insert   [dict create]

source flow/wge_top/eco_sram_shift.tcl
source flow/wge_top/eco_cmd_crossing.tcl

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

# ----------------------------------------------------------------------------
# Places of cells with M2 shapes
# ----------------------------------------------------------------------------

# The kit's scan flop has M2 pins and obstructions, and the held wires that
# cross free rows on M2 would short to them, so each such cell goes to the
# nearest free sites that no held M2 wire or via crosses. Cells with M1
# shapes alone are legalised below, since no signal is routed on M1.
proc master_boxes {master layer} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set box_layer [$box getTechLayer]
                if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

set clear_cells {}
foreach place $places {
    set inst [lindex $place 0]
    if {[llength [master_boxes [$inst getMaster] M2]]} {
        lappend clear_cells $place
    }
}

if {[llength $clear_cells]} {
    set window  [expr {round(12.0 * $dbu)}]
    set bloat   [expr {round(0.036 * $dbu)}]
    set x_low   1e12
    set x_high -1e12
    set y_low   1e12
    set y_high -1e12
    foreach place $clear_cells {
        lassign $place inst x y
        set x_low  [expr {min($x_low, $x - $window)}]
        set x_high [expr {max($x_high, $x + $window)}]
        set y_low  [expr {min($y_low, $y - $window)}]
        set y_high [expr {max($y_high, $y + $window)}]
    }

    # Held M2 shapes in the window: wires on M2 and vias that land on it
    set held_m2 {}
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} continue
                    if {[[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2"} continue
                } elseif {[[$shape getTechLayer] getName] ne "M2"} {
                    continue
                }
                set box [$shape getBox]
                if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
                lappend held_m2 [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                    [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
            }
        }
    }

    # Cells and blockages in the window; fill counts as free
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {[lsearch -exact [lmap place $clear_cells {lindex $place 0}] $inst] >= 0} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    proc overlaps {box boxes} {
        lassign $box x1 y1 x2 y2
        foreach other $boxes {
            lassign $other u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                return 1
            }
        }
        return 0
    }

    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y < $y_low || $row_y > $y_high} continue
        lappend rows $row
    }

    foreach place $clear_cells {
        lassign $place inst target_x target_y
        set master [$inst getMaster]
        set width  [$master getWidth]
        set height [$master getHeight]
        set shapes [master_boxes $master M2]
        set best ""
        foreach row $rows {
            lassign [$row getOrigin] row_x row_y
            set distance_y [expr {abs($row_y - $target_y)}]
            if {$best ne "" && $distance_y >= $best_distance} continue
            set orient [$row getOrient]
            set step   [[$row getSite] getWidth]
            set sites  [$row getSiteCount]
            set row_taken {}
            foreach box $taken {
                if {[lindex $box 1] < $row_y + $height && $row_y < [lindex $box 3]} {
                    lappend row_taken $box
                }
            }
            set row_held {}
            foreach box $held_m2 {
                if {[lindex $box 1] < $row_y + $height && $row_y < [lindex $box 3]} {
                    lappend row_held $box
                }
            }
            set first [expr {max(0, ($x_low - $row_x) / $step)}]
            set last  [expr {min($sites - $width / $step, ($x_high - $row_x) / $step)}]
            for {set site $first} {$site <= $last} {incr site} {
                set x [expr {$row_x + $site * $step}]
                set distance [expr {abs($x - $target_x) + $distance_y}]
                if {$best ne "" && $distance >= $best_distance} continue
                if {[overlaps [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]] $row_taken]} continue
                set clash 0
                foreach shape $shapes {
                    lassign $shape x1 y1 x2 y2
                    if {$orient eq "MX"} {
                        set placed [list [expr {$x + $x1}] [expr {$row_y + $height - $y2}] [expr {$x + $x2}] [expr {$row_y + $height - $y1}]]
                    } else {
                        set placed [list [expr {$x + $x1}] [expr {$row_y + $y1}] [expr {$x + $x2}] [expr {$row_y + $y2}]]
                    }
                    if {[overlaps $placed $row_held]} {
                        set clash 1
                        break
                    }
                }
                if {$clash} continue
                set best [list $x $row_y $orient]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 332 "no free sites clear of held M2 shapes for [$inst getName]"
        }
        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        utl::info FLW 333 [format "%s on free sites clear of held M2 shapes, %.3f um from its target" \
            [$inst getName] [um $best_distance]]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill within a few rows and microns of each new cell's place makes room;
# the finishing step fills again around the new cells
set window_x [expr {round(6.0 * $dbu)}]
set window_y [expr {3 * $row_height}]
set removed 0
foreach place $places {
    lassign $place inst x y
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lassign [$inst getLocation] x y
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $window_x && abs($other_y - $y) <= $window_y} {
            odb::dbInst_destroy $other
            incr removed
        }
    }
}
utl::info FLW 304 "$removed fill cells removed beside the new cells"

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach place $places {
    lassign $place inst x y
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach place $places {
    [lindex $place 0] setPlacementStatus PLACED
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
# Scan listing and cell report
# ----------------------------------------------------------------------------

# The base listing with the new flops after the flop that they follow, and
# the positions after them renumbered
set input  [open build/wge_top/scan_chains.txt]
set output [open $eco/scan_chains.txt w]
set shift  [dict create]
while {[gets $input line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        puts $output $line
        continue
    }
    if {[dict exists $shift $chain]} {
        set position [expr {$position + [dict get $shift $chain]}]
    }
    puts $output "$chain $position $name"
    if {[dict exists $scan_insert $name]} {
        foreach flop [dict get $scan_insert $name] {
            incr position
            dict incr shift $chain
            puts $output "$chain $position $flop"
        }
        dict unset scan_insert $name
    }
}
close $input
close $output
if {[dict size $scan_insert]} {
    utl::error FLW 330 "not in the chain listing: [dict keys $scan_insert]"
}

set handle [open $eco/reports/eco_cells.txt w]
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
    puts $handle "removed $name"
}
close $handle
utl::info FLW 331 "[llength $added] cells added, [llength $removed_cells] removed"

write_db  $eco/1_edit.odb
write_def $eco/1_edit.def
