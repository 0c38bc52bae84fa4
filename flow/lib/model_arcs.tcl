# ============================================================================
# model_arcs.tcl  Early and late timing views with the block's derates
# ============================================================================

# write_timing_model (OpenSTA) writes one clock-to-output table an output,
# from the late arrival, for early and late analysis alike, and it sets the
# SDC's derates aside while it works. A view written so reads hold at the
# next level up to 33 ps better than the block's own timing, and its setup
# and hold checks at the inputs lack the derates that the block was closed
# with.
#
# These procedures keep the tool's view for its structure (ports, arcs,
# tables, output slews) and write every delay and check value again from the
# block's own timing in the same one-corner session:
#   - a late view: clock-to-output from the late arrival, with the block's
#     derates, and the setup and hold checks with the derates;
#   - an early view: the same, but clock-to-output from the early arrival.
# The next level reads the late view for max analysis and the early view for
# min analysis (OpenSTA: read_liberty -max and -min), and sets a derate of
# 1.0 on the block's cell, since its arcs carry the block's own derates.
#
# The method is first checked against the tool: the same measurements taken
# without derates must give the tool's values, arc for arc, within
# 0.05 ps. Any arc that one side has and the other has not, an end that the
# method does not know, or a value outside that tolerance stops the run.

namespace eval model_arcs {
    variable tolerance 0.05
    variable virtual   model_arcs_input
    variable here      [file dirname [file normalize [info script]]]
}

proc model_arcs::ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc model_arcs::stop {message} {
    utl::error FLW 180 "model arcs: $message"
}

# The SDC's global cell derates, early and late, and each port's max delay
# bound, from the constraint text
proc model_arcs::read_sdc_terms {sdc} {
    set handle [open $sdc]
    set text   [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set derate [dict create early 1.0 late 1.0]
    set bounds [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
            dict set derate $side $value
        }
        if {[regexp {^\s*set_max_delay\s+(-?[0-9.]+)\s.*-from\s+\[get_ports\s+([^\]\s]+)\]} $line -> value port]} {
            dict set bounds $port $value
        }
    }
    return [list $derate $bounds]
}

# {clock port name} -> clock name
proc model_arcs::clock_ports {} {
    set found [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set found [get_full_name $source] [get_name $clock]
        }
    }
    return $found
}

# The driving cell's delay into the view's pin of port, for an edge rf
# (rise or fall), early (min) or late (max), derated or underated; none
# gives zero, for the measurements that are checked against the tool
proc model_arcs::drive_delay {drive port rf side mode} {
    if {$mode eq "none"} {
        return 0.0
    }
    set key [list $port $rf $side $mode]
    if {![dict exists $drive $key]} {
        stop "no driving cell delay for $key"
    }
    return [dict get $drive $key]
}

# Clock-to-output delays: {port clock edge rf} -> ps, the latest (max) or
# earliest (min) arrival at the port from that clock edge
proc model_arcs::output_delays {side drive mode} {
    variable virtual
    set clock_port [dict create]
    dict for {port clock} [clock_ports] {
        dict set clock_port $clock $port
    }
    sta::worst_slack_cmd max
    set found [dict create]
    foreach port [all_outputs] {
        set name   [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
                if {$clock eq $virtual} {
                    $paths finish
                    stop "$name is reached from an input port, and combinational arcs are not handled"
                }
                set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                set value [expr {$value - [drive_delay $drive [dict get $clock_port $clock] $edge $side $mode]}]
                set key   [list $name $clock $edge $rf]
                if {[dict exists $found $key]} {
                    set value [tcl::mathfunc::$side $value [dict get $found $key]]
                }
                dict set found $key $value
            }
            $paths finish
        }
    }
    return $found
}

