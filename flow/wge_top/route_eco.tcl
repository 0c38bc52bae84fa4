# ============================================================================
# route_eco.tcl  wge_top repair on the routed database
# ============================================================================

# One repair round timed with the routed wires extracted: slew, setup and
# hold, in that order. Cells that were there before stay where they are, and
# only new and resized cells are legalised. The detailed router then routes every signal
# net again on its guides, since routing only the changed nets among the old
# wires left broken nets.

source flow/wge_top/setup.tcl

# The stage is opened without wire estimates, since the routed wires are
# extracted below
set ::clock_tree_built 1
read_kit_liberty
read_macro_liberty
read_db $build/5_route.odb
apply_top_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

# No wire estimate is made in this session: an estimate would record every
# later edit as stale and stop the resizer (EST-0104). Nets that the resizer
# changes are timed from their global routes.
report_top_stage 5_eco_before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Clock chains
# ----------------------------------------------------------------------------

source flow/wge_top/clock_align.tcl

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps at the typical corner, which is
# about 55 ps at the slow one. The buffer that drives a register over
# clock_slew_limit is replaced by the next larger clock buffer.
set clock_slew_limit 52.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    set net [sta::sta_to_db_net [$pin net]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [dict exists $upsized [$driver getName]]} continue
    set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
        utl::warn FLW 172 "[get_full_name $pin]: [format %.1f $slew] ps behind [$driver getName], no larger clock buffer"
        continue
    }
    replace_cell [get_cells [$driver getName]] [lindex $clock_sizes [expr {$size + 1}]]
    dict set upsized [$driver getName] 1
    utl::info FLW 173 "[get_full_name $pin]: [format %.1f $slew] ps, [$driver getName] now [lindex $clock_sizes [expr {$size + 1}]]"
}
utl::info FLW 174 "[dict size $upsized] clock buffers upsized"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired last, on the extracted wires. The full reroute below
# moves the clock wires too, which cost up to 8 ps of hold in the third
# pass, and the margin covers that and the typical corner that the flow
# does not load. Rerouting only the changed nets was tried on the third
# pass (77 hold buffers, 154 nets): the router's first pass grew to 603,368
# violations and then crashed.
repair_design
repair_timing -setup -repair_tns 100
set eco_hold_margin 12
repair_hold $eco_hold_margin

# ----------------------------------------------------------------------------
# Legalise the changes
# ----------------------------------------------------------------------------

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

# The changed nets get new guides, then every signal net loses its wires
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
    incr changed
}
utl::info FLW 168 "[expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added (net), $changed nets changed"

global_route -end_incremental \
    -congestion_report_file $build/reports/5_eco.congestion.rpt

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/5_eco.drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    utl::error FLW 169 "Detailed route left nets unrouted"
}

save_stage 5_eco

# The figures are read from the routed wires, extracted again
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef
report_top_stage 5_eco
