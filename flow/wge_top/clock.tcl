# ============================================================================
# clock.tcl  wge_top clock trees, balanced to the tiles, and repair
# ============================================================================

source flow/wge_top/setup.tcl
open_top_stage 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The top's flops lie in a ring around the tile array, so one tree over the
# die puts its branch points on the tiles and spreads the flops by 300 ps.
# Each strip gets a root buffer of its own at the centre of its sinks, and
# the tree builder works on each strip alone. The tiles stay on the root
# net, which reaches them early, and are delayed to their target below.
set array_x1 [[$block getDieArea] xMax]
set array_x2 0
set array_y2 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wge_tile"} {
        set box [$inst getBBox]
        set array_x1 [expr {min($array_x1, [$box xMin])}]
        set array_x2 [expr {max($array_x2, [$box xMax])}]
        set array_y2 [expr {max($array_y2, [$box yMax])}]
    }
}

# The tree builder puts SRAMs on the macro tree with the tiles. Their clock
# pins are taken off here and hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

set region_nets {}
foreach clock {clk ring_clk} {
    set groups [dict create]
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "wge_tile"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $array_x1} {
            set region west
        } elseif {$x > $array_x2} {
            set region east
        } elseif {$y > $array_y2} {
            set region north
        } else {
            set region south
        }
        dict lappend groups $region [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $x $y]
    }

    dict for {region sinks} $groups {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign $sink pin x y
            lappend pins $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $sinks]
        set centre [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
        insert_buffer -buffer_cell $region_buffer -net [get_nets $clock] -load_pins $pins \
            -location $centre -buffer_name clkroot_${clock}_$region -net_name ${clock}_$region
        set net [sta::sta_to_db_net [[lindex $pins 0] net]]
        $net setSigType CLOCK
        lappend region_nets [$net getName]
        utl::info FLW 140 "$clock $region: $count sinks from [$net getName]"
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Only listed nets get a tree, so every gated clock is listed too
set listed_nets $region_nets
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend listed_nets [$net getName]
        }
    }
}

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -clk_nets [join $listed_nets " "] -sink_clustering_enable
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing helpers
# ----------------------------------------------------------------------------

# Clock arrival at a pin in ps, at the slow corner
proc arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    utl::error FLW 143 "No clock reaches [get_full_name $pin]"
}

proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Flop clock pins below a net, through the tree's buffers
proc flops_below {net} {
    set pending [list $net]
    set flops {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops [get_pins [$inst getName]/CLK]
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay clock pins by chains of small buffers until the arrivals that each
# feeds (the pins to average) come within half a step of its target. Each
# entry is {pin target measured}. The chains are legalised before every
# measurement, because a chain stacked on one spot is spread far by it.
set delay_count 0
proc balance {entries} {
    global delay_cell delay_step delay_count dbu
    for {set pass 0} {$pass < 3} {incr pass} {
        set inserted 0
        foreach entry $entries {
            lassign $entry pin target measured
            set gap [expr {$target - [mean_arrival $measured]}]
            if {$gap <= $delay_step / 2} continue
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            for {set step 0} {$step < max(1, round($gap / $delay_step))} {incr step} {
                insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
                    -buffer_name clkdelay_$delay_count -net_name clkdelay_$delay_count
                [sta::sta_to_db_net [$pin net]] setSigType CLOCK
                incr delay_count
                incr inserted
            }
        }
        if {$inserted == 0} break
        detailed_placement
        refresh
    }
}

# True for a net that reaches its clock port through buffers alone. Only
# such nets may take a sink that moves, because a gated net would change the
# function.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Ungated tree nets of a clock with the arrival at their driver and its
# place, leaving out the delay chains of single sinks
proc tree_nets {clock} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clkdelay_* [$net getName]] || ![ungated $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} continue
            set pin [get_pins [$driver getName]/Y]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrivals $clock slow]} continue
            set box [$driver getBBox]
            lappend found [list $net [sta::time_sta_ui [dict get $arrivals $clock slow]] [$box xMin] [$box yMin]]
        }
    }
    return $found
}

# Move a clock pin to the latest tree net within reach that still reaches it
# by the target, allowing for the wire to it
proc hang_pin {pin target clock} {
    global dbu hang_reach
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box  [$inst getBBox]
    set best ""
    set best_arrival -1
    foreach candidate [tree_nets $clock] {
        lassign $candidate net net_arrival x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        if {$distance > $hang_reach} continue
        set estimate [expr {$net_arrival + 0.35 * $distance + 15}]
        if {$estimate <= $target && $estimate > $best_arrival} {
            set best $net
            set best_arrival $estimate
        }
    }
    if {$best eq ""} {
        utl::warn FLW 144 "No tree net within reach of [get_full_name $pin] for $target ps"
        return 0
    }
    set iterm [$inst findITerm [get_name [$pin port]]]
    $iterm disconnect
    $iterm connect $best
    refresh
    return 1
}

