# ============================================================================
# routed.tcl  Rounds of change on the top's routed database
# ============================================================================

# A round opens a routed stage without wire estimates, times it on its
# extracted wires, makes its changes, legalises only new and resized cells,
# and routes every signal net again on its guides, since routing only the
# changed nets among the old wires left broken nets. No wire estimate is
# made in such a session: an estimate would record every later edit as stale
# and stop the resizer (EST-0104).

proc open_routed {stage} {
    global build signal_layers clock_layers
    set ::clock_tree_built 1
    read_kit_liberty
    read_macro_liberty
    read_db $build/$stage.odb
    apply_top_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_constraints
}

# The routed wires of the open stage, extracted to NAME.spef and read at
# both corners. The port budgets are read again behind them, so that the
# register nearest the mean arrival is chosen on the extracted wires.
proc extract_routed {name} {
    global build kit
    if {![info exists ::routed_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::routed_corner_defined 1
    }
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef -corner slow $build/$name.spef
    read_spef -corner fast $build/$name.spef
    read_constraints
}

# Each net's pins with their cells' masters and places, and each cell's
# master, so that the changes can be found afterwards
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot_routed {} {
    global before_nets before_cells
    set block [ord::get_db_block]
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_signature $net]
    }
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

# Cells that were there before stay where they are; the changed nets get new
# guides, then every signal net loses its wires and is routed again
proc reroute_changes {stage} {
    global before_nets before_cells build
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
        incr changed
    }
    utl::info FLW 168 "$stage: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added (net), $changed nets changed"

    global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    detailed_route -output_drc $build/reports/$stage.drc.rpt -verbose 1
    if {![design_is_routed -verbose]} {
        utl::error FLW 169 "Detailed route left nets unrouted"
    }
}
