# ============================================================================
# handoff_sdc.tcl  Stand-alone hand-off SDC for one mode and corner
# ============================================================================

# The project SDC counts its port budgets from a register that the sign-off
# command's own Tcl file picks near the mean clock arrival, and the chip has
# no such file. The file written here holds that register's arrivals as
# numbers, both of them, because OpenSTA counts a budget from its late
# arrival in max analysis and from its early arrival in min analysis.

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {tile top} || $mode ni {func shift} || $corner ni {SS FF TT}} {
    utl::error FLW 230 "LEVEL must be tile or top, MODE func or shift and CORNER SS, FF or TT"
}
if {![info exists ::env(OUT)]} {
    utl::error FLW 231 "OUT is not set"
}
set output      $::env(OUT)
set corner_name [string tolower $corner]

set kit      $::env(FLOW_HOME)/platforms/asap7
set lib_dir  build/synth/lib
# CHECK_TOP names the top's build folder, release 1.5's or the ECO's
set folder   build/wge_$level
if {$level eq "top" && [info exists ::env(CHECK_TOP)]} {
    set folder $::env(CHECK_TOP)
}
set database $folder/6_final.odb
set spef     $folder/6_final.spef
set sdc      constraints/wge_${level}_$mode.sdc
set inputs   [list $database $spef $sdc]
if {$level eq "top"} {
    set tile_view build/wge_tile/views/wge_tile_$corner_name.lib
    lappend inputs $tile_view
}
foreach input $inputs {
    if {![file exists $input]} {
        utl::error FLW 232 "$input not found"
    }
}

# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

# The sign-off command's variables that an SDC may read, at this run
set known_env [dict create SIGNOFF_CORNER $corner SIGNOFF_MODE $mode]

# Returns the SDC text with every measured term replaced, and fails on any
# form that it does not know. Called first without arrivals, to check the
# text and find the clocks before the block is loaded.
proc rewrite {lines arrivals} {
    global sdc database corner known_env output

    set rule {^# =+$}
    if {![regexp $rule [lindex $lines 0]] || ![regexp $rule [lindex $lines 2]]
        || ![regexp {^# \S+\.sdc(\s+.*)$} [lindex $lines 1] -> description]} {
        utl::error FLW 233 "$sdc does not begin with its banner"
    }
    set result [list [lindex $lines 0] "# [file tail $output]$description" [lindex $lines 2] "" \
        "# Written by scripts/handoff_sdc.tcl from $sdc" \
        "# with the clock arrivals of $database at $corner"]

    set references [dict create]
    set sourced 0
    set number 3
    foreach line [lrange $lines 3 end] {
        incr number
        set where "$sdc line $number"
        if {[regexp {^\s*#} $line]} {
            lappend result $line
            continue
        }

        # Sign-off variables and the built tree
        foreach {name value} $known_env {
            set ternary [string map [list NAME $name] {\[expr \{\[info exists ::env\(NAME\)\] \? \$::env\(NAME\) : "?[\w.]+"?\}\]}]
            regsub -all $ternary $line "\"$value\"" line
            regsub -all [string map [list NAME $name] {\$::env\(NAME\)}] $line "\"$value\"" line
            regsub -all [string map [list NAME $name] {\[info exists ::env\(NAME\)\]}] $line 1 line
        }
        regsub -all {\$::clock_tree_built\M} $line 1 line
        regsub -all {\[info exists ::clock_tree_built\]} $line 1 line
        if {[regexp {env\(|clock_tree_built} $line]} {
            utl::error FLW 234 "$where reads a variable that the generator does not know: [string trim $line]"
        }

        # Helper and reference registers
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            incr sourced
            lappend result \
                "# Each clock's budgets count from one register near the mean register" \
                "# arrival, at its late arrival for max analysis and its early arrival" \
                "# for min analysis, measured on the routed block at $corner." \
                {set_propagated_clock [all_clocks]} ""
            continue
        }
        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
            if {!$sourced} {
                utl::error FLW 235 "$where calls at_mean_arrival before the helper is sourced"
            }
            dict set references $name $clock
            if {[dict size $arrivals]} {
                set measured [dict get $arrivals $clock]
                lappend result \
                    "$indent# $clock reference register [dict get $measured pin] (mean register arrival [format %.2f [dict get $measured mean]] ps)" \
                    "${indent}set $name       {-clock $clock}" \
                    "${indent}set ${name}_late  [format %.2f [dict get $measured late]]" \
                    "${indent}set ${name}_early [format %.2f [dict get $measured early]]"
            }
            continue
        }

        # Port budgets against a reference register
        set delay {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+-(?:max|min))?\s+(-?[0-9.]+|\[expr \{[^][{}]*\}\])(\s.*)$}
        if {[regexp $delay $line -> head direction name side budget tail]} {
            if {![dict exists $references $name]} {
                utl::error FLW 236 "$where uses \$$name, which holds no at_mean_arrival"
            }
            regexp {^\[expr \{(.*)\}\]$} $budget -> budget
            if {![string is double -strict $budget]} {
                set budget "($budget)"
            }
            set sign [expr {$direction eq "input" ? "+" : "-"}]
            set sides [expr {$side eq "" ? {max min} : [string trim $side " -"]}]
            foreach side $sides {
                set arrival [expr {$side eq "max" ? "late" : "early"}]
                lappend result "$head{*}\$$name -$side \[expr {$budget $sign \$${name}_$arrival}\] [string trimleft $tail]"
            }
            continue
        }

        # Anything else that still measures or uses a reference register
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff} $line]} {
            utl::error FLW 237 "$where holds a form that the generator does not know: [string trim $line]"
        }
        foreach name [dict keys $references] {
            if {[regexp [string map [list NAME $name] {\$\{?NAME\M}] $line]} {
                utl::error FLW 238 "$where uses \$$name outside a port delay: [string trim $line]"
            }
        }
        lappend result $line
    }

    if {$sourced != 1 || ![dict size $references]} {
        utl::error FLW 239 "$sdc sources the helper $sourced times and calls at_mean_arrival [dict size $references] times, where one source and at least one call are expected"
    }
    return [list $references $result]
}

set handle [open $sdc]
set lines  [split [read -nonewline $handle] \n]
close $handle
lassign [rewrite $lines {}] references
set clocks [lsort -unique [dict values $references]]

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
# Project SDC as sign-off reads it
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE)   $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set arrivals [dict create]
foreach clock $clocks {
    set chosen [array get ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 2} {
        utl::error FLW 240 "at_mean_arrival chose [expr {[llength $chosen] / 2}] registers for $clock, not one"
    }
    lassign $chosen key pin
    set vertex [lindex [$pin vertices] 0]
    set measured [dict create pin [lindex [split $key ,] 1] mean [mean_clock_arrival $clock]]
    foreach {side arrival} {min early max late} {
        set times {}
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                lappend times [sta::time_sta_ui $time]
            }
        }
        if {[llength $times] != 1} {
            utl::error FLW 241 "[dict get $measured pin] has [llength $times] $arrival arrivals of $clock, not one"
        }
        dict set measured $arrival [lindex $times 0]
    }
    dict set arrivals $clock $measured
    utl::info FLW 242 [format "%s at %s: %s, early %.2f late %.2f ps, mean register arrival %.2f ps" \
        $clock $corner [dict get $measured pin] [dict get $measured early] [dict get $measured late] \
        [dict get $measured mean]]
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

lassign [rewrite $lines $arrivals] references result
file mkdir [file dirname $output]
set handle [open $output.new w]
puts $handle [join $result \n]
close $handle
file rename -force $output.new $output
utl::info FLW 243 "$output written from $sdc at $corner"
