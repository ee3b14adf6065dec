# RELEASE 2.0: THE 1.1 GHZ GRADE
# The 1.1 function (the copy of the sources with the patches of eco/) built
# by the 1.x flow at 909 ps, in a folder of its own, with the outline, pins,
# power grid and macro placement that the 1.x scripts make.
FAST = build/fast
FAST_SDC = constraints/func_fast.sdc
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_SDC) \
  FLOW_CONFIG=flow/config_fast.mk SIGNOFF_CONFIG=signoff/mvi_fast.toml

ifeq ($(BUILD),build/mvi)

.PHONY: fast-synth fast-place fast-cts fast-grt fast-route fast-layout fast-check-place fast-test-checks

fast-synth: eco-sources
	$(FAST_FLOW) $(FAST)/synth.v

fast-place: eco-sources
	$(FAST_FLOW) $(FAST)/placed.checked

fast-cts: eco-sources
	$(FAST_FLOW) $(FAST)/cts.odb

fast-grt: eco-sources
	$(FAST_FLOW) $(FAST)/grt.odb

fast-route: eco-sources
	$(FAST_FLOW) $(FAST)/routed.odb

fast-layout: eco-sources
	$(FAST_FLOW) $(FAST)/final.gds

# The checks after placement on the 2.0 flow: floorplan, equivalence of the
# placed netlist with the 1.1 sources, and sign-off's early checks.
fast-check-place: eco-sources
	$(FAST_FLOW) check-place

# The placement checks must fail on damaged copies of the 2.0 placement.
fast-test-checks: eco-sources
	$(FAST_FLOW) test-checks

$(FAST)/final.gds: fast-layout

# ANALYSIS BEFORE THE LAYOUT
# eco-1, as routed and extracted for 1.2 (build/power/eco1.spef), timed with
# core_clk at 909 ps at SS in both modes, with the failing paths' cells tried
# at SLVT in the func session (run record "1.1 GHz grade, release 2.0").
ANALYSIS = $(FAST)/analysis
.PHONY: fast-analysis timer-compare

fast-analysis: $(POWER)/eco1.spef
	mkdir -p $(ANALYSIS)
	ANALYSIS_THREADS=4 ANALYSIS_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(ECO)/final.odb ANALYSIS_SDC=$(FAST_SDC) \
	  ANALYSIS_SPEF=$(POWER)/eco1.spef ANALYSIS_OUT=$(ANALYSIS)/eco1_func ANALYSIS_SWAP=1 ANALYSIS_SWAP_MARGIN=20 \
	  $(PNR_EXE) -threads 4 -exit -no_init flow/fast_analysis.tcl > $(ANALYSIS)/func.log 2>&1 || (tail -20 $(ANALYSIS)/func.log; exit 1)
	ANALYSIS_THREADS=2 ANALYSIS_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(ECO)/final.odb ANALYSIS_SDC=constraints/shift.sdc \
	  ANALYSIS_SPEF=$(POWER)/eco1.spef ANALYSIS_OUT=$(ANALYSIS)/eco1_shift \
	  $(PNR_EXE) -threads 2 -exit -no_init flow/fast_analysis.tcl > $(ANALYSIS)/shift.log 2>&1 || (tail -20 $(ANALYSIS)/shift.log; exit 1)
	python3 flow/fast_analysis.py --func $(ANALYSIS)/eco1_func --shift $(ANALYSIS)/eco1_shift --out $(ANALYSIS)/summary.md

# The router's timer against sign-off's on every endpoint of eco-1, at SS,
# TT and FF in both modes: sign-off's own tables come from make signoff-1.1
# (build/signoff/mvi_eco/timing), the router's from its extraction of eco-1.
TIMER_SIGNOFF ?= build/signoff/mvi_eco/timing
TIMER = $(FAST)/timer

