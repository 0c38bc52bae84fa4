# ============================================================================
# synth.tcl  wge_top synthesis with the tiles as black boxes
# ============================================================================

yosys -import

# The tile is hardened on its own, so only its ports are read here. The
# SRAMs are known by their Liberty views.
read_verilog -lib $::env(TILE_RTL)

foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib $lib
}

source flow/synth/synth.tcl

# A LANES override on a tile instance stays in the netlist as a parameter,
# which the netlist reader of OpenROAD cannot parse. The black box has one
# size only, so any such parameter is dropped and the netlist written again.
setparam -unset LANES t:wge_tile
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
