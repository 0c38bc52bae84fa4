# ============================================================================
# checks.mk  Scan, four-state, SLVT, skew and flat timing checks
# ============================================================================

# The checks read the builds as they stand and never start a flow stage, so
# no design file is a prerequisite. Each script fails on a missing input.
CHECKS := build/checks
STA    ?= sta -no_init -exit -threads 4

# The checks judge the released top, which is the ECO's. CHECK_TOP=build/wge_top
# and CHECK_RTL=rtl judge release 1.5's.
export CHECK_TOP ?= $(ECO)
CHECK_RTL        ?= $(ECO_RTL)

# A dry run of flat timing can name another top netlist and FLAT_TOP_SPEF=none
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v
FLAT_TOP_SPEF    ?= $(CHECK_TOP)/6_final.spef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

check-scan-tile:
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py tile 2>&1 | tee $(CHECKS)/scan_tile.log

check-scan-top:
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py top --top-build $(CHECK_TOP) --chains $(CHECK_TOP)/scan_chains.txt 2>&1 | tee $(CHECKS)/scan_top.log

check-reset-bench:
	@mkdir -p $(CHECKS)
	RESET_BENCH_RTL=$(CHECK_RTL) bash scripts/reset_bench.sh 2>&1 | tee $(CHECKS)/reset_bench.log

check-four-state:
	@mkdir -p $(CHECKS)
	FOUR_STATE_RTL=$(CHECK_RTL) bash scripts/four_state.sh 2>&1 | tee $(CHECKS)/four_state.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

check-slvt:
	@mkdir -p $(CHECKS)
	$(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECKS)/slvt_share.log

# Both corners run, and the target fails after the last if either failed. A
# corner passes only on an exit of 0 with the PASS line. A run that stops
# without a verdict (a Tcl error or a crash) gets a FAIL line in its log.
check-skew: $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	for corner in SS FF; do \
	  log=$(CHECKS)/skew_$$corner.log; \
	  CORNER=$$corner $(STA) scripts/clock_skew.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock_skew: PASS' $$log; then \
	    grep -q '^clock_skew: FAIL' $$log || \
	      echo "clock_skew: FAIL, flat at $$corner stopped without a verdict (exit $$status)" >> $$log; \
	    failed=1; \
	  fi; \
	  sed -n '/^clock_skew:\|^Error/,$$p' $$log; \
	done; \
	exit $$failed

check-flat: $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	for corner in SS FF; do \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) CORNER=$$corner \
	    $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_$$corner.log 2>&1 || failed=1; \
	  grep '^flat_timing\|^Found\|^Error\|VIOLATED' $(CHECKS)/flat_$$corner.log | head -30 || true; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every level and corner runs, and the target fails after the last if any
# one failed
check-view-insertion: $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	for run in tile:SS tile:FF tile:TT top:SS top:FF top:TT; do \
	  level=$${run%:*}; corner=$${run#*:}; \
	  LEVEL=$$level CORNER=$$corner $(OPENROAD) scripts/view_insertion.tcl \
	    > $(CHECKS)/view_insertion_$${level}_$$corner.log 2>&1 || failed=1; \
	  grep '^view_insertion\|^clock\|^clk\|^ring_clk\|^Error' $(CHECKS)/view_insertion_$${level}_$$corner.log || true; \
	done; \
	exit $$failed

# The top's own timing runs first at each corner, and the model is then
# timed in its late and early views. Every run is made before the target
# fails.
check-model-compare: $(SS_LIBS) $(FF_LIBS)
	@mkdir -p $(CHECKS)
	@failed=0; \
	for corner in SS FF; do \
	  STEP=own CORNER=$$corner $(OPENROAD) scripts/model_compare.tcl \
	    > $(CHECKS)/model_compare_own_$$corner.log 2>&1 || failed=1; \
	  grep '^model_compare\|^Error' $(CHECKS)/model_compare_own_$$corner.log || true; \
	  STEP=model CORNER=$$corner $(STA) scripts/model_compare.tcl \
	    > $(CHECKS)/model_compare_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^model_compare: .* against/,$$p' $(CHECKS)/model_compare_$$corner.log; \
	  grep '^Error' $(CHECKS)/model_compare_$$corner.log || true; \
	done; \
	exit $$failed

# LEF can name another abstract of the top
check-abstract:
	@mkdir -p $(CHECKS)
	$(OPENROAD) scripts/check_abstract.tcl 2>&1 | tee $(CHECKS)/check_abstract.log

# The floorplan targets on the released top's final database, which keeps
# the placed top's floorplan (top-check judges the placed top itself)
check-top-floorplan:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_TOP)/6_final.odb $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(CHECKS)/top_floorplan.log

.PHONY: check-scan-tile check-scan-top check-reset-bench check-four-state check-slvt check-skew check-flat check-top-floorplan
.PHONY: check-view-insertion check-model-compare check-abstract
