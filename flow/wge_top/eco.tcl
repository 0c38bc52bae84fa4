# ============================================================================
# eco.tcl  wge_top changes on the clocked database
# ============================================================================

source flow/wge_top/setup.tcl

set ::clock_tree_built 1
open_top_stage 4_cts

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing helpers
# ----------------------------------------------------------------------------

# arrival_ps, mean_ps, registers_below, driver_of, chain_cell and
# remove_chain_cell
source flow/wge_top/clock_report.tcl

proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}


# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------

# In the narrow feed channel and the north strip the tree builder left leaf
# nets of 60 to 100 um, or a leaf buffer 40 um from its registers, and their
# wire alone breaks the clock slew limit at TT. A larger driver does not
# help there. Such a leaf is cut into bands of at most leaf_span along its
# longer side, and each band gets a copy of the buffer at its centre.
set leaf_span  40.0
set leaf_reach 20.0
set leaf_count 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue

    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {!$leaf || [llength $sinks] < 2} continue

    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    set centre_x [expr {([lindex $xs end] + [lindex $xs 0]) / 2}]
    set centre_y [expr {([lindex $ys end] + [lindex $ys 0]) / 2}]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set reach [expr {abs(double($driver_x) / $dbu - $centre_x) + abs(double($driver_y) / $dbu - $centre_y)}]
    set span [expr {max($span_x, $span_y)}]
    if {$span_x + $span_y <= $leaf_span && $reach <= $leaf_reach} continue

    set axis  [expr {$span_x >= $span_y ? 1 : 2}]
    set low   [lindex [expr {$axis == 1 ? $xs : $ys}] 0]
    set bands [expr {max(1, int(ceil($span / $leaf_span)))}]
    set runs [dict create]
    foreach sink $sinks {
        set band [expr {$span > 0 ? min($bands - 1, int(([lindex $sink $axis] - $low) / $span * $bands)) : 0}]
        dict lappend runs $band $sink
    }

    set input [[$driver findITerm A] getNet]
    set part 0
    foreach run [dict values $runs] {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $run {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {round($sum_x / [llength $run] * $dbu)}]
        set y [expr {round($sum_y / [llength $run] * $dbu)}]
        if {$part == 0} {
            $driver setLocation $x $y
            incr part
            continue
        }
        set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_band$part"]
        [$copy findITerm A] connect $input
        set band_net [odb::dbNet_create $block "[$net getName]_band$part"]
        $band_net setSigType CLOCK
        [$copy findITerm Y] connect $band_net
        foreach sink $run {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $band_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr part
    }
    incr leaf_count
    utl::info FLW 175 "[$net getName]: [llength $sinks] registers over [format %.0f $span_x] x [format %.0f $span_y] um, driver [format %.0f $reach] um off, $part bands"
}
global_connect
utl::info FLW 176 "$leaf_count long leaf nets cut"
if {$leaf_count} {
    detailed_placement
}

# ----------------------------------------------------------------------------
# Region trim
# ----------------------------------------------------------------------------

# The regions were balanced at the mean of both corners, and a long delay
# chain scales more between the corners than a tree of large buffers. A
# region whose registers face ports must lie within 5% of the period of the
# mean of all registers at every corner, so each region root's delay chain
# is shortened by whole delay cells until the worse of its slow and fast
# offsets is least. A region with no port register is left.
set all_registers {}
foreach register [all_registers -clock clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend all_registers [get_pins [$inst getName]/CLK]
    }
}

# Registers that a port meets through combinational cells, forward from
# an input and backward from an output. Scan enable and the resets have no
# port budget, and scan inputs enter only through SI.
proc port_cone {bterm} {
    set found [dict create]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match SDFH* [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk ring_clk scan_en rst_n ring_rst_n}} continue
    foreach name [port_cone $bterm] {
        dict set port_registers $name 1
    }
}
utl::info FLW 170 "[dict size $port_registers] registers face ports"

proc offsets {pins} {
    global all_registers
    set result {}
    foreach corner {slow fast} {
        lappend result [expr {[mean_ps $pins $corner] - [mean_ps $all_registers $corner]}]
    }
    return $result
}

set trim_limit 30.0
set trim_count 0
refresh
foreach root [$block getInsts] {
    if {![string match clkroot_clk_* [$root getName]]} continue
    set pins [registers_below [[$root findITerm Y] getNet]]
    set facing 0
    foreach pin $pins {
        if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
            incr facing
        }
    }
    if {$facing == 0} continue

    # One step of the chain at each corner, read from its last cell
    lassign [offsets $pins] slow fast
    set cell [chain_cell $root]
    if {$cell eq ""} {
        utl::info FLW 163 "[$root getName]: no delay chain, offsets [format %.1f $slow] / [format %.1f $fast] ps"
        continue
    }
    set step_slow [expr {[arrival_ps [get_pins [$cell getName]/Y] slow] - [arrival_ps [get_pins [$cell getName]/A] slow]}]
    set step_fast [expr {[arrival_ps [get_pins [$cell getName]/Y] fast] - [arrival_ps [get_pins [$cell getName]/A] fast]}]

    # A region within trim_limit at both corners is left as it is, since
    # every trim moves the hold of the paths that leave the region
    set best 0
    set best_worst [expr {max(abs($slow), abs($fast))}]
    if {$best_worst <= $trim_limit} {
        utl::info FLW 171 "[$root getName]: $facing port registers, offsets [format %.1f $slow] / [format %.1f $fast] ps (slow / fast), left"
        continue
    }
    for {set count 1} {$count <= 6} {incr count} {
        set worst [expr {max(abs($slow - $count * $step_slow), abs($fast - $count * $step_fast))}]
        if {$worst < $best_worst - 1.0} {
            set best $count
            set best_worst $worst
        }
    }
    set removed 0
    for {set count 0} {$count < $best} {incr count} {
        incr removed [remove_chain_cell $root]
    }
    incr trim_count $removed
    utl::info FLW 164 "[$root getName]: $facing port registers, offsets [format %.1f $slow] / [format %.1f $fast] ps (slow / fast), $removed delay cells removed"
}
refresh
utl::info FLW 165 "$trim_count delay cells removed from region chains"

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------

# The tree builder can hang a register on a branch net beside the buffers
# that it drives. Such a pin sees the branch's whole wire and comes early,
# so it moves to the leaf net of the nearest of those buffers.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        } elseif {[string match SDFH* $master]} {
            lappend registers $iterm
        }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach buffer $buffers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $buffer
                set nearest_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        utl::info FLW 166 "[[$iterm getInst] getName]/CLK moved from [$net getName] to [[[$nearest findITerm Y] getNet] getName]"
        incr moved
    }
}
utl::info FLW 167 "$moved register clock pins moved to leaf nets"
refresh

# ----------------------------------------------------------------------------
# Legalise
# ----------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_top_stage 4_eco
save_stage 4_eco
