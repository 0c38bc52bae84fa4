# ============================================================================
# setup.tcl  wge_top flow settings and views
# ============================================================================

set design  wge_top
set build   build/wge_top
set netlist $build/1_synth.v
set sdc     constraints/wge_top_func.sdc
set views   build/wge_tile/views

# A trial runs in a scratch folder with TOP_BUILD and TILE_VIEWS set
if {[info exists ::env(TOP_BUILD)]}  { set build $::env(TOP_BUILD) }
if {[info exists ::env(TILE_VIEWS)]} { set views $::env(TILE_VIEWS) }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set grid_x        0.432
set grid_y        2.16
set channel_x     5.184
set channel_y     4.32
set feed_channel  10.0
set south_margin  6.48
set north_strip   10.8
set east_strip    50.4
set sram_halo     2.16
set pin_pitch     4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.45

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The delay step is one delay cell's delay, the mean of both corners (ps)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set region_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer  BUFx16f_ASAP7_75t_L
set delay_cell    BUFx4_ASAP7_75t_L
set delay_step    21.0
set gate_span     80.0
set hang_reach    80.0
set hold_margin   10

# Hold is not repaired on global routes. Their parasitics read the clock
# 24 to 120 ps later by group than the extracted wires did on release 1.2's
# top (the west regions and inner tiles most, the east least), so the skew
# that the repair saw there was not the routed one; that round inserted
# 1,256 hold buffers. The routed repair round (route_eco.tcl) repairs hold on
# the extracted wires after the clock groups are aligned.
set route_hold_repair 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers  M4-M7

source flow/lib/stage.tcl
set_thread_count 8

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

set sram_masters {fakeram7_256x32 fakeram_256x64}

proc read_macro_lef {} {
    global kit views sram_masters
    read_lef $views/wge_tile.lef
    foreach master $sram_masters {
        read_lef $kit/lef/$master.lef
    }
}

# The SRAMs have a typical view only, so it serves both corners and the SDC
# derates it
proc read_macro_liberty {} {
    global kit views sram_masters
    read_liberty -corner slow $views/wge_tile_ss.lib
    read_liberty -corner fast $views/wge_tile_ff.lib
    foreach corner {slow fast} {
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/lib/NLDM/$master.lib
        }
    }
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
#
# Clock wires are estimated with M7's figures rather than the kit setting's
# M5. The top's clock routes run on M4 to M7, mostly high and long, and on the
# release build's routed top (6_final, SS) the M5 estimate came out slower
# than the extracted arrivals by region: north strip +87.7 ps, west +82.2,
# feed +72.0, east +53.7, south +31.3, tile clk pins +17 to +93. With M7's
# figures the same comparison read +1.8 to +25.7 ps by region and +1 to +50
# at the tile pins (per-register spread of the error 17.3 -> 8.9 ps), so the
# tree builder and the trim on estimated wires balance to figures nearer the
# routed ones.
proc apply_top_settings {} {
    apply_kit_settings
    set_wire_rc -clock -layer M7
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_top_netlist {} {
    global design netlist
    read_kit_lef
    read_macro_lef
    read_kit_liberty
    read_macro_liberty
    read_verilog $netlist
    link_design $design
    apply_top_settings
    read_constraints
}

# Once the tree exists, the constraints measure the mean clock arrival, which
# needs the wire estimates first
proc open_top_stage {stage} {
    global build signal_layers clock_layers
    read_kit_liberty
    read_macro_liberty
    read_db $build/$stage.odb
    apply_top_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[info exists ::clock_tree_built]} {
        estimate_parasitics -placement
    }
    read_constraints
}

# The shared route and finish scripts open their stage through this
proc open_stage {stage} {
    open_top_stage $stage
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Utilisation counts standard cells against the rows, which are cut out of
# the notch, the macros and the channels
proc report_top_stage {stage} {
    global build
    report_stage $stage

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }

    set handle [open $build/reports/$stage.txt a]
    foreach {key value} [list \
        macros              $macros \
        row_area_um2        [format %.1f [expr {$row_area / $dbu / $dbu}]] \
        std_cell_area_um2   [format %.1f [expr {$cell_area / $dbu / $dbu}]] \
        std_utilisation     [format %.3f [expr {$cell_area / $row_area}]]] {
        puts $handle [format "%-16s %s" $key $value]
        puts [format "%-16s %s" $key $value]
    }
    close $handle
}
