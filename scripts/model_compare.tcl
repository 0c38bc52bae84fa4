# ============================================================================
# model_compare.tcl  Top's Liberty model against its own timing
# ============================================================================

# The model's check arcs are written for an ideal edge at every port, and
# the driving cell's edge moves the first stage by up to 3 ps in the top's
# own timing
set tolerance 5.0

proc fail {message} {
    puts "model_compare: FAIL, $message"
    exit 1
}

set step   [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$step ni {own model} || $corner ni {SS FF}} {
    fail "STEP must be own or model and CORNER SS or FF"
}
set corner_name [string tolower $corner]

set kit      $::env(FLOW_HOME)/platforms/asap7
set lib_dir  build/synth/lib
set top      [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "build/wge_top"}]
set sdc      constraints/wge_top_func.sdc
set checks   build/checks
set own_file $checks/model_compare_own_$corner_name.tcl
# The late view serves max analysis and the early view min analysis. VIEW
# and EARLY_VIEW can name others; EARLY_VIEW=none reads VIEW for both, as a
# single view written by write_timing_model is read.
set view       $top/views/wge_top_$corner_name.lib
set early_view $top/views/wge_top_${corner_name}_early.lib
if {[info exists ::env(VIEW)]} {
    set view $::env(VIEW)
}
if {[info exists ::env(EARLY_VIEW)]} {
    set early_view $::env(EARLY_VIEW)
}
file mkdir $checks

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# scan_en holds the functional case value and has no budget, and the
# database adds the supply ports
set interfaces {
    activation in  {act_tvalid act_tdata* act_tlast}
    activation out {act_tready}
    gradient   in  {grad_tvalid grad_tdata* grad_tlast}
    gradient   out {grad_tready}
    readout    in  {rd_tready}
    readout    out {rd_tvalid rd_tdata* rd_tlast}
    ring       in  {ring_in_valid ring_in_data* ring_id*}
    ring       out {ring_out_valid ring_out_data*}
    scan       in  {scan_in*}
    scan       out {scan_out*}
    reset      in  {rst_n ring_rst_n}
}
set unbudgeted {scan_en VDD VSS}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Every port but the clocks must fall in exactly one interface
proc check_coverage {} {
    global interfaces unbudgeted
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports [get_full_name [get_property $clock sources]]
    }
    set seen [dict create]
    foreach {name direction patterns} $interfaces {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            fail "no port matches $name $direction ($patterns)"
        }
        foreach port $ports {
            set label [get_full_name $port]
            if {[dict exists $seen $label]} {
                fail "$label falls in two interfaces"
            }
            dict set seen $label $name
        }
    }
    foreach port [get_ports *] {
        set label [get_full_name $port]
        if {$label in $clock_ports || $label in $unbudgeted} continue
        if {![dict exists $seen $label]} {
            fail "$label falls in no interface"
        }
    }
}

# Worst slack of an interface, with the ends of its worst path
proc worst_path {patterns direction side} {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay $side -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay $side -sort_by_slack]
    }
    if {![llength $ends]} {
        return {}
    }
    set worst [lindex $ends 0]
    set pins  [[$worst path] pins]
    return [list [ps [$worst slack]] [get_full_name [lindex $pins end]] [get_full_name [$worst pin]]]
}

proc interface_slacks {} {
    global interfaces
    set found [dict create]
    foreach {name direction patterns} $interfaces {
        foreach side {max min} {
            dict set found $name $direction $side [worst_path $patterns $direction $side]
        }
    }
    return $found
}

proc read_corner_libraries {} {
    global kit lib_dir corner

    # The own timing runs in openroad and the model in sta, which name the
    # message filter differently
    if {[info commands suppress_message] ne ""} {
        source $kit/liberty_suppressions.tcl
        suppress_message STA 1111
    } else {
        suppress_msg 1212 1111
    }
    foreach vt {RVT LVT} {
        foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
            read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
        }
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    foreach master {fakeram7_256x32 fakeram_256x64} {
        read_liberty $kit/lib/NLDM/$master.lib
    }
}

# ----------------------------------------------------------------------------
# The top's own timing
# ----------------------------------------------------------------------------

