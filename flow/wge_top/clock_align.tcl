# ============================================================================
# clock_align.tcl  Clock groups aligned on extracted wires
# ============================================================================

# The tree stage balances on wire estimates. On release 1.2's routed top the
# estimates of 4_eco were off by group, against the extracted 5_route wires
# at SS: the west and feed regions +25 to +38 ps (estimated too late), the
# inner tiles' channel nets +35 to +45 ps, the north strip -17 to -25 ps and
# the east regions -1 to -10 ps. Routed, the top's registers then spread
# 70.7 ps at SS, and the inner tiles' registers came up to 63 ps before the
# top registers' mean. Global-route parasitics were no nearer (+24 to +120
# ps on the same groups), so the groups are aligned here, on the extracted
# wires, in a stage of its own (align.tcl) that routes every net again
# behind it. The repair round comes after, on the wires extracted once more:
# an edit leaves the nets that it touches without parasitics until they are
# routed, and a repair in the same session sees their clocks early. On top
# attempt 7, whose repair followed the alignment in one session, a cell put
# ahead of the north gate root on its 158 um input net made its registers
# read 22.6 ps earlier at SS and 27.8 ps at FF in the session instead of a
# cell later, and after routing the grad_tdata port registers below it were
# up to 28 ps short of hold.
#
# A group is a tile (its clk pin plus the tile's mean insertion), a region
# root or a gate root of the top (the clk registers below it), or an SRAM.
# Each group's driver has a chain of delay cells ahead of it. One common
# target is chosen at each corner; every tile and top group then gains or
# loses whole delay cells until its mean lies nearest the target at the
# worse corner, and an SRAM that comes later than the target less its lead
# loses cells. The targets are chosen among all pairs on a 1 ps grid so that
# the spread over the top's and the tiles' registers, the worse of both
# corners, is smallest; ties (within 0.5 ps) go to fewer changed cells, and
# then to the smaller worst deviation of a group's mean. Fewer cells come
# first because a common shift of every group leaves the spread as it is:
# with the deviation first, a trial on top attempt 7 moved every group by a
# cell or more (56 cells) for no gain in spread.

source flow/wge_top/clock_report.tcl

set align_max_add   4
set align_max_trim  6
set align_sram_lead 50.0

# The delay cells of the chain ahead of a driver, nearest first: cells of
# the delay cell's master named clkdelay_*, each driving only the next
proc align_chain {driver} {
    global delay_cell
    set chain {}
    set inst $driver
    while {[set cell [chain_cell $inst]] ne "" && [[$cell getMaster] getName] eq $delay_cell} {
        lappend chain $cell
        set inst $cell
    }
    return $chain
}

# Mean, earliest and latest of a group at a corner, in ps
proc align_measure {group corner} {
    global align_insertion align_extent
    set kind [dict get $group kind]
    set pins [dict get $group pins]
    if {$kind eq "tile"} {
        set pin_arrival [arrival_ps [lindex $pins 0] $corner]
        lassign [dict get $align_extent $corner] low high
        return [list [expr {$pin_arrival + [dict get $align_insertion $corner]}] \
            [expr {$pin_arrival + $low}] [expr {$pin_arrival + $high}]]
    }
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set value [arrival_ps $pin $corner]
        set sum  [expr {$sum + $value}]
        set low  [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list [expr {$sum / [llength $pins]}] $low $high]
}

set block [ord::get_db_block]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set align_insertion [dict create slow [tile_insertion $views SS] fast [tile_insertion $views FF]]
set align_extent [dict create slow [view_insertion $views/wge_tile_ss.lib] \
    fast [view_insertion $views/wge_tile_ff.lib]]

set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "wge_tile"} {
        set driver [driver_of [[$inst findITerm clk] getNet]]
        if {$driver eq ""} {
            utl::error FLW 271 "No driver on $name/clk"
        }
        lappend groups [dict create name $name kind tile driver $driver pins [list [get_pins $name/clk]]]
    } elseif {[regexp {^clk(root|gate)_clk_} $name]} {
        set pins [registers_below [[$inst findITerm Y] getNet]]
        if {[llength $pins]} {
            lappend groups [dict create name $name kind top driver $inst pins $pins]
        }
    } elseif {$master in $sram_masters} {
        set driver [driver_of [[$inst findITerm clk] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::warn FLW 272 "$name/clk has no buffer of its own, left as it is"
            continue
        }
        lappend groups [dict create name $name kind sram driver $driver pins [list [get_pins $name/clk]]]
    }
}