timer-compare: $(POWER)/eco1.spef
	mkdir -p $(TIMER)
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  COMPARE_LIBS="$(call recovery_libs,$(corner))" LAYOUT_DB=$(ECO)/final.odb COMPARE_SDC=constraints/$(mode).sdc \
	  COMPARE_SPEF=$(POWER)/eco1.spef COMPARE_OUT=$(TIMER)/$(corner)_$(mode) \
	  $(PNR_EXE) -threads 2 -exit -no_init flow/timer_compare.tcl > $(TIMER)/$(corner)_$(mode).log 2>&1 \
	  || (tail -20 $(TIMER)/$(corner)_$(mode).log; exit 1); \
	  python3 flow/timer_compare.py --signoff $(TIMER_SIGNOFF)/$(mode)/$(corner)/sta.tsv \
	    --router $(TIMER)/$(corner)_$(mode).endpoints.tsv --label "$(corner) $(mode)" --out $(TIMER)/$(corner)_$(mode) || exit 1;))

# CLOSURE ON THE ROUTED LAYOUT
# The last setup and hold work is done on the routed database with its
# extracted wires, as a stage of its own:
#   1. extraction of the routed layout
#   2. Vt by slack at SS (flow/closure_vt.tcl): faster where an endpoint is
#      under the target, RVT where setup keeps the margin
#   3. timing tables at SS, TT and FF in both modes, after the swap
#   4. the hold cells that their endpoints do not need (flow/recovery_select.py)
#   5. their removal, incremental routing and fill (flow/recovery_layout.tcl)
#   6. the final database, netlist and GDS
#   7. the stops: no cell moved or added, and every slack above its margin
#      on the extraction of the closed layout
CLOSE = $(FAST)/close
CLOSE_DATA = $(CLOSE)/data
FAST_RESULTS = $(FAST)/orfs/results/asap7/mvi/base
CLOSE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_fast.mk WORK_HOME=$(CURDIR)/$(CLOSE)/orfs FLOW_VARIANT=close \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(CLOSE) MVI_FUNC_SDC=$(FAST_SDC) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
CLOSE_RESULTS = $(CLOSE)/orfs/results/asap7/mvi/close
close_sdc = $(if $(filter func,$(1)),$(FAST_SDC),constraints/$(1).sdc)

# MARGINS (ps), derived in the run record "1.1 GHz grade, release 2.0"
# Hold floor of the grade at every corner.
CLOSE_HOLD_FLOOR = SS=3.0 TT=3.0 FF=3.0
# How far the router's timer read above sign-off's over every endpoint of
# eco-1 (largest difference; TT from the port reference latency).
CLOSE_TIMER_GUARD = SS=1.2 TT=7.2 FF=1.1
# The SRAMs' typical-only view: 10% of their 50 ps hold, as in 1.2.
CLOSE_SRAM_EXTRA = 5.0
# The driver's new load and the merged wire, seen only after routing.
CLOSE_ESTIMATE = 3.0
# Setup at SS in func mode: sign-off's aim of +15 ps with the 3.7 ps by
# which the router's timer read above sign-off's at SS.
CLOSE_SETUP_TARGET = 19.0
CLOSE_SETUP_MARGIN = 19.0
CLOSE_SETUP_START = 60.0
# The stops: the floor of +10 ps aimed at, with the timer guard.
CLOSE_CHECK_SETUP = 13.7
CLOSE_NOISE = 0.2
close_check_hold = $(shell python3 -c 'print($(call recovery_value,$(1),$(CLOSE_HOLD_FLOOR)) + $(call recovery_value,$(1),$(CLOSE_TIMER_GUARD)))')
close_check_worst_hold = $(close_check_hold)

.PHONY: fast-close fast-close-checks

# 1. EXTRACTION
$(eval $(call stamp,close_spef,$(FAST)/final.gds flow/extract.tcl))

$(CLOSE)/start.spef: $(STAMPS)/close_spef.sha
	mkdir -p $(CLOSE)
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(FAST)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$@ $(OPENROAD) flow/extract.tcl > $(CLOSE)/start_extract.log 2>&1 || (tail -20 $(CLOSE)/start_extract.log; exit 1)

