# ============================================================================
# handoff_sdc_check.tcl  Hand-off SDC against the project SDC, by interface
# ============================================================================

# Step project times the project SDC as sign-off reads it. Step handoff then
# times the generated file in a fresh session, without the sign-off helper,
# and compares each interface's worst slack with the project step's.
set tolerance 1.0

proc fail {message} {
    puts "handoff_sdc_check: FAIL, $message"
    exit 1
}

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set step   [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
if {$level ni {tile top} || $mode ni {func shift} || $corner ni {SS FF TT} || $step ni {project handoff}} {
    fail "LEVEL must be tile or top, MODE func or shift, CORNER SS, FF or TT and STEP project or handoff"
}
set corner_name [string tolower $corner]
set run         ${level}_${mode}_$corner_name

# SDC_DIR can name another hand-off folder, such as a doctored copy
set kit          $::env(FLOW_HOME)/platforms/asap7
set lib_dir      build/synth/lib
# CHECK_TOP names the top's build folder, release 1.5's or the ECO's
set folder       build/wge_$level
if {$level eq "top" && [info exists ::env(CHECK_TOP)]} {
    set folder $::env(CHECK_TOP)
}
set database     $folder/6_final.odb
set spef         $folder/6_final.spef
set project_sdc  constraints/wge_${level}_$mode.sdc
set sdc_dir      [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "build/handoff"}]
set handoff_sdc  $sdc_dir/wge_$level/wge_${level}_${mode}_$corner_name.sdc
set checks       build/checks
set project_file $checks/handoff_sdc_${run}_project.tcl
set table_file   $checks/handoff_sdc_$run.txt
file mkdir $checks

set inputs [list $database $spef]
if {$step eq "project"} {
    lappend inputs $project_sdc
} else {
    lappend inputs $handoff_sdc $project_file
}
if {$level eq "top"} {
    set tile_view build/wge_tile/views/wge_tile_$corner_name.lib
    lappend inputs $tile_view
}
foreach input $inputs {
    if {![file exists $input]} {
        fail "$input not found"
    }
}

# ----------------------------------------------------------------------------
# Block at one corner
# ----------------------------------------------------------------------------

source $kit/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

# The SRAMs have a typical view only, which serves every corner
if {$level eq "top"} {
    read_liberty $tile_view
    read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
    read_liberty $kit/lib/NLDM/fakeram_256x64.lib
}

read_db $database
set_thread_count 4
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every timer warning while the SDC is read counts against it, among them a
# name that matches nothing (STA-0366 and its kind)
rename ::sta::sta_warn ::sta::sta_warn_counted
set ::warnings {}
proc ::sta::sta_warn {id message} {
    lappend ::warnings "STA-$id $message"
    ::sta::sta_warn_counted $id $message
}

if {$step eq "project"} {
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_MODE)   $mode
    set ::clock_tree_built 1
    set sdc $project_sdc
} else {
    unset -nocomplain ::env(SIGNOFF_CORNER) ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
    set sdc $handoff_sdc
    set handle [open $sdc]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[regexp {^\s*source\M|/opt/signoff} $line]} {
            fail "$sdc line $number reads another file: [string trim $line]"
        }
    }
    close $handle
}

if {[catch {read_sdc $sdc} message]} {
    fail "$sdc cannot be read: $message"
}
if {[llength $::warnings]} {
    fail "$sdc draws [llength $::warnings] timer warning(s), the first: [lindex $::warnings 0]"
}

# Sign-off propagates the clocks, and the generated file must do so itself
if {$step eq "project"} {
    set_propagated_clock [all_clocks]
} else {
    if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
        fail "$sdc loads the sign-off helper"
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            fail "$sdc leaves [get_name $clock] ideal"
        }
    }
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Ports grouped by bus name and direction, less the clock sources and the
# supplies
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set interfaces [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$name in $clock_ports || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} continue
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    dict lappend interfaces [list $direction [regsub {\[\d+\]$} $name {}]] $port
}
if {![dict size $interfaces]} {
    fail "$database has no signal port"
}

proc worst_slack {direction ports side} {
    set where [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $where $ports -path_delay $side -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set slacks [dict create]
foreach key [lsort [dict keys $interfaces]] {
    lassign $key direction name
    foreach side {max min} {
        dict set slacks $key $side [worst_slack $direction [dict get $interfaces $key] $side]
    }
}

if {$step eq "project"} {
    set handle [open $project_file w]
    puts $handle [list set project $slacks]
    close $handle
    puts "handoff_sdc_check: $project_sdc timed at $corner, [dict size $slacks] interfaces written to $project_file"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

source $project_file
set failures 0
set rows {}

proc cell {slack} {
    if {![llength $slack]} {
        return none
    }
    return [format %.2f $slack]
}

foreach key [lsort -unique [concat [dict keys $project] [dict keys $slacks]]] {
    lassign $key direction name
    set row [format "%-5s %-5s %-6s %-3s %-16s" $level $mode $corner $direction $name]
    foreach side {max min} {
        set mine  [expr {[dict exists $project $key $side] ? [dict get $project $key $side] : {}}]
        set other [expr {[dict exists $slacks $key $side] ? [dict get $slacks $key $side] : {}}]
        set difference ""
        if {[llength $mine] && [llength $other]} {
            set difference [format %.2f [expr {abs($other - $mine) < 0.005 ? 0.0 : $other - $mine}]]
            if {abs($difference) > $tolerance} {
                incr failures
                puts "handoff_sdc_check: FAIL, $direction $name [expr {$side eq "max" ? "setup" : "hold"}] differs by $difference ps"
            }
        } elseif {[llength $mine] || [llength $other]} {
            set difference "one only"
            incr failures
            puts "handoff_sdc_check: FAIL, $direction $name [expr {$side eq "max" ? "setup" : "hold"}] is timed in one session only"
        }
        append row [format " %9s %9s %8s" [cell $mine] [cell $other] $difference]
    }
    lappend rows $row
}

# Worst slack in ps, project SDC beside the generated file
set header [list \
    [format "%-40s %-28s %s" "" "setup" "hold"] \
    [format "%-5s %-5s %-6s %-3s %-16s %9s %9s %8s %9s %9s %8s" level mode corner dir interface \
        project handoff diff project handoff diff]]
set handle [open $table_file w]
puts $handle [join [concat $header $rows] \n]
close $handle
puts [join [concat $header $rows] \n]

if {$failures} {
    puts "handoff_sdc_check: FAIL, $failures interface checks of $handoff_sdc outside $tolerance ps"
    exit 1
}
puts "handoff_sdc_check: PASS, $handoff_sdc agrees with $project_sdc at $corner within $tolerance ps at every interface"