# The step of one delay cell at each corner, the mean over the chains' cells
set steps [dict create slow 0.0 fast 0.0]
set step_count 0
foreach group $groups {
    foreach cell [align_chain [dict get $group driver]] {
        foreach corner {slow fast} {
            set delay [expr {[arrival_ps [get_pins [$cell getName]/Y] $corner]
                - [arrival_ps [get_pins [$cell getName]/A] $corner]}]
            dict set steps $corner [expr {[dict get $steps $corner] + $delay}]
        }
        incr step_count
    }
}
if {$step_count == 0} {
    utl::error FLW 273 "No delay cell found in the clock chains"
}
foreach corner {slow fast} {
    dict set steps $corner [expr {[dict get $steps $corner] / $step_count}]
}
set step_slow [dict get $steps slow]
set step_fast [dict get $steps fast]
utl::info FLW 274 [format "Delay step %.1f ps at SS, %.1f ps at FF (%d chain cells)" \
    $step_slow $step_fast $step_count]

# Each group's figures: {mean low high} at each corner and its chain
set figures {}
foreach group $groups {
    dict set group chain [llength [align_chain [dict get $group driver]]]
    foreach corner {slow fast} {
        dict set group $corner [align_measure $group $corner]
    }
    lappend figures $group
}
set groups $figures

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The cells a group gains (positive) or loses for a pair of targets, and its
# mean's worst deviation from them. An SRAM is only held back from coming
# later than the target less its lead.
proc align_choice {group target_slow target_fast} {
    global step_slow step_fast align_max_add align_max_trim align_sram_lead
    set mean_slow [lindex [dict get $group slow] 0]
    set mean_fast [lindex [dict get $group fast] 0]
    set lowest [expr {-min([dict get $group chain], $align_max_trim)}]
    if {[dict get $group kind] eq "sram"} {
        set best 0
        set best_deviation [expr {max(0.0, $mean_slow - $target_slow + $align_sram_lead,
            $mean_fast - $target_fast + $align_sram_lead)}]
        for {set count -1} {$count >= $lowest} {incr count -1} {
            set deviation [expr {max(0.0, $mean_slow + $count * $step_slow - $target_slow + $align_sram_lead,
                $mean_fast + $count * $step_fast - $target_fast + $align_sram_lead)}]
            if {$deviation < $best_deviation - 1.0} {
                set best $count
                set best_deviation $deviation
            }
        }
        return [list $best $best_deviation]
    }
    set unchanged [expr {max(abs($mean_slow - $target_slow), abs($mean_fast - $target_fast))}]
    set best 0
    set best_deviation 1e9
    for {set count $lowest} {$count <= $align_max_add} {incr count} {
        if {$count == 0} continue
        set deviation [expr {max(abs($mean_slow + $count * $step_slow - $target_slow),
            abs($mean_fast + $count * $step_fast - $target_fast))}]
        if {$deviation < $best_deviation || ($deviation == $best_deviation && abs($count) < abs($best))} {
            set best $count
            set best_deviation $deviation
        }
    }
    # A change must gain at least a ps over none
    if {$best_deviation > $unchanged - 1.0} {
        return [list 0 $unchanged]
    }
    return [list $best $best_deviation]
}

# Spread over the top's and tiles' registers at each corner, worst group
# deviation and changed cells, for a pair of targets
proc align_score {target_slow target_fast} {
    global groups step_slow step_fast
    set low_slow 1e9
    set high_slow -1e9
    set low_fast 1e9
    set high_fast -1e9
    set worst 0.0
    set cells 0
    foreach group $groups {
        lassign [align_choice $group $target_slow $target_fast] count deviation
        set worst [expr {max($worst, $deviation)}]
        incr cells [expr {abs($count)}]
        if {[dict get $group kind] eq "sram"} continue
        lassign [dict get $group slow] mean low high
        set low_slow  [expr {min($low_slow, $low + $count * $step_slow)}]
        set high_slow [expr {max($high_slow, $high + $count * $step_slow)}]
        lassign [dict get $group fast] mean low high
        set low_fast  [expr {min($low_fast, $low + $count * $step_fast)}]
        set high_fast [expr {max($high_fast, $high + $count * $step_fast)}]
    }
    return [list [expr {$high_slow - $low_slow}] [expr {$high_fast - $low_fast}] $worst $cells]
}