# Setup (max) or hold (min) margins of each input port: {port clock edge rf}
# -> ps, the largest over the port's ends, as write_timing_model defines
# them: setup = data - capture latency + setup time, hold = capture latency
# - data + hold time. The tool's own formula is returned beside the one
# written: at a max delay bound from the port (an asynchronous reset), the
# view takes the data delay and the setup time against the bound, and not
# the capture clock's latency, which such a bound ignores or counts itself.
proc model_arcs::input_margins {side inputs bounds drive mode} {
    set clock_port [dict create]
    dict for {port clock} [clock_ports] {
        dict set clock_port $clock $port
    }
    set tool    [dict create]
    set written [dict create]
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set edge [$end target_clk_edge]
                if {$edge eq "NULL" || $edge eq ""} {
                    stop "$name $rf $side reaches [get_full_name [$end pin]] with no capture clock"
                }
                set clock   [get_name [$edge clock]]
                set clk_rf  [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                # The path's own arrival counts from the launch edge; the
                # end's data arrival adds the offset between the two clocks'
                # edges, as does its required time
                set data    [ps [[$end path] arrival]]
                set offset  [expr {[ps [$end data_arrival_time]] - $data}]
                set latency [ps [$end target_clk_delay]]
                set margin  [ps [$end margin]]
                if {$side eq "max"} {
                    set by_tool [expr {$data - $latency + $margin}]
                } else {
                    set by_tool [expr {$latency - $data + $margin}]
                }
                # The view counts from its pins: the driving cell's delay
                # into the pin, which the next level counts itself, leaves
                # the data and the capture clock
                set other   [expr {$side eq "max" ? "min" : "max"}]
                set at_data [drive_delay $drive $name $rf $side $mode]
                set at_clk  [drive_delay $drive [dict get $clock_port $clock] $clk_rf $other $mode]
                if {[$end is_path_delay]} {
                    if {$side ne "max" || ![dict exists $bounds $name]} {
                        stop "$name $rf $side ends in a path delay at [get_full_name [$end pin]] that no max delay bound from the port explains"
                    }
                    set required [expr {[ps [$end data_required_time]] - $offset}]
                    set value [expr {$data - $at_data + [dict get $bounds $name] - $required}]
                } elseif {![$end is_check]} {
                    stop "$name $rf $side ends at [get_full_name [$end pin]], which is neither a check nor a path delay"
                } elseif {$side eq "max"} {
                    set value [expr {($data - $at_data) - ($latency - $at_clk) + $margin}]
                } else {
                    set value [expr {($latency - $at_clk) - ($data - $at_data) + $margin}]
                }
                set key [list $name $clock $clk_rf $rf]
                foreach store {tool written} number [list $by_tool $value] {
                    if {[dict exists [set $store] $key]} {
                        set number [expr {max($number, [dict get [set $store] $key])}]
                    }
                    dict set $store $key $number
                }
            }
        }
    }
    return [list $tool $written]
}

# Clock tree path latencies: {port rf min_clock_tree_path|max_clock_tree_path} -> ps
proc model_arcs::clock_latencies {drive} {
    set latency [dict create]
    dict for {port clock} [clock_ports] {
        sta::redirect_string_begin
        report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 5
        set report [sta::redirect_string_end]
        set source ""
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} continue
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
                set early [expr {$early - [drive_delay $drive $port $source min underated]}]
                set late  [expr {$late - [drive_delay $drive $port $source max underated]}]
                dict set latency $port $source min_clock_tree_path [format %.5f $early]
                dict set latency $port $source max_clock_tree_path [format %.5f $late]
            }
        }
    }
    return $latency
}

