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
