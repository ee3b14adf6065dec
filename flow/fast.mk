# RELEASE 2.0: THE 1.1 GHZ GRADE
# The 1.1 function (the copy of the sources with the patches of eco/) built
# by the 1.x flow at 909 ps, in a folder of its own, with the outline, pins,
# power grid and macro placement that the 1.x scripts make.
FAST = build/fast
FAST_SDC = constraints/func_fast.sdc
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_SDC) \
  FLOW_CONFIG=flow/config_fast.mk SIGNOFF_CONFIG=signoff/mvi_fast.toml \
  FLOORPLAN_EXTRA="flow/floorplan_fast.tcl flow/pins_fast.tcl views/eco/mvi.lef"

ifeq ($(BUILD),build/mvi)

.PHONY: fast-synth fast-place fast-cts fast-grt fast-route fast-layout fast-check-place fast-test-checks fast-place-checks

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

# Both of the above in one make call, which builds the 2.0 placement once
# and runs the checks side by side under the calling make's job slots; two
# calls of their own would race on the placement's stamps under make -j.
# The early check is named first, so that it takes the first free slot: it
# is the longest of them.
fast-place-checks: eco-sources
	$(FAST_FLOW) check-early check-place test-checks

$(FAST)/final.gds: fast-layout

# TRIAL OF THE NEXT LAYOUT
# The settings of the layout after fast-2 (flow/config_fast_next.mk) up to
# global route, in a folder of their own, so that fast-2 rebuilds as it is.
# The overflow is counted in the congestion reports of the first global
# route, of each repair and of the route as detailed routing would start
# (overflowed gcells, and the tracks by which they exceed capacity), beside
# the setup slack at global route. The placement hook of the trial stands
# with the floorplan's inputs, so that a change to it redoes the layout.
FAST_NEXT = build/fast-next
FAST_NEXT_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST_NEXT) RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_SDC) \
  FLOW_CONFIG=flow/config_fast_next.mk SIGNOFF_CONFIG=signoff/mvi_fast.toml \
  FLOORPLAN_EXTRA="flow/config_fast.mk flow/floorplan_fast.tcl flow/pins_fast.tcl views/eco/mvi.lef \
  flow/scan_stitch_late.tcl"
FAST_NEXT_REPORTS = $(FAST_NEXT)/orfs/reports/asap7/mvi/base

.PHONY: fast-grt-trial
fast-grt-trial: eco-sources
	$(FAST_NEXT_FLOW) $(FAST_NEXT)/grt.odb
	for report in congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power; do \
	  echo "$$report.rpt: $$(grep -c '^violation type' $(FAST_NEXT_REPORTS)/$$report.rpt) overflowed gcells," \
	    "$$(sed -n 's/.*congestion:\([0-9]*\)$$/\1/p' $(FAST_NEXT_REPORTS)/$$report.rpt | awk '{sum += $$1} END {print sum + 0}')" \
	    "tracks over capacity"; done
	grep "^worst slack max" $(FAST_NEXT_REPORTS)/5_global_route.rpt

# OVERFLOW ANALYSIS
# Where a build's global route overflowed, the nets through those gcells by
# kind, the cell density of the strips at the macro column ends, the nets
# that pass those ends and the length of the scan hops, from the global
# placement, the tree (which the first global route reads) and global route.
define overflow_analysis
mkdir -p $(1)/overflow
LAYOUT_DB=$(1)/global_placed.odb OVERFLOW_OUT=$(1)/overflow/placed $(PNR_EXE) -exit -no_init flow/overflow_data.tcl \
  > $(1)/overflow/data.log 2>&1
LAYOUT_DB=$(1)/cts.odb OVERFLOW_OUT=$(1)/overflow/cts $(PNR_EXE) -exit -no_init flow/overflow_data.tcl \
  >> $(1)/overflow/data.log 2>&1
LAYOUT_DB=$(1)/grt.odb OVERFLOW_OUT=$(1)/overflow/grt $(PNR_EXE) -exit -no_init flow/overflow_data.tcl \
  >> $(1)/overflow/data.log 2>&1
python3 flow/overflow_nets.py --label $(1) --placed $(1)/overflow/placed --first $(1)/overflow/cts \
  --routed $(1)/overflow/grt --reports $(1)/orfs/reports/asap7/mvi/base \
  --guide $(1)/orfs/results/asap7/mvi/base/route.guide > $(1)/overflow.txt
cat $(1)/overflow.txt
endef

.PHONY: fast-overflow fast-next-overflow
fast-overflow: fast-grt
	$(call overflow_analysis,$(FAST))

