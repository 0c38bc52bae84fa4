# ============================================================================
# top.mk  wge_top synthesis, physical stages and tile views
# ============================================================================

TOP        := build/wge_top
ECO        := build/wge_top_eco
TILE_VIEWS := build/wge_tile/views
TILE_RTL   := $(RTL_DIR)/wge_tile.v
TOP_RTL    := $(filter-out $(TILE_RTL),$(RTL))
SRAM_LIBS  := $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram_256x64.lib

# The routed tile replaces this once it exists
TILE_VIEW_STAGE ?= 4_cts

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# One session per corner, so that each view carries only its own corner
$(TILE_VIEWS)/wge_tile.lef $(TILE_VIEWS)/wge_tile_ss.lib $(TILE_VIEWS)/wge_tile_insertion_ss.txt &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE)/$(TILE_VIEW_STAGE).spef $(call src,flow/wge_tile/abstract.tcl) $(TILE_SDC) $(SS_LIBS)
	@mkdir -p $(TILE_VIEWS) $(TILE)/logs
	STAGE=$(TILE_VIEW_STAGE) CORNER=SS $(OPENROAD) flow/wge_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/views_ss.log

$(TILE_VIEWS)/wge_tile_ff.lib $(TILE_VIEWS)/wge_tile_insertion_ff.txt &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE)/$(TILE_VIEW_STAGE).spef $(call src,flow/wge_tile/abstract.tcl) $(TILE_SDC) $(FF_LIBS)
	@mkdir -p $(TILE_VIEWS) $(TILE)/logs
	STAGE=$(TILE_VIEW_STAGE) CORNER=FF $(OPENROAD) flow/wge_tile/abstract.tcl 2>&1 | tee $(TILE)/logs/views_ff.log

TILE_VIEW_FILES := $(TILE_VIEWS)/wge_tile.lef $(TILE_VIEWS)/wge_tile_ss.lib $(TILE_VIEWS)/wge_tile_ff.lib

tile-views: $(TILE_VIEW_FILES)

# The top's stages follow the content of the tile's views, not their dates:
# a tile finished again with equal results must not rebuild the top. The
# stamp holds the views' checksums and is rewritten only when they change,
# dated then by the newest view.
TILE_VIEW_STAMP := $(TILE_VIEWS)/wge_tile_views.sha256

$(TILE_VIEW_STAMP): $(TILE_VIEW_FILES) $(TILE_VIEWS)/wge_tile_insertion_ss.txt $(TILE_VIEWS)/wge_tile_insertion_ff.txt
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; touch -r $$(ls -t $^ | head -1) $@; fi

# ----------------------------------------------------------------------------
# 1_synth
# ----------------------------------------------------------------------------

$(TOP)/1_synth.v: $(call src,$(TOP_RTL) $(TILE_RTL) flow/wge_top/synth.tcl $(SYNTH_SCRIPTS)) $(SS_LIBS)
	@mkdir -p $(TOP)/logs
	DESIGN=wge_top PARAMETERS="" TILE_RTL=$(TILE_RTL) MACRO_LIBS="$(SRAM_LIBS)" \
	RTL_FILES="$(TOP_RTL)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
	$(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/wge_top/synth.tcl

top-synth: $(TOP)/1_synth.v

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------

TOP_SETUP := $(call src,flow/wge_top/setup.tcl $(FLOW_LIB)) $(SS_LIBS) $(FF_LIBS) $(TILE_VIEW_STAMP)
TOP_SDC   := $(call src,constraints/wge_top_func.sdc constraints/wge_top_shift.sdc)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(call src,flow/wge_top/floorplan.tcl flow/scan/swap.tcl) $(TOP_SETUP) $(TOP_SDC)
	@mkdir -p $(@D)/logs
	$(OPENROAD) flow/wge_top/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(call src,flow/wge_top/place.tcl flow/wge_top/stitch.tcl flow/wge_top/scan_enable.tcl) $(TOP_SETUP) $(TOP_SDC)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/wge_top/place.tcl 2>&1 | tee $(@D)/logs/3_place.log

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call src,flow/wge_top/clock.tcl flow/wge_top/restitch.tcl flow/wge_top/clock_report.tcl) $(TOP_SETUP) $(TOP_SDC)
	$(OPENROAD) flow/wge_top/clock.tcl 2>&1 | tee $(@D)/logs/4_cts.log

