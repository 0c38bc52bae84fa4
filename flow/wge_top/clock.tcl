# ============================================================================
# clock.tcl  wge_top clock trunk, region trees, balancing and repair
# ============================================================================

source flow/wge_top/setup.tcl
open_top_stage 3_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [to_um $x] [to_um $y]]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The buffer that insert_buffer has just put in front of a pin, with its
# output marked as a clock. The tool numbers the name that it is given.
proc new_buffer {pin} {
    set net [sta::sta_to_db_net [$pin net]]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 152 "No driver on [$net getName]"
}

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set die_h [to_um [[$block getDieArea] yMax]]
set array_x1 [to_um [[$block getDieArea] xMax]]
set array_x2 0.0
set array_y1 $die_h
set array_y2 0.0
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wge_tile"} continue
    lappend tiles $inst
    set box [$inst getBBox]
    set array_x1 [expr {min($array_x1, [to_um [$box xMin]])}]
    set array_x2 [expr {max($array_x2, [to_um [$box xMax]])}]
    set array_y1 [expr {min($array_y1, [to_um [$box yMin]])}]
    set array_y2 [expr {max($array_y2, [to_um [$box yMax]])}]
}
set array_middle [expr {($array_x1 + $array_x2) / 2}]

# Trunk columns: the feed channel west of the array and the east strip
set trunk_west [expr {$array_x1 - $feed_channel / 2}]
set trunk_east [expr {$array_x2 + $channel_x}]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on the macro tree with the tiles. Their clock
# pins are taken off here and hung on the register tree after balancing.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# ----------------------------------------------------------------------------
# Wide gated branches
# ----------------------------------------------------------------------------

