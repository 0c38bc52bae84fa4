# ============================================================================
# wge_top_shift.sdc  Top constraints, scan shift mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros ship a typical view only, which is used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core ports (clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs  [get_ports {act_tvalid act_tdata* act_tlast grad_tvalid grad_tdata* grad_tlast rd_tready}]
set core_outputs [get_ports {act_tready grad_tready rd_tvalid rd_tdata* rd_tlast}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Chains 0 to 14 carry clk registers
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                                  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 4000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_id* scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters a two-flop synchronizer in each domain.
# The route from the pin to every first stage is kept within one core period
# of functional mode, and hold has no meaning on it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and is synchronized like rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Commands cross to the core by a toggle handshake with the data held stable.
# The bound is that of functional mode, because the wires are the same. Hold
# cannot fail because the data is held until the handshake returns.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Status returns to the ring by the same handshake, bounded the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