$(TOP)/4_eco.odb: $(TOP)/4_cts.odb $(call src,flow/wge_top/eco.tcl flow/wge_top/clock_report.tcl) $(TOP_SETUP) $(TOP_SDC)
	$(OPENROAD) flow/wge_top/eco.tcl 2>&1 | tee $(@D)/logs/4_eco.log

$(TOP)/5_route.odb: $(TOP)/4_eco.odb $(call src,flow/lib/route.tcl) $(TOP_SETUP) $(TOP_SDC)
	DESIGN=wge_top $(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(@D)/logs/5_route.log

# Clock groups aligned on the extracted routed wires, then a new detailed route
$(TOP)/5_align.odb: $(TOP)/5_route.odb $(call src,flow/wge_top/align.tcl flow/wge_top/routed.tcl flow/wge_top/clock_align.tcl flow/wge_top/clock_report.tcl) $(TOP_SETUP) $(TOP_SDC)
	$(OPENROAD) flow/wge_top/align.tcl 2>&1 | tee $(@D)/logs/5_align.log

# Repair on the extracted routed wires, then a new detailed route
$(TOP)/5_eco.odb: $(TOP)/5_align.odb $(call src,flow/wge_top/route_eco.tcl flow/wge_top/routed.tcl) $(TOP_SETUP) $(TOP_SDC)
	$(OPENROAD) flow/wge_top/route_eco.tcl 2>&1 | tee $(@D)/logs/5_eco.log

# Threshold-voltage swap on the critical paths, which keeps the routing
$(TOP)/5_vt.odb: $(TOP)/5_eco.odb $(call src,flow/wge_top/vt_eco.tcl) $(TOP_SETUP) $(TOP_SDC)
	$(OPENROAD) flow/wge_top/vt_eco.tcl 2>&1 | tee $(@D)/logs/5_vt.log

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_vt.odb $(call src,flow/lib/finish.tcl) $(TOP_SETUP) $(TOP_SDC)
	DESIGN=wge_top ROUTED_STAGE=5_vt $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(@D)/logs/6_final.log

# The tiles come from their own GDS. The SRAMs have none in the kit, so
# their cells stay empty.
TOP_LEFS := $(KIT_LEFS) $(TILE_VIEWS)/wge_tile.lef $(foreach ram,fakeram7_256x32 fakeram_256x64,$(KIT)/lef/$(ram).lef)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds
	@mkdir -p $(@D)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/objects/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=wge_top -rd in_def=$< \
	  -rd in_files="$(KIT_GDS) $(TILE)/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/6_gds.log

runs/wge_top_route.png: $(TOP)/6_final.odb
	convert $(TOP)/images/6_final.png -resize 600x600 -colors 16 -strip PNG8:$@

top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb
top-cts:       $(TOP)/4_cts.odb
top-eco:       $(TOP)/4_eco.odb
top-route:     $(TOP)/5_route.odb
top-align:     $(TOP)/5_align.odb
top-route-eco: $(TOP)/5_eco.odb
top-vt-eco:    $(TOP)/5_vt.odb
top-final:     $(TOP)/6_final.gds runs/wge_top_route.png

top-check: $(TOP)/3_place.odb
	$(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_top_floorplan.log

clean-top:
	rm -rf $(TOP)

.PHONY: tile-views top-synth top-floorplan top-place top-cts top-eco top-route top-align top-route-eco top-vt-eco top-final top-check clean-top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The top's hand-off comes from the ECO's database, which holds the SRAM
# enable gates; RELEASE_TOP=$(TOP) gives release 1.5's
RELEASE_TOP  ?= $(ECO)
TOP_VIEWS    := $(RELEASE_TOP)/views
TOP_ABSTRACT := $(RELEASE_TOP)/6_final.odb $(RELEASE_TOP)/6_final.spef $(SRAM_LIBS) \
                $(call src,flow/wge_top/abstract.tcl flow/lib/model_arcs.tcl flow/lib/model_drive.tcl constraints/wge_top_func.sdc)

# One session per corner, as for the tile. Each writes a late and an early
# view (flow/lib/model_arcs.tcl), beside the tool's own view (_tool.lib)
# and the driving cell delays (_drive.tcl) that they were made from.
$(TOP_VIEWS)/wge_top.lef $(TOP_VIEWS)/wge_top_ss.lib $(TOP_VIEWS)/wge_top_ss_early.lib &: $(TOP_ABSTRACT) $(TILE_VIEWS)/wge_tile_ss.lib $(SS_LIBS)
	@mkdir -p $(TOP_VIEWS) $(RELEASE_TOP)/logs
	TOP_BUILD=$(RELEASE_TOP) STAGE=6_final CORNER=SS $(OPENROAD) flow/wge_top/abstract.tcl 2>&1 | tee $(RELEASE_TOP)/logs/views_ss.log

$(TOP_VIEWS)/wge_top_ff.lib $(TOP_VIEWS)/wge_top_ff_early.lib &: $(TOP_ABSTRACT) $(TILE_VIEWS)/wge_tile_ff.lib $(FF_LIBS)
	@mkdir -p $(TOP_VIEWS) $(RELEASE_TOP)/logs
	TOP_BUILD=$(RELEASE_TOP) STAGE=6_final CORNER=FF $(OPENROAD) flow/wge_top/abstract.tcl 2>&1 | tee $(RELEASE_TOP)/logs/views_ff.log

$(TOP_VIEWS)/wge_top_tt.lib $(TOP_VIEWS)/wge_top_tt_early.lib &: $(TOP_ABSTRACT) $(TILE_VIEWS)/wge_tile_tt.lib $(TT_LIBS)
	@mkdir -p $(TOP_VIEWS) $(RELEASE_TOP)/logs
	TOP_BUILD=$(RELEASE_TOP) STAGE=6_final CORNER=TT $(OPENROAD) flow/wge_top/abstract.tcl 2>&1 | tee $(RELEASE_TOP)/logs/views_tt.log

TOP_VIEW_LIBS := _ss.lib _ss_early.lib _ff.lib _ff_early.lib _tt.lib _tt_early.lib
top-views: $(addprefix $(TOP_VIEWS)/wge_top,.lef $(TOP_VIEW_LIBS))

# Each level's folder holds its layout, views, netlist, parasitics,
# constraints and pin order, named after the level. The constraints come one
# file a mode and corner.
HANDOFF          := build/handoff
HANDOFF_SDCS     := $(foreach mode,func shift,$(foreach corner,ss ff tt,_$(mode)_$(corner).sdc))
TILE_HANDOFF_SDC := $(addprefix $(HANDOFF)/wge_tile/wge_tile,$(HANDOFF_SDCS))
TOP_HANDOFF_SDC  := $(addprefix $(HANDOFF)/wge_top/wge_top,$(HANDOFF_SDCS))
TILE_HANDOFF     := $(addprefix $(HANDOFF)/wge_tile/wge_tile,.gds .lef _ss.lib _ff.lib _tt.lib .v .spef .pins) $(TILE_HANDOFF_SDC)
TOP_HANDOFF      := $(addprefix $(HANDOFF)/wge_top/wge_top,.gds .lef $(TOP_VIEW_LIBS) .v .spef .pins) $(TOP_HANDOFF_SDC)

# Stem wge_<level>_<mode>_<corner> of a hand-off SDC to its mode and corner
handoff_mode   = $(word 3,$(subst _, ,$(1)))
handoff_corner = $(shell echo $(word 4,$(subst _, ,$(1))) | tr a-z A-Z)

$(addprefix $(HANDOFF)/wge_tile/wge_tile,.gds .v .spef): $(HANDOFF)/wge_tile/wge_tile.%: $(TILE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/wge_tile/wge_tile,.lef _ss.lib _ff.lib _tt.lib): $(HANDOFF)/wge_tile/%: $(TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The project SDC with each clock's measured arrivals written in
# (scripts/handoff_sdc.tcl), one session a corner
$(TILE_HANDOFF_SDC): $(HANDOFF)/wge_tile/%.sdc: $(TILE)/6_final.odb $(TILE)/6_final.spef $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) \
                     $(call src,scripts/handoff_sdc.tcl constraints/wge_tile_func.sdc constraints/wge_tile_shift.sdc)
	@mkdir -p $(@D) $(TILE)/logs
	LEVEL=tile MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) OUT=$@ \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(TILE)/logs/handoff_$*.log

$(HANDOFF)/wge_tile/wge_tile.pins: $(TILE)/6_final.odb $(call src,scripts/pin_order.tcl)
	@mkdir -p $(@D) $(TILE)/logs
	DB=$< OUT=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(TILE)/logs/pin_order.log

$(addprefix $(HANDOFF)/wge_top/wge_top,.gds .v .spef): $(HANDOFF)/wge_top/wge_top.%: $(RELEASE_TOP)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/wge_top/wge_top,.lef $(TOP_VIEW_LIBS)): $(HANDOFF)/wge_top/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_SDC): $(HANDOFF)/wge_top/%.sdc: $(RELEASE_TOP)/6_final.odb $(RELEASE_TOP)/6_final.spef $(SRAM_LIBS) $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) \
                    $(addprefix $(TILE_VIEWS)/wge_tile,_ss.lib _ff.lib _tt.lib) \
                    $(call src,scripts/handoff_sdc.tcl constraints/wge_top_func.sdc constraints/wge_top_shift.sdc)
	@mkdir -p $(@D) $(RELEASE_TOP)/logs
	CHECK_TOP=$(RELEASE_TOP) LEVEL=top MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) OUT=$@ \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(RELEASE_TOP)/logs/handoff_$*.log

