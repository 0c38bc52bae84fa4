# ============================================================================
# align.tcl  wge_top clock groups aligned on the routed database
# ============================================================================

# The tiles, region roots, gate roots and SRAMs gain or lose delay cells on
# the extracted wires of 5_route (clock_align.tcl), and every net is routed
# again, so that the repair round that follows (route_eco.tcl) times the
# aligned tree on extracted wires.

source flow/wge_top/setup.tcl
source flow/wge_top/routed.tcl

open_routed 5_route
set block [ord::get_db_block]
extract_routed 5_route
report_top_stage 5_align_before

snapshot_routed
source flow/wge_top/clock_align.tcl
reroute_changes 5_align
save_stage 5_align
