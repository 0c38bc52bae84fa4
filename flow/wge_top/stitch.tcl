# ============================================================================
# stitch.tcl  Stitch the top's scan chains and tile-row chain stages
# ============================================================================

# Chains 12 to 14 take the clk flops, in three bands from west to east, and
# chain 15 the ring_clk flops. The tile chains 0 to 11 are joined in the RTL,
# and each gets a stage flop of the top beside each of its pins.

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a dead constant driver and the buffers in front of it
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
        utl::error FLW 130 "scan output was driven by [$driver getName] ($master)"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domain [dict create]
foreach clock {clk ring_clk} {
    foreach register [all_registers -clock $clock] {
        dict set domain [[sta::sta_to_db_inst $register] getName] $clock
    }
}

# The tile-row chain stages of the RTL stand apart from the top's chains.
# Synthesis names the output stages after the port that they drive, and
# database names keep the netlist's escapes before brackets.
proc is_chain_stage {name} {
    return [regexp {^scan_(in_stage|out)\\\[\d+\\\]_reg$} $name]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[is_chain_stage $name]} continue
    if {![dict exists $domain $name]} {
        utl::error FLW 131 "Scan flop $name has no clock"
    }
    if {[dict get $domain $name] eq "ring_clk"} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# The cell that drives a net, seen through buffers and inverters, or the
# port that does
proc net_source {net} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]] > 0} { return port }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                return [net_source [$input getNet]]
            }
        }
    }
    return ""
}

# A synchronizer's first stage takes its D from a port or from a flop of the
# other domain. No chain may end on one, because its output would then reach
# a port.
proc first_stage {inst} {
    global domain
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source eq "port"} { return 1 }
    if {$source eq ""} { return 0 }
    set name [$source getName]
    return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Flops with their centres, west to east
proc located {flops} {
    set entries {}
    foreach flop $flops {
        lappend entries [list $flop {*}[centre $flop]]
    }
    return [lsort -integer -index 1 $entries]
}

# The index of the entry nearest to a point
proc nearest_flop {entries x y} {
    set best    -1
    set nearest 0
    set index   0
    foreach entry $entries {
        lassign $entry flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best < 0 || $distance < $nearest} {
            set best    $index
            set nearest $distance
        }
        incr index
    }
    return $best
}

set core_flops [located $core_flops]
set ring_flops [located $ring_flops]
set total [llength $core_flops]

set members [dict create]
for {set band 0} {$band < 3} {incr band} {
    set first [expr {$band * $total / 3}]
    set last  [expr {($band + 1) * $total / 3 - 1}]
    dict set members [expr {12 + $band}] [lrange $core_flops $first $last]
}
dict set members 15 $ring_flops

set handle [open $build/scan_chains.txt w]
puts $handle "# chain position instance"
puts $handle "# scan_in\[k\] feeds position 0 and the last position drives scan_out\[k\]."
puts $handle "# Each flop passes QN to the next, so the chain inverts at every link."
puts $handle "# Chains 0 to 11 list only their two stage flops, with the tile flops between."

dict for {chain flops} $members {
    if {[llength $flops] == 0} {
        utl::error FLW 132 "Scan chain $chain has no flops"
    }

    # The chain grows from both of its pins, each step taking the flop
    # nearest to either end, so that both ends stay close to their pins and
    # only the last link is long. Each end first takes the flop nearest to
    # its own pin: where both pins lie far from the band's flops (chain 13,
    # below the tile array), the end that took the first flop would
    # otherwise walk through all the flops near the pins, and the other end
    # would be left a flop across the array.
    lassign [pin_centre [$block findBTerm scan_in\[$chain\]]]  head_x head_y
    lassign [pin_centre [$block findBTerm scan_out\[$chain\]]] tail_x tail_y
    set left  $flops
    set index [nearest_flop $left $head_x $head_y]
    lassign [lindex $left $index] flop head_x head_y
    set front [list $flop]
    set left  [lreplace $left $index $index]
    set back  {}
    if {[llength $left] > 0} {
        set index [nearest_flop $left $tail_x $tail_y]
        lassign [lindex $left $index] flop tail_x tail_y
        lappend back $flop
        set left [lreplace $left $index $index]
    }
    while {[llength $left] > 0} {
        set head_best -1
        set tail_best -1
        set index 0
        foreach entry $left {
            lassign $entry flop x y
            set head_distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            set tail_distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
            if {$head_best < 0 || $head_distance < $head_nearest} {
                set head_best $index
                set head_nearest $head_distance
            }
            if {$tail_best < 0 || $tail_distance < $tail_nearest} {
                set tail_best $index
                set tail_nearest $tail_distance
            }
            incr index
        }
        if {$head_nearest <= $tail_nearest} {
            lassign [lindex $left $head_best] flop head_x head_y
            lappend front $flop
            set left [lreplace $left $head_best $head_best]
        } else {
            lassign [lindex $left $tail_best] flop tail_x tail_y
            lappend back $flop
            set left [lreplace $left $tail_best $tail_best]
        }
    }
    set order [concat $front [lreverse $back]]

    # Move a first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 133 "Scan chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
        set flop  [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $flop]
    }

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
        puts $handle "$chain $position [$flop getName]"
        incr position
    }

    # The RTL ties the top's scan outputs low. The last flop takes the port
    # over and the tie cell goes.
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }

    utl::info FLW 134 "Scan chain $chain: $position flops"
}

# ----------------------------------------------------------------------------
# Tile-row chain stages
# ----------------------------------------------------------------------------

# The RTL puts a stage register of the top beside each pin of a tile-row
# chain (the scan section of wge_top). Each takes SI from its own D, so that
# it is one link of its chain in either mode.
set tile_lengths [dict create]
set listing [open [file join [file dirname $views] scan_chains.txt]]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^(\d+) \d+ } $line -> tile_chain]} {
        dict incr tile_lengths $tile_chain
    }
}
close $listing

set columns 0
foreach inst [$block getInsts] {
    if {[regexp {u_tile_r\d+_c(\d+)$} [$inst getName] -> column]} {
        set columns [expr {max($columns, $column + 1)}]
    }
}

proc join_stage {name} {
    global block
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
        utl::error FLW 136 "No scan flop $name in the netlist"
    }
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        utl::error FLW 137 "$name has no D"
    }
    [$flop findITerm SI] connect $data
}

for {set chain 0} {$chain < 12} {incr chain} {
    join_stage "scan_in_stage\\\[$chain\\\]_reg"
    join_stage "scan_out\\\[$chain\\\]_reg"

    set tiles [expr {$columns * [dict get $tile_lengths [expr {$chain % [dict size $tile_lengths]}]]}]
    puts $handle "$chain 0 scan_in_stage\\\[$chain\\\]_reg"
    puts $handle "$chain [expr {$tiles + 1}] scan_out\\\[$chain\\\]_reg"
    utl::info FLW 135 "Scan chain $chain: 2 stage flops around $tiles tile flops"
}
close $handle

# A net that bears a port's name but is not that port's net would be read
# back from the Verilog netlist as the port itself
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        utl::error FLW 138 "Net [$net getName] bears the name of a port that it does not carry"
    }
}