$(HANDOFF)/wge_top/wge_top.pins: $(RELEASE_TOP)/6_final.odb $(call src,scripts/pin_order.tcl)
	@mkdir -p $(@D) $(RELEASE_TOP)/logs
	DB=$< OUT=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(RELEASE_TOP)/logs/pin_order.log

handoff: $(TILE_HANDOFF) $(TOP_HANDOFF)

# Each hand-off SDC timed alone at its corner beside the project SDC, one
# level, mode and corner after another, with every interface's worst setup
# and hold slack in one table. Like the project's checks it reads the files
# as they stand, and every run is made before the target fails. A step
# passes only on an exit of 0 with its verdict line. SDC_DIR can name
# another hand-off folder.
SDC_DIR ?= $(HANDOFF)

check-handoff-sdc: $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/handoff_sdc*.txt
	@failed=0; tables=; \
	for level in tile top; do for mode in func shift; do for corner in SS FF TT; do \
	  rm -f $(CHECKS)/handoff_sdc_$${level}_$${mode}_$${corner}_*.log; \
	  for step in project handoff; do \
	    log=$(CHECKS)/handoff_sdc_$${level}_$${mode}_$${corner}_$$step.log; \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner STEP=$$step SDC_DIR=$(SDC_DIR) \
	      $(OPENROAD) scripts/handoff_sdc_check.tcl > $$log 2>&1 && status=0 || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^handoff_sdc_check: \(PASS\|[^,]* timed at\)' $$log; then \
	      grep -q '^handoff_sdc_check: FAIL' $$log || \
	        echo "handoff_sdc_check: FAIL, $$level $$mode $$corner $$step stopped without a verdict (exit $$status)" >> $$log; \
	      grep '^handoff_sdc_check: FAIL' $$log; \
	      failed=1; \
	      break; \
	    fi; \
	  done; \
	  grep -hs '^handoff_sdc_check: PASS' $(CHECKS)/handoff_sdc_$${level}_$${mode}_$${corner}_handoff.log || true; \
	  table=$(CHECKS)/handoff_sdc_$${level}_$${mode}_$${corner,,}.txt; \
	  [ ! -f $$table ] || tables="$$tables $$table"; \
	done; done; done; \
	[ -n "$$tables" ] && awk 'NR == FNR || FNR > 2' $$tables > $(CHECKS)/handoff_sdc.txt || failed=1; \
	echo "handoff_sdc_check: table in $(CHECKS)/handoff_sdc.txt"; \
	exit $$failed

.PHONY: top-views handoff check-handoff-sdc
