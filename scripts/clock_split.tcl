# ============================================================================
# clock_split.tcl  Cell and wire delay on a level's clock paths, one corner
# ============================================================================

# An analysis run by hand, not part of make:
#   LEVEL=tile|top CORNER=SS|FF openroad -exit -no_init scripts/clock_split.tcl
# Each level alone, with its own SDC and extracted wires, without derates.
# The capture clock path of 26 registers drawn evenly from the register list
# is split into cell delay (the lines of output pins) and wire delay (the
# lines of input pins) of report_checks -fields {input_pins}, and the cells
# on them are counted by master.

set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$level ni {tile top} || $corner ni {SS FF TT}} {
    puts "clock_split: FAIL, LEVEL must be tile or top and CORNER SS, FF or TT"
    exit 1
}

set kit     $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/synth/lib
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
if {$level eq "top"} {
    read_liberty build/wge_tile/views/wge_tile_[string tolower $corner].lib
    foreach master {fakeram7_256x32 fakeram_256x64} {
        read_liberty $kit/lib/NLDM/$master.lib
    }
}
read_db build/wge_$level/6_final.odb
set_thread_count 4
read_spef build/wge_$level/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/wge_${level}_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set registers [sta::all_registers -clock_pins]
set step  [expr {max(1, [llength $registers] / 25)}]
set cell  0.0
set wire  0.0
set count 0
set masters [dict create]
for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set data [get_pins -quiet [get_full_name [[lindex $registers $index] instance]]/D]
    if {![llength $data]} continue
    sta::redirect_string_begin
    report_checks -to $data -path_delay max -format full_clock_expanded -fields {input_pins} -digits 3
    set report [sta::redirect_string_end]

    # The capture clock path starts at the clock edge one period on
    set capture 0
    set lines   0
    foreach line [split $report \n] {
        if {[regexp {^\s*[0-9.]+\s+[0-9.]+\s+clock clk \(rise edge\)} $line] && [regexp {^\s*(1111\.000)} $line]} {
            set capture 1
            continue
        }
        if {!$capture} continue
        if {[regexp {clock uncertainty|library setup} $line]} break
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
            if {$pin eq "clk" || [regexp {/(A|CLK|clk)$} $pin]} {
                set wire [expr {$wire + $delay}]
            } else {
                set cell [expr {$cell + $delay}]
                dict incr masters $master
            }
            incr lines
        }
    }
    if {!$lines} {
        puts "clock_split: FAIL, no capture clock path read for [get_full_name $data]"
        exit 1
    }
    incr count
}
if {!$count} {
    puts "clock_split: FAIL, no register path read"
    exit 1
}
puts [format "clock_split: %s at %s, %d registers, per register cell %.1f ps, wire %.1f ps" \
    $level $corner $count [expr {$cell / $count}] [expr {$wire / $count}]]
puts "clock_split: cells [lsort -stride 2 -index 1 -integer -decreasing $masters]"
