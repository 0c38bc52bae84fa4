# ============================================================================
# view_insertion.tcl  View clock insertion against register arrivals
# ============================================================================

source flow/lib/kit.tcl

set tolerance 2.0

proc fail {message} {
    puts "view_insertion: FAIL, $message"
    exit 1
}

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {tile top} || $corner ni {SS FF TT}} {
    fail "LEVEL must be tile or top and CORNER SS, FF or TT"
}
set corner_name [string tolower $corner]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# VIEW and TILE_VIEW can name other views, such as an earlier pass
# CHECK_TOP names the top's build folder, release 1.5's or the ECO's
set folder   build/wge_$level
if {$level eq "top" && [info exists ::env(CHECK_TOP)]} {
    set folder $::env(CHECK_TOP)
}
set database $folder/6_final.odb
set spef     $folder/6_final.spef
set sdc      constraints/wge_${level}_func.sdc
set view     $folder/views/wge_${level}_$corner_name.lib
if {[info exists ::env(VIEW)]} {
    set view $::env(VIEW)
}
set inputs [list $database $spef $sdc $view]

if {$level eq "top"} {
    set tile_view build/wge_tile/views/wge_tile_$corner_name.lib
    if {[info exists ::env(TILE_VIEW)]} {
        set tile_view $::env(TILE_VIEW)
    }
    lappend inputs $tile_view
    foreach master {fakeram7_256x32 fakeram_256x64} {
        lappend inputs $kit/lib/NLDM/$master.lib
    }
}

foreach input $inputs {
    if {![file exists $input]} {
        fail "$input not found"
    }
}

# The clock tree path arcs of one port, as {type end} to ps. Only the
# positive unate arcs are read, which are the only ones an upright tree has.
proc clock_tree_paths {path port} {
    set handle [open $path]
    set lines  [split [read $handle] \n]
    close $handle

    set found  [dict create]
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set inside [expr {$name eq $port}]
            set type  ""
            set sense ""
            continue
        }
        if {!$inside} continue
        regexp {timing_type : (\w+);} $line -> type
        regexp {timing_sense : (\w+);} $line -> sense
        regexp {cell_(rise|fall)\(scalar\)} $line -> end
        if {[regexp {values\("([^"]+)"\)} $line -> value]
            && $type in {min_clock_tree_path max_clock_tree_path}
            && $sense ne "negative_unate"} {
            dict set found $type $end $value
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------------

source $kit/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

if {$level eq "top"} {
    read_liberty $tile_view
    read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
    read_liberty $kit/lib/NLDM/fakeram_256x64.lib
}

read_db $database
set_thread_count 4
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as the view was written
# ----------------------------------------------------------------------------

# The tile's views are written without the port's driving cell, so its tree
# starts from an ideal edge at the clock port. The top's views keep the
# driving cell's slew and leave out its delay into the view's clock pin,
# which the view writing measured (views/wge_top_<corner>_drive.tcl, read
# here). The clock tree path arcs are written without derates, so the
# arrivals are taken without them.
file mkdir build/checks
set view_sdc build/checks/view_insertion_${level}_$corner_name.sdc

set handle [open $sdc]
set text   [string map [list "\\\n" " "] [read $handle]]
close $handle

set handle [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*set_load\M} $line]} continue
    if {$level eq "tile" && [regexp {^\s*set_driving_cell\M} $line]} continue
    puts $handle $line
}
close $handle

set drive [dict create]
if {$level eq "top"} {
    set drive_file [file rootname $view]_drive.tcl
    if {![file exists $drive_file]} {
        fail "$drive_file not found"
    }
    source $drive_file
}

set ::clock_tree_built 1
read_sdc $view_sdc
if {[info commands ::clock_arrival::edges] eq ""} {
    fail "$sdc did not load the clock arrival procedures"
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Register arrivals against the view
# ----------------------------------------------------------------------------

# A macro's sink lies behind its own tree, which its view gives
set macro_tree [dict create]
if {$level eq "top"} {
    dict set macro_tree wge_tile [clock_tree_paths $tile_view clk]
    foreach type {min_clock_tree_path max_clock_tree_path} {
        foreach end {rise fall} {
            if {![dict exists $macro_tree wge_tile $type $end]} {
                fail "$tile_view has no $end $type at clk"
            }
        }
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

puts "view_insertion: $level at $corner, $view against $database with $spef"
puts [format "%-9s %-4s %6s %9s %9s %9s %9s %9s %8s %8s" \
    clock edge sinks view_min reg_min reg_mean reg_max view_max diff_min diff_max]

set failures 0
set sinks [sta::all_registers -clock_pins]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    set arcs [clock_tree_paths $view $port]

    foreach end {rise fall} {
        set count 0
        set sum   0.0
        set early ""
        set late  ""
        foreach pin $sinks {
            set vertex [lindex [$pin vertices] 0]
            set times  {}
            foreach side {min max} {
                foreach {key time} [::clock_arrival::edges $vertex $end $side] {
                    lassign $key path_clock path_corner source
                    if {$path_clock eq $name && $source eq $end} {
                        dict set times $side [ps $time]
                    }
                }
            }
            if {[dict size $times] != 2} continue

            set master [[[$pin instance] cell] name]
            set min [dict get $times min]
            set max [dict get $times max]
            if {$level eq "top"} {
                foreach side {min max} {
                    set key [list $port $end $side underated]
                    if {![dict exists $drive $key]} {
                        fail "[file rootname $view]_drive.tcl has no $key"
                    }
                    set $side [expr {[set $side] - [dict get $drive $key]}]
                }
            }
            if {[dict exists $macro_tree $master]} {
                set min [expr {$min + [dict get $macro_tree $master min_clock_tree_path $end]}]
                set max [expr {$max + [dict get $macro_tree $master max_clock_tree_path $end]}]
            }

            incr count
            set sum [expr {$sum + ($min + $max) / 2}]
            if {$early eq "" || $min < $early} {
                set early $min
            }
            if {$late eq "" || $max > $late} {
                set late $max
            }
        }

        if {$count == 0} {
            puts "view_insertion: FAIL, $name reaches no register on a $end edge"
            incr failures
            continue
        }
        if {![dict exists $arcs min_clock_tree_path $end] || ![dict exists $arcs max_clock_tree_path $end]} {
            puts "view_insertion: FAIL, $view has no $end clock tree path at $port"
            incr failures
            continue
        }

        set view_min [dict get $arcs min_clock_tree_path $end]
        set view_max [dict get $arcs max_clock_tree_path $end]
        set diff_min [expr {$view_min - $early}]
        set diff_max [expr {$view_max - $late}]
        puts [format "%-9s %-4s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f" \
            $name $end $count $view_min $early [expr {$sum / $count}] $late $view_max $diff_min $diff_max]
        if {abs($diff_min) > $tolerance || abs($diff_max) > $tolerance} {
            puts [format "view_insertion: FAIL, %s %s insertion of the view differs from the registers by %.1f and %.1f ps (tolerance %.0f ps)" \
                $name $end $diff_min $diff_max $tolerance]
            incr failures
        }
    }
}

if {$failures} {
    puts "view_insertion: FAIL, $failures mismatches for $level at $corner"
    exit 1
}
puts "view_insertion: PASS, $level at $corner within $tolerance ps"
