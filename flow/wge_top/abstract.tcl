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

# The view is written from the functional SDC less its port delays (the
# next level gives its own) and its set_load (write_timing_model would add
# the 10 fF to every load index of the output tables). The driving cell
# stays, so that the clock tree and the first stages are timed at the slew
# that the block was closed with; its delay into each pin is then taken out
# of the arcs (flow/lib/model_arcs.tcl).
set source_sdc constraints/wge_top_func.sdc
set view_sdc   $views/wge_top_view_$corner_name.sdc

set handle [open $source_sdc]
set text   [string map [list "\\\n" " "] [read $handle]]
close $handle

set handle [open $view_sdc w]
foreach line [split $text \n] {
    if {[regexp {^\s*(set_load|set_input_delay|set_output_delay)\M} $line]} continue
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

# A late and an early view, each with the block's derates; see
# flow/lib/model_arcs.tcl. The clock tree path arcs take the latencies of
# report_clock_latency without derates: write_timing_model picks the
# earliest and latest sink by its whole latency, which at a tile's clk pin
# includes the tile's own tree, but then writes only the arrival at that
# sink's pin (the first SS view had a minimum of 512.6 ps above its maximum
# of 335.2 ps).
report_clock_min_period

source flow/lib/model_arcs.tcl
set view       $views/wge_top_$corner_name.lib
set view_early $views/wge_top_${corner_name}_early.lib
set latencies  [model_arcs::make_views $corner $view_sdc wge_top_$corner_name wge_top $view $view_early]
dict for {port by_edge} $latencies {
    dict for {edge by_type} $by_edge {
        dict for {type value} $by_type {
            utl::info FLW 195 "clock tree path $port $type $edge $value ps"
        }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The notch is the box of the floorplan's obstructions at the die's
# northwest corner
set block [ord::get_db_block]
set die   [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
        lappend notch [list [$box xMax] [$box yMin]]
    }
}
set notch [lsort -unique $notch]
if {[llength $notch] != 1} {
    utl::error FLW 196 "$database holds [llength $notch] notch boxes, not one"
}
lassign [lindex $notch 0] notch_x notch_y
if {$notch_x >= [$die xMax] || $notch_y <= [$die yMin]} {
    utl::error FLW 197 "The notch of $database reaches the east or south edge of the die"
}

if {$corner eq "SS"} {
    set lef $views/wge_top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # write_abstract_lef writes one die-sized OBS rectangle a layer, which
    # blocks the notch. Each is replaced by the two rectangles of the L.
    set dbu      [$block getDbUnitsPerMicron]
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set l_rects  [list [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
                       [list $notch_x $notch_y [$die xMax] [$die yMax]]]
    set l_lines  {}
    foreach rect $l_rects {
        set microns [lmap value $rect {expr {$value % $dbu ? double($value) / $dbu : $value / $dbu}}]
        lappend l_lines "     RECT  [join $microns] ;"
    }

    set handle [open $lef]
    set lines  [split [read $handle] \n]
    close $handle

    set in_obs    0
    set replaced  0
    set lines_out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
            set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            if {$rect ne $die_rect} {
                utl::error FLW 198 "$lef has an OBS rectangle other than the die: [string trim $line]"
            }
            lappend lines_out {*}$l_lines
            incr replaced
            continue
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            # OVERLAP goes last, because the kit's technology LEF has no
            # OVERLAP layer and OpenROAD drops the rest of an OBS after an
            # unknown layer (ODB-0176).
            lappend lines_out "    LAYER OVERLAP ;" {*}$l_lines
            set in_obs 0
        }
        lappend lines_out $line
    }
    if {$replaced == 0} {
        utl::error FLW 199 "$lef has no OBS rectangle"
    }

    set handle [open $lef w]
    puts -nonewline $handle [join $lines_out \n]
    close $handle
    utl::info FLW 189 "$replaced OBS rectangles of $lef cut to the L, notch x < [expr {double($notch_x) / $dbu}] and y > [expr {double($notch_y) / $dbu}] um"
}

utl::info FLW 190 "wge_top views from $stage at $corner written to $views"
