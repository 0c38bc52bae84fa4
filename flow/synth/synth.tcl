# ============================================================================
# synth.tcl  Yosys synthesis of one block to ASAP7 cells
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set netlist $::env(NETLIST)
set reports [file rootname $netlist]
set kit     $::env(FLOW_HOME)/platforms/asap7
set seq_lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Read the RTL
# ----------------------------------------------------------------------------

# Kit cells as black boxes, for the clock gates in the RTL and for checks
foreach lib [list $seq_lib {*}$::env(SYNTH_LIBS)] {
    read_liberty -lib $lib
}

foreach file $::env(RTL_FILES) {
    read_verilog $file
}

set parameters {}
foreach {name value} $::env(PARAMETERS) {
    lappend parameters -chparam $name $value
}
hierarchy -check -top $design {*}$parameters

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders stay generic and reach ABC whole. On ASAP7 the kit's full-adder map
# and the quick ABC pass inside synth give slow logic at this size.
synth -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name every flop after the register it holds, for scan lists and reports
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# DFFHQNx1 is the only flop left free because SDFHx1 replaces it one for one
# in the floorplan stage. DFFHQx4, the usual pick, has no scan twin.
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*} {
    lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}

set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
    lappend dont_use -dont_use $cell
}

# ABC drives from BUFx2 into four BUFx2 inputs, as the kit flow assumes
set constraints $reports.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

# Delay-driven mapping with buffering and sizing. The kit flow's default
# script left the element loop 50 ps short of 1111 ps at placement.
set script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $script {*}$liberty {*}$dont_use -constr $constraints

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

check -assert -mapped
tee -o $reports.check.rpt check
tee -o $reports.stat.rpt stat {*}$liberty -liberty $seq_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist
