# POWER AND AREA RECOVERY (RELEASE 1.2)
# Release 1.2 is eco-1's routed database, as make rebuilds it, with hold cells
# that their endpoints no longer need taken out and logic cells moved to RVT
# where setup at SS keeps its margin. The logic, outline, pins, clock tree and
# supply straps stay as they are. The stages:
#   1. extraction of eco-1 (the sign-off rules and cut resistances)
#   2. timing tables of eco-1 at SS, TT and FF in both modes
#   3. the choice of hold cells to remove (flow/recovery_select.py)
#   4. the Vt swap at SS on the extracted wires (flow/recovery_vt.tcl)
#   5. removal, incremental routing and fill (flow/recovery_layout.tcl)
#   6. the final database, netlist and GDS
#   7. the stops: no cell moved, added or changed beyond the lists, and every
#      slack above its margin on the extraction of the changed layout
POWER = build/power

# The rules are for the top call only: the view and check rules below run make
# again with BUILD set to the 1.2 folder.
ifeq ($(BUILD),build/mvi)
POWER_DATA = $(POWER)/data
POWER_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(POWER)/orfs FLOW_VARIANT=power \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(POWER) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
POWER_RESULTS = $(POWER)/orfs/results/asap7/mvi/power
POWER_CORNERS = SS TT FF
POWER_MODES = func shift

# The sign-off timer reads one SIMPLE RVT library per corner; the platform
# holds a second, later one, which the layout tool would take the delays from.
recovery_libs = $(filter-out %_250407.lib.gz,$(call corner_libs,$(1)))

# MARGINS (ps), derived in the run record "Power and area recovery, release 1.2"
# Hold floor at each corner: at least 3 ps, and no thinner than eco-1's worst
# hold slack in sign-off (+3.588 at FF, +19.566 at SS).
RECOVERY_HOLD_FLOOR = SS=19.6 TT=3.0 FF=3.6
# How far the layout tool's timer read above sign-off's on eco-1, at the 2,736
# endpoints that hold cells reach (largest difference at each corner).
RECOVERY_TIMER_GUARD = SS=1.1 TT=7.2 FF=1.0
# The SRAMs' view is typical only and asks 50 ps of hold at every corner;
# their inputs keep 10% of that more, the derate that sign-off puts on a
# typical-only view.
RECOVERY_SRAM_EXTRA = 5.0
# What the selection's bound leaves out: the driver's new load and the merged
# wire, which only the extraction after routing shows.
RECOVERY_ESTIMATE = 3.0
# Setup at SS in func mode: the floor of 40 ps, 3.5 ps of timer difference
# and 6.5 ps for sign-off's paths that the sample did not cover.
RECOVERY_SETUP_MARGIN = 50.0
RECOVERY_SETUP_START = 80.0
# Rerouting next to an endpoint that eco-1 left under the floor with its guard
# may change its slack by coupling; it may lose this much.
RECOVERY_NOISE = 0.2
# The stops check the floors with the timer guard, without the estimate.
RECOVERY_CHECK_SETUP = 43.5
recovery_value = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
recovery_check_hold = $(shell python3 -c 'print($(call recovery_value,$(1),$(RECOVERY_HOLD_FLOOR)) + $(call recovery_value,$(1),$(RECOVERY_TIMER_GUARD)))')
# Every endpoint keeps the release's floor of 3 ps, with the timer guard.
recovery_check_worst_hold = $(shell python3 -c 'print(3.0 + $(call recovery_value,$(1),$(RECOVERY_TIMER_GUARD)))')

.PHONY: check-eco1-database power-data power-select power-vt power power-checks power-picture power-layout-image power-handoff \
  power-handoff-views power-check-handoff power-check-lef-equal power-check-clock power-check-final power-check-ir80 \
  test-power-frozen test-power-check test-eco-moved-stop

# 1. EXTRACTION OF ECO-1
$(eval $(call stamp,power_spef,$(ECO)/final.gds flow/extract.tcl))

$(POWER)/eco1.spef: $(STAMPS)/power_spef.sha
	mkdir -p $(POWER)
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(ECO)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$@ $(OPENROAD) flow/extract.tcl > $(POWER)/eco1_extract.log 2>&1 || (tail -20 $(POWER)/eco1_extract.log; exit 1)

