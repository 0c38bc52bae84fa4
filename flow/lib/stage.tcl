# ============================================================================
# stage.tcl  Open, report and save one flow stage
# ============================================================================

source flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Opening a stage
# ----------------------------------------------------------------------------

# Routing layers need the tracks, which the netlist does not have yet
proc open_netlist {} {
    global design netlist
    read_kit_lef
    read_kit_liberty
    read_verilog $netlist
    link_design $design
    apply_kit_settings
    read_constraints
}

# Once the tree exists, the constraints measure the mean clock arrival, which
# needs the wire estimates first
proc open_stage {stage} {
    global build signal_layers clock_layers
    read_kit_liberty
    read_db $build/$stage.odb
    apply_kit_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::clock_tree_built]} {
        estimate_parasitics -placement
    }
    read_constraints
}

# The flow releases the case analysis on scan_en. Port buffering and
# repair_design skip a constant net, and scan_en has a load on every flop.
# Sign-off holds scan_en in each mode.
proc read_constraints {} {
    global sdc
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc to_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc report_stage {stage} {
    global build
    set block [ord::get_db_block]
    file mkdir $build/reports

    set cells 0
    set flops 0
    set taps  0
    set lvt   0
    set slvt  0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        incr cells
        if {[string match SDFH* $name]} { incr flops }
        if {[string match TAPCELL* $name]} { incr taps }
        if {[string match *_L $name]} { incr lvt }
        if {[string match *_SL $name]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set dbu [$block getDbUnitsPerMicron]

    set figures [dict create \
        stage          $stage \
        cells          $cells \
        flops          $flops \
        taps           $taps \
        lvt_share      [format %.3f [expr {double($lvt) / $cells}]] \
        slvt_share     [format %.3f [expr {double($slvt) / $cells}]] \
        cell_area_um2  [format %.1f [expr {$area / $dbu / $dbu}]] \
        core_area_um2  [format %.1f [expr {$core_area / $dbu / $dbu}]] \
        utilisation    [format %.3f [expr {$area / $core_area}]] \
        setup_wns_ps   [to_ps [sta::worst_slack_scene slow max]] \
        setup_tns_ps   [to_ps [sta::total_negative_slack_scene_cmd slow max]] \
        hold_wns_ps    [to_ps [sta::worst_slack_scene fast min]] \
        hold_tns_ps    [to_ps [sta::total_negative_slack_scene_cmd fast min]] \
        hold_slow_ps   [to_ps [sta::worst_slack_scene slow min]]]

    set handle [open $build/reports/$stage.txt w]
    dict for {key value} $figures {
        puts $handle [format "%-15s %s" $key $value]
        puts [format "%-15s %s" $key $value]
    }
    close $handle

    report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
        > $build/reports/$stage.setup_end.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
        > $build/reports/$stage.setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 \
        > $build/reports/$stage.hold_paths.txt
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}