# A gate whose registers spread along a strip comes out 250 ps late at its
# far end. Such a gate is cloned, one copy for each equal band of its spread
# no longer than gate_span, and each copy drives the registers of its band.
set split_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue

    set sinks {}
    set x_low 1e9
    set x_high -1e9
    set y_low 1e9
    set y_high -1e9
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre_um [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
        set x_low  [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low  [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
    set low  [expr {$axis == 1 ? $x_low : $y_low}]
    set span [expr {max($x_high - $x_low, $y_high - $y_low)}]
    if {$span <= $gate_span} continue

    set bands [expr {int(ceil($span / $gate_span))}]
    set runs [dict create]
    foreach sink $sinks {
        set band [expr {min($bands - 1, int(([lindex $sink $axis] - $low) / $span * $bands))}]
        dict lappend runs $band $sink
    }
    set runs [dict values $runs]

    set part 0
    foreach run $runs {
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $run {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set x [expr {$sum_x / [llength $run]}]
        set y [expr {$sum_y / [llength $run]}]
        if {$part == 0} {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            incr part
            continue
        }
        set clone [odb::dbInst_create $block $master "[$inst getName]_part$part"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_part$part"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $run {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $clone setPlacementStatus PLACED
        incr part
        incr split_count
    }
    utl::info FLW 150 "[$inst getName]: [llength $sinks] registers over [format %.0f $span] um in $part parts"
}
utl::info FLW 151 "$split_count clock gate copies added"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Registers and gates of each region hang on separate taps, a register root
# and a gate root, so that the gates can be clocked ahead of the registers
# by the depth of their gated trees. The west and east strips are cut into
# bands at the tile rows, and the feed channel is a region of its own, so
# that no tree spans more than about 100 um. The registers in the south
# margin under the array, mostly the tile-row chain stages, form two more
# regions, west and east of the middle. The tiles' clock pins sit in
# the row channels, where no cell can stand, so each tile has a driver of
# its own at the end of its channel and takes the channel's wire alone.
set row_levels {}
foreach inst $tiles {
    lappend row_levels [lindex [iterm_um [$inst findITerm clk]] 1]
}
set row_levels [lsort -real -unique $row_levels]

proc region_of {x y} {
    global array_x1 array_x2 array_y2 array_middle feed_channel row_levels
    set band 0
    foreach level [lrange $row_levels 1 end] {
        if {$y >= $level} {
            incr band
        }
    }
    if {$y > $array_y2} { return north }
    if {$x < $array_x1 - $feed_channel} { return west$band }
    if {$x < $array_x1} { return feed }
    if {$x > $array_x2} { return east$band }
    return [expr {$x < $array_middle ? "south0" : "south1"}]
}

set taps [dict create]
set region_roots {}
set gate_roots {}
foreach clock {clk ring_clk} {
    set groups [dict create]
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "wge_tile"} continue
        lassign [centre_um $inst] x y
        set kind [expr {[string match ICG* $master] ? "gate" : "root"}]
        dict lappend groups "$kind [region_of $x $y]" [list [pin_of $iterm] $x $y]
    }

    dict for {group sinks} $groups {
        lassign $group kind region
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
        set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        insert_buffer -buffer_cell $region_buffer -net [get_nets $clock] -load_pins $pins \
            -location $centre -buffer_name clk${kind}_${clock}_$region -net_name ${clock}_${kind}_$region
        set inst [new_buffer [lindex $pins 0]]
        set name [$inst getName]
        set net  [[$inst findITerm Y] getNet]
        dict lappend taps $clock [list [get_pins $name/A] {*}$centre]
        if {$kind eq "root"} {
            lappend region_roots [list $name $clock]
        } else {
            lappend gate_roots $name
        }
        utl::info FLW 140 "$clock $region: $count [expr {$kind eq "gate" ? "gates" : "sinks"}] on [$net getName]"
    }
}

# The inner tiles' pins lie 100 to 140 um along their channel from the
# driver, and the third pass gave them a 92 to 101 ps edge, which made each
# tile's tree 25 ps slower than at a sharp edge. Their drivers are the trunk
# size, and their nets get double spacing. Double width as well left 36
# RECTONLY markers on M5 that detailed routing could not clear (flow of
# commit 6f195ae): the wide wire meets the tile's clk pin and the vias at
# default width, and the joint is not a rectangle.
create_ndr -name tile_clock -spacing {*2}
set tile_drivers {}
foreach inst $tiles {
    lassign [iterm_um [$inst findITerm clk]] pin_x pin_y
    if {$pin_y - $array_y1 < $channel_y} {
        set location [list $pin_x [expr {$array_y1 / 2}]]
    } elseif {$pin_x < $array_middle} {
        set location [list $trunk_west [expr {$pin_y - $channel_y / 2}]]
    } else {
        set location [list $trunk_east [expr {$pin_y - $channel_y / 2}]]
    }
    set pin [get_pins [$inst getName]/clk]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets clk] -load_pins $pin -location $location \
        -buffer_name clktile_[regsub {^u_tile_} [$inst getName] {}] -net_name clk_[regsub {^u_} [$inst getName] {}]
    set driver [new_buffer $pin]
    set name [$driver getName]
    assign_ndr -ndr tile_clock -net [[[$driver findITerm Y] getNet] getName]
    dict lappend taps clk [list [get_pins $name/A] {*}$location]
    lappend tile_drivers [list $inst $name]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The port drives one buffer at the pin. Two spines climb from it, one in
# the feed channel and one in the east strip, with a stop at the south
# margin, at each row channel and at the north strip. Every tap hangs on
# the nearest stop, and each stop drives the next one up.
set levels [list [expr {$array_y1 / 2}]]
foreach level [lrange $row_levels 1 end] {
    lappend levels [expr {$level - $channel_y / 2}]
}
lappend levels [expr {$die_h - $north_strip / 2}]

foreach clock {clk ring_clk} {
    set port [lindex [[$block findBTerm $clock] getBPins] 0]
    set box  [$port getBBox]
    set port_stop [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$array_y1 / 2}]]

    set stops [dict create port $port_stop]
    if {$clock eq "clk"} {
        foreach side {west east} column [list $trunk_west $trunk_east] {
            set level 0
            foreach y $levels {
                dict set stops ${side}$level [list $column $y]
                incr level
            }
        }
    }

    set loads [dict create]
    foreach tap [dict get $taps $clock] {
        lassign $tap pin x y
        set nearest ""
        dict for {stop place} $stops {
            lassign $place stop_x stop_y
            set distance [expr {abs($x - $stop_x) + abs($y - $stop_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $stop
                set nearest_distance $distance
            }
        }
        dict lappend loads $nearest $pin
    }

    foreach side {west east} {
        set pending {}
        for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
            set stop ${side}$level
            if {![dict exists $stops $stop]} continue
            set pins $pending
            if {[dict exists $loads $stop]} {
                lappend pins {*}[dict get $loads $stop]
            }
            if {![llength $pins]} continue
            insert_buffer -buffer_cell $trunk_buffer -net [get_nets $clock] -load_pins $pins \
                -location [dict get $stops $stop] -buffer_name clktrunk_${clock}_$stop -net_name ${clock}_$stop
            set pending [list [get_pins [[new_buffer [lindex $pins 0]] getName]/A]]
        }
        if {[llength $pending]} {
            dict lappend loads port {*}$pending
        }
    }

    set pins [dict get $loads port]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets $clock] -load_pins $pins \
        -location $port_stop -buffer_name clktrunk_${clock}_port -net_name ${clock}_port
    new_buffer [lindex $pins 0]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Only listed nets get a tree, so every gated clock is listed too
set listed_nets {}
foreach entry $region_roots {
    lappend listed_nets [[[$block findInst [lindex $entry 0]] findITerm Y] getNet]
}
foreach name $gate_roots {
    lappend listed_nets [[[$block findInst $name] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend listed_nets $net
        }
    }
}
set listed_names {}
foreach net $listed_nets {
    lappend listed_names [$net getName]
}

# Leaves of at most 16 registers within 40 um on a BUFx4, with no dummy
# loads. On release 1.3's placement the builder's own clustering, by the
# buffer's maximum load, gave 9.4 registers a leaf on BUFx8 and BUFx12 and
# 469 dummy loads, and the clock cells took 4.93 mW at SS on estimated wires
# after the clock stage. These settings gave 3.69 mW with no region spread
# beyond 31 ps, and 24 registers a leaf spread the north strip by 36 to 43 ps.
set leaf_size     16
set leaf_diameter 40.0
set leaf_buffer   BUFx4_ASAP7_75t_L

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -clk_nets [join $listed_names " "] -sink_clustering_enable \
    -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
    -sink_clustering_buffer $leaf_buffer -dont_use_dummy_load
repair_clock_nets

# The scan chains follow the leaves now that they exist
source flow/wge_top/restitch.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing helpers
# ----------------------------------------------------------------------------

# Clock arrival at a pin in ps, at the slow corner or the mean of both.
# Delay cells and wires scale apart between the corners, so a branch
# balanced at the mean is as far off at one corner as at the other.
proc arrival {pin {corner mid}} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow] && [dict exists $corners fast]} {
            set slow [dict get $corners slow]
            set fast [dict get $corners fast]
            return [sta::time_sta_ui [expr {$corner eq "slow" ? $slow : ($slow + $fast) / 2}]]
        }
    }
    utl::error FLW 143 "No clock reaches [get_full_name $pin]"
}

