# ============================================================================
# tile_pin_slew.tcl  Slew at each tile clk pin, the top timed on the tile view
# ============================================================================

# The flat checks read the slew at the first cell input behind each tile clk
# pin, which includes the tile's own wire from the pin. Here the top is timed
# on the tile's timing view, whose clk pin is a single lumped load, so the
# slew is read at the pin itself. CHECK_TOP names the top's build folder.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
    puts "tile_pin_slew: FAIL, CORNER must be SS or FF"
    exit 1
}
set top_folder [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "build/wge_top_eco"}]
set view       build/wge_tile/views/wge_tile_[string tolower $corner].lib
foreach path [list $top_folder/6_final.v $top_folder/6_final.spef $view constraints/wge_top_func.sdc] {
    if {![file exists $path]} {
        puts "tile_pin_slew: FAIL, missing $path"
        exit 1
    }
}

# Kit views
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty build/synth/lib/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $view

# Top on the tile view
read_verilog $top_folder/6_final.v
link_design wge_top
read_spef $top_folder/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/wge_top_func.sdc
set_propagated_clock [all_clocks]

set pins [get_pins u_tile_r*_c*/clk]
if {[llength $pins] != 12} {
    puts "tile_pin_slew: FAIL, [llength $pins] tile clk pins, not 12"
    exit 1
}
puts "tile_pin_slew: $top_folder at $corner on $view"
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
    puts [format "%-18s %6.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
