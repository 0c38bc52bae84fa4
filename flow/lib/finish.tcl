# ============================================================================
# finish.tcl  Fill, final views and extracted timing
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
open_stage $::env(ROUTED_STAGE)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Both Vt flavours are listed because the placer wants fill of the implant
# on either side of each gap
filler_placement {DECAP* FILLER*}
check_placement -verbose

# global_connect skips cells marked do-not-touch (ODB-0383), which left the
# supply pins of the top's 18 scan_en buffers on no net in the clean build of
# commit 5a36da0. The marks are lifted while the supplies are connected, and
# the stage stops if any supply pin is still on no net.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 59 "[llength $floating] supply pins on no net: [lrange $floating 0 4]"
}
utl::info FLW 58 "Supply pins connected; [llength $kept] do-not-touch cells held their mark"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage 6_final
write_def $build/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs only after the database
# and the DEF are written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef

# The kit has one set of rules, read once for each corner. The port budgets
# count from the mean clock arrival, which the constraints measure when they
# are read, so they are read again on the extracted wires.
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
read_constraints

report_stage 6_final
report_clock_skew -setup > $build/reports/6_final.skew.txt
report_clock_skew -hold >> $build/reports/6_final.skew.txt

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# Power comes from the timer's default activity, so this is an estimate
# until a workload run gives the real toggle rates
foreach {corner supply} {slow 0.63 fast 0.77} {
    report_power -scene $corner > $build/reports/6_final.power_$corner.txt
    set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
    set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner
    analyze_power_grid -net VDD -corner $corner
    analyze_power_grid -net VSS -corner $corner
}

file mkdir $build/images
save_image -width 800 $build/images/6_final.png
