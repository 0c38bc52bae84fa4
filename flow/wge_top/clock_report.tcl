# ============================================================================
# clock_report.tcl  Tile and top register clock arrivals by corner
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals and the tree's structure
# ----------------------------------------------------------------------------

# Clock arrival at a pin at one corner (slow or fast), in ps
proc arrival_ps {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    utl::error FLW 162 "No clock reaches [get_full_name $pin]"
}

proc mean_ps {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival_ps $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net, through the tree's buffers and, unless
# told otherwise, its clock gates
proc registers_below {net {through_gates 1}} {
    set pending [list $net]
    set pins {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The delay cell just ahead of a driver (a region root, say), if its chain
# has one, and its removal
proc chain_cell {root} {
    set net [[$root findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} { return "" }
    if {[llength [$net getITerms]] != 2} { return "" }
    return $driver
}

proc remove_chain_cell {root} {
    set cell [chain_cell $root]
    if {$cell eq ""} { return 0 }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    return 1
}

# The tiles' registers sit one view insertion behind their clock pins. The
# view gives the earliest and latest register, in ps.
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
    return $values
}

# The tile registers' mean arrival behind the clk pin, written with the view
proc tile_insertion {views corner} {
    set path $views/wge_tile_insertion_[string tolower $corner].txt
    if {![file exists $path]} {
        utl::error FLW 143 "No tile mean insertion at $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {clk_mean_insertion_ps ([0-9.]+)} $text -> value]} {
        utl::error FLW 144 "No tile mean insertion in $path"
    }
    return $value
}

# Top flops that a tile's data pins meet through buffers and inverters
proc facing_flops {tile} {
    set flops [dict create]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pending [list $net]
        set forward [$iterm isOutputSignal]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach other [$net getITerms] {
                if {$forward == [$other isOutputSignal]} continue
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    dict set flops [$inst getName] 1
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set next [expr {$forward ? [$inst findITerm Y] : [$inst findITerm A]}]
                    if {[$next getNet] ne "NULL"} {
                        lappend pending [$next getNet]
                    }
                }
            }
        }
    }
    return [dict keys $flops]
}

# Mean, earliest and latest clock arrival of the clk registers in ps
proc arrival_spread {pins corner} {
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
        set value [sta::time_sta_ui [dict get $corners $corner]]
        set sum  [expr {$sum + $value}]
        set low  [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list [expr {$sum / [llength $pins]}] $low $high]
}

proc report_tile_clocks {path} {
    global views
    set block [ord::get_db_block]
    sta::worst_slack_cmd max

    set top_pins {}
    foreach register [all_registers -clock clk -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend top_pins [get_pins [$inst getName]/CLK]
        }
    }

    set handle [open $path w]
    foreach {corner view} {slow ss fast ff} {
        lassign [view_insertion $views/wge_tile_$view.lib] insertion_min insertion_max
        set insertion [expr {($insertion_min + $insertion_max) / 2}]
        lassign [arrival_spread $top_pins $corner] top_mean top_low top_high
        set low  $top_low
        set high $top_high

        puts $handle "corner $corner: top registers mean [format %.1f $top_mean] ps,\
            [format %.1f $top_low] to [format %.1f $top_high] ps; tile insertion\
            [format %.1f $insertion_min] to [format %.1f $insertion_max] ps"
        puts $handle [format "%-16s %8s %10s %8s %10s %8s" tile pin_ps tile_ps facing facing_ps offset_ps]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "wge_tile"} continue
            set pin [get_pins [$inst getName]/clk]
            set pin_arrival [lindex [arrival_spread [list $pin] $corner] 0]
            set registers [expr {$pin_arrival + $insertion}]
            set low  [expr {min($low, $pin_arrival + $insertion_min)}]
            set high [expr {max($high, $pin_arrival + $insertion_max)}]
            set facing {}
            foreach name [facing_flops $inst] {
                lappend facing [get_pins $name/CLK]
            }
            if {[llength $facing]} {
                set facing_mean [lindex [arrival_spread $facing $corner] 0]
                puts $handle [format "%-16s %8.1f %10.1f %8d %10.1f %8.1f" [$inst getName] $pin_arrival \
                    $registers [llength $facing] $facing_mean [expr {$facing_mean - $registers}]]
            } else {
                puts $handle [format "%-16s %8.1f %10.1f %8d %10s %8s" [$inst getName] $pin_arrival \
                    $registers 0 - -]
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "wge_tile"} {
                set pin_arrival [lindex [arrival_spread [list [get_pins [$inst getName]/clk]] $corner] 0]
                puts $handle [format "%-16s %8.1f" [regsub {\.u_macro$} [$inst getName] {}] $pin_arrival]
            }
        }
        puts $handle "skew over top and tile registers: [format %.1f [expr {$high - $low}]] ps\
            ([format %.1f $low] to [format %.1f $high])"
        puts $handle ""
    }
    close $handle
    puts [exec cat $path]
}
