# ============================================================================
# wge_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/wge_tile.limits.toml"
design  = "designs/wge_tile.json"

[files]
synth = "build/synth/wge_tile.v"
odb   = "build/wge_tile/6_final.odb"
gds   = "build/wge_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wge_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wge_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of a one-cycle hop (specification, section 8.1)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [-0.010, 0.676]
output_ns = [-0.020, 0.676]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.010, 0.676]
output_ns = [-0.020, 0.676]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are stitched after placement; scan_en is 0 in functional mode"

# ----------------------------------------------------------------------------
# Memories of the surrounding top, for the bench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