# 2. VT BY SLACK
$(eval $(call stamp,close_vt,$(CLOSE)/start.spef $(FAST)/final.gds flow/closure_vt.tcl $(FAST_SDC) constraints/mvi.sdc,\
  $(CLOSE_SETUP_TARGET) $(CLOSE_SETUP_MARGIN) $(CLOSE_SETUP_START)))

$(CLOSE)/vt.odb: $(STAMPS)/close_vt.sha
	VT_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(FAST)/final.odb VT_SDC=$(FAST_SDC) VT_SPEF=$(CLOSE)/start.spef \
	  VT_TARGET_PS=$(CLOSE_SETUP_TARGET) VT_MARGIN_PS=$(CLOSE_SETUP_MARGIN) VT_START_PS=$(CLOSE_SETUP_START) \
	  HOLD_CELL_PATTERN='hold*' VT_LIST=$(CLOSE)/vt_swaps.tsv VT_DB=$@.new \
	  $(PNR_EXE) -threads $(THREADS) -exit -no_init flow/closure_vt.tcl \
	  > $(CLOSE)/vt.log 2>&1 || (grep -v "STA-1212\|STA-9719\|^read " $(CLOSE)/vt.log | tail -20; exit 1)
	grep "^VT \|^worst slack" $(CLOSE)/vt.log
	mv $@.new $@

# 3. TIMING TABLES, six sessions side by side at two threads each
$(eval $(call stamp,close_data,$(CLOSE)/vt.odb $(CLOSE)/start.spef flow/recovery_data.tcl $(SDC_FILES) $(FAST_SDC)))