if {$step eq "own"} {
    set tile_view build/wge_tile/views/wge_tile_$corner_name.lib
    foreach input [list $top/6_final.odb $top/6_final.spef $sdc $tile_view] {
        if {![file exists $input]} {
            fail "$input not found"
        }
    }

    read_corner_libraries
    read_liberty $tile_view
    read_db $top/6_final.odb
    set_thread_count 4
    read_spef $top/6_final.spef

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    check_coverage

    # The budgets start from the clock at one register near the mean, and
    # OpenSTA takes its late arrival for max paths and its early one for min
    # paths. The model gets the same offsets.
    # With the SDC's derates, as the block was closed. The views carry the
    # same derates and are compared under them.
    set results [dict create]
    foreach mode {derated} {
        sta::worst_slack_cmd max
        if {![array exists ::clock_arrival::chosen]} {
            fail "$sdc names no reference register"
        }
        foreach {key pin} [array get ::clock_arrival::chosen] {
            set clock  [lindex [split $key ,] 0]
            set vertex [lindex [$pin vertices] 0]
            foreach {side label} {min early max late} {
                foreach {edge time} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                        dict set results reference $mode $clock $label [ps $time]
                    }
                }
            }
            puts [format "model_compare: %s reference %s, %s, early %.2f late %.2f ps" $clock \
                [lindex [split $key ,] 1] $mode [dict get $results reference $mode $clock early] \
                [dict get $results reference $mode $clock late]]
        }
        dict set results slack $mode [interface_slacks]
    }

    # Port arcs that start or end at an SRAM, in the functional mode
    set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
    if {![llength $sram_cells]} {
        fail "the top holds no SRAM"
    }
    set sram_pins [get_pins -of_objects $sram_cells]
    set sram_clock_pins {}
    set sram_inputs {}
    foreach pin $sram_pins {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            lappend sram_clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend sram_inputs $pin
        }
    }
    set into  [find_timing_paths -from [all_inputs] -to $sram_inputs -unconstrained -group_path_count 1000]
    set outof [find_timing_paths -from $sram_clock_pins -to [all_outputs] -unconstrained -group_path_count 1000]
    puts [format "model_compare: %d SRAM pins, %d clock pins; paths from input ports to SRAM inputs %d, from SRAM clocks to output ports %d" \
        [llength $sram_pins] [llength $sram_clock_pins] [llength $into] [llength $outof]]

    # The same searches without the ports must find the SRAMs' own paths
    set reached [llength [find_timing_paths -to $sram_inputs -group_path_count 1000]]
    set left    [llength [find_timing_paths -from $sram_clock_pins -group_path_count 1000]]
    puts "model_compare: paths into SRAM inputs $reached, out of SRAM clocks $left"
    if {$reached == 0 || $left == 0} {
        fail "the SRAM path searches find no path at all"
    }
    dict set results sram [list [llength $into] [llength $outof]]

    set handle [open $own_file w]
    puts $handle [list set own $results]
    close $handle
    puts "model_compare: own timing of the top at $corner written to $own_file"
    exit 0
}

# ----------------------------------------------------------------------------
# The model in a wrapper
# ----------------------------------------------------------------------------

set inputs [list $view $sdc $own_file]
if {$early_view ne "none"} {
    lappend inputs $early_view
}
foreach input $inputs {
    if {![file exists $input]} {
        fail "$input not found"
    }
}
source $own_file
set mode derated

# Ports and buses of the model, from its Liberty text
set handle [open $view]
set lines  [split [read $handle] \n]
close $handle

set ranges [dict create]
set ports  {}
set type   ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*type\s*\("(\w+)"\)} $line -> type]} continue
    if {$type ne "" && [regexp {bit_from : (\d+);} $line -> from]} {
        dict set ranges $type from $from
    }
    if {$type ne "" && [regexp {bit_to : (\d+);} $line -> to]} {
        dict set ranges $type to $to
    }
    if {[regexp {^    (pin|bus)\("(\w+)"\)} $line -> kind name]} {
        set range ""
        set direction ""
        for {set next [expr {$index + 1}]} {$next < $index + 4} {incr next} {
            regexp {bus_type : (\w+);} [lindex $lines $next] -> bus_type
            regexp {direction : (\w+);} [lindex $lines $next] -> direction
        }
        if {$kind eq "bus"} {
            set range "\[[dict get $ranges $bus_type from]:[dict get $ranges $bus_type to]\]"
        }
        lappend ports [list $name $direction $range]
    }
}
if {![llength $ports]} {
    fail "$view declares no port"
}

