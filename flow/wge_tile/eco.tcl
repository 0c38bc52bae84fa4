# ============================================================================
# eco.tcl  wge_tile hand edits after the clock tree
# ============================================================================

source flow/wge_tile/setup.tcl
set ::clock_tree_built 1
open_stage 4_cts

detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_eco
global_connect
save_stage 4_eco
