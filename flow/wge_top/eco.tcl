# ============================================================================
# eco.tcl  wge_top changes on the clocked database
# ============================================================================

source flow/wge_top/setup.tcl

set ::clock_tree_built 1
open_top_stage 4_cts
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_top_stage 4_eco
save_stage 4_eco
