# ============================================================================
# abstract.tcl  wge_top abstract LEF and one-corner timing view
# ============================================================================

# Run once per corner. With several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the next level.

set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/wge_top"}]
set corner    $::env(CORNER)
set views     $top_build/views
set kit       $::env(FLOW_HOME)/platforms/asap7
set lib_dir   build/synth/lib

if {$corner ni {SS FF TT}} {
    utl::error FLW 191 "CORNER is $corner, not SS, FF or TT"
}

set database $top_build/$stage.odb
set spef     $top_build/$stage.spef
foreach input [list $database $spef] {
    if {![file exists $input]} {
        utl::error FLW 192 "$input not found"
    }
}

file mkdir $views
set_thread_count 4

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

source $kit/liberty_suppressions.tcl
suppress_message STA 1111

foreach vt {RVT LVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
        set name [string map [list % ${vt}_${corner}_nldm] $group]
        read_liberty $lib_dir/asap7sc7p5t_$name.lib
    }
}
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib

set corner_name [string tolower $corner]
read_liberty build/wge_tile/views/wge_tile_$corner_name.lib

# The SRAMs have a typical view only, which serves every corner
foreach master {fakeram7_256x32 fakeram_256x64} {
    read_liberty $kit/lib/NLDM/$master.lib
}

# The database holds the kit, tile and SRAM LEFs it was built with
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The constraints measure the mean clock arrival, so the extracted wires
# come first
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The view is written from the functional SDC less its set_driving_cell and
# set_load. write_timing_model would add the driver's delay to every arc, and
# it adds the 10 fF port load to every load index of the output tables.
set source_sdc constraints/wge_top_func.sdc
set view_sdc   $views/wge_top_view_$corner_name.sdc

set handle [open $source_sdc]
set text   [string map [list "\\\n" " "] [read $handle]]
close $handle

set handle [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} continue
    puts $handle $line
}
close $handle

set ::clock_tree_built [expr {[regexp {^[4-9]_} $stage] ? 1 : 0}]

# The view serves functional integration only, so scan_en keeps the case
# value 0 that the SDC gives it and the view carries no shift arcs
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name wge_top_$corner_name -cell_name wge_top \
    $views/wge_top_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/wge_top.lef
}

report_clock_min_period
utl::info FLW 190 "wge_top views from $stage at $corner written to $views"
