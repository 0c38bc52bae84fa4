# ============================================================================
# Makefile  Tuna-WGE synthesis and physical flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME       ?= /opt/orfs/flow
export TMPDIR          := /tmp
export QT_QPA_PLATFORM := offscreen

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout laid anew dates every file afresh, while build/ can keep its
# results. Rules name their committed inputs through src, which gives a stamp
# for each that is renewed only when the file's content changes.
STAMPS := build/stamps
src = $(foreach file,$(1),$(shell bash scripts/stamp.sh $(file) $(STAMPS)))

KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash

RTL_DIR  ?= rtl
RTL      := $(sort $(wildcard $(RTL_DIR)/*.v))
TILE_SOURCES := $(addprefix $(RTL_DIR)/,wge_prefix_add.v wge_fp_mul.v wge_fp_add.v wge_register.v \
                  wge_clock_gate.v wge_elem.v wge_tile.v)
LANES    ?= 3

# ----------------------------------------------------------------------------
# Kit libraries, unpacked at run time
# ----------------------------------------------------------------------------

LIB_DIR   := build/synth/lib
LIB_GROUP := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
lib_names  = $(foreach vt,RVT LVT,$(foreach group,$(subst %,$(vt)_$(1)_nldm,$(LIB_GROUP)),$(LIB_DIR)/asap7sc7p5t_$(group).lib))
SS_LIBS   := $(call lib_names,SS)
FF_LIBS   := $(call lib_names,FF)

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

libs: $(SS_LIBS) $(FF_LIBS)

# ----------------------------------------------------------------------------
# 1_synth
# ----------------------------------------------------------------------------

SYNTH_SCRIPTS := flow/synth/synth.tcl

# Rerun synthesis when LANES changes on the command line. The file is
# rewritten while the makefile is read, and only when the value differs, so
# that an unchanged value leaves the tile's stages up to date.
$(shell mkdir -p build/synth && (echo $(LANES) | cmp -s - build/synth/wge_tile.lanes || echo $(LANES) > build/synth/wge_tile.lanes))

build/synth/wge_tile.v: $(call src,$(TILE_SOURCES) $(SYNTH_SCRIPTS)) $(SS_LIBS) build/synth/wge_tile.lanes
	DESIGN=wge_tile PARAMETERS="LANES $(LANES)" \
	RTL_FILES="$(TILE_SOURCES)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
	$(YOSYS) -q -l build/synth/wge_tile.log -c flow/synth/synth.tcl

synth: build/synth/wge_tile.v

# Tile size at each LANES value, for the sizing decision
LANES_SWEEP := $(foreach n,1 2 3,build/synth/lanes/wge_tile_lanes$(n).v)

build/synth/lanes/wge_tile_lanes%.v: $(call src,$(TILE_SOURCES) $(SYNTH_SCRIPTS)) $(SS_LIBS)
	@mkdir -p $(@D)
	DESIGN=wge_tile PARAMETERS="LANES $*" \
	RTL_FILES="$(TILE_SOURCES)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
	$(YOSYS) -q -l $(basename $@).log -c flow/synth/synth.tcl

lanes: $(LANES_SWEEP)
	@for n in 1 2 3; do \
	  report=build/synth/lanes/wge_tile_lanes$$n.stat.rpt; \
	  cells=$$(awk '/cells$$/ && !done {print $$1; done=1}' $$report); \
	  area=$$(awk '/Chip area/ {print $$NF}' $$report | tail -1); \
	  echo "LANES=$$n cells=$$cells area_um2=$$area"; \
	done

# ----------------------------------------------------------------------------
# wge_tile physical stages
# ----------------------------------------------------------------------------

# A variant runs with TILE=build/wge_tile/NAME and TILE_NETLIST set
TILE         ?= build/wge_tile
TILE_NETLIST ?= build/synth/wge_tile.v
export TILE_BUILD := $(TILE)
export TILE_NETLIST

FLOW_LIB   := flow/lib/kit.tcl flow/lib/stage.tcl
TILE_SETUP := $(call src,flow/wge_tile/setup.tcl $(FLOW_LIB)) $(SS_LIBS) $(FF_LIBS)
TILE_SDC   := $(call src,constraints/wge_tile_func.sdc)

$(TILE)/2_floorplan.odb: $(TILE_NETLIST) $(call src,flow/wge_tile/floorplan.tcl flow/scan/swap.tcl) $(TILE_SETUP) $(TILE_SDC)
	@mkdir -p $(@D)/logs
	$(OPENROAD) flow/wge_tile/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb $(call src,flow/lib/place.tcl flow/scan/stitch.tcl) $(TILE_SETUP) $(TILE_SDC)
	DESIGN=wge_tile $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(@D)/logs/3_place.log

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(call src,flow/wge_tile/clock.tcl) $(TILE_SETUP) $(TILE_SDC)
	$(OPENROAD) flow/wge_tile/clock.tcl 2>&1 | tee $(@D)/logs/4_cts.log

$(TILE)/4_eco.odb: $(TILE)/4_cts.odb $(call src,flow/wge_tile/eco.tcl) $(TILE_SETUP) $(TILE_SDC)
	$(OPENROAD) flow/wge_tile/eco.tcl 2>&1 | tee $(@D)/logs/4_eco.log

tile: $(TILE)/4_eco.odb tile_check runs/wge_tile_place.png tile_final

tile_floorplan: $(TILE)/2_floorplan.odb
tile_place:     $(TILE)/3_place.odb
tile_cts:       $(TILE)/4_cts.odb
tile_eco:       $(TILE)/4_eco.odb

tile_check: $(TILE)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log

# Placed tile picture for the run records, cut to 16 colours to stay small
runs/wge_tile_place.png: $(TILE)/3_place.odb
	convert $(TILE)/images/3_place.png -resize 600x600 -colors 16 -strip PNG8:$@

# ----------------------------------------------------------------------------
# wge_tile routing and hand-off
# ----------------------------------------------------------------------------

$(TILE)/5_route.odb: $(TILE)/4_eco.odb $(call src,flow/lib/route.tcl) $(TILE_SETUP) $(TILE_SDC)
	DESIGN=wge_tile $(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(@D)/logs/5_route.log

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/5_route.odb $(call src,flow/lib/finish.tcl) $(TILE_SETUP) $(TILE_SDC)
	DESIGN=wge_tile ROUTED_STAGE=5_route $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(@D)/logs/6_final.log

# The layer file names its LEFs relative to the DEF's folder, so it is made
# for the build folder at run time
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
KIT_GDS   := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
KLAYOUT   ?= klayout

$(TILE)/6_final.gds: $(TILE)/6_final.def
	@mkdir -p $(@D)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/objects/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(@D)
	$(KLAYOUT) -zz -rd design_name=wge_tile -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/6_gds.log

# Views of the routed tile, one OpenROAD run per corner. The LEF and the SS
# and FF views come from the rules of the top's makefile.
TILE_VIEW_STAGE ?= 6_final
TT_LIBS         := $(call lib_names,TT)

$(TILE)/views/wge_tile_tt.lib $(TILE)/views/wge_tile_insertion_tt.txt &: $(TILE)/6_final.odb $(TILE)/6_final.spef $(call src,flow/wge_tile/abstract.tcl) $(TILE_SDC) $(TT_LIBS)
	@mkdir -p $(@D)
	STAGE=6_final CORNER=TT $(OPENROAD) flow/wge_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/views_tt.log

tile_views: $(addprefix $(TILE)/views/wge_tile,.lef _ss.lib _ff.lib _tt.lib)

runs/wge_tile_route.png: $(TILE)/6_final.odb
	convert $(TILE)/images/6_final.png -resize 600x600 -colors 16 -strip PNG8:$@

tile_route: $(TILE)/5_route.odb
tile_final: $(TILE)/6_final.gds tile_views runs/wge_tile_route.png

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean_tile:
	rm -rf $(TILE)/*.odb $(TILE)/6_final.* $(TILE)/objects $(TILE)/logs $(TILE)/reports $(TILE)/images \
	  $(TILE)/scan_chains.txt

clean_synth:
	rm -rf build/synth

FORCE:

.PHONY: libs synth lanes tile tile_floorplan tile_place tile_cts tile_eco tile_check \
        tile_route tile_final tile_views clean_tile clean_synth FORCE

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

include flow/wge_top/top.mk
include flow/wge_top/eco.mk

# ----------------------------------------------------------------------------
# Model and checks
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
CI_OUT  := build/signoff/ci

# Reference model against its hand-worked cases and the numpy vectors
model-test:
	@mkdir -p build/model
	verilator --binary -Wno-fatal --top-module test_model model/wge_model.sv model/test_model.sv \
	  --Mdir build/model -o test_model > build/model/build.log
	build/model/test_model | tee build/model/test_model.log
	grep -q '^MODEL PASS' build/model/test_model.log

# Placed block against its constraints, macros and supplies
check-placed-tile: $(TILE)/3_place.odb
	BLOCK=wge_tile $(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(TILE)/logs/check_placed.log
	! grep -E 'STA-[0-9]+.*(not found|matched nothing)' $(TILE)/logs/check_placed.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-function:
	$(SIGNOFF) run signoff/wge_top.toml --only lock,design,bench -j 8 --out $(CI_OUT)/wge_top_function
	$(SIGNOFF) run signoff/wge_tile.toml --only lock,design,bench,coverage -j 8 --out $(CI_OUT)/wge_tile_function

# The ECO's configuration reads the patched copy of the RTL, which is the
# released RTL, so coverage and mutants are judged on it
ci-eco: $(ECO_RTL)/patched
	$(SIGNOFF) run signoff/wge_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/wge_top_eco_function

ci-tile: tile_place tile_check check-placed-tile

ci-early: ci-tile top-synth
	$(SIGNOFF) run signoff/wge_tile.toml --early $(TILE)/3_place.odb -j 8 --out $(CI_OUT)/wge_tile_early
	$(SIGNOFF) run signoff/wge_top.toml --early $(TOP)/1_synth.v -j 8 --out $(CI_OUT)/wge_top_early

ci: model-test ci-function ci-eco ci-tile ci-early

.PHONY: model-test check-placed-tile ci-function ci-eco ci-tile ci-early ci

# ----------------------------------------------------------------------------
# Project checks and full sign-off
# ----------------------------------------------------------------------------

include scripts/checks.mk
include scripts/sram_checks.mk

PROJECT_CHECKS := check-scan-tile check-scan-top check-reset-bench check-four-state check-slvt check-skew check-flat top-check check-top-floorplan \
                  check-view-insertion check-model-compare check-abstract check-handoff-sdc \
                  check-sram-shift check-sram-retention check-sram-boundary

# Every level from the committed files to GDS, the command's whole runs with
# their figures compared with runs/signoff.csv, then the project's own checks.
# A verdict other than SIGNOFF PASS, or a missed check, fails the target once
# every run and check has been made; each run's exit status is kept in
# build/signoff/<level>.status. Under make -j3 the tile's run (four cores)
# goes on beside the top's stages (eight threads), and the checks beside the
# whole runs.
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_TOP_JOBS  ?= 8
# Whole runs apply the release bars: no open item, the goals judged, and the
# figures compared with runs/signoff.csv, which a run with --record alone
# writes (the command refuses --record beside --release)
SIGNOFF_FLAGS ?= --release

signoff-tile: tile
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/wge_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wge_tile || status=$$?; \
	  echo $$status > build/signoff/wge_tile.status

# The top's run reads the tile's run for its levels check and the tiles'
# power, and the tile's run empties its folder first, so the top's run waits
# for it
signoff-top: top-final handoff signoff-tile
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/wge_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wge_top || status=$$?; \
	  echo $$status > build/signoff/wge_top.status

signoff-eco: eco-final handoff signoff-tile
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/wge_top_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/wge_top_eco || status=$$?; \
	  echo $$status > build/signoff/wge_top_eco.status

# The project's checks read the finished databases and views, not the
# command's output, so under make -j3 they run beside the whole runs. They
# judge the ECO's top (CHECK_TOP in scripts/checks.mk).
signoff-checks: tile eco-final handoff
	@mkdir -p build/signoff
	status=0; $(MAKE) -k $(PROJECT_CHECKS) || status=$$?; echo $$status > build/signoff/checks.status

SIGNOFF_PARTS := wge_tile wge_top wge_top_eco checks

signoff: signoff-tile signoff-top signoff-eco signoff-checks
	@for part in $(SIGNOFF_PARTS); do \
	  echo "$$part: exit status $$(cat build/signoff/$$part.status)"; done
	@! grep -qv '^0$$' $(foreach part,$(SIGNOFF_PARTS),build/signoff/$(part).status)

.PHONY: signoff signoff-tile signoff-top signoff-eco signoff-checks

# ----------------------------------------------------------------------------
# Power and static IR drop at SS and FF
# ----------------------------------------------------------------------------

# Sign-off judges power and IR drop at TT. These runs of the command measure
# both at SS and FF on the same workload and databases: the tile first, then
# the top with each tile counted at the tile's power at that corner
# (scripts/power_corner.py writes the top's configuration). Each run's exit
# status is kept beside its report, and the target fails if any run failed.
# make -j2 power-corners runs both corners side by side.
POWER_CORNERS    := SS FF
POWER_CORNER_JOBS ?= 4

power-corners: $(addprefix power-corner-,$(POWER_CORNERS))
	@for corner in $(POWER_CORNERS); do for level in wge_tile wge_top; do \
	  echo "$$level at $$corner: exit status $$(cat build/signoff/$${level}_$$corner.status)"; done; done
	@! grep -qv '^0$$' $(foreach c,$(POWER_CORNERS),build/signoff/wge_tile_$(c).status build/signoff/wge_top_$(c).status)

$(addprefix power-corner-tile-,$(POWER_CORNERS)): power-corner-tile-%: tile
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/wge_tile_corner.toml -D corner=$* --only power,ir -j $(POWER_CORNER_JOBS) \
	  --out build/signoff/wge_tile_$* || status=$$?; echo $$status > build/signoff/wge_tile_$*.status

$(addprefix power-corner-,$(POWER_CORNERS)): power-corner-%: power-corner-tile-% top-final
	rm -f build/signoff/wge_top_$*.toml
	status=0; python3 scripts/power_corner.py $* build/signoff/wge_tile_$*/report.json build/signoff/wge_top_$*.toml && \
	  $(SIGNOFF) run build/signoff/wge_top_$*.toml --only power,ir -j $(POWER_CORNER_JOBS) \
	  --out build/signoff/wge_top_$* || status=$$?; echo $$status > build/signoff/wge_top_$*.status

# The same on the ECO's top, each tile counted at its power at that corner
power-corners-eco: $(addprefix power-corner-eco-,$(POWER_CORNERS))
	@for corner in $(POWER_CORNERS); do for level in wge_tile wge_top_eco; do \
	  echo "$$level at $$corner: exit status $$(cat build/signoff/$${level}_$$corner.status)"; done; done
	@! grep -qv '^0$$' $(foreach c,$(POWER_CORNERS),build/signoff/wge_tile_$(c).status build/signoff/wge_top_eco_$(c).status)

$(addprefix power-corner-eco-,$(POWER_CORNERS)): power-corner-eco-%: power-corner-tile-% eco-final
	rm -f build/signoff/wge_top_eco_$*.toml
	status=0; python3 scripts/power_corner.py $* build/signoff/wge_tile_$*/report.json build/signoff/wge_top_eco_$*.toml \
	  signoff/wge_top_eco.toml && \
	  $(SIGNOFF) run build/signoff/wge_top_eco_$*.toml --only power,ir -j $(POWER_CORNER_JOBS) \
	  --out build/signoff/wge_top_eco_$* || status=$$?; echo $$status > build/signoff/wge_top_eco_$*.status

.PHONY: power-corners power-corners-eco $(addprefix power-corner-,$(POWER_CORNERS)) \
        $(addprefix power-corner-tile-,$(POWER_CORNERS)) $(addprefix power-corner-eco-,$(POWER_CORNERS))

# ----------------------------------------------------------------------------
# Shift power
# ----------------------------------------------------------------------------

# Power and static IR drop in mode shift at TT, from gate-level shift runs
# with every clock gate open: the tile, release 1.5's top and the ECO's top,
# each with its tiles (scripts/shift_power.py, about an hour)
shift-power:
	python3 scripts/shift_power.py all 2>&1 | tee build/shift_power.log

.PHONY: shift-power