proc refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc mean_arrival {pins {corner mid}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Delay clock pins by chains of small buffers until the arrivals that each
# feeds (the pins to average) come within half a step of its target. Each
# entry is {pin target measured}. The chains are legalised before every
# measurement, because a chain stacked on one spot is spread far by it.
# Each pass covers three quarters of the gap, since a chain can be
# lengthened but not shortened, and its wires add to the cells' delay.
set delay_count 0
proc balance {entries {corner mid}} {
    global delay_cell delay_step delay_count dbu
    for {set pass 0} {$pass < 5} {incr pass} {
        set inserted 0
        foreach entry $entries {
            lassign $entry pin target measured
            set gap [expr {$target - [mean_arrival $measured $corner]}]
            if {$gap <= $delay_step / 2} continue
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            for {set step 0} {$step < max(1, round(0.75 * $gap / $delay_step))} {incr step} {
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

# Nets of the register trees below the region roots of a clock, with the
# arrival at their driver and its place
proc register_tree_nets {clock} {
    global block region_roots
    set found {}
    foreach entry $region_roots {
        lassign $entry name root_clock
        if {$root_clock ne $clock} continue
        set pending [list [[$block findInst $name] findITerm Y]]
        while {[llength $pending]} {
            set pending [lassign $pending output]
            # A buffer with no load has no output net
            if {[$output getNet] eq "NULL"} continue
            set driver [$output getInst]
            set box [$driver getBBox]
            lappend found [list [$output getNet] [arrival [get_pins [$driver getName]/Y]] [$box xMin] [$box yMin]]
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend pending [[$iterm getInst] findITerm Y]
                }
            }
        }
    }
    return $found
}

# Nets of the delay chains ahead of the region and gate roots of a clock,
# each with the arrival at its driver and its place. They arrive earlier
# than the register trees below them by the chain's cells, and stand near
# the roots.
proc chain_nets {clock} {
    global block region_roots gate_roots
    set roots {}
    foreach entry $region_roots {
        lassign $entry name root_clock
        if {$root_clock eq $clock} {
            lappend roots $name
        }
    }
    foreach name $gate_roots {
        if {[string match clkgate_${clock}_* $name]} {
            lappend roots $name
        }
    }
    set found {}
    foreach name $roots {
        set net [[[$block findInst $name] findITerm A] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} break
            set box [$driver getBBox]
            lappend found [list $net [arrival [get_pins [$driver getName]/Y]] [$box xMin] [$box yMin]]
            set net [[$driver findITerm A] getNet]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Every register of a clock is brought to one target: the latest of the
# region means, the gated means and the tiles' registers, each taken as
# built. Everything earlier is delayed to it. The tiles' registers count
# the tile's mean insertion, the mean of both corners, behind their pins.
source flow/wge_top/clock_report.tcl
set insertion [expr {([tile_insertion $views SS] + [tile_insertion $views FF]) / 2}]
refresh

set regions {}
foreach entry $region_roots {
    lassign $entry name clock
    set flops [registers_below [[[$block findInst $name] findITerm Y] getNet] 0]
    if {[llength $flops]} {
        lappend regions [list $name $clock $flops [mean_arrival $flops]]
    }
}

# The gate root that a pin hangs on, through the tree's buffers
proc root_of {pin} {
    global gate_roots
    set net [sta::sta_to_db_net [$pin net]]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[$driver getName] in $gate_roots} {
            return [$driver getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set flops [registers_below [[$inst findITerm GCLK] getNet] 0]
    if {![llength $flops]} continue
    set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]
    lappend gates [list $pin $clock $flops [mean_arrival $flops] [root_of $pin]]
}

set targets [dict create clk 0.0 ring_clk 0.0]
foreach entry [concat $regions $gates] {
    lassign $entry pin clock flops mean
    dict set targets $clock [expr {max([dict get $targets $clock], $mean)}]
}
foreach entry $tile_drivers {
    lassign $entry inst driver
    set registers [expr {[arrival [get_pins [$inst getName]/clk]] + $insertion}]
    dict set targets clk [expr {max([dict get $targets clk], $registers)}]
}
utl::info FLW 145 "Register targets (ps, mean of both corners): $targets, tile insertion [format %.1f $insertion]"

# One chain at each gate root brings its latest gate to the target, and the
# gates are then trimmed one at a time
set latest [dict create]
foreach entry $gates {
    lassign $entry pin clock flops mean root
    if {$root ne "" && (![dict exists $latest $root] || $mean > [lindex [dict get $latest $root] 1])} {
        dict set latest $root [list $clock $mean $flops]
    }
}
set entries {}
dict for {root entry} $latest {
    lassign $entry clock mean flops
    lappend entries [list [get_pins $root/A] [dict get $targets $clock] $flops]
}
balance $entries

set entries {}
foreach entry $regions {
    lassign $entry name clock flops mean
    lappend entries [list [get_pins $name/A] [dict get $targets $clock] $flops]
}
foreach entry $gates {
    lassign $entry pin clock flops mean
    lappend entries [list $pin [dict get $targets $clock] $flops]
}
balance $entries

# The tiles' registers and the SRAMs are due at the mean of the balanced
# registers, which lies a few ps before the target. The tiles' trees are of
# the top's threshold voltage and scale with it, but the inner tiles' long
# channel wires do not. The tiles are therefore balanced at the mean of both
# corners, which leaves half of that wire's difference at each.
set registers {}
foreach entry [concat $regions $gates] {
    lassign $entry pin clock flops
    if {$clock eq "clk"} {
        lappend registers {*}$flops
    }
}
set register_mean [mean_arrival $registers]
utl::info FLW 146 "clk registers: mean [format %.1f $register_mean] ps, [format %.1f [mean_arrival $registers slow]] ps at SS"

set entries {}
foreach entry $tile_drivers {
    lassign $entry inst driver
    lappend entries [list [get_pins $driver/A] [expr {$register_mean - $insertion}] \
        [list [get_pins [$inst getName]/clk]]]
}
balance $entries

# Each SRAM joins the latest clock net within reach that still meets its
# target, the register mean less the lead, allowing for the wire and one
# buffer: a net of a register tree, or of the delay chain ahead of a region
# or gate root. On release 1.2's top, three of the five SRAMs found no
# register tree net early enough within reach and joined the nearest, which
# left them 6 to 34 ps after the register mean at SS. Failing that, an SRAM
# joins the nearest net. The buffer stands
# at the SRAM pin, because the pin's 25 fF on a leaf net made that leaf's
# registers 80 ps late.
#
# The lead is the SRAMs' hold constraint (50 ps in their view, at every
# corner): their inputs then need no hold delay for it. Their input setup
# slack was 345 ps or more at SS on top attempt 1, the outputs gain the
# lead, and their 218 ps clock-to-output keeps the outputs' hold.
set sram_lead   50.0
set sram_target [expr {$register_mean - $sram_lead}]
set tree_nets [concat [register_tree_nets clk] [chain_nets clk]]
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [iterm_um $pin] pin_x pin_y
    set best ""
    set nearest ""
    foreach candidate $tree_nets {
        lassign $candidate net net_arrival x y
        set distance [expr {abs([to_um $x] - $pin_x) + abs([to_um $y] - $pin_y)}]
        set estimate [expr {$net_arrival + 0.35 * $distance + $delay_step}]
        if {$distance <= $hang_reach && $estimate <= $sram_target
            && ($best eq "" || $estimate > $best_estimate)} {
            set best $net
            set best_estimate $estimate
        }
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$best eq ""} {
        utl::warn FLW 141 "[$inst getName] joins [$nearest getName], [format %.0f $nearest_distance] um away"
        set best $nearest
    }
    $pin connect $best
}
refresh
foreach inst $srams {
    set pin [$inst findITerm clk]
    insert_buffer -buffer_cell $region_buffer -load_pins [get_pins [$inst getName]/clk] -location [iterm_um $pin] \
        -buffer_name clkdelay_$delay_count -net_name clkdelay_$delay_count
    [$pin getNet] setSigType CLOCK
    incr delay_count
}
detailed_placement
refresh
set entries {}
foreach inst $srams {
    set pin [get_pins [$inst getName]/clk]
    lappend entries [list $pin $sram_target [list $pin]]
}
balance $entries
global_connect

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

repair_design
repair_timing -setup -repair_tns 100
repair_hold $hold_margin -max_buffer_percent 40

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_stage 4_cts
report_clock_skew -setup > $build/reports/4_cts.skew.txt
report_clock_skew -hold >> $build/reports/4_cts.skew.txt
report_tile_clocks $build/reports/4_cts.tiles.txt

save_stage 4_cts
