# ============================================================================
# clock_skew.tcl  Register clock spread and top edge pair skew
# ============================================================================

source flow/lib/kit.tcl

set spread_limit 100.0
set pair_limit   30.0

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {tile top} || $corner ni {SS FF}} {
    puts "clock_skew: FAIL, LEVEL must be tile or top and CORNER SS or FF"
    exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Only stages after the clock tree are accepted. CHECK_TILE_DB and
# CHECK_TOP_DB can name another database, such as a scratch copy.
if {$level eq "tile"} {
    set folder   build/wge_tile
    set sdc      constraints/wge_tile_func.sdc
    set variable CHECK_TILE_DB
} else {
    set folder   build/wge_top
    set sdc      constraints/wge_top_func.sdc
    set variable CHECK_TOP_DB
}

set database ""
foreach stage {6_final 5_route 4_eco 4_cts} {
    if {[file exists $folder/$stage.odb]} {
        set database $folder/$stage.odb
        break
    }
}
if {[info exists ::env($variable)]} {
    set database $::env($variable)
}
if {$database eq "" || ![file exists $database]} {
    puts "clock_skew: FAIL, no $level database with a clock tree in $folder (4_cts.odb or later)"
    exit 1
}

# ----------------------------------------------------------------------------
# Views, one corner
# ----------------------------------------------------------------------------

set view     build/wge_tile/views/wge_tile_[string tolower $corner].lib
set sram_lib $kit/lib/NLDM

source $kit/liberty_suppressions.tcl

foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

if {$level eq "top"} {
    if {![file exists $view]} {
        puts "clock_skew: FAIL, tile view $view is missing"
        exit 1
    }
    read_liberty $view
    read_liberty $sram_lib/fakeram7_256x32.lib
    read_liberty $sram_lib/fakeram_256x64.lib
}

read_db $database
set block [ord::get_db_block]

# The flow reads no SLVT library. A design that uses SLVT cells gets the
# kit's views here, so that no clock buffer is left without timing.
set slvt 0
foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        set slvt 1
        break
    }
}
if {$slvt} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % SLVT_${corner}_nldm] $group].lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
}

set_thread_count 4
apply_kit_settings
read_sdc $sdc
set_propagated_clock [all_clocks]

set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics $spef
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock_skew: $level at $corner, $database, parasitics from $parasitics"

# ----------------------------------------------------------------------------
# Spread over the registers
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Each register's arrival is taken midway between its early and late
# arrival, so the OCV derates do not widen the spread
set failures 0
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set counted 0
set arrival_of [dict create]
puts [format "%-9s %9s %9s %9s %9s  %s" clock registers min_ps max_ps spread_ps "earliest / latest"]
dict for {clock pins} $arrivals {
    set earliest ""
    set latest   ""
    dict for {pin corners} $pins {
        set time [ps [lindex [dict values $corners] 0]]
        dict set arrival_of [[sta::sta_to_db_inst [$pin instance]] getName] $time
        if {$earliest eq "" || $time < $min} {
            set earliest [get_full_name $pin]
            set min $time
        }
        if {$latest eq "" || $time > $max} {
            set latest [get_full_name $pin]
            set max $time
        }
    }
    set count [dict size $pins]
    incr counted $count
    set spread [expr {$max - $min}]
    puts [format "%-9s %9d %9.1f %9.1f %9.1f  %s / %s" $clock $count $min $max $spread $earliest $latest]
    if {$spread > $spread_limit} {
        puts [format "FAIL  %s: spread %.1f ps above %.0f ps" $clock $spread $spread_limit]
        incr failures
    }
}

if {$counted == 0 || $counted != $scan_flops} {
    puts "FAIL  $counted of $scan_flops scan flops have a propagated clock arrival"
    incr failures
}

# ----------------------------------------------------------------------------
# Top registers against the tile registers they face
# ----------------------------------------------------------------------------

# The flops that drive a net, or that it reaches, through any logic of the
# top but never through a tile or an SRAM
proc flop_drivers {net visited_name} {
    upvar #0 $visited_name visited
    set found {}
    if {$net eq "NULL" || [info exists visited([$net getName])]} {
        return $found
    }
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match SDFH* [$master getName]]} {
            lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[flop_drivers [$input getNet] $visited_name]
            }
        }
    }
    return $found
}

proc flop_loads {net visited_name} {
    upvar #0 $visited_name visited
    set found {}
    if {$net eq "NULL" || [info exists visited([$net getName])]} {
        return $found
    }
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} continue
        if {[string match SDFH* [$master getName]]} {
            if {$pin in {D SI}} {
                lappend found [list [$inst getName] $pin]
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[flop_loads [$output getNet] $visited_name]
            }
        }
    }
    return $found
}

proc view_insertion {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {[regexp $pattern $text -> value]} {
            lappend found $value
        }
    }
    return $found
}

