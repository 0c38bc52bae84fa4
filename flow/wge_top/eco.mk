# ============================================================================
# eco.mk  ECO on the routed top
# ============================================================================

# The frozen RTL and scripts rebuild release 1.5's top in $(TOP). The ECO
# patches a copy of the RTL, in the order listed, synthesises it for the
# equivalence check, and edits the routed top into $(ECO).
ECO_RTL     := $(ECO)/rtl
ECO_PATCHES := eco/sram_shift_hold.patch eco/command_crossing.patch

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

$(ECO_RTL)/patched: $(call src,$(RTL) $(ECO_PATCHES))
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(RTL) $(ECO_RTL)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; done
	touch $@

ECO_TOP_RTL := $(filter-out $(ECO_RTL)/wge_tile.v,$(addprefix $(ECO_RTL)/,$(notdir $(RTL))))

$(ECO)/1_synth.v: $(ECO_RTL)/patched $(call src,flow/wge_top/synth.tcl $(SYNTH_SCRIPTS)) $(SS_LIBS)
	@mkdir -p $(ECO)/logs
	DESIGN=wge_top PARAMETERS="" TILE_RTL=$(ECO_RTL)/wge_tile.v MACRO_LIBS="$(SRAM_LIBS)" \
	RTL_FILES="$(ECO_TOP_RTL)" SYNTH_LIBS="$(SS_LIBS)" NETLIST=$@ \
	$(YOSYS) -q -l $(ECO)/logs/1_synth.log -c flow/wge_top/synth.tcl

eco-rtl:   $(ECO_RTL)/patched
eco-synth: $(ECO)/1_synth.v

# ----------------------------------------------------------------------------
# Stages on the routed top
# ----------------------------------------------------------------------------

# Cells placed and connected, the changed nets' wires removed. The base's
# chain listing comes with its placement, ahead of 6_final.
$(ECO)/1_edit.odb $(ECO)/1_edit.def $(ECO)/eco_nets.txt $(ECO)/scan_chains.txt &: $(TOP)/6_final.odb \
    $(call src,flow/wge_top/eco_edit.tcl flow/wge_top/eco_sram_shift.tcl flow/wge_top/eco_cmd_crossing.tcl) $(TOP_SETUP)
	@mkdir -p $(ECO)/logs
	$(OPENROAD) flow/wge_top/eco_edit.tcl 2>&1 | tee $(ECO)/logs/1_edit.log

# The changed nets routed with every other wire held, spliced into the edited
# top and checked, in rounds until no rule violation touches them
$(ECO)/3_splice.odb: $(ECO)/1_edit.odb $(ECO)/1_edit.def $(ECO)/eco_nets.txt \
                     $(call src,flow/wge_top/eco_route.sh flow/wge_top/eco_route_held.tcl flow/wge_top/eco_splice.tcl) $(TOP_SETUP)
	bash flow/wge_top/eco_route.sh

# Fill, views and extraction as in the frozen flow
$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef &: $(ECO)/3_splice.odb $(call src,flow/lib/finish.tcl) $(TOP_SETUP) $(TOP_SDC)
	DESIGN=wge_top ROUTED_STAGE=3_splice TOP_BUILD=$(ECO) $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(ECO)/logs/6_final.log

$(ECO)/6_final.gds: $(ECO)/6_final.def $(TILE)/6_final.gds
	@mkdir -p $(@D)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(@D)/objects/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=wge_top -rd in_def=$< \
	  -rd in_files="$(KIT_GDS) $(TILE)/6_final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/objects/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/6_gds.log

runs/wge_top_eco_route.png: $(ECO)/6_final.odb
	convert $(ECO)/images/6_final.png -resize 600x600 -colors 16 -strip PNG8:$@

eco-edit:  $(ECO)/1_edit.odb
eco-route: $(ECO)/3_splice.odb
eco-final: $(ECO)/6_final.gds $(ECO)/1_synth.v runs/wge_top_eco_route.png

.PHONY: eco-rtl eco-synth eco-edit eco-route eco-final
