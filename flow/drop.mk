# RELEASE 2.1: THE 1.1 GHZ GRADE'S DROP
# An ECO on the closed 2.0 layout: the listed cells, which draw most at the
# row ends beside the macro columns, move along their rows toward the nearest
# rail stacks (run record "Drop at the 1.1 GHz grade, release 2.1"). Every
# other cell and every other net stay as they were.
ifeq ($(BUILD),build/mvi)

DROP = $(FAST)/drop
DROP_RESULTS = $(DROP)/orfs/results/asap7/mvi/drop
DROP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_fast.mk WORK_HOME=$(CURDIR)/$(DROP)/orfs FLOW_VARIANT=drop \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(DROP) MVI_FUNC_SDC=$(FAST_SDC) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
DROP_MAKE = $(MAKE) --no-print-directory BUILD=$(DROP) FUNC_SDC=$(FAST_SDC) -o $(DROP)/final.gds

# The clock trunk buffer at the west end of its row beside the coarse bank
# column, 4 um from the nearest VDD stack: 12.89 mV on VDD (2.05%) and
# 12.20 mV on VSS in sign-off's drop of the 2.0 layout.
DROP_CELLS = clkbuf_leaf_4_clock_trunk18004

# The buffer moves east by whole sites until its centre lies within this
# distance of the stack. The router keeps the old wires and reaches the moved
# output pin with an M2 stub, which delays the SRAM clock pins behind the
# buffer by about 1.8 ps a micron (2.1 ps for 1.19 um), so the move is 0.59
# um: enough to take the buffer's node under the SRAM pins' drop.
DROP_STACK_DISTANCE = 3.5

.PHONY: fast-drop drop-trials drop-compare-ir80 drop-check-ir drop-check-ir80 test-drop-frozen test-drop-check test-drop-clock test-drop-ir

# 1. MOVES AND ROUTING
DROP_LAYOUT_INPUTS = $(CLOSE)/checked $(CLOSE)/final.gds flow/drop_layout.tcl \
  flow/config.mk flow/config_fast.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,drop_layout,$(DROP_LAYOUT_INPUTS),$(DONT_USE) $(DROP_CELLS) $(DROP_STACK_DISTANCE)))