if {$level eq "top"} {
    set insertion [view_insertion $view]
    if {[llength $insertion] != 2} {
        puts "clock_skew: FAIL, no clock tree path in $view"
        exit 1
    }
    lassign $insertion early late
    set inside [expr {($early + $late) / 2}]
    puts [format "tile view %s: clock insertion %.1f to %.1f ps, taken at %.1f ps" $view $early $late $inside]

    # Every top flop that feeds a tile of column 0 or row 0, or captures from
    # any tile, faces a tile register one view insertion behind the tile's
    # clock pin
    set pairs {}
    set untimed {}
    set interior 0
    set tile_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wge_tile"} continue
        set name [$inst getName]
        if {![regexp {_r(\d+)_c(\d+)$} $name -> row column]} {
            puts "FAIL  tile $name has no row and column in its name"
            incr failures
            continue
        }
        set clock_arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
        if {![dict exists $clock_arrival clk]} {
            puts "FAIL  no clock reaches $name/clk"
            incr failures
            continue
        }
        set pin_arrival [ps [lindex [dict values [dict get $clock_arrival clk]] 0]]
        lappend tile_pins $pin_arrival
        set facing [expr {$pin_arrival + $inside}]

        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || $pin eq "clk"} continue
            array unset ::visited
            if {[$iterm isInputSignal]} {
                set facing_flops [flop_drivers [$iterm getNet] ::visited]
                set edge_tile [expr {$row == 0 || $column == 0}]
                set kind [expr {[string match scan* $pin] ? "scan join" : "feed"}]
            } else {
                set facing_flops [flop_loads [$iterm getNet] ::visited]
                set edge_tile 1
                set kind [expr {[string match scan* $pin] ? "scan join" : "capture"}]
            }
            foreach flop $facing_flops {
                lassign $flop flop_name flop_pin
                if {![dict exists $arrival_of $flop_name]} {
                    lappend untimed $flop_name
                    continue
                }
                if {!$edge_tile} {
                    incr interior
                    continue
                }
                set skew [expr {[dict get $arrival_of $flop_name] - $facing}]
                lappend pairs [list [expr {abs($skew)}] $skew $kind $flop_name $name/$pin]
            }
        }
    }

    set pairs [lsort -real -decreasing -index 0 $pairs]
    puts [format "%-10s %6s %12s" kind pairs worst_ps]
    foreach kind {feed capture "scan join"} {
        set count 0
        set worst 0.0
        foreach pair $pairs {
            if {[lindex $pair 2] eq $kind} {
                incr count
                set worst [expr {max($worst, [lindex $pair 0])}]
            }
        }
        puts [format "%-10s %6d %12.1f" $kind $count $worst]
    }
    puts "$interior reset and data feeds into interior tiles are not held to the edge rule"

    # The top's clk registers and the tiles' registers together, the latter
    # over the view's whole insertion range, are held to the same limit
    if {[llength $tile_pins] && [dict exists $arrivals clk]} {
        set top_times {}
        dict for {pin corners} [dict get $arrivals clk] {
            lappend top_times [ps [lindex [dict values $corners] 0]]
        }
        set low  [expr {min([tcl::mathfunc::min {*}$top_times], [tcl::mathfunc::min {*}$tile_pins] + $early)}]
        set high [expr {max([tcl::mathfunc::max {*}$top_times], [tcl::mathfunc::max {*}$tile_pins] + $late)}]
        puts [format "clk over top and tile registers: %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
        if {$high - $low > $spread_limit} {
            puts [format "FAIL  clk over top and tile registers: spread %.1f ps above %.0f ps" [expr {$high - $low}] $spread_limit]
            incr failures
        }
    } else {
        puts "FAIL  no tile clock pin or no top clk arrival to judge the spread across the levels"
        incr failures
    }

    set misses 0
    foreach pair $pairs {
        if {[lindex $pair 0] > $pair_limit} {
            incr misses
        }
    }
    foreach pair [lrange $pairs 0 9] {
        lassign $pair size skew kind flop tile_pin
        puts [format "  %8.1f ps  %-9s %s against %s" $skew $kind [string map {\\ {}} $flop] $tile_pin]
    }
    if {[llength $pairs] == 0} {
        puts "FAIL  no top register faces a tile"
        incr failures
    }
    if {$misses} {
        puts [format "FAIL  %d of %d edge pairs beyond %.0f ps" $misses [llength $pairs] $pair_limit]
        incr failures
    }
    if {[llength $untimed]} {
        puts "FAIL  [llength $untimed] facing registers have no clock arrival: [lrange [lsort -unique $untimed] 0 4]"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "clock_skew: FAIL, $level at $corner, $failures check(s)"
    exit 1
}
puts "clock_skew: PASS, $level at $corner"
