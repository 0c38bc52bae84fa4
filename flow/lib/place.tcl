# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalisation
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl
open_stage 2_floorplan

global_placement -timing_driven -routability_driven -density $place_density

if {[info exists scan_chains]} {
    source flow/scan/stitch.tcl
}

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
check_placement
optimize_mirroring

# Port and repair buffers arrive with their supply pins unconnected
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place

file mkdir $build/images
save_image -width 800 $build/images/3_place.png