$(DROP)/routed.odb: $(STAMPS)/drop_layout.sha
	mkdir -p $(DROP_RESULTS)
	cp $(CLOSE)/final.odb $(DROP_RESULTS)/start.odb
	cp $(CLOSE_RESULTS)/6_final.sdc $(DROP_RESULTS)/start.sdc
	rm -f $(DROP_RESULTS)/5_route.odb
	$(DROP_ORFS) DROP_START_ODB=start.odb DROP_START_SDC=start.sdc DROP_CELLS="$(DROP_CELLS)" DROP_STACK_DISTANCE=$(DROP_STACK_DISTANCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/drop_layout.tcl RUN_LOG_NAME_STEM=drop_layout run > $(DROP)/layout.log 2>&1
	test -s $(DROP_RESULTS)/5_route.odb || (tail -30 $(DROP)/layout.log; exit 1)
	grep "^DROP" $(DROP)/layout.log
	cp $(DROP)/orfs/reports/asap7/mvi/drop/drop_moves.tsv $(DROP)/moves.tsv
	cp $(DROP)/orfs/reports/asap7/mvi/drop/drop_nets.txt $(DROP)/nets.txt
	cp $(DROP_RESULTS)/5_route.odb $@

# 2. FINAL DATABASE, NETLIST AND GDS
$(eval $(call stamp,drop_final,$(DROP)/routed.odb flow/config.mk flow/config_fast.mk flow/config_route.mk \
  flow/final_report_rc.tcl,$(DONT_USE)))

$(DROP)/final.gds: $(STAMPS)/drop_final.sha
	$(DROP_ORFS) do-finish || $(DROP_ORFS) RCX_RULES= do-finish
	$(DROP_ORFS) do-gds
	cp $(DROP_RESULTS)/6_final.odb $(DROP)/final.odb
	cp $(DROP_RESULTS)/6_final.def $(DROP)/final.def
	cp $(DROP_RESULTS)/6_final.v $(DROP)/final.v
	cp $(DROP_RESULTS)/6_final.gds $@

# 3. STOPS
# No cell moved, added, removed or changed beyond the moves, the 2.0 targets
# on hold cells and SLVT, every slack above the closure's margins on the
# extraction of the ECO layout, and the clock report within its limits and
# window and within DROP_CLOCK_TOLERANCE of 2.0's, to which the SoC is
# balanced. The drop itself needs sign-off's power over the workload, so
# its stop (drop-check-ir) follows sign-off.
DROP_CLOCK_TOLERANCE = 2.0
DROP_FROZEN = python3 flow/recovery_frozen.py --start $(CLOSE)/final.def --removed $(DROP)/none.txt \
  --swaps $(DROP)/no_swaps.tsv --max-hold-cells $(CLOSE_MAX_HOLD_CELLS) --max-slvt-pct $(CLOSE_MAX_SLVT_PCT)

$(eval $(call stamp,drop_checks,$(DROP)/final.gds $(CLOSE)/checked flow/recovery_frozen.py flow/recovery_check.tcl \
  flow/extract.tcl flow/clock_report.tcl flow/clock_compare.py,\
  $(CLOSE_HOLD_FLOOR) $(CLOSE_TIMER_GUARD) $(CLOSE_SRAM_EXTRA) $(CLOSE_CHECK_SETUP) \
  $(CLOSE_MAX_HOLD_CELLS) $(CLOSE_MAX_SLVT_PCT) $(CLOSE_NOISE) $(DROP_CLOCK_TOLERANCE)))

$(DROP)/checked: $(STAMPS)/drop_checks.sha
	rm -f $@
	: > $(DROP)/none.txt
	printf 'cell\tfrom\tto\n' > $(DROP)/no_swaps.tsv
	tail -n +2 $(DROP)/moves.tsv | cut -f1 > $(DROP)/moved.txt
	$(DROP_FROZEN) --moved $(DROP)/moved.txt --final $(DROP)/final.def > $(DROP)/frozen_check.log 2>&1 \
	  || (tail -20 $(DROP)/frozen_check.log; exit 1)
	tail -3 $(DROP)/frozen_check.log
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(DROP)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$(DROP)/final.spef $(OPENROAD) flow/extract.tcl > $(DROP)/final_extract.log 2>&1 \
	  || (tail -20 $(DROP)/final_extract.log; exit 1)
	printf 'endpoint\thold_slack_ps\n' > $(DROP)/no_exemptions.tsv
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  $(call close_check_env,$(corner),$(mode)) CHECK_START_WORST=$(DROP)/no_exemptions.tsv \
	  LAYOUT_DB=$(DROP)/final.odb CHECK_SPEF=$(DROP)/final.spef \
	  $(CLOSE_CHECK) > $(DROP)/check_$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^CHECK\|^FAIL" $(DROP)/check_*.log | head -40; \
	exit $$status
	$(MAKE) --no-print-directory fast-check-clock
	$(DROP_MAKE) check-clock
	python3 flow/clock_compare.py --reference $(CLOSE)/clock_SS.log $(CLOSE)/clock_FF.log \
	  --changed $(DROP)/clock_SS.log $(DROP)/clock_FF.log --tolerance $(DROP_CLOCK_TOLERANCE)
	touch $@

fast-drop: $(DROP)/checked

# DROP
# OpenROAD's analysis, which sign-off runs, on the ECO layout read as DEF,
# with the power over the workload from sign-off's run of the 2.1
# configuration; the router's own analysis read up to 5 mV less at the SRAM
# supply pins (tools/README.rst). At the SoC's 40 um feed pitch the drop must
# stay within the block's share of 2% on both rails; the 80 um figure is
# reported.
DROP_POWER ?= build/signoff/mvi_fast_eco/power/instances.tsv
DROP_IR = $(DROP_MAKE) RESULTS=$(DROP_RESULTS) IR_EXE=openroad IR_DB=$(DROP)/final_or.odb \
  IR_LIMITS=signoff/mvi_fast.limits.toml IR_POWER=$(DROP_POWER)
DB_LEFS = $(HANDOFF_LEFS)

$(DROP)/final_or.odb: $(DROP)/checked
	DB_LEFS="$(DB_LEFS)" LAYOUT_DEF=$(DROP)/final.def LAYOUT_DB=$@.new \
	  openroad -exit -no_init flow/def_to_db.tcl > $(DROP)/final_or.log 2>&1 || (tail -20 $(DROP)/final_or.log; exit 1)
	mv $@.new $@

drop-check-ir: $(DROP)/final_or.odb
	$(DROP_IR) IR_FEED_PITCH=40 IR_MAX_PCT=2.0 ir-flow

drop-check-ir80: $(DROP)/final_or.odb
	$(DROP_IR) IR_FEED_PITCH=80 ir-flow

# CANDIDATES
# The router's drop analysis at 40 um with the buffer at each west edge below,
# on copies of the closed 2.0 layout: 2.0's place, the ECO's, and the two
# places that put the buffer's centre 2.9 um from the VDD stack and on it.
DROP_TRIAL_XMIN = 192.186 192.780 193.374 196.128

drop-trials: $(DROP)/checked
	$(foreach x,$(DROP_TRIAL_XMIN),\
	  mkdir -p $(DROP)/trials && LAYOUT_DB=$(CLOSE)/final.odb TRIAL_DB=$(DROP)/trials/x$(x).odb \
	    TRIAL_MOVES="$(firstword $(DROP_CELLS)) $(x)" $(PNR_EXE) -exit -no_init flow/drop_trial.tcl \
	    > $(DROP)/trials/x$(x).log 2>&1 || (tail -5 $(DROP)/trials/x$(x).log; exit 1); \
	  $(CLOSE_MAKE) RESULTS=$(CLOSE_RESULTS) IR_DB=$(DROP)/trials/x$(x).odb IR_LIMITS=signoff/mvi_fast.limits.toml \
	    IR_POWER=$(DROP_POWER) IR_DIR=$(DROP)/trials/ir_x$(x) IR_FEED_PITCH=40 ir-flow \
	    | sed "s/^IR /IR x $(x): /" || exit 1;)

# The 2.0 layout at the 80 um pitch in OpenROAD, beside 2.1's figure.
drop-compare-ir80: $(CLOSE)/final_or.odb
	$(CLOSE_MAKE) RESULTS=$(CLOSE_RESULTS) IR_EXE=openroad IR_DB=$(CLOSE)/final_or.odb \
	  IR_LIMITS=signoff/mvi_fast.limits.toml IR_POWER=$(DROP_POWER) IR_DIR=$(CLOSE)/ir_openroad/pitch80 \
	  IR_FEED_PITCH=80 ir-flow

# CHECKS ON BAD INPUTS
# The frozen stop must fail where a moved cell is not on the list.
test-drop-frozen: $(DROP)/checked
	mkdir -p $(TESTS)/drop_frozen
	: > $(TESTS)/drop_frozen/no_moves.txt
	! $(DROP_FROZEN) --moved $(TESTS)/drop_frozen/no_moves.txt --final $(DROP)/final.def \
	  > $(TESTS)/drop_frozen/unlisted.log 2>&1
	grep "^FAIL cell $(firstword $(DROP_CELLS)) moved from" $(TESTS)/drop_frozen/unlisted.log

# The slack stop must fail on the ECO layout with the hold cells that the
# closure kept taken out.
test-drop-check: $(DROP)/checked
	mkdir -p $(TESTS)/drop_check
	LAYOUT_DB=$(DROP)/final.odb FAULTY_DB=$(TESTS)/drop_check/bad.odb REMOVED_LIST=$(CLOSE)/hold_removed.txt \
	  $(PNR_EXE) -exit -no_init tests/cases/recovery_bad_hold.tcl > $(TESTS)/drop_check/bad.log 2>&1
	grep "^removed [1-9][0-9]* kept hold cells" $(TESTS)/drop_check/bad.log
	! $(call close_check_env,FF,func) CHECK_START_WORST=$(DROP)/no_exemptions.tsv \
	  LAYOUT_DB=$(TESTS)/drop_check/bad.odb CHECK_SPEF=$(DROP)/final.spef \
	  $(CLOSE_CHECK) > $(TESTS)/drop_check/check.log 2>&1
	grep -c "^FAIL FF func: hold slack" $(TESTS)/drop_check/check.log

# The clock stop must fail on a copy of the SS report whose latest register
# arrives 5 ps later than the ECO layout gives it.
test-drop-clock: $(DROP)/checked
	mkdir -p $(TESTS)/drop_clock
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"^(SS core_clk: \d+ registers, insertion [0-9.]+ to )([0-9.]+)", \
	  lambda m: m[1] + f"{float(m[2]) + 5.0:.1f}", text, count=1, flags=re.M), end="")' \
	  $(DROP)/clock_SS.log > $(TESTS)/drop_clock/clock_SS.log
	! python3 flow/clock_compare.py --reference $(CLOSE)/clock_SS.log $(CLOSE)/clock_FF.log \
	  --changed $(TESTS)/drop_clock/clock_SS.log $(DROP)/clock_FF.log --tolerance $(DROP_CLOCK_TOLERANCE) \
	  > $(TESTS)/drop_clock/compare.log
	grep "^FAIL SS core_clk max insertion" $(TESTS)/drop_clock/compare.log

