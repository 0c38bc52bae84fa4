# ============================================================================
# wge_tile_func.sdc  Tile constraints, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode keeps the scan muxes and clock gate test inputs inactive
set_case_analysis 0 [get_ports scan_en]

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

# Neighbour skew by corner (specification, section 8.1): the worst hop pair
# that the top's best tree holds (69.2 ps at SS, 57.8 ps at FF), with 10 ps
# for drift between rebuilds, rounded up to 10 ps. TT is not measured and
# takes the SS figure. A session without a corner, the flow's, which repairs
# hold at FF, takes the FF figure.
set hop_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "FF"}]
set neighbour_skew [dict get {SS 80 TT 80 FF 70} $hop_corner]

# The scan ports and the synchronous reset cross the same channels as data
# and carry the same budgets
set_input_delay  {*}$outside -max 676 $hop_inputs
# The launching tile holds its output 20 ps after its clock, so the data can
# arrive the neighbour skew less 20 ps before the receiving tile's edge
set_input_delay  {*}$outside -min [expr {20 - $neighbour_skew}] $hop_inputs
set_output_delay {*}$outside -max 676 $hop_outputs
set_output_delay {*}$outside -min -20 $hop_outputs
