# ============================================================================
# restitch.tcl  The top's scan chains ordered again by clock leaf
# ============================================================================

# Placement stitches chains 12 to 15 by location alone (stitch.tcl), before
# any clock tree exists, so neighbouring links often join registers of
# different leaves, or of a region's tree and a clock gate's. Their clocks
# part near the region roots, and at FF such a link needs hold delay for the
# skew and for the derates on both branches. On release 1.2's routed top,
# 2,166 of the 5,666 hold buffers led to scan inputs (SI) of the top's
# registers.
#
# Once the tree is built, each chain keeps its registers and its two end
# registers, and its order is grown again from both ends as placement grew
# it, with one change: an end takes the nearest register on its own leaf net
# while one is left, and only then the nearest register of any leaf. Each
# leaf's registers are then joined to one another, and a chain leaves a
# leaf about once. The listing of the chains is written again; its links on
# one leaf are counted against the listing that was read.

set block [ord::get_db_block]

proc restitch_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains as listed at placement: {chain {position name} ...}
set listing_path $build/scan_chains.txt
if {![file exists $listing_path]} {
    utl::error FLW 260 "No scan chain listing at $listing_path"
}
set handle [open $listing_path]
set listing [read $handle]
close $handle

set header {}
set kept {}
set chains [dict create]
foreach line [split [string trimright $listing \n] \n] {
    if {[string match "#*" $line]} {
        lappend header $line
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        utl::error FLW 261 "Unreadable line in $listing_path: $line"
    }
    if {$chain < 12} {
        lappend kept $line
        continue
    }
    dict lappend chains $chain [list $position $name]
}

proc restitch_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 262 "[$inst getName] has no clock"
    }
    return [$net getName]
}

# The next register for an end: nearest on the end's leaf, else nearest
proc restitch_next {left x y leaf} {
    set best -1
    set best_same 0
    set index 0
    foreach entry $left {
        lassign $entry inst entry_x entry_y entry_leaf
        set same [expr {$entry_leaf eq $leaf}]
        set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
        if {$best < 0 || ($same && !$best_same)
            || ($same == $best_same && $distance < $best_distance)} {
            set best $index
            set best_same $same
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_same $best_distance]
}

set leaf_links_before 0
set leaf_links_after 0
set new_lines {}
dict for {chain entries} $chains {
    set entries [lsort -integer -index 0 $entries]
    set old {}
    foreach entry $entries {
        set inst [$block findInst [lindex $entry 1]]
        if {$inst eq "NULL"} {
            utl::error FLW 263 "Chain $chain: no register [lindex $entry 1]"
        }
        lappend old $inst
    }
    if {[llength $old] < 3} {
        set order $old
    } else {
        # Taken in name order, so that equal distances resolve the same
        # way whatever order the listing held
        set middle {}
        foreach inst [lrange $old 1 end-1] {
            lappend middle [list [$inst getName] $inst]
        }
        set left {}
        foreach entry [lsort -index 0 $middle] {
            set inst [lindex $entry 1]
            lappend left [list $inst {*}[restitch_centre $inst] [restitch_leaf $inst]]
        }
        set head [lindex $old 0]
        set tail [lindex $old end]
        lassign [restitch_centre $head] head_x head_y
        lassign [restitch_centre $tail] tail_x tail_y
        set head_leaf [restitch_leaf $head]
        set tail_leaf [restitch_leaf $tail]
        set front [list $head]
        set back  [list $tail]
        while {[llength $left]} {
            lassign [restitch_next $left $head_x $head_y $head_leaf] head_best head_same head_distance
            lassign [restitch_next $left $tail_x $tail_y $tail_leaf] tail_best tail_same tail_distance
            if {($head_same && !$tail_same) || ($head_same == $tail_same && $head_distance <= $tail_distance)} {
                lassign [lindex $left $head_best] inst head_x head_y head_leaf
                lappend front $inst
                set left [lreplace $left $head_best $head_best]
            } else {
                lassign [lindex $left $tail_best] inst tail_x tail_y tail_leaf
                lappend back $inst
                set left [lreplace $left $tail_best $tail_best]
            }
        }
        set order [concat $front [lreverse $back]]
    }

    # Count the links that stay on one leaf, before and after
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[restitch_leaf [lindex $old $index]] eq [restitch_leaf [lindex $old [expr {$index - 1}]]]} {
            incr leaf_links_before
        }
        if {[restitch_leaf [lindex $order $index]] eq [restitch_leaf [lindex $order [expr {$index - 1}]]]} {
            incr leaf_links_after
        }
    }

    # Each register after the first takes SI from the QN net of the one
    # before it. The first keeps the scan input port and the last keeps the
    # scan output port, since both ends stay.
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set inst [lindex $order $index]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 264 "[$previous getName] has no QN net"
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
        }
    }
    set position 0
    foreach inst $order {
        lappend new_lines "$chain $position [$inst getName]"
        incr position
    }
    utl::info FLW 265 "Scan chain $chain: [llength $order] registers ordered by clock leaf"
}

# Every register but the last still drives the next one's SI, and the last
# still drives the port. An SI that hung on a buffer of a QN net now takes
# the QN net itself, so a buffer left without loads goes.
foreach chain [dict keys $chains] {
    set last [lindex [lsort -integer -index 0 [dict get $chains $chain]] end 1]
    set port [$block findBTerm scan_out\[$chain\]]
    # Through the port's buffers, if placement gave it any
    set source ""
    set net [$port getNet]
    while {$net ne "NULL"} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} break
        set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || [$source getName] ne $last} {
        utl::error FLW 266 "Chain $chain: $last does not drive scan_out\[$chain\]"
    }
}

# The driver of a signal net without a port, if it has no load
proc restitch_unloaded {net} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return ""
        }
        set driver [$iterm getInst]
    }
    return $driver
}

set removed_buffers 0
set found 1
while {$found} {
    set found 0
    foreach net [$block getNets] {
        set driver [restitch_unloaded $net]
        if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed_buffers
            set found 1
        }
    }
}
utl::info FLW 269 "$removed_buffers buffers without loads removed"
foreach net [$block getNets] {
    set driver [restitch_unloaded $net]
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
        utl::warn FLW 267 "[$net getName] from [$driver getName] drives nothing"
    }
}
utl::info FLW 268 "Scan links on one clock leaf: $leaf_links_before before, $leaf_links_after after"

set handle [open $listing_path w]
puts $handle [join $header \n]
foreach line [concat $kept $new_lines] {
    puts $handle $line
}
close $handle