# The tiles' registers sit one SS view insertion behind their clock pins
proc view_insertion {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {[regexp $pattern $text -> value]} {
            lappend values $value
        }
    }
    if {[llength $values] != 2} {
        utl::error FLW 142 "No clock insertion in $path"
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Every register of a clock is brought to one target, the latest regional
# mean. Early regions, gates, tiles and SRAMs are delayed, and late gates
# move up their tree.
set insertion [view_insertion $views/wge_tile_ss.lib]
refresh

set regions {}
foreach inst [$block getInsts] {
    if {[regexp {^clkroot_(clk|ring_clk)_} [$inst getName] -> clock]} {
        set flops [flops_below [[$inst findITerm Y] getNet]]
        if {[llength $flops]} {
            lappend regions [list $inst $clock $flops [mean_arrival $flops]]
        }
    }
}

set targets [dict create clk 0.0 ring_clk 0.0]
foreach region $regions {
    lassign $region inst clock flops mean
    dict set targets $clock [expr {max([dict get $targets $clock], $mean)}]
}
utl::info FLW 145 "Register targets (ps): $targets, tile insertion $insertion"

set entries {}
foreach region $regions {
    lassign $region inst clock flops mean
    lappend entries [list [get_pins [$inst getName]/A] [dict get $targets $clock] $flops]
}
balance $entries

set entries {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set flops [flops_below [[$inst findITerm GCLK] getNet]]
    if {![llength $flops]} continue
    set clock [expr {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] ? "clk" : "ring_clk"}]
    set late [expr {[mean_arrival $flops] - [dict get $targets $clock]}]
    if {$late > $delay_step / 2} {
        hang_pin $pin [expr {[arrival $pin] - $late}] $clock
    }
    lappend entries [list $pin [dict get $targets $clock] $flops]
}
detailed_placement
refresh
balance $entries

# The tiles' registers are due at the target, one insertion after their pins
set entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wge_tile"} {
        set pin [get_pins [$inst getName]/clk]
        lappend entries [list $pin [expr {[dict get $targets clk] - $insertion}] [list $pin]]
    }
}
balance $entries

# Each SRAM joins the register tree at the register target
foreach inst $srams {
    set pin [$inst findITerm clk]
    set box [$inst getBBox]
    set best ""
    foreach candidate [tree_nets clk] {
        lassign $candidate net net_arrival x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        set estimate [expr {$net_arrival + 0.35 * $distance + 15}]
        if {$distance <= $hang_reach && $estimate <= [dict get $targets clk]
            && ($best eq "" || $estimate > $best_estimate)} {
            set best $net
            set best_estimate $estimate
        }
    }
    # Failing that, the nearest ungated net, which comes late
    if {$best eq ""} {
        foreach candidate [tree_nets clk] {
            lassign $candidate net net_arrival x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < $nearest} {
                set best $net
                set nearest $distance
            }
        }
        utl::warn FLW 141 "[$inst getName] joins [$best getName], later than the register target"
    }
    $pin connect $best
}
refresh
set entries {}
foreach inst $srams {
    set pin [get_pins [$inst getName]/clk]
    lappend entries [list $pin [dict get $targets clk] [list $pin]]
}
balance $entries

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree is final
detailed_placement
set ::clock_tree_built 1
read_constraints
refresh
report_top_stage 4_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_stage 4_cts
report_clock_skew -setup > $build/reports/4_cts.skew.txt
report_clock_skew -hold >> $build/reports/4_cts.skew.txt

# Clock arrival at the tiles' registers against the top's own registers, at
# the slow corner
set top_arrival [mean_clock_arrival clk slow]
set handle [open $build/reports/4_cts.tiles.txt w]
puts $handle [format "%-16s %10s %12s %10s" tile clk_pin_ps registers_ps offset_ps]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wge_tile"} continue
    set pin_arrival [arrival [get_pins [$inst getName]/clk]]
    set registers [expr {$pin_arrival + $insertion}]
    puts $handle [format "%-16s %10.1f %12.1f %10.1f" [$inst getName] $pin_arrival $registers [expr {$registers - $top_arrival}]]
}
foreach inst $srams {
    puts $handle [format "%-16s %10.1f" [$inst getName] [arrival [get_pins [$inst getName]/clk]]]
}
puts $handle [format "top registers: mean arrival %.1f ps; tile insertion (SS view): %.1f ps" $top_arrival $insertion]
close $handle
puts [exec cat $build/reports/4_cts.tiles.txt]

save_stage 4_cts
