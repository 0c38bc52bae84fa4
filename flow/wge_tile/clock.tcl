# ============================================================================
# clock.tcl  wge_tile clock tree and timing repair
# ============================================================================

source flow/wge_tile/setup.tcl
open_stage 3_place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

estimate_parasitics -placement
detailed_placement

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree exists
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired with margin for the routing that follows
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -setup > $build/reports/4_cts.skew.txt
report_clock_skew -hold >> $build/reports/4_cts.skew.txt
global_connect
save_stage 4_cts