set wrapper $checks/model_compare_wrapper_$corner_name.v
set names {}
set declarations {}
set connections {}
foreach port $ports {
    lassign $port name direction range
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
}
set handle [open $wrapper w]
puts $handle "module wge_top_model ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  wge_top model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_corner_libraries
if {$early_view eq "none"} {
    read_liberty $view
} else {
    read_liberty -max $view
    read_liberty -min $early_view
}
read_verilog $wrapper
link_design wge_top_model

# The functional SDC with every port delay moved by the reference arrival of
# the top's own timing. The model's clock pin takes the clock at time zero,
# and its arcs start there.
proc model_delay {kind side words budget} {
    global own mode
    set clock [lindex $words [expr {[lsearch $words -clock] + 1}]]
    set arrival [dict get $own reference $mode $clock [expr {$side eq "max" ? "late" : "early"}]]
    return [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
}

set handle [open $sdc]
set text   [string map [list "\\\n" " "] [read $handle]]
close $handle

set model_sdc $checks/model_compare_$corner_name.sdc
set handle [open $model_sdc w]
set moved 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
        set pattern {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+)(-?[0-9.]+)(\s.*)$}
        if {![regsub $pattern $line {\1[model_delay \2 \4 $\3 \5]\6} line]} {
            fail "cannot move the port delay in: $line"
        }
        incr moved
    }
    puts $handle $line
}
close $handle
if {$moved == 0} {
    fail "$sdc sets no port delay"
}

read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The views carry the block's own derates, so the SDC's derates stay off the
# block's cell, as the integration notes ask of the next level. A single
# view of write_timing_model carries none and keeps the SDC's.
if {$early_view ne "none"} {
    set model_cells [get_lib_cells */wge_top]
    if {[llength $model_cells] != 2} {
        fail "[llength $model_cells] library cells named wge_top, not the late and the early view's"
    }
    foreach side {early late} {
        set_timing_derate -$side 1.0 -cell_delay $model_cells
    }
}
check_coverage
set model [interface_slacks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

puts "model_compare: $view at $corner, $mode, against the top's own timing"
puts [format "%-10s %-3s %-5s %9s %9s %8s  %s" interface dir check own_ps model_ps diff_ps "own worst path"]

set failures 0
foreach {name direction patterns} $interfaces {
    foreach {side check} {max setup min hold} {
        set mine  [dict get $own slack $mode $name $direction $side]
        set other [dict get $model $name $direction $side]
        if {![llength $mine] && ![llength $other]} {
            puts [format "%-10s %-3s %-5s %9s %9s %8s" $name $direction $check none none ""]
            continue
        }
        if {![llength $mine] || ![llength $other]} {
            puts [format "%-10s %-3s %-5s %9s %9s" $name $direction $check \
                [expr {[llength $mine] ? [format %.1f [lindex $mine 0]] : "none"}] \
                [expr {[llength $other] ? [format %.1f [lindex $other 0]] : "none"}]]
            puts "model_compare: FAIL, $name $direction $check is timed in one session only"
            incr failures
            continue
        }
        lassign $mine slack start end
        set difference [expr {[lindex $other 0] - $slack}]
        puts [format "%-10s %-3s %-5s %9.1f %9.1f %8.1f  %s -> %s" \
            $name $direction $check $slack [lindex $other 0] $difference $start $end]
        if {abs($difference) > $tolerance} {
            incr failures
            puts [format "model_compare: FAIL, %s %s %s differs by %.1f ps (tolerance %.0f ps)" \
                $name $direction $check $difference $tolerance]
        }
    }
}

if {$failures} {
    puts "model_compare: FAIL, $failures interface checks at $corner ($mode) outside $tolerance ps"
    exit 1
}
puts "model_compare: PASS, every interface at $corner ($mode) within $tolerance ps"
