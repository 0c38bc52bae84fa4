# ============================================================================
# wge_top_eco.toml  Sign-off configuration of the ECO on the routed top
# ============================================================================

include = "signoff/wge_top.limits.toml"
design  = "designs/wge_top_eco.json"
patience = 4

[files]
synth = "build/wge_top_eco/1_synth.v"
odb   = "build/wge_top_eco/6_final.odb"
gds   = "build/wge_top_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

# Fill is judged only under the base layers, which are not kept here, so the
# fill removed beside the new cells is not listed. The three flops of the
# command crossing join the ring_clk tree, and the old request logic that
# they replace is removed.
[frozen]
start  = "build/wge_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cmd_cdc.load_last_reg", "u_cmd_cdc.leaving_reg", "u_cmd_cdc.keep_reg", "_27830_", "_27831_"]
reason = "release 1.5's routed top; the ECO gates each SRAM chip enable with scan_en and rebuilds the ring end of the command crossing, and moves no cell"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# Ten gates at the SRAMs, three flops and eleven gates in the command crossing
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

# The 41 nets that eco_edit.tcl lists for routing and the two nets of the
# removed request logic
[[goal]]
figure = "nets_rerouted"
max = 43

# Release 1.5's top slack less 2 ps: setup +30.9 ps at SS, hold +15.5 ps at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.0289

[[goal]]
figure = "hold_slack_ns"
min = 0.0135

# ----------------------------------------------------------------------------
# Gated enables
# ----------------------------------------------------------------------------

# The locked bench holds scan_en at 0, so this bench raises it while the
# design would use the SRAMs and checks their contents through the ports
[[extra_bench]]
top      = "wge_sram_hold_tb"
files    = ["model/wge_model.sv", "tests/wge_sram_hold_tb.sv"]
plusargs = ["+test=shift", "+test=functional"]

# CMD writes at the first ring_clk edges after a reset falls: with the core
# already in reset each runs exactly once, and a short ring reset drops each.
# The runs with probes inside the design, among them ring_skew, are the
# project check make check-reset-bench, since mutants run on a flat netlist.
[[extra_bench]]
top      = "wge_reset_cmd_tb"
files    = ["model/wge_model.sv", "tests/wge_reset_cmd_tb.sv"]
plusargs = ["+test=edges", "+test=ring_short"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wge_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wge_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "wge_tile"
lef  = "build/wge_tile/views/wge_tile.lef"
gds  = "build/wge_tile/6_final.gds"
lib  = { slow = "build/wge_tile/views/wge_tile_ss.lib", fast = "build/wge_tile/views/wge_tile_ff.lib", typical = "build/wge_tile/views/wge_tile_tt.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after placement; scan_en is 0 in functional mode, where the SRAM enable gates pass the enables unchanged"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized by two flops in every domain that uses it"

# The command and status crossings are toggle handshakes (interface, section
# 7.2): a request toggle and an acknowledge toggle, each synchronized by two
# flops on the far side.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_cdc.request_reg", "u_cmd_cdc.acknowledge_reg", "u_status_cdc.request_reg", "u_status_cdc.acknowledge_reg"]
reason = "request and acknowledge toggles of the command and status handshakes, two flops on the far side"

# The held words are loaded before their request toggles and stay unchanged
# until the far side's acknowledge comes back, so the far side reads them only
# while they are stable.
[[crossing]]
scheme = "qualified"
from   = ["cmd_word[*]_reg"]
reason = "the held command word, read by the core only while the synchronized request says that it waits"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.held[*]_reg"]
reason = "the held status word, copied on the ring side only when the synchronized request toggles"