$(CLOSE_DATA)/done: $(STAMPS)/close_data.sha
	rm -rf $(CLOSE_DATA) && mkdir -p $(CLOSE_DATA)
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  DATA_LIBS="$(call recovery_libs,$(corner))" LAYOUT_DB=$(CLOSE)/vt.odb DATA_SDC=$(call close_sdc,$(mode)) \
	  DATA_SPEF=$(CLOSE)/start.spef HOLD_CELL_PATTERN='hold*' DATA_OUT=$(CLOSE_DATA)/$(corner)_$(mode) \
	  $(PNR_EXE) -threads 2 -exit -no_init flow/recovery_data.tcl > $(CLOSE_DATA)/$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "^DATA hold\|^worst slack" $(CLOSE_DATA)/*.log; \
	if [ $$status != 0 ]; then grep -L "^DATA written" $(CLOSE_DATA)/*.log; exit 1; fi
	sha256sum $(CLOSE_DATA)/*.tsv > $@

# 4. HOLD CELLS TO REMOVE
$(eval $(call stamp,close_select,$(CLOSE_DATA)/done flow/recovery_select.py,\
  $(CLOSE_HOLD_FLOOR) $(CLOSE_TIMER_GUARD) $(CLOSE_SRAM_EXTRA) $(CLOSE_ESTIMATE)))

$(CLOSE)/hold_removed.txt: $(STAMPS)/close_select.sha
	python3 flow/recovery_select.py --data $(CLOSE_DATA) --floor $(CLOSE_HOLD_FLOOR) --timer $(CLOSE_TIMER_GUARD) \
	  --sram-extra $(CLOSE_SRAM_EXTRA) --estimate $(CLOSE_ESTIMATE) --out $@ \
	  --endpoints $(CLOSE)/hold_endpoints.tsv --report $(CLOSE)/hold_selection.txt

# 5. REMOVAL AND ROUTING
CLOSE_LAYOUT_INPUTS = $(CLOSE)/vt.odb $(CLOSE)/hold_removed.txt flow/recovery_layout.tcl \
  flow/config.mk flow/config_fast.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,close_layout,$(CLOSE_LAYOUT_INPUTS),$(DONT_USE)))

$(CLOSE)/routed.odb: $(STAMPS)/close_layout.sha
	mkdir -p $(CLOSE_RESULTS)
	cp $(CLOSE)/vt.odb $(CLOSE_RESULTS)/start.odb
	cp $(FAST_RESULTS)/6_final.sdc $(CLOSE_RESULTS)/start.sdc
	rm -f $(CLOSE_RESULTS)/5_route.odb
	$(CLOSE_ORFS) RECOVERY_START_ODB=start.odb RECOVERY_START_SDC=start.sdc \
	  RECOVERY_REMOVE=$(CURDIR)/$(CLOSE)/hold_removed.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/recovery_layout.tcl RUN_LOG_NAME_STEM=recovery_layout run > $(CLOSE)/layout.log 2>&1
	test -s $(CLOSE_RESULTS)/5_route.odb || (tail -30 $(CLOSE)/layout.log; exit 1)
	grep "^RECOVERY" $(CLOSE)/layout.log
	cp $(CLOSE_RESULTS)/5_route.odb $@

# 6. FINAL DATABASE, NETLIST AND GDS
CLOSE_FINAL_INPUTS = $(CLOSE)/routed.odb flow/config.mk flow/config_fast.mk flow/config_route.mk flow/final_report_rc.tcl
$(eval $(call stamp,close_final,$(CLOSE_FINAL_INPUTS),$(DONT_USE)))

$(CLOSE)/final.gds: $(STAMPS)/close_final.sha
	$(CLOSE_ORFS) do-finish || $(CLOSE_ORFS) RCX_RULES= do-finish
	$(CLOSE_ORFS) do-gds
	cp $(CLOSE_RESULTS)/6_final.odb $(CLOSE)/final.odb
	cp $(CLOSE_RESULTS)/6_final.def $(CLOSE)/final.def
	cp $(CLOSE_RESULTS)/6_final.v $(CLOSE)/final.v
	cp $(CLOSE_RESULTS)/6_final.gds $@

# 7. STOPS
# Targets of the release from the analysis.
CLOSE_MAX_HOLD_CELLS = 1600
CLOSE_MAX_SLVT_PCT = 10.0
CLOSE_FROZEN = python3 flow/recovery_frozen.py --start $(FAST)/final.def --removed $(CLOSE)/hold_removed.txt \
  --swaps $(CLOSE)/vt_swaps.tsv --max-hold-cells $(CLOSE_MAX_HOLD_CELLS) --max-slvt-pct $(CLOSE_MAX_SLVT_PCT)
CLOSE_CHECK = $(PNR_EXE) -threads 2 -exit -no_init flow/recovery_check.tcl
close_check_env = CHECK_LIBS="$(call recovery_libs,$(1))" CHECK_SDC=$(call close_sdc,$(2)) \
  CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_ENDPOINTS=$(CLOSE)/hold_endpoints.tsv \
  CHECK_HOLD_PS=$(call close_check_hold,$(1)) CHECK_SRAM_EXTRA_PS=$(CLOSE_SRAM_EXTRA) \
  CHECK_WORST_HOLD_PS=$(call close_check_worst_hold,$(1)) CHECK_NOISE_PS=$(CLOSE_NOISE) \
  CHECK_START_WORST=$(CLOSE_DATA)/$(1)_$(2).worst.tsv CHECK_SETUP_PS=$(CLOSE_CHECK_SETUP)

$(eval $(call stamp,close_checks,$(CLOSE)/final.gds $(CLOSE_DATA)/done flow/recovery_frozen.py \
  flow/recovery_check.tcl flow/extract.tcl,\
  $(CLOSE_HOLD_FLOOR) $(CLOSE_TIMER_GUARD) $(CLOSE_SRAM_EXTRA) $(CLOSE_CHECK_SETUP) \
  $(CLOSE_MAX_HOLD_CELLS) $(CLOSE_MAX_SLVT_PCT) $(CLOSE_NOISE)))

$(CLOSE)/checked: $(STAMPS)/close_checks.sha
	rm -f $@
	$(CLOSE_FROZEN) --final $(CLOSE)/final.def > $(CLOSE)/frozen_check.log 2>&1 || (tail -20 $(CLOSE)/frozen_check.log; exit 1)
	tail -2 $(CLOSE)/frozen_check.log
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(CLOSE)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$(CLOSE)/final.spef $(OPENROAD) flow/extract.tcl > $(CLOSE)/final_extract.log 2>&1 \
	  || (tail -20 $(CLOSE)/final_extract.log; exit 1)
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  $(call close_check_env,$(corner),$(mode)) LAYOUT_DB=$(CLOSE)/final.odb CHECK_SPEF=$(CLOSE)/final.spef \
	  $(CLOSE_CHECK) > $(CLOSE)/check_$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^CHECK\|^FAIL" $(CLOSE)/check_*.log | head -40; \
	exit $$status
	touch $@

fast-close: $(CLOSE)/checked

# PICTURES
# The closure's removed hold cells (black) and Vt swaps (orange), and the
# routed layout.
fast-picture: $(CLOSE)/checked
	python3 flow/eco_picture.py --start $(FAST)/final.def --final $(CLOSE)/final.def --lef $(ECO_LEFS) \
	  --changed --out $(CLOSE)/close.png

fast-layout-image: $(CLOSE)/checked
	$(CLOSE_MAKE) layout-image

# HAND-OFF VIEWS AND CHECKS OF THE 2.0 LAYOUT
# The 1.0 rules run on the closed layout with the grade's constraints.
CLOSE_MAKE = $(MAKE) --no-print-directory BUILD=$(CLOSE) FUNC_SDC=$(FAST_SDC) -o $(CLOSE)/final.gds
FAST_VIEWS = views/fast/mvi.lef views/fast/mvi_SS.lib views/fast/mvi_FF.lib

.PHONY: fast-picture fast-layout-image fast-handoff fast-handoff-views fast-check-handoff fast-check-lef-equal \
  fast-check-clock fast-check-final fast-check-ir80 check-fast-scan

fast-handoff: $(CLOSE)/checked
	if [ $(CLOSE)/final.gds -nt $(CLOSE)/handoff/mvi.gds ]; then rm -rf $(CLOSE)/handoff; fi
	$(CLOSE_MAKE) handoff

fast-handoff-views: fast-handoff
	mkdir -p views/fast
	$(CLOSE_MAKE) COMMITTED_VIEWS="$(FAST_VIEWS)" handoff-views

fast-check-handoff: $(CLOSE)/checked
	$(CLOSE_MAKE) check-handoff

# The SoC's view does not change: the 2.0 abstract is 1.1's.
fast-check-lef-equal: fast-handoff
	cmp $(CLOSE)/handoff/mvi.lef views/eco/mvi.lef && echo "LEF of 2.0 equals the committed 1.1 LEF"

fast-check-clock: $(CLOSE)/checked
	$(CLOSE_MAKE) check-clock

# The floorplan check reads the synthesized netlist of the grade.
fast-check-final: $(CLOSE)/checked
	cp $(FAST)/synth.v $(CLOSE)/synth.v
	$(CLOSE_MAKE) check-final

# The drop at an 80 um feed pitch, beside sign-off's 40 um, with the grade's
# SRAM read power.
fast-check-ir80: $(CLOSE)/checked
	$(CLOSE_MAKE) RESULTS=$(CLOSE_RESULTS) IR_FEED_PITCH=80 IR_LIMITS=signoff/mvi_fast.limits.toml \
	  IR_POWER=build/signoff/mvi_fast/power/instances.tsv ir-flow

# The chains of the 2.0 layout.
check-fast-scan: $(CLOSE)/checked
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(CLOSE)/final.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(CLOSE)/final.v SCAN_BUILD=$(CURDIR)/$(TESTS)/fast_scan_shift tests/scan_shift/run.sh

endif
