# ============================================================================
# flat_timing.tcl  Flat timing of the top with its twelve tiles
# ============================================================================

# Setup is timed at SS and hold at FF, each corner in a run of its own
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {SS FF}} {
    puts "flat_timing: FAIL, CORNER must be SS or FF"
    exit 1
}

set top_netlist  build/wge_top/6_final.v
set top_spef     build/wge_top/6_final.spef
set tile_netlist build/wge_tile/6_final.v
set tile_spef    build/wge_tile/6_final.spef
set sdc          constraints/wge_top_func.sdc
set out          build/checks/flat

# A dry run names another top netlist and can go without top parasitics
# (FLAT_TOP_SPEF=none). Its figures are not the sign-off figures.
foreach name {top_netlist top_spef tile_netlist tile_spef sdc} {
    set variable FLAT_[string toupper $name]
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    }
}
set preliminary [expr {$top_spef eq "none"}]

set missing {}
foreach path [list $top_netlist $tile_netlist $tile_spef $sdc] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {!$preliminary && ![file exists $top_spef]} {
    lappend missing $top_spef
}
if {[llength $missing]} {
    puts "flat_timing: FAIL, missing [join $missing {, }]"
    exit 1
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit     $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/synth/lib

# The kit puts timing groups on output pins, and STA warns for each
suppress_msg 1212

foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

# The flow reads no SLVT library, so the kit's views come in only when a
# netlist uses SLVT cells
set slvt 0
foreach path [list $top_netlist $tile_netlist] {
    set handle [open $path]
    if {[regexp {_ASAP7_75t_SL\s} [read $handle]]} {
        set slvt 1
    }
    close $handle
}
if {$slvt} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % SLVT_${corner}_nldm] $group].lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, which the SDC derates
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# No tile view is read, so every tile links to the tile's netlist
read_verilog $tile_netlist
read_verilog $top_netlist
link_design wge_top

set tiles {}
foreach cell [get_cells u_tile_r*_c*] {
    lappend tiles [get_name $cell]
}
if {[llength $tiles] != 12} {
    puts "flat_timing: FAIL, [llength $tiles] tiles found in $top_netlist, not 12"
    exit 1
}
foreach tile $tiles {
    if {[llength [get_cells $tile/*]] == 0} {
        puts "flat_timing: FAIL, $tile is not linked to the tile netlist"
        exit 1
    }
}

if {!$preliminary} {
    read_spef $top_spef
}
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival over every register, the
# tiles' included, since the tree is built at both levels
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation > $out/annotation_$corner.txt
puts [exec cat $out/annotation_$corner.txt]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    set check setup
    set delay max
} else {
    set check hold
    set delay min
}

report_checks -path_delay $delay -group_path_count 20 -format end > $out/${check}_end.txt
report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance fanout} > $out/${check}_paths.txt

set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set label [expr {$preliminary ? "preliminary, no top parasitics, not the final figure" : "final"}]
puts [format "flat_timing: %s at %s, worst slack %.1f ps, total negative %.1f ps (%s)" \
    $check $corner $slack $tns $label]
puts "flat_timing: top $top_netlist, tiles $tile_netlist, paths in $out/${check}_paths.txt"

if {$slack < 0} {
    puts [exec head -40 $out/${check}_end.txt]
    puts "flat_timing: FAIL, negative $check slack at $corner"
    exit 1
}
puts "flat_timing: PASS, $check at $corner"
