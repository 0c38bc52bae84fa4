# ============================================================================
# align.tcl  wge_top clock groups aligned on the routed database
# ============================================================================

# The tiles, region roots, gate roots and SRAMs gain or lose delay cells on
# the extracted wires of 5_route (clock_align.tcl), and every net is routed
# again, so that the repair round that follows (route_eco.tcl) times the
# aligned tree on extracted wires.

source flow/wge_top/setup.tcl
source flow/wge_top/routed.tcl

open_routed 5_route
set block [ord::get_db_block]
extract_routed 5_route
report_top_stage 5_align_before

snapshot_routed

# A register whose clock pin lies more than far_pin um from its leaf buffer
# joins the nearest leaf buffer of the same tree. The tree builder can leave
# such a pin in a cluster: on top attempt 9, whose leaves still drove dummy
# loads that the clock stage's leaf cutting (eco.tcl) skipped,
# clknet_leaf_28_clk_root_north4065 reached a register 95 um from its
# buffer, whose clock pin the command read at 63.7 ps at TT against 60.
set far_pin 40.0
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            lassign [[$inst findITerm Y] getAvgXY] found x y
            dict lappend leaves $tree [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
set moved 0
dict for {tree entries} $leaves {
    foreach entry $entries {
        lassign $entry net driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_pin} continue
            set nearest ""
            foreach other $entries {
                lassign $other other_net other_x other_y
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $other_net
                    set nearest_distance $distance
                }
            }
            if {$nearest eq $net} continue
            $iterm disconnect
            $iterm connect $nearest
            incr moved
            utl::info FLW 179 "[[$iterm getInst] getName]/CLK moved from [$net getName] to [$nearest getName], [format %.0f $nearest_distance] um from its buffer"
        }
    }
}
utl::info FLW 178 "$moved clock pins moved to a nearer leaf"

source flow/wge_top/clock_align.tcl
reroute_changes 5_align
save_stage 5_align