# Linear lookup in a one-axis table, extrapolated past its ends as OpenSTA
# does
proc model_arcs::lookup {axis values x} {
    set count [llength $axis]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < $count - 2 && $x > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis [expr {$index + 1}]]
    set y0 [lindex $values $index]
    set y1 [lindex $values [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc model_arcs::numbers {text} {
    return [lmap value [split [string map {" " "" "\"" ""} $text] ,] {expr {double($value)}}]
}

proc model_arcs::format_values {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
}

# Writes the late and early views from the tool's view. The check and
# output values are dicts keyed as the procedures above give them.
proc model_arcs::write_views {base late_file early_file library checks outputs_late outputs_early \
                              outputs_tool latencies derate} {
    variable tolerance
    set clocks [clock_ports]

    set handle [open $base]
    set lines  [split [read $handle] \n]
    close $handle

    # The tool's values, arc by arc, for the check against the method
    set late_lines  {}
    set early_lines {}
    set seen_checks  [dict create]
    set seen_outputs [dict create]
    set worst 0.0
    set port  ""
    set cap   0.0
    set axis  {}
    set kind  ""
    foreach line $lines {
        set late_line  $line
        set early_line $line
        if {[regexp {^library\s*\((\w+)\)} $line -> name]} {
            set late_line  "library ($library) \{"
            set early_line "library (${library}_early) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
            set related ""
            set type    ""
            set sense   ""
            set cap     0.0
        } elseif {$port ne ""} {
            regexp {capacitance : ([0-9.eE+-]+);} $line -> cap
            regexp {related_pin : "([^"]+)";} $line -> related
            regexp {timing_type : (\w+);} $line -> type
            regexp {timing_sense : (\w+);} $line -> sense
            if {[regexp {^\s*(rise|fall)_constraint\(} $line -> kind_rf]} {
                set kind constraint
            } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> kind_rf]} {
                set kind cell
            } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
                set kind transition
            }
            if {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
                set axis [numbers $text]
            }
            if {[regexp {^\s*(rise|fall)_constraint\(scalar\)|^\s*cell_(rise|fall)\(scalar\)} $line]} {
                set axis {}
            }
            if {[regexp {values\("([^"]+)"\)} $line -> text]} {
                set tool_values [numbers $text]
                if {$kind eq "constraint" && $type in {setup_rising hold_rising}} {
                    if {![dict exists $clocks $related]} {
                        stop "$port has a $type arc to $related, which is no clock port"
                    }
                    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                    set key  [list $port [dict get $clocks $related] rise $kind_rf]
                    if {![dict exists $checks $side tool $key]} {
                        stop "the tool's $type $kind_rf arc of $port has no end in the method"
                    }
                    set difference [expr {[lindex $tool_values 0] - [dict get $checks $side tool $key]}]
                    set worst [expr {max($worst, abs($difference))}]
                    if {abs($difference) > $tolerance} {
                        stop [format "%s %s %s: tool %.3f ps, method %.3f ps" $port $type $kind_rf \
                            [lindex $tool_values 0] [dict get $checks $side tool $key]]
                    }
                    dict set seen_checks $side $key 1
                    set value [dict get $checks $side derated $key]
                    regsub {values\("[^"]+"\)} $line "values(\"[format %.5f $value]\")" late_line
                    set early_line $late_line
                } elseif {$kind eq "cell" && $type eq "rising_edge"} {
                    if {![dict exists $clocks $related]} {
                        stop "$port has a clock-to-output arc from $related, which is no clock port"
                    }
                    set key [list $port [dict get $clocks $related] rise $kind_rf]
                    foreach store {outputs_tool outputs_late outputs_early} {
                        if {![dict exists [set $store] $key]} {
                            stop "the tool's $kind_rf clock-to-output arc of $port has no $store value in the method"
                        }
                    }
                    # The tool's table is the late arrival at the port's own
                    # load, moved along the driver's load axis
                    set own [dict get $outputs_tool $key]
                    set at_own [expr {[llength $axis] ? [lookup $axis $tool_values $cap] : [lindex $tool_values 0]}]
                    set difference [expr {$at_own - $own}]
                    set worst [expr {max($worst, abs($difference))}]
                    if {abs($difference) > $tolerance} {
                        stop [format "%s %s clock-to-output: tool %.3f ps at %.4f fF, method %.3f ps" \
                            $port $kind_rf $at_own $cap $own]
                    }
                    dict set seen_outputs $key 1
                    set late_values  {}
                    set early_values {}
                    foreach value $tool_values {
                        lappend late_values  [expr {[dict get $outputs_late $key] + [dict get $derate late] * ($value - $own)}]
                        lappend early_values [expr {[dict get $outputs_early $key] + [dict get $derate early] * ($value - $own)}]
                    }
                    regsub {values\("[^"]+"\)} $line "values(\"[format_values $late_values]\")" late_line
                    regsub {values\("[^"]+"\)} $line "values(\"[format_values $early_values]\")" early_line
                } elseif {$kind eq "cell" && $type in {min_clock_tree_path max_clock_tree_path}} {
                    set source [expr {$sense eq "negative_unate" ? [dict get {rise fall fall rise} $kind_rf] : $kind_rf}]
                    if {![dict exists $latencies $port $source $type]} {
                        stop "no $source latency of $port for its $type arc"
                    }
                    set value [dict get $latencies $port $source $type]
                    regsub {values\("[^"]+"\)} $line "values(\"[format %.5f $value]\")" late_line
                    set early_line $late_line
                } elseif {$kind ne "transition"} {
                    stop "$port has a $type arc ($kind) that the method does not write"
                }
            }
        }
        lappend late_lines  $late_line
        lappend early_lines $early_line
    }

    # Every end of the method must be an arc of the tool's view
    foreach side {max min} {
        dict for {key value} [dict get $checks $side tool] {
            if {![dict exists $seen_checks $side $key]} {
                stop "the method's $side check $key has no arc in the tool's view"
            }
        }
    }
    dict for {key value} $outputs_tool {
        if {![dict exists $seen_outputs $key]} {
            stop "the method's clock-to-output $key has no arc in the tool's view"
        }
    }

    foreach file [list $late_file $early_file] text [list $late_lines $early_lines] {
        set handle [open $file w]
        puts -nonewline $handle [join $text \n]
        close $handle
    }
    utl::info FLW 181 [format "model arcs: %d checks and %d clock-to-output arcs agree with the tool's view within %.3f ps (tolerance %.2f)" \
        [expr {[dict size [dict get $checks max tool]] + [dict size [dict get $checks min tool]]}] \
        [dict size $outputs_tool] $worst $tolerance]
}

# The whole procedure, in a session that has read one corner, the database,
# its parasitics and the view's SDC. Writes $late_file and $early_file.
proc model_arcs::make_views {corner view_sdc library cell late_file early_file} {
    variable virtual
    variable here
    lassign [read_sdc_terms $view_sdc] derate bounds

    set base [file rootname $late_file]_tool.lib
    write_timing_model -library_name $library -cell_name $cell $base

    # The driving cell's delays into the view's pins, timed by sta in a
    # wrapper of the tool's view
    set drive_file [file rootname $late_file]_drive.tcl
    set drive_log  [file rootname $late_file]_drive.log
    file delete $drive_file
    set status [catch {exec env CORNER=$corner VIEW=$base SDC=$view_sdc OUT=$drive_file \
                           sta -no_init -exit [file join $here model_drive.tcl] \
                           > $drive_log 2>@1} message]
    if {$status || ![file exists $drive_file]} {
        stop "the driving cell delays were not written ($message); see $drive_log"
    }
    set drive [dict create]
    source $drive_file

    # Every input but the clocks starts at time zero of a clock of its own,
    # so that its ends are timed as write_timing_model times them. Its period
    # of 1 ps divides every clock's, so the timer finds a common period with
    # each (a 1000 ps clock gave a thousand STA-1010 warnings a view); the
    # margins do not depend on the edges' relation, whose offset the
    # procedures take out.
    set clock_port_names [dict keys [clock_ports]]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_port_names} {
            lappend inputs $port
        }
    }
    create_clock -name $virtual -period 1
    set_input_delay 0 -clock $virtual $inputs

    # With the block's derates
    set outputs_late  [output_delays max $drive derated]
    set outputs_early [output_delays min $drive derated]
    set checks [dict create]
    foreach side {max min} {
        lassign [input_margins $side $inputs $bounds $drive derated] tool written
        dict set checks $side derated $written
    }

    # Without derates and with the driving cell's delays, as the tool
    # measures
    unset_timing_derate
    set outputs_tool [output_delays max $drive none]
    foreach side {max min} {
        lassign [input_margins $side $inputs $bounds $drive none] tool written
        dict set checks $side tool $tool
    }
    set latencies [clock_latencies $drive]

    write_views $base $late_file $early_file $library $checks $outputs_late $outputs_early \
        $outputs_tool $latencies $derate
    return $latencies
}