proc align_better {score best} {
    lassign $score slow fast worst cells
    lassign $best best_slow best_fast best_worst best_cells
    set spread [expr {max($slow, $fast)}]
    set best_spread [expr {max($best_slow, $best_fast)}]
    if {$spread < $best_spread - 0.5} { return 1 }
    if {$spread > $best_spread + 0.5} { return 0 }
    if {$cells != $best_cells} { return [expr {$cells < $best_cells}] }
    return [expr {$worst < $best_worst}]
}

# The targets are searched over the range of the tile and top group means
set range [dict create slow {1e9 -1e9} fast {1e9 -1e9}]
foreach group $groups {
    if {[dict get $group kind] eq "sram"} continue
    foreach corner {slow fast} {
        lassign [dict get $range $corner] low high
        set mean [lindex [dict get $group $corner] 0]
        dict set range $corner [list [expr {min($low, $mean)}] [expr {max($high, $mean)}]]
    }
}

set before [align_score 0.0 0.0]
set best ""
lassign [dict get $range slow] slow_low slow_high
lassign [dict get $range fast] fast_low fast_high
for {set target_slow [expr {floor($slow_low)}]} {$target_slow <= $slow_high} {set target_slow [expr {$target_slow + 1.0}]} {
    for {set target_fast [expr {floor($fast_low)}]} {$target_fast <= $fast_high} {set target_fast [expr {$target_fast + 1.0}]} {
        set score [align_score $target_slow $target_fast]
        if {$best eq "" || [align_better $score $best]} {
            set best $score
            set best_targets [list $target_slow $target_fast]
        }
    }
}
lassign $best_targets target_slow target_fast

# The spread as built, with no cell changed
set unchanged_slow [list 1e9 -1e9]
set unchanged_fast [list 1e9 -1e9]
foreach group $groups {
    if {[dict get $group kind] eq "sram"} continue
    lassign [dict get $group slow] mean low high
    set unchanged_slow [list [expr {min([lindex $unchanged_slow 0], $low)}] [expr {max([lindex $unchanged_slow 1], $high)}]]
    lassign [dict get $group fast] mean low high
    set unchanged_fast [list [expr {min([lindex $unchanged_fast 0], $low)}] [expr {max([lindex $unchanged_fast 1], $high)}]]
}
utl::info FLW 275 [format "Spread over top and tile registers as routed %.1f / %.1f ps (SS / FF)" \
    [expr {[lindex $unchanged_slow 1] - [lindex $unchanged_slow 0]}] \
    [expr {[lindex $unchanged_fast 1] - [lindex $unchanged_fast 0]}]]
utl::info FLW 276 [format "Targets %.1f / %.1f ps: expected spread %.1f / %.1f ps, worst group %.1f ps, %d cells changed" \
    $target_slow $target_fast {*}$best]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set added 0
set removed 0
foreach group $groups {
    lassign [align_choice $group $target_slow $target_fast] count deviation
    set driver [dict get $group driver]
    utl::info FLW 277 [format "%-28s %-4s %4d registers, %+6.1f / %+6.1f ps from target, chain %d, %+d cells" \
        [dict get $group name] [dict get $group kind] \
        [expr {[dict get $group kind] eq "top" ? [llength [dict get $group pins]] : 1}] \
        [expr {[lindex [dict get $group slow] 0] - $target_slow}] \
        [expr {[lindex [dict get $group fast] 0] - $target_fast}] [dict get $group chain] $count]
    for {set step 0} {$step < -$count} {incr step} {
        incr removed [remove_chain_cell $driver]
    }
    set box [$driver getBBox]
    set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
        [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    for {set step 0} {$step < $count} {incr step} {
        set pin [get_pins [$driver getName]/A]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
            -buffer_name clkdelay_align_$added -net_name clkdelay_align_$added
        [sta::sta_to_db_net [$pin net]] setSigType CLOCK
        incr added
    }
}
utl::info FLW 278 "$added delay cells added to and $removed removed from the clock chains"
