# ============================================================================
# route.tcl  Global route, repair and detailed route
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl
set ::clock_tree_built 1
open_stage 4_eco

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers 0.25

file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# A level may leave hold to a repair round on its extracted wires
# (route_hold_repair 0 in its setup)
if {![info exists route_hold_repair] || $route_hold_repair} {
    repair_hold $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental \
    -congestion_report_file $build/reports/5_1_grt.repair_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_options [list -output_drc $build/reports/5_route.drc.rpt -verbose 1]
detailed_route {*}$route_options

# A kit without antenna rules leaves nothing to repair here
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_options
    incr antenna_rounds
}
check_antennas -report_file $build/reports/5_route.antenna.txt

if {![design_is_routed -verbose]} {
    utl::error FLW 50 "Detailed route left nets unrouted"
}
save_stage 5_route
