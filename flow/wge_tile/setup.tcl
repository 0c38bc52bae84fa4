# ============================================================================
# setup.tcl  wge_tile flow settings
# ============================================================================

set design  wge_tile
set sdc     constraints/wge_tile_func.sdc
set netlist build/synth/wge_tile.v
set build   build/wge_tile

# A variant (another LANES value) runs from its own netlist into its own folder
if {[info exists ::env(TILE_NETLIST)]} { set netlist $::env(TILE_NETLIST) }
if {[info exists ::env(TILE_BUILD)]}   { set build   $::env(TILE_BUILD) }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Growth is the one measured in the first full pass, from the scan
# netlist's 3,478.7 um2 to the routed tile's 3,736.7 um2 of standard cells
# (clock tree, repair and hold buffers). With an aspect of 1.18 this gives
# the outline of 73.008 x 86.4 um that the locked limits allow.
set target_utilisation 0.60
set growth             1.074
set aspect             1.18
set grid_x             0.432
set grid_y             2.16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root    BUFx8_ASAP7_75t_L
set leaf_fanout   24
set tree_options  {-dont_use_dummy_load}
set tree_spread   25.0
set delay_cell    BUFx2_ASAP7_75t_L
set delay_step    12.0
set setup_margin  20
# Flat timing reads hold inside a tile about 2 ps worse than the tile alone,
# and the routed tile keeps about 2 ps less than the flow's margin: 15 ps
# keeps flat hold at FF near +10 ps (top attempt 1: tile alone +7.9 ps,
# flat +6.0 ps, both on the tile's own paths, at a margin of 10 ps)
set hold_margin   15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M6 carries the supply pins and is the top layer of the tile
set signal_layers M2-M6
set clock_layers  M4-M6

source flow/lib/stage.tcl
set_thread_count 8