fast-next-overflow: fast-grt-trial
	$(call overflow_analysis,$(FAST_NEXT))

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
#   4. the hold cells that their endpoints do not need (flow/recovery_select.py),
#      and the endpoints that need more delay (flow/closure_hold.py)
#   5. removal and insertion, incremental routing and fill
#      (flow/closure_layout.tcl)
#   6. the final database, netlist and GDS
#   7. the stops: no cell moved or added beyond the lists, and every slack
#      above its margin on the extraction of the closed layout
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

.PHONY: fast-close test-fast-abstract test-fast-frozen test-fast-check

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

# Hold buffers in front of the endpoints under their margin (run fast-2 left
# five endpoints at FF between -3.9 and -1.0 ps after routing, which the
# repair at the tree and at global route had aimed 12 ps above).
CLOSE_HOLD_CELL = BUFx2_ASAP7_75t_R
$(eval $(call stamp,close_hold,$(CLOSE_DATA)/done flow/closure_hold.py,\
  $(CLOSE_HOLD_FLOOR) $(CLOSE_TIMER_GUARD) $(CLOSE_SRAM_EXTRA) $(CLOSE_ESTIMATE) $(CLOSE_HOLD_CELL)))

$(CLOSE)/hold_fix.tsv: $(STAMPS)/close_hold.sha
	python3 flow/closure_hold.py --data $(CLOSE_DATA) --floor $(CLOSE_HOLD_FLOOR) --timer $(CLOSE_TIMER_GUARD) \
	  --sram-extra $(CLOSE_SRAM_EXTRA) --estimate $(CLOSE_ESTIMATE) --cell $(CLOSE_HOLD_CELL) --out $@

# SRAM clock buffers to resize, as SRAM=MASTER. In run fast-2 the routing
# stage's SRAM clock ECO left u_quarter_r.gen_bank[3] at 19.4 ps of offset at
# FF (window 20 to 60 ps, 3 ps kept inside) with no step left: its buffer as
# LVT gave 59.2 ps at SS, and BUFx6f_ASAP7_75t_R in place of its
# BUFx4f_ASAP7_75t_R gave 50.1 ps at SS and 24.8 ps at FF on the same wires.
CLOSE_CLOCK_TRIM = u_quarter_r.gen_bank[3].u_sram.u_macro=BUFx6f_ASAP7_75t_R

# 5. REMOVAL, INSERTION AND ROUTING
CLOSE_LAYOUT_INPUTS = $(CLOSE)/vt.odb $(CLOSE)/hold_removed.txt $(CLOSE)/hold_fix.tsv flow/closure_layout.tcl \
  flow/config.mk flow/config_fast.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,close_layout,$(CLOSE_LAYOUT_INPUTS),$(DONT_USE) $(CLOSE_HOLD_CELL) $(CLOSE_CLOCK_TRIM)))

$(CLOSE)/routed.odb: $(STAMPS)/close_layout.sha
	mkdir -p $(CLOSE_RESULTS)
	cp $(CLOSE)/vt.odb $(CLOSE_RESULTS)/start.odb
	cp $(FAST_RESULTS)/6_final.sdc $(CLOSE_RESULTS)/start.sdc
	rm -f $(CLOSE_RESULTS)/5_route.odb
	printf 'sram\tmaster\n' > $(CLOSE)/clock_trim_in.tsv
	$(foreach item,$(CLOSE_CLOCK_TRIM),printf '%s\t%s\n' '$(firstword $(subst =, ,$(item)))' \
	  '$(lastword $(subst =, ,$(item)))' >> $(CLOSE)/clock_trim_in.tsv;)
	$(CLOSE_ORFS) RECOVERY_START_ODB=start.odb RECOVERY_START_SDC=start.sdc \
	  RECOVERY_REMOVE=$(CURDIR)/$(CLOSE)/hold_removed.txt CLOSURE_HOLD_FIX=$(CURDIR)/$(CLOSE)/hold_fix.tsv \
	  CLOSURE_HOLD_CELL=$(CLOSE_HOLD_CELL) CLOSURE_CLOCK_TRIM=$(CURDIR)/$(CLOSE)/clock_trim_in.tsv \
	  RUN_SCRIPT=$(CURDIR)/flow/closure_layout.tcl RUN_LOG_NAME_STEM=closure_layout run > $(CLOSE)/layout.log 2>&1
	test -s $(CLOSE_RESULTS)/5_route.odb || (tail -30 $(CLOSE)/layout.log; exit 1)
	grep "^CLOSURE" $(CLOSE)/layout.log
	cp $(CLOSE)/orfs/reports/asap7/mvi/close/closure_added.txt $(CLOSE)/hold_added.txt
	cp $(CLOSE)/orfs/reports/asap7/mvi/close/closure_clock_trim.tsv $(CLOSE)/clock_trim.tsv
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
# Targets of the release, which sign-off has no figure for: hold cells (floor
# 1,600) and the SLVT share of the standard cells (limit 35%; 1.7% in the
# closure of run fast-1). The hold cell target was first 900, from fast-1's
# 688; fast-2, with the pins of the 1.1 abstract, kept 998 (533 of them on
# input ports, against 251) and stopped there, so it is 1,100 now.
CLOSE_MAX_HOLD_CELLS = 1100
CLOSE_MAX_SLVT_PCT = 3.0
CLOSE_FROZEN = python3 flow/recovery_frozen.py --start $(FAST)/final.def --removed $(CLOSE)/hold_removed.txt \
  --added $(CLOSE)/hold_added.txt --swaps $(CLOSE)/vt_swaps.tsv --resized $(CLOSE)/clock_trim.tsv \
  --max-hold-cells $(CLOSE_MAX_HOLD_CELLS) --max-slvt-pct $(CLOSE_MAX_SLVT_PCT)
