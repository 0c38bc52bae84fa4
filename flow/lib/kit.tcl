# ============================================================================
# kit.tcl  ASAP7 views, corners and parasitic settings
# ============================================================================

set kit     $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/synth/lib

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_kit_lef {} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one. Flops and
# clock gates come from the RVT sequential library only, so repair can never
# move them to another Vt.
proc read_kit_liberty {} {
    global kit lib_dir
    source $kit/liberty_suppressions.tcl

    # The fast RVT SIMPLE library adds non-unate XOR arcs that the slow one
    # lacks. STA keeps the unate arcs at both corners and warns for each cell.
    suppress_message STA 1111

    define_corners slow fast
    foreach {corner code} {slow SS fast FF} {
        foreach vt {RVT LVT} {
            foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
                set name [string map [list % ${vt}_${code}_nldm] $group]
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name.lib
            }
        }
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
    }
}

# ----------------------------------------------------------------------------
# Settings on a loaded design
# ----------------------------------------------------------------------------

proc apply_kit_settings {} {
    global kit

    # The kit's own list, plus every flop and clock gate, which only
    # synthesis, the scan swap and the tree builder choose
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

    source $kit/setRC.tcl

    # The kit estimates clock wires at 51 ohm/um, but the tree is routed on
    # M5 at 19 ohm/um. Clock estimates use the M5 figures.
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The kit's list bars every *xp* cell, and with them its hold buffers
# HB1xp67 to HB4xp67. Hold is repaired in two passes: first with the RVT
# hold buffers free, up to hold_buffer_floor of slack, then with them barred
# again, up to the margin, in BUFx2 steps. The repair takes one kind of
# buffer a pass, HB4xp67 when they are free: about 37 ps at FF against 16 ps
# for BUFx2, for 1.4 times the area, and its coarse step costs setup at SS
# where little is needed. On the tile's clock stage of release 1.2 with its
# 1,307 hold buffers taken out, to a margin of 15 ps:
#   BUFx2 alone                  1,299 cells, hold +15.0 ps, setup +22.6 ps
#   HB4xp67 alone                  642 cells, hold  +8.3 ps, setup  +3.8 ps
#   HB4xp67 to 0 ps, then BUFx2    706 cells, hold +15.0 ps, setup  +7.5 ps
#   HB4xp67 to -10 ps, then BUFx2  732 cells, hold +15.0 ps, setup +17.9 ps
# On the top's clock stage of release 1.2 (3,476 taken out, margin 10 ps),
# the last gave 1,685 cells against 3,462 BUFx2 alone.
set hold_buffer_floor -10.0

proc repair_hold {margin args} {
    global hold_buffer_floor
    set cells {}
    foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        set found [get_lib_cells -quiet $name]
        if {![llength $found]} {
            utl::error FLW 8 "The kit's hold buffer $name is not loaded"
        }
        lappend cells {*}$found
    }
    unset_dont_use $cells
    repair_timing -hold -hold_margin [expr {min($margin, $hold_buffer_floor)}] {*}$args
    set_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}$args
}
