# ============================================================================
# clock.tcl  wge_tile clock tree and timing repair
# ============================================================================

source flow/wge_tile/setup.tcl
open_stage 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers and clock gates on a clock net, found through its pins
proc clock_sinks {net} {
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend registers $inst
        }
    }
    return [list $registers $gates]
}

# ----------------------------------------------------------------------------
# Clock entry, gates and ungated registers
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [center [$clock_port getBBox]] entry_x entry_y
lassign [clock_sinks $clock_net] ungated gates
utl::info FLW 70 "clk enters at ([format %.2f [expr {double($entry_x) / $dbu}]],\
    [format %.2f [expr {double($entry_y) / $dbu}]]) um; [llength $gates] clock gates,\
    [llength $ungated] ungated registers"

# ----------------------------------------------------------------------------
# Gates beside their registers
# ----------------------------------------------------------------------------

# The placer puts a gate by its enable logic. Moved to the centre of its
# registers, the gate's own subtree stays short and alike from gate to gate,
# and the trunk sees every gate as one sink among the ungated clusters.
set gated 0
foreach gate $gates {
    set registers [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [center [$register getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $registers]
    incr gated $count
    lassign [center [$gate getBBox]] old_x old_y
    set x [expr {$sum_x / $count - [[$gate getMaster] getWidth] / 2}]
    set y [expr {$sum_y / $count - [[$gate getMaster] getHeight] / 2}]
    $gate setLocation $x $y
    utl::info FLW 71 [format "%-44s %4d registers, moved %.1f um" [$gate getName] $count \
        [expr {hypot($x - $old_x, $y - $old_y) / double($dbu)}]]
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Cluster size and diameter
# ----------------------------------------------------------------------------

# A leaf buffer drives a cluster of registers. Its size is what one leaf
# buffer drives at the clock slew target with the cluster's wire, and its
# diameter is the span of that many registers at the placed density, with
# half again for the gaps between register groups.
set core          [$block getCoreArea]
set core_area_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set register_area [expr {$core_area_um2 / ([llength $ungated] + $gated)}]
set cluster_size  $leaf_fanout
set cluster_diameter [format %.1f [expr {1.5 * sqrt($cluster_size * $register_area)}]]
utl::info FLW 72 "[format %.2f $register_area] um2 a register: clusters of $cluster_size registers\
    within $cluster_diameter um"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Gates within one cluster diameter share a trunk leaf. The dummy loads that
# balance a branch by capacitance are left out to save their power.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_max_diameter $cluster_diameter \
    -balance_levels {*}$tree_options -repair_clock_nets

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The builder leaves some gates' subtrees and some lone clusters early, by up
# to a buffer stage. Each group that is early is delayed in front of its pins
# by a chain of small buffers until its registers' mean reaches the latest
# register's arrival less the spread that the tree is built to hold. The
# rest of the tile's 40 ps share is left to routing. A chain can be
# lengthened but not shortened, so each pass covers three quarters of the gap.
proc arrival {pin} {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    return [sta::time_sta_ui [dict get $corners slow]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc registers_below {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lassign [clock_sinks $net] registers gates
        foreach register $registers {
            lappend found [get_pins [$register getName]/CLK]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            if {[$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

sta::worst_slack_cmd max
set latest 0.0
foreach pin [registers_below $clock_net] {
    set latest [expr {max($latest, [arrival $pin])}]
}
set balance_target [expr {$latest - $tree_spread}]
utl::info FLW 73 "latest register [format %.1f $latest] ps at SS, groups balanced to\
    [format %.1f $balance_target] ps"

# Gates first, since one chain in front of a gate moves its whole group, then
# each cluster of registers on a leaf net
set delay_count 0
foreach kind {gates clusters} {
    set entries {}
    if {$kind eq "gates"} {
        foreach gate $gates {
            set pin [get_pins [$gate getName]/CLK]
            lappend entries [list $pin [registers_below [[$gate findITerm GCLK] getNet]]]
        }
    } else {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set registers [lindex [clock_sinks $net] 0]
            if {[llength $registers] == 0} continue
            set pins {}
            foreach register $registers {
                lappend pins [get_pins [$register getName]/CLK]
            }
            lappend entries [list $pins $pins]
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set inserted 0
        foreach entry $entries {
            lassign $entry pins measured
            set gap [expr {$balance_target - [mean_arrival $measured]}]
            if {$gap <= $delay_step / 2} continue
            set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            for {set step 0} {$step < max(1, round(0.75 * $gap / $delay_step))} {incr step} {
                insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
                    -buffer_name clkdelay_$delay_count -net_name clkdelay_$delay_count
                [sta::sta_to_db_net [[lindex $pins 0] net]] setSigType CLOCK
                incr delay_count
                incr inserted
            }
        }
        if {$inserted == 0} break
        detailed_placement
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
}
utl::info FLW 74 "$delay_count delay cells balance the groups"

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired with margin for the routing that follows
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -setup > $build/reports/4_cts.skew.txt
report_clock_skew -hold >> $build/reports/4_cts.skew.txt
global_connect
save_stage 4_cts
