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

KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash

RTL_DIR  ?= rtl
RTL      := $(sort $(wildcard $(RTL_DIR)/*.v))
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

# Rerun synthesis when LANES changes on the command line
build/synth/%.lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

build/synth/wge_tile.v: $(RTL) $(SYNTH_SCRIPTS) $(SS_LIBS) build/synth/wge_tile.lanes
	DESIGN=wge_tile PARAMETERS="LANES $(LANES)" \
	RTL_FILES="$(RTL)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
	$(YOSYS) -q -l build/synth/wge_tile.log -c flow/synth/synth.tcl

synth: build/synth/wge_tile.v

# Tile size at each LANES value, for the sizing decision
LANES_SWEEP := $(foreach n,1 2 3,build/synth/lanes/wge_tile_lanes$(n).v)

build/synth/lanes/wge_tile_lanes%.v: $(RTL) $(SYNTH_SCRIPTS) $(SS_LIBS)
	@mkdir -p $(@D)
	DESIGN=wge_tile PARAMETERS="LANES $*" \
	RTL_FILES="$(RTL)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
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

FLOW_LIB   := $(wildcard flow/lib/*.tcl)
TILE_SETUP := flow/wge_tile/setup.tcl $(FLOW_LIB) $(SS_LIBS) $(FF_LIBS)
TILE_SDC   := constraints/wge_tile_func.sdc

$(TILE)/2_floorplan.odb: $(TILE_NETLIST) flow/wge_tile/floorplan.tcl flow/scan/swap.tcl $(TILE_SETUP) $(TILE_SDC)
	@mkdir -p $(@D)/logs
	$(OPENROAD) flow/wge_tile/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb flow/scan/stitch.tcl $(TILE_SETUP) $(TILE_SDC)
	DESIGN=wge_tile $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(@D)/logs/3_place.log

$(TILE)/4_cts.odb: $(TILE)/3_place.odb flow/wge_tile/clock.tcl $(TILE_SETUP) $(TILE_SDC)
	$(OPENROAD) flow/wge_tile/clock.tcl 2>&1 | tee $(@D)/logs/4_cts.log

$(TILE)/4_eco.odb: $(TILE)/4_cts.odb flow/wge_tile/eco.tcl $(TILE_SETUP) $(TILE_SDC)
	$(OPENROAD) flow/wge_tile/eco.tcl 2>&1 | tee $(@D)/logs/4_eco.log

tile: $(TILE)/4_eco.odb tile_check runs/wge_tile_place.png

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
# Housekeeping
# ----------------------------------------------------------------------------

clean_tile:
	rm -rf $(TILE)/*.odb $(TILE)/logs $(TILE)/reports $(TILE)/images $(TILE)/scan_chains.txt

clean_synth:
	rm -rf build/synth

FORCE:

.PHONY: libs synth lanes tile tile_floorplan tile_place tile_cts tile_eco tile_check \
        clean_tile clean_synth FORCE