# 2. TIMING TABLES, six sessions side by side at two threads each
$(eval $(call stamp,power_data,$(POWER)/eco1.spef $(ECO)/final.gds flow/recovery_data.tcl $(SDC_FILES)))

$(POWER_DATA)/done: $(STAMPS)/power_data.sha
	rm -rf $(POWER_DATA) && mkdir -p $(POWER_DATA)
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  DATA_LIBS="$(call recovery_libs,$(corner))" LAYOUT_DB=$(ECO)/final.odb DATA_SDC=constraints/$(mode).sdc \
	  DATA_SPEF=$(POWER)/eco1.spef HOLD_CELL_PATTERN='hold*' DATA_OUT=$(POWER_DATA)/$(corner)_$(mode) \
	  $(PNR_EXE) -threads 2 -exit -no_init flow/recovery_data.tcl > $(POWER_DATA)/$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "^DATA hold\|^worst slack" $(POWER_DATA)/*.log; \
	if [ $$status != 0 ]; then grep -L "^DATA written" $(POWER_DATA)/*.log; exit 1; fi
	sha256sum $(POWER_DATA)/*.tsv > $@

power-data: $(POWER_DATA)/done

# 3. HOLD CELLS TO REMOVE
$(eval $(call stamp,power_select,$(POWER_DATA)/done flow/recovery_select.py,\
  $(RECOVERY_HOLD_FLOOR) $(RECOVERY_TIMER_GUARD) $(RECOVERY_SRAM_EXTRA) $(RECOVERY_ESTIMATE)))

$(POWER)/hold_removed.txt: $(STAMPS)/power_select.sha
	python3 flow/recovery_select.py --data $(POWER_DATA) --floor $(RECOVERY_HOLD_FLOOR) --timer $(RECOVERY_TIMER_GUARD) \
	  --sram-extra $(RECOVERY_SRAM_EXTRA) --estimate $(RECOVERY_ESTIMATE) --out $@ \
	  --endpoints $(POWER)/hold_endpoints.tsv --report $(POWER)/hold_selection.txt

power-select: $(POWER)/hold_removed.txt

# 4. VT SWAP
$(eval $(call stamp,power_vt,$(POWER)/eco1.spef $(ECO)/final.gds flow/recovery_vt.tcl constraints/func.sdc constraints/mvi.sdc,\
  $(RECOVERY_SETUP_MARGIN) $(RECOVERY_SETUP_START)))

$(POWER)/vt.odb: $(STAMPS)/power_vt.sha
	VT_LIBS="$(call recovery_libs,SS)" LAYOUT_DB=$(ECO)/final.odb VT_SDC=constraints/func.sdc VT_SPEF=$(POWER)/eco1.spef \
	  VT_MARGIN_PS=$(RECOVERY_SETUP_MARGIN) VT_START_PS=$(RECOVERY_SETUP_START) HOLD_CELL_PATTERN='hold*' \
	  VT_LIST=$(POWER)/vt_swaps.tsv VT_DB=$@.new $(PNR_EXE) -threads $(THREADS) -exit -no_init flow/recovery_vt.tcl \
	  > $(POWER)/vt.log 2>&1 || (grep -v "STA-1212\|STA-9719\|^read " $(POWER)/vt.log | tail -20; exit 1)
	grep "^VT " $(POWER)/vt.log
	mv $@.new $@

power-vt: $(POWER)/vt.odb

# 5. REMOVAL AND ROUTING
POWER_LAYOUT_INPUTS = $(POWER)/vt.odb $(POWER)/hold_removed.txt flow/recovery_layout.tcl \
  flow/config.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,power_layout,$(POWER_LAYOUT_INPUTS),$(DONT_USE)))

$(POWER)/routed.odb: $(STAMPS)/power_layout.sha
	mkdir -p $(POWER_RESULTS)
	cp $(POWER)/vt.odb $(POWER_RESULTS)/start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(POWER_RESULTS)/start.sdc
	rm -f $(POWER_RESULTS)/5_route.odb
	$(POWER_ORFS) RECOVERY_START_ODB=start.odb RECOVERY_START_SDC=start.sdc \
	  RECOVERY_REMOVE=$(CURDIR)/$(POWER)/hold_removed.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/recovery_layout.tcl RUN_LOG_NAME_STEM=recovery_layout run > $(POWER)/recovery_layout.log 2>&1
	test -s $(POWER_RESULTS)/5_route.odb || (tail -30 $(POWER)/recovery_layout.log; exit 1)
	grep "^RECOVERY" $(POWER)/recovery_layout.log
	cp $(POWER_RESULTS)/5_route.odb $@

# 6. FINAL DATABASE, NETLIST AND GDS
POWER_FINAL_INPUTS = $(POWER)/routed.odb flow/config.mk flow/config_route.mk flow/final_report_rc.tcl
$(eval $(call stamp,power_final,$(POWER_FINAL_INPUTS),$(DONT_USE)))

$(POWER)/final.gds: $(STAMPS)/power_final.sha
	$(POWER_ORFS) do-finish || $(POWER_ORFS) RCX_RULES= do-finish
	$(POWER_ORFS) do-gds
	cp $(POWER_RESULTS)/6_final.odb $(POWER)/final.odb
	cp $(POWER_RESULTS)/6_final.def $(POWER)/final.def
	cp $(POWER_RESULTS)/6_final.v $(POWER)/final.v
	cp $(POWER_RESULTS)/6_final.gds $@

power: $(POWER)/checked

# 7. STOPS
# No cell moved, added or changed beyond the stage's lists, and the
# configuration's except list is the removal list.
POWER_CONFIG = signoff/mvi_power.toml
# Targets of the release from the analysis: hold cells (floor 1,600) and the
# SLVT share (floor 5.4%).
RECOVERY_MAX_HOLD_CELLS = 1100
RECOVERY_MAX_SLVT_PCT = 2.0
POWER_FROZEN = python3 flow/recovery_frozen.py --start $(ECO)/final.def --removed $(POWER)/hold_removed.txt \
  --swaps $(POWER)/vt_swaps.tsv --config $(POWER_CONFIG) \
  --max-hold-cells $(RECOVERY_MAX_HOLD_CELLS) --max-slvt-pct $(RECOVERY_MAX_SLVT_PCT)

# Every slack above its margin, on the extraction of the changed layout, at
# each corner and mode.
POWER_CHECK = $(PNR_EXE) -threads 2 -exit -no_init flow/recovery_check.tcl

$(eval $(call stamp,power_checks,$(POWER)/final.gds $(POWER_DATA)/done $(POWER_CONFIG) flow/recovery_frozen.py \
  flow/recovery_check.tcl flow/extract.tcl,\
  $(RECOVERY_HOLD_FLOOR) $(RECOVERY_TIMER_GUARD) $(RECOVERY_SRAM_EXTRA) $(RECOVERY_CHECK_SETUP) \
  $(RECOVERY_MAX_HOLD_CELLS) $(RECOVERY_MAX_SLVT_PCT) $(RECOVERY_NOISE)))

$(POWER)/checked: $(STAMPS)/power_checks.sha
	rm -f $@
	$(POWER_FROZEN) --final $(POWER)/final.def > $(POWER)/frozen_check.log 2>&1 || (tail -20 $(POWER)/frozen_check.log; exit 1)
	tail -2 $(POWER)/frozen_check.log
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(POWER)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$(POWER)/final.spef $(OPENROAD) flow/extract.tcl > $(POWER)/final_extract.log 2>&1 \
	  || (tail -20 $(POWER)/final_extract.log; exit 1)
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  CHECK_LIBS="$(call recovery_libs,$(corner))" LAYOUT_DB=$(POWER)/final.odb CHECK_SDC=constraints/$(mode).sdc \
	  CHECK_SPEF=$(POWER)/final.spef CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_ENDPOINTS=$(POWER)/hold_endpoints.tsv \
	  CHECK_HOLD_PS=$(call recovery_check_hold,$(corner)) CHECK_SRAM_EXTRA_PS=$(RECOVERY_SRAM_EXTRA) \
	  CHECK_WORST_HOLD_PS=$(call recovery_check_worst_hold,$(corner)) CHECK_NOISE_PS=$(RECOVERY_NOISE) \
	  CHECK_START_WORST=$(POWER_DATA)/$(corner)_$(mode).worst.tsv \
	  CHECK_SETUP_PS=$(RECOVERY_CHECK_SETUP) $(POWER_CHECK) > $(POWER)/check_$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^CHECK\|^FAIL" $(POWER)/check_*.log | head -40; \
	exit $$status
	touch $@

power-checks: $(POWER)/checked

# PICTURE
# The removed hold cells (black) and the Vt swaps (orange) over the layout.
power-picture: $(POWER)/checked
	python3 flow/eco_picture.py --start $(ECO)/final.def --final $(POWER)/final.def --lef $(ECO_LEFS) \
	  --changed --out $(POWER)/power.png

power-layout-image: $(POWER)/checked
	$(POWER_MAKE) layout-image

# HAND-OFF VIEWS AND CHECKS OF THE 1.2 LAYOUT
# The 1.0 rules run on the 1.2 folder, as for the ECO.
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER) -o $(POWER)/final.gds
POWER_VIEWS = views/power/mvi.lef views/power/mvi_SS.lib views/power/mvi_FF.lib

power-handoff: $(POWER)/checked
	if [ $(POWER)/final.gds -nt $(POWER)/handoff/mvi.gds ]; then rm -rf $(POWER)/handoff; fi
	$(POWER_MAKE) handoff

power-handoff-views: power-handoff
	mkdir -p views/power
	$(POWER_MAKE) COMMITTED_VIEWS="$(POWER_VIEWS)" handoff-views

power-check-handoff: $(POWER)/checked
	$(POWER_MAKE) check-handoff

# Nothing at the boundary changes: the 1.2 abstract is 1.1's.
power-check-lef-equal: power-handoff
	cmp $(POWER)/handoff/mvi.lef views/eco/mvi.lef && echo "LEF of 1.2 equals the committed 1.1 LEF"

# The SoC balanced to eco-1's tree: every figure of the clock report at SS
# and FF (insertion, skew, each SRAM's clock pin and offset) within 1 ps.
power-check-clock: $(POWER)/checked
	$(MAKE) --no-print-directory eco-check-clock
	$(POWER_MAKE) check-clock
	python3 flow/clock_compare.py --reference $(ECO)/clock_SS.log $(ECO)/clock_FF.log \
	  --changed $(POWER)/clock_SS.log $(POWER)/clock_FF.log --tolerance 1.0

# The floorplan check reads the synthesized netlist, which is 1.1's.
power-check-final: $(POWER)/checked
	cp $(ECO)/synth.v $(POWER)/synth.v
	$(POWER_MAKE) check-final

# The drop at an 80 um feed pitch, beside sign-off's 40 um.
power-check-ir80: $(POWER)/checked
	$(POWER_MAKE) RESULTS=$(POWER_RESULTS) IR_FEED_PITCH=80 IR_POWER=build/signoff/mvi_power/power/instances.tsv ir-flow

# The recovery starts from eco-1 as make rebuilds it, which must be the
# signed-off one byte for byte.
check-eco1-database: $(ECO)/final.gds
	sha256sum --check eco/eco-1.sha256

# CHECKS ON BAD INPUTS
# The frozen stop must fail on a copy of the final DEF with one cell moved.
test-power-frozen: $(POWER)/checked
	mkdir -p $(TESTS)/power_frozen
	sed -E 's/^(    - _100559_ .* PLACED \( )([0-9]+)/\1\20/' $(POWER)/final.def > $(TESTS)/power_frozen/final.def
	! cmp -s $(POWER)/final.def $(TESTS)/power_frozen/final.def
	! $(POWER_FROZEN) --final $(TESTS)/power_frozen/final.def > $(TESTS)/power_frozen/check.log 2>&1
	grep "^FAIL cell _100559_ moved" $(TESTS)/power_frozen/check.log
	grep -c "^FAIL" $(TESTS)/power_frozen/check.log | grep -qx 1

# The slack stop must fail on eco-1 with the hold cells that the selection
# keeps taken out too.
test-power-check: $(POWER)/checked
	mkdir -p $(TESTS)/power_check
	LAYOUT_DB=$(ECO)/final.odb FAULTY_DB=$(TESTS)/power_check/bad.odb REMOVED_LIST=$(POWER)/hold_removed.txt \
	  $(PNR_EXE) -exit -no_init tests/cases/recovery_bad_hold.tcl > $(TESTS)/power_check/bad.log 2>&1
	grep "^removed [1-9][0-9]* kept hold cells" $(TESTS)/power_check/bad.log
	! CHECK_LIBS="$(call recovery_libs,FF)" LAYOUT_DB=$(TESTS)/power_check/bad.odb CHECK_SDC=constraints/func.sdc \
	  CHECK_SPEF=$(POWER)/eco1.spef CHECK_CORNER=FF CHECK_MODE=func CHECK_ENDPOINTS=$(POWER)/hold_endpoints.tsv \
	  CHECK_HOLD_PS=$(call recovery_check_hold,FF) CHECK_SRAM_EXTRA_PS=$(RECOVERY_SRAM_EXTRA) \
	  CHECK_WORST_HOLD_PS=$(call recovery_check_worst_hold,FF) CHECK_NOISE_PS=$(RECOVERY_NOISE) \
	  CHECK_START_WORST=$(POWER_DATA)/FF_func.worst.tsv CHECK_SETUP_PS=$(RECOVERY_CHECK_SETUP) \
	  $(POWER_CHECK) > $(TESTS)/power_check/check.log 2>&1
	grep -c "^FAIL FF func: hold slack" $(TESTS)/power_check/check.log
	grep -m3 "^FAIL FF func: hold slack" $(TESTS)/power_check/check.log

# The clock comparison must fail on a copy of the 1.2 report whose earliest
# core_clk register comes 2.2 ps later at SS.
test-power-clock-compare: power-check-clock
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"^(SS core_clk: \d+ registers, insertion )([0-9.]+)", \
	  lambda m: m[1] + f"{float(m[2]) + 2.2:.1f}", text, count=1, flags=re.M), end="")' \
	  $(POWER)/clock_SS.log > $(TESTS)/clock_SS_damaged.log
	! python3 flow/clock_compare.py --reference $(ECO)/clock_SS.log $(ECO)/clock_FF.log \
	  --changed $(TESTS)/clock_SS_damaged.log $(POWER)/clock_FF.log --tolerance 1.0 > $(TESTS)/clock_compare_damaged.log
	grep "^FAIL SS core_clk min insertion" $(TESTS)/clock_compare_damaged.log

# The 1.1 ECO stage's stop on a moved frozen cell must fire on edits that
# move one after each detailed routing round (tests/cases/eco_moved_frozen.tcl).
# It runs the whole ECO stage again in a folder of its own. The stage holds
# its frozen cells FIRM, and its restore step then stops on the database's
# refusal to move a FIRM cell (ODB-0359) before its own message: either
# stops the stage before it writes a database.
ECO_MOVED = $(TESTS)/eco_moved
test-eco-moved-stop: $(ECO)/final.gds
	rm -rf $(ECO_MOVED) && mkdir -p $(ECO_MOVED)/orfs/results/asap7/mvi/eco
	cat $(ECO)/edits.tcl tests/cases/eco_moved_frozen.tcl > $(ECO_MOVED)/edits.tcl
	cp $(ECO_RESULTS)/frozen.odb $(ECO_RESULTS)/frozen.sdc $(ECO_MOVED)/orfs/results/asap7/mvi/eco/
	! $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO_MOVED)/orfs ECO_START_ODB=frozen.odb ECO_START_SDC=frozen.sdc \
	  ECO_EDITS=$(CURDIR)/$(ECO_MOVED)/edits.tcl RUN_SCRIPT=$(CURDIR)/flow/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout run \
	  > $(ECO_MOVED)/eco_layout.log 2>&1
	grep "^ECO test: _100559_ moved" $(ECO_MOVED)/eco_layout.log
	grep "ERROR ODB-0359.*_100559_\|ECO: 1 frozen cells moved in routing" $(ECO_MOVED)/eco_layout.log
	test ! -e $(ECO_MOVED)/orfs/results/asap7/mvi/eco/5_route.odb

endif