# The drop stop must fail on the 2.0 layout, whose clock trunk buffer drops
# 2.05% of VDD.
$(CLOSE)/final_or.odb: $(CLOSE)/checked
	DB_LEFS="$(DB_LEFS)" LAYOUT_DEF=$(CLOSE)/final.def LAYOUT_DB=$@.new \
	  openroad -exit -no_init flow/def_to_db.tcl > $(CLOSE)/final_or.log 2>&1 || (tail -20 $(CLOSE)/final_or.log; exit 1)
	mv $@.new $@

test-drop-ir: $(CLOSE)/final_or.odb
	mkdir -p $(TESTS)/drop_ir
	! $(CLOSE_MAKE) RESULTS=$(CLOSE_RESULTS) IR_EXE=openroad IR_DB=$(CLOSE)/final_or.odb \
	  IR_LIMITS=signoff/mvi_fast.limits.toml IR_POWER=$(DROP_POWER) IR_DIR=$(TESTS)/drop_ir/ir \
	  IR_FEED_PITCH=40 IR_MAX_PCT=2.0 ir-flow > $(TESTS)/drop_ir/run.log 2>&1
	grep "FLW-0045.*drop over the block's share of 2.0% of the supply: VDD 2.05%" $(TESTS)/drop_ir/run.log

