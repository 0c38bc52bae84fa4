# ============================================================================
# sram_checks.mk  Gate-level SRAM checks of scan shift and reset
# ============================================================================

# Each check simulates the routed top with its tiles and the SRAM models.
# SRAM_NETLIST=build/wge_top/6_final.v runs one on release 1.5, which must
# fail. Verilator builds in about eight minutes and runs in under one;
# SRAM_SIMULATOR=icarus runs four-state, some 40 minutes a load. The script
# fails on a missing input and never starts a flow stage.
CHECKS         ?= build/checks
SRAM_NETLIST   ?= build/wge_top_eco/6_final.v
SRAM_SIMULATOR ?= verilator

SRAM_CHECKS := check-sram-shift check-sram-retention check-sram-boundary

$(SRAM_CHECKS): check-sram-%:
	@mkdir -p $(CHECKS)
	python3 scripts/sram_scan.py $* --netlist $(SRAM_NETLIST) --simulator $(SRAM_SIMULATOR) \
	  --out $(CHECKS)/sram_$* 2>&1 | tee $(CHECKS)/sram_$*.log

.PHONY: $(SRAM_CHECKS)
