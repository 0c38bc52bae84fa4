# ============================================================================
# sram_enables.tcl  Start points of the SRAMs' enable pins
# ============================================================================

# An analysis run by hand, not part of make:
#   openroad -exit -no_init scripts/sram_enables.tcl
# Lists the timing start points in the cone of each SRAM's ce_in and we_in on
# the top's routed database, so that integration knows what drives them in
# mode shift.

set kit     $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/synth/lib
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_TT_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty build/wge_tile/views/wge_tile_tt.lib
read_db build/wge_top/6_final.odb

# SRAM instances
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 5} {
    puts "sram_enables: FAIL, [llength $macros] SRAM instances found, not 5"
    exit 1
}

# Cone of each enable
foreach macro $macros {
    foreach pin {ce_in we_in} {
        set starts [get_fanin -to [get_pins [get_full_name $macro]/$pin] -startpoints_only]
        set names {}
        foreach start $starts {
            lappend names [get_full_name $start]
        }
        puts [format "%-22s %-6s %s" [get_full_name $macro] $pin [lsort $names]]
    }
}