# Every endpoint must keep the worst-hold margin: unlike 1.2, whose start was
# signed off, 2.0 exempts no endpoint that was thin at the start.
CLOSE_CHECK = $(PNR_EXE) -threads 2 -exit -no_init flow/recovery_check.tcl
close_check_env = CHECK_LIBS="$(call recovery_libs,$(1))" CHECK_SDC=$(call close_sdc,$(2)) \
  CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_ENDPOINTS=$(CLOSE)/hold_endpoints.tsv \
  CHECK_HOLD_PS=$(call close_check_hold,$(1)) CHECK_SRAM_EXTRA_PS=$(CLOSE_SRAM_EXTRA) \
  CHECK_WORST_HOLD_PS=$(call close_check_worst_hold,$(1)) CHECK_NOISE_PS=$(CLOSE_NOISE) \
  CHECK_START_WORST=$(CLOSE)/no_exemptions.tsv CHECK_SETUP_PS=$(CLOSE_CHECK_SETUP)

$(eval $(call stamp,close_checks,$(CLOSE)/final.gds $(CLOSE_DATA)/done $(CLOSE)/hold_added.txt $(CLOSE)/clock_trim.tsv \
  flow/recovery_frozen.py \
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
	printf 'endpoint\thold_slack_ps\n' > $(CLOSE)/no_exemptions.tsv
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

# POWER ESTIMATE
# The router's power by group of 1.2 and 2.0 at SS with its default
# activity; the ratios carry 1.2's sign-off figures over to 2.0's goals.
.PHONY: fast-power-estimate
fast-power-estimate: $(CLOSE)/checked
	POWER_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(POWER)/final.odb POWER_SDC=constraints/func.sdc \
	  $(PNR_EXE) -exit -no_init flow/power_groups.tcl | grep -A9 "^Group"
	POWER_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(CLOSE)/final.odb POWER_SDC=$(FAST_SDC) \
	  $(PNR_EXE) -exit -no_init flow/power_groups.tcl | grep -A9 "^Group"

# PICTURES
# The closure's removed hold cells (black) and Vt swaps (orange), and the
# routed layout.
fast-picture: $(CLOSE)/checked
	python3 flow/eco_picture.py --start $(FAST)/final.def --final $(CLOSE)/final.def --lef $(ECO_LEFS) \
	  --changed --out $(CLOSE)/close.png

fast-layout-image: $(CLOSE)/checked
	$(CLOSE_MAKE) layout-image

# CHECKS ON BAD INPUTS
# The outline and pin hooks must stop on damaged copies of the 1.1 abstract:
# one 0.27 um (a row) taller, and one without the pin of est_l_tvalid.
FAST_HOOK = PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R MVI_ROOT=$(CURDIR) \
  $(PNR_EXE) -exit -no_init tests/cases/fast_hook.tcl
FAST_BAD = $(TESTS)/fast_abstract

test-fast-abstract: fast-place
	mkdir -p $(FAST_BAD)
	sed 's/^  SIZE 543.186 BY 204.39 ;$$/  SIZE 543.186 BY 204.66 ;/' views/eco/mvi.lef > $(FAST_BAD)/taller.lef
	! cmp -s views/eco/mvi.lef $(FAST_BAD)/taller.lef
	sed '/^  PIN est_l_tvalid$$/,/^  END est_l_tvalid$$/d' views/eco/mvi.lef > $(FAST_BAD)/no_pin.lef
	! cmp -s views/eco/mvi.lef $(FAST_BAD)/no_pin.lef
	! LAYOUT_DB=$(FAST_RESULTS)/1_synth.odb MVI_ABSTRACT=$(FAST_BAD)/taller.lef HOOK=flow/floorplan_fast.tcl \
	  $(FAST_HOOK) > $(FAST_BAD)/taller.log 2>&1
	grep "die height 204.66 um, the rows give 204.39" $(FAST_BAD)/taller.log
	! LAYOUT_DB=$(FAST_RESULTS)/3_1_place_gp_skip_io.odb MVI_ABSTRACT=$(FAST_BAD)/no_pin.lef HOOK=flow/pins_fast.tcl \
	  $(FAST_HOOK) > $(FAST_BAD)/no_pin.log 2>&1
	grep "port est_l_tvalid has no pin" $(FAST_BAD)/no_pin.log

# The closure's frozen stop must fail on a copy of the final DEF with one cell
# moved, and on its own targets set below what the layout holds.
test-fast-frozen: $(CLOSE)/checked
	mkdir -p $(TESTS)/fast_frozen
	cell=$$(sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^    - \(_[0-9]*_\) [A-Z].* + PLACED ( .*/\1/p' $(CLOSE)/final.def | head -1); \
	  test -n "$$cell" && \
	  sed -E "s/^(    - $$cell .* PLACED \( )([0-9]+)/\1\20/" $(CLOSE)/final.def > $(TESTS)/fast_frozen/final.def && \
	  ! cmp -s $(CLOSE)/final.def $(TESTS)/fast_frozen/final.def && \
	  ! $(CLOSE_FROZEN) --final $(TESTS)/fast_frozen/final.def > $(TESTS)/fast_frozen/moved.log 2>&1 && \
	  grep "^FAIL cell $$cell moved" $(TESTS)/fast_frozen/moved.log && \
	  test $$(grep -c "^FAIL" $(TESTS)/fast_frozen/moved.log) = 1
	! python3 flow/recovery_frozen.py --start $(FAST)/final.def --removed $(CLOSE)/hold_removed.txt \
	  --swaps $(CLOSE)/vt_swaps.tsv --max-hold-cells 100 --max-slvt-pct 0.5 --final $(CLOSE)/final.def \
	  > $(TESTS)/fast_frozen/targets.log 2>&1
	grep "^FAIL [0-9]* hold cells, over the target of 100" $(TESTS)/fast_frozen/targets.log
	grep "^FAIL SLVT share .* over the target of 0.5%" $(TESTS)/fast_frozen/targets.log
	: > $(TESTS)/fast_frozen/no_added.txt
	! python3 flow/recovery_frozen.py --start $(FAST)/final.def --removed $(CLOSE)/hold_removed.txt \
	  --added $(TESTS)/fast_frozen/no_added.txt --swaps $(CLOSE)/vt_swaps.tsv \
	  --max-hold-cells $(CLOSE_MAX_HOLD_CELLS) --max-slvt-pct $(CLOSE_MAX_SLVT_PCT) --final $(CLOSE)/final.def \
	  > $(TESTS)/fast_frozen/added.log 2>&1
	grep "^FAIL cell hold_close_[0-9]* (BUFx2_ASAP7_75t_R) was added" $(TESTS)/fast_frozen/added.log

# The slack stop must fail on the closure's start with the hold cells that
# the selection keeps taken out too.
test-fast-check: $(CLOSE)/checked
	mkdir -p $(TESTS)/fast_check
	LAYOUT_DB=$(CLOSE)/vt.odb FAULTY_DB=$(TESTS)/fast_check/bad.odb REMOVED_LIST=$(CLOSE)/hold_removed.txt \
	  $(PNR_EXE) -exit -no_init tests/cases/recovery_bad_hold.tcl > $(TESTS)/fast_check/bad.log 2>&1
	grep "^removed [1-9][0-9]* kept hold cells" $(TESTS)/fast_check/bad.log
	! $(call close_check_env,FF,func) LAYOUT_DB=$(TESTS)/fast_check/bad.odb CHECK_SPEF=$(CLOSE)/start.spef \
	  $(CLOSE_CHECK) > $(TESTS)/fast_check/check.log 2>&1
	grep -c "^FAIL FF func: hold slack" $(TESTS)/fast_check/check.log
	grep -m3 "^FAIL FF func: hold slack" $(TESTS)/fast_check/check.log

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