# HAND-OFF VIEWS AND CHECKS OF THE 2.1 LAYOUT
# The 1.0 rules run on the ECO layout with the grade's constraints.
DROP_VIEWS = views/drop/mvi.lef views/drop/mvi_SS.lib views/drop/mvi_FF.lib

.PHONY: drop-handoff drop-handoff-views drop-check-handoff drop-check-lef-equal drop-check-clock drop-check-final \
  check-drop-scan drop-picture drop-layout-image

drop-handoff: $(DROP)/checked
	if [ $(DROP)/final.gds -nt $(DROP)/handoff/mvi.gds ]; then rm -rf $(DROP)/handoff; fi
	$(DROP_MAKE) handoff

drop-handoff-views: drop-handoff
	mkdir -p views/drop
	$(DROP_MAKE) COMMITTED_VIEWS="$(DROP_VIEWS)" handoff-views

drop-check-handoff: $(DROP)/checked
	$(DROP_MAKE) check-handoff

# The SoC's view does not change: the 2.1 abstract is 1.1's.
drop-check-lef-equal: drop-handoff
	cmp $(DROP)/handoff/mvi.lef views/eco/mvi.lef && echo "LEF of 2.1 equals the committed 1.1 LEF"

# The clock report against its limits and against 2.0's, as in the stage's
# stop.
drop-check-clock: $(DROP)/checked
	$(MAKE) --no-print-directory fast-check-clock
	$(DROP_MAKE) check-clock
	python3 flow/clock_compare.py --reference $(CLOSE)/clock_SS.log $(CLOSE)/clock_FF.log \
	  --changed $(DROP)/clock_SS.log $(DROP)/clock_FF.log --tolerance $(DROP_CLOCK_TOLERANCE)

# The floorplan check reads the synthesized netlist of the grade.
drop-check-final: $(DROP)/checked
	cp $(FAST)/synth.v $(DROP)/synth.v
	$(DROP_MAKE) check-final

# The chains of the 2.1 layout.
check-drop-scan: $(DROP)/checked
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(DROP)/final.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(DROP)/final.v SCAN_BUILD=$(CURDIR)/$(TESTS)/drop_scan_shift tests/scan_shift/run.sh

# PICTURES
# The moved cells over the 2.0 layout, and the routed layout.
drop-picture: $(DROP)/checked
	python3 flow/eco_picture.py --start $(CLOSE)/final.def --final $(DROP)/final.def --lef $(ECO_LEFS) \
	  --changed --out $(DROP)/drop.png

drop-layout-image: $(DROP)/checked
	$(DROP_MAKE) layout-image

endif
