# ============================================================================
# wge_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/wge_top.limits.toml"
design  = "designs/wge_top.json"
patience = 4

[files]
synth = "build/wge_top/1_synth.v"
odb   = "build/wge_top/6_final.odb"
gds   = "build/wge_top/6_final.gds"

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
reason = "the top's own chains are stitched after placement; scan_en is 0 in functional mode"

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
