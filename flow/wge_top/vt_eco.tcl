# ============================================================================
# vt_eco.tcl  wge_top threshold-voltage swap on the routed database
# ============================================================================

# The routed repair round repairs setup to zero and then adds hold buffers
# and routes every net again, which leaves a few register paths a few ps
# short at SS. Here the RVT logic cells on every path with less than
# setup_target of setup slack take their LVT twin. The twins share the
# footprint and pins, so the routing stays as it is; the cell changes only
# its threshold voltage. Flip-flops and clock gates keep their cells, and
# a swap that would take hold below hold_floor at either corner is undone.

source flow/wge_top/setup.tcl

set setup_target 12.0
set hold_floor   8.0
set passes       12

set ::clock_tree_built 1
read_kit_liberty
read_macro_liberty
read_db $build/5_eco.odb
apply_top_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef

# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read: after the SPEF, so that it is the extracted one
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc worst {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# The LVT twin of an RVT combinational cell with the same outline and pins,
# or an empty string
proc lvt_twin {master} {
    global db
    set name [$master getName]
    if {![string match *_ASAP7_75t_R $name]} { return "" }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $name]} { return "" }
    set twin [$db findMaster [string range $name 0 end-1]L]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    set pins {}
    foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
    set twin_pins {}
    foreach mterm [$twin getMTerms] { lappend twin_pins [$mterm getName] }
    if {[lsort $pins] ne [lsort $twin_pins]} { return "" }
    return $twin
}

set setup_before [worst max]
set hold_before  [worst min]
utl::info FLW 251 "before: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

set swapped 0
for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
        -slack_max $setup_target]
    if {[llength $ends] == 0} break
    set candidates [dict create]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
            set twin [lvt_twin [$inst getMaster]]
            if {$twin ne ""} {
                dict set candidates [$inst getName] [list $inst [$inst getMaster] $twin]
            }
        }
    }
    if {[dict size $candidates] == 0} break
    set hold_now [worst min]
    set done 0
    dict for {name entry} $candidates {
        lassign $entry inst master twin
        $inst swapMaster $twin
        incr done
    }
    # A pass that costs hold below the floor is taken back whole, and the
    # loop stops
    if {[worst min] < $hold_floor && [worst min] < $hold_now} {
        dict for {name entry} $candidates {
            lassign $entry inst master twin
            $inst swapMaster $master
        }
        utl::warn FLW 252 "pass $pass: [dict size $candidates] swaps taken back, hold would fall to [format %.1f [worst min]] ps"
        break
    }
    incr swapped $done
    utl::info FLW 253 "pass $pass: [llength $ends] endpoints under [format %.0f $setup_target] ps, $done cells to LVT, setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
}

set setup_after [worst max]
set hold_after  [worst min]
utl::info FLW 254 "after: $swapped cells to LVT, setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
# The swap may not cost setup, nor take hold below zero. Hold that was
# already short before it is the routed repair round's, and is reported here
# for the command's timing checks to judge.
if {$setup_after < $setup_before || ($hold_after < 0 && $hold_after < $hold_before)} {
    utl::error FLW 255 "the swap left setup at [format %.1f $setup_after] ps and hold at [format %.1f $hold_after] ps"
}
if {$hold_after < 0} {
    utl::warn FLW 256 "hold is [format %.1f $hold_after] ps in this session after the routed repair round"
}

save_stage 5_vt
report_top_stage 5_vt
