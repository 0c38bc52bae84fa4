# ============================================================================
# wge_tile_shift.sdc  Tile constraints, scan shift mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every port faces a neighbour tile, or the top's edge register, across a
# short channel
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Neighbour hops
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hop_inputs  [get_ports {act_w_* grad_n_* sum_w_* rst_n scan_in*}]
set hop_outputs [get_ports {act_e_* grad_s_* sum_e_* scan_out*}]

# Setup takes 4000 ps at the 10 ns shift clock. Hold keeps the functional
# hop budget, which does not depend on the period, and covers the scan hop
# from one tile's scan_out to the next tile's scan_in. The neighbour skew is
# the functional SDC's, by corner.
set hop_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "FF"}]
set neighbour_skew [dict get {SS 80 TT 80 FF 70} $hop_corner]

set_input_delay  {*}$outside -max 4000 $hop_inputs
set_input_delay  {*}$outside -min [expr {20 - $neighbour_skew}] $hop_inputs
set_output_delay {*}$outside -max 4000 $hop_outputs
set_output_delay {*}$outside -min -20  $hop_outputs
