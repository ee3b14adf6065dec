# RELEASE 2.2: reg_rdata IN A CONFIGURATION RESET, AND THE SRAM CHECK DERATE
# An ECO on the 2.1 layout (drop-1). The copy of the sources gets one more
# patch: reg_rdata loads only outside the configuration reset. The layout
# gets the same change as one gate at the read enable's driver, and is timed
# from here on with the SRAMs' setup and hold checks derated by 10%
# (constraints/sram_checks.sdc). Every other cell and net stays as it was.
ifeq ($(BUILD),build/mvi)

RDATA = $(FAST)/rdata
RDATA_SRC = $(RDATA)/src
RDATA_PATCHES = eco/reg_rdata.patch eco/reg_rdata_test.patch
RDATA_RTL = $(addprefix $(RDATA_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RDATA_SDC = constraints/func_fast_sram.sdc
rdata_sdc = $(if $(filter func,$(1)),$(RDATA_SDC),constraints/$(1)_sram.sdc)
RDATA_RESULTS = $(RDATA)/orfs/results/asap7/mvi/rdata
RDATA_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config_fast.mk WORK_HOME=$(CURDIR)/$(RDATA)/orfs FLOW_VARIANT=rdata \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(RDATA) MVI_FUNC_SDC=$(RDATA_SDC) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
RDATA_MAKE = $(MAKE) --no-print-directory BUILD=$(RDATA) FUNC_SDC=$(RDATA_SDC) SHIFT_SDC=constraints/shift_sram.sdc \
  -o $(RDATA)/final.gds

.PHONY: rdata-sources rdata-synth fast-rdata rdata-check-units test-rdata-bench rdata-check-ir rdata-check-ir80 \
  test-rdata-frozen test-rdata-check test-rdata-clock

# 1. SOURCES
# The 1.1 copy's patches and the two of 2.2: the RTL change and the interface
# unit bench's read held through a configuration reset.
$(eval $(call stamp,rdata_sources,$(ECO_PATCHES) $(RDATA_PATCHES) $(ECO_SOURCES)))

$(RDATA_SRC)/patched: $(STAMPS)/rdata_sources.sha
	rm -rf $(RDATA_SRC)
	mkdir -p $(RDATA_SRC)
	cp -r rtl tb tests model tools design.json $(RDATA_SRC)/
	for patch in $(ECO_PATCHES) $(RDATA_PATCHES); do \
	  patch -d $(RDATA_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

rdata-sources: $(RDATA_SRC)/patched

# The synthesis rule of the frozen design with 2.0's constraints, on the 2.2
# copy: sign-off proves the ECO layout equal to this netlist.
rdata-synth: $(RDATA_SRC)/patched
	$(MAKE) --no-print-directory BUILD=$(RDATA) RTL_FILES="$(RDATA_RTL)" FUNC_SDC=$(FAST_SDC) $(RDATA)/synth.v

$(RDATA)/synth.v: rdata-synth

# The unit benches on the 2.2 copy; the interface bench holds a read through
# a configuration reset.
rdata-check-units: $(RDATA_SRC)/patched
	UNIT_BUILD=$(CURDIR)/$(TESTS)/rdata_units $(RDATA_SRC)/tests/units/run.sh
	$(RDATA_SRC)/tests/units/run_render.sh $(CURDIR)/$(TESTS)/rdata_units/render
	$(MAKE) -j1 --no-print-directory -C $(RDATA_SRC) -f tests/units/estfront.mk UNIT_BUILD=$(CURDIR)/$(TESTS)/rdata_units units-estfront
	$(MAKE) -j1 --no-print-directory -C $(RDATA_SRC) -f tests/units/estcore.mk UNIT_BUILD=$(CURDIR)/$(TESTS)/rdata_units units-estcore

rdata-check-interface: $(RDATA_SRC)/patched
	UNIT_BUILD=$(CURDIR)/$(TESTS)/rdata_units $(RDATA_SRC)/tests/units/run.sh interface

rdata-check-reset-x: $(RDATA_SRC)/patched
	BUILD_DIR=$(CURDIR)/$(TESTS)/rdata $(RDATA_SRC)/tests/reset_x/run.sh

# The new test must fail on the 1.1 sources (2.1's function): the same copy
# with the bench patch alone shows reg_rdata changing without reg_ack.
RDATA_BAD = $(TESTS)/rdata_bad
test-rdata-bench: $(RDATA_SRC)/patched
	rm -rf $(RDATA_BAD) && mkdir -p $(RDATA_BAD)/src
	cp -r rtl tb tests model tools design.json $(RDATA_BAD)/src/
	for patch in $(ECO_PATCHES) eco/reg_rdata_test.patch; do \
	  patch -d $(RDATA_BAD)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	! UNIT_BUILD=$(CURDIR)/$(RDATA_BAD)/units $(RDATA_BAD)/src/tests/units/run.sh interface > $(RDATA_BAD)/run.log 2>&1
	grep "^FAIL reg_rdata 00000031 without reg_ack at cfg_clk edge 3 after cfg_rst_n fell" $(RDATA_BAD)/units/interface/run.log

# 2. THE GATE AND ITS ROUTING
# The driver of the inverted read enable in the 2.1 layout, an OR3 of
# reg_write, busy and the inverted request, which sign-off's netlist
# comparison and the stage's own checks identify before the edit.
RDATA_ENABLE_DRIVER = _108559_
RDATA_GATE_MASTER = OR2x2_ASAP7_75t_R
RDATA_GATE_NAME = rdata_reset_gate
RDATA_RAW_NET = rdata_read_enable_raw_n

RDATA_LAYOUT_INPUTS = $(DROP)/checked $(DROP)/final.gds flow/rdata_layout.tcl \
  flow/config.mk flow/config_fast.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,rdata_layout,$(RDATA_LAYOUT_INPUTS),$(DONT_USE) $(RDATA_ENABLE_DRIVER) $(RDATA_GATE_MASTER) \
  $(RDATA_GATE_NAME) $(RDATA_RAW_NET)))

$(RDATA)/routed.odb: $(STAMPS)/rdata_layout.sha
	mkdir -p $(RDATA_RESULTS)
	cp $(DROP)/final.odb $(RDATA_RESULTS)/start.odb
	cp $(DROP_RESULTS)/6_final.sdc $(RDATA_RESULTS)/start.sdc
	rm -f $(RDATA_RESULTS)/5_route.odb
	$(RDATA_ORFS) RDATA_START_ODB=start.odb RDATA_START_SDC=start.sdc RDATA_ENABLE_DRIVER=$(RDATA_ENABLE_DRIVER) \
	  RDATA_GATE_MASTER=$(RDATA_GATE_MASTER) RDATA_GATE_NAME=$(RDATA_GATE_NAME) RDATA_RAW_NET=$(RDATA_RAW_NET) \
	  RUN_SCRIPT=$(CURDIR)/flow/rdata_layout.tcl RUN_LOG_NAME_STEM=rdata_layout run > $(RDATA)/layout.log 2>&1
	test -s $(RDATA_RESULTS)/5_route.odb || (tail -30 $(RDATA)/layout.log; exit 1)
	grep "^RDATA" $(RDATA)/layout.log
	cp $(RDATA)/orfs/reports/asap7/mvi/rdata/rdata_added.txt $(RDATA)/added.txt
	cp $(RDATA)/orfs/reports/asap7/mvi/rdata/rdata_nets.txt $(RDATA)/nets.txt
	cp $(RDATA_RESULTS)/5_route.odb $@

# 3. FINAL DATABASE, NETLIST AND GDS
$(eval $(call stamp,rdata_final,$(RDATA)/routed.odb flow/config.mk flow/config_fast.mk flow/config_route.mk \
  flow/final_report_rc.tcl,$(DONT_USE)))

$(RDATA)/final.gds: $(STAMPS)/rdata_final.sha
	$(RDATA_ORFS) do-finish || $(RDATA_ORFS) RCX_RULES= do-finish
	$(RDATA_ORFS) do-gds
	cp $(RDATA_RESULTS)/6_final.odb $(RDATA)/final.odb
	cp $(RDATA_RESULTS)/6_final.def $(RDATA)/final.def
	cp $(RDATA_RESULTS)/6_final.v $(RDATA)/final.v
	cp $(RDATA_RESULTS)/6_final.gds $@

# 4. STOPS
# No cell moved, removed or changed, only the listed cells added, the 2.0
# targets on hold cells and SLVT, every slack above the closure's margins on
# the extraction of the ECO layout with the SRAM check derate in the
# constraints (so the stops add nothing of their own for the SRAMs' view),
# and the clock report within its limits and within RDATA_CLOCK_TOLERANCE
# of 2.1's. The drop needs sign-off's power over the workload, so its stop
# (rdata-check-ir) follows sign-off.
RDATA_CLOCK_TOLERANCE = 2.0
RDATA_SRAM_EXTRA = 0.0
RDATA_FROZEN = python3 flow/recovery_frozen.py --start $(DROP)/final.def --removed $(RDATA)/none.txt \
  --swaps $(RDATA)/no_swaps.tsv --max-hold-cells $(CLOSE_MAX_HOLD_CELLS) --max-slvt-pct $(CLOSE_MAX_SLVT_PCT)
rdata_check_env = $(call close_check_env,$(1),$(2)) CHECK_SDC=$(call rdata_sdc,$(2)) CHECK_SRAM_EXTRA_PS=$(RDATA_SRAM_EXTRA) \
  CHECK_START_WORST=$(RDATA)/no_exemptions.tsv

$(eval $(call stamp,rdata_checks,$(RDATA)/final.gds $(DROP)/checked flow/recovery_frozen.py flow/recovery_check.tcl \
  flow/extract.tcl flow/clock_report.tcl flow/clock_compare.py constraints/sram_checks.sdc $(RDATA_SDC) \
  constraints/shift_sram.sdc,\
  $(CLOSE_HOLD_FLOOR) $(CLOSE_TIMER_GUARD) $(RDATA_SRAM_EXTRA) $(CLOSE_CHECK_SETUP) \
  $(CLOSE_MAX_HOLD_CELLS) $(CLOSE_MAX_SLVT_PCT) $(CLOSE_NOISE) $(RDATA_CLOCK_TOLERANCE)))

$(RDATA)/checked: $(STAMPS)/rdata_checks.sha
	rm -f $@
	: > $(RDATA)/none.txt
	printf 'cell\tfrom\tto\n' > $(RDATA)/no_swaps.tsv
	$(RDATA_FROZEN) --added $(RDATA)/added.txt --final $(RDATA)/final.def > $(RDATA)/frozen_check.log 2>&1 \
	  || (tail -20 $(RDATA)/frozen_check.log; exit 1)
	tail -3 $(RDATA)/frozen_check.log
	EXTRACT_LEFS="$(HANDOFF_LEFS)" LAYOUT_DEF=$(RDATA)/final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$(RDATA)/final.spef $(OPENROAD) flow/extract.tcl > $(RDATA)/final_extract.log 2>&1 \
	  || (tail -20 $(RDATA)/final_extract.log; exit 1)
	printf 'endpoint\thold_slack_ps\n' > $(RDATA)/no_exemptions.tsv
	status=0; pids=""; \
	$(foreach corner,$(POWER_CORNERS),$(foreach mode,$(POWER_MODES),\
	  $(call rdata_check_env,$(corner),$(mode)) \
	  LAYOUT_DB=$(RDATA)/final.odb CHECK_SPEF=$(RDATA)/final.spef \
	  $(CLOSE_CHECK) > $(RDATA)/check_$(corner)_$(mode).log 2>&1 & \
	  pids="$$pids $$!"; )) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^CHECK\|^FAIL" $(RDATA)/check_*.log | head -40; \
	exit $$status
	$(MAKE) --no-print-directory drop-check-clock
	$(RDATA_MAKE) check-clock
	python3 flow/clock_compare.py --reference $(DROP)/clock_SS.log $(DROP)/clock_FF.log \
	  --changed $(RDATA)/clock_SS.log $(RDATA)/clock_FF.log --tolerance $(RDATA_CLOCK_TOLERANCE)
	touch $@

fast-rdata: $(RDATA)/checked

# The ECO starts from the 2.1 layout as make rebuilds it, which must be the
# signed-off one byte for byte.
check-drop1-database: $(DROP)/checked
	sha256sum --check eco/drop-1.sha256

# DROP
# OpenROAD's analysis on the ECO layout read as DEF, with the power over the
# workload from sign-off's run of the 2.2 configuration, as for 2.1.
RDATA_POWER ?= build/signoff/mvi_rdata/power/instances.tsv
RDATA_IR = $(RDATA_MAKE) RESULTS=$(RDATA_RESULTS) IR_EXE=openroad IR_DB=$(RDATA)/final_or.odb \
  IR_LIMITS=signoff/mvi_fast.limits.toml IR_POWER=$(RDATA_POWER)

$(RDATA)/final_or.odb: $(RDATA)/checked
	DB_LEFS="$(DB_LEFS)" LAYOUT_DEF=$(RDATA)/final.def LAYOUT_DB=$@.new \
	  openroad -exit -no_init flow/def_to_db.tcl > $(RDATA)/final_or.log 2>&1 || (tail -20 $(RDATA)/final_or.log; exit 1)
	mv $@.new $@

rdata-check-ir: $(RDATA)/final_or.odb
	$(RDATA_IR) IR_FEED_PITCH=40 IR_MAX_PCT=2.0 ir-flow

rdata-check-ir80: $(RDATA)/final_or.odb
	$(RDATA_IR) IR_FEED_PITCH=80 ir-flow

# CHECKS ON BAD INPUTS
# The frozen stop must fail where the added gate is not on the list.
test-rdata-frozen: $(RDATA)/checked
	mkdir -p $(TESTS)/rdata_frozen
	: > $(TESTS)/rdata_frozen/no_added.txt
	! $(RDATA_FROZEN) --added $(TESTS)/rdata_frozen/no_added.txt --final $(RDATA)/final.def \
	  > $(TESTS)/rdata_frozen/unlisted.log 2>&1
	grep "^FAIL .*$(RDATA_GATE_NAME)" $(TESTS)/rdata_frozen/unlisted.log

# HAND-OFF VIEWS AND CHECKS OF THE 2.2 LAYOUT
# The 1.0 rules run on the ECO layout with the 2.2 constraints.
RDATA_VIEWS = views/rdata/mvi.lef views/rdata/mvi_SS.lib views/rdata/mvi_FF.lib

.PHONY: check-drop1-database rdata-handoff rdata-handoff-views rdata-check-handoff rdata-check-lef-equal \
  rdata-check-clock rdata-check-final check-rdata-scan rdata-picture rdata-layout-image

rdata-handoff: $(RDATA)/checked
	if [ $(RDATA)/final.gds -nt $(RDATA)/handoff/mvi.gds ]; then rm -rf $(RDATA)/handoff; fi
	$(RDATA_MAKE) handoff

rdata-handoff-views: rdata-handoff
	mkdir -p views/rdata
	$(RDATA_MAKE) COMMITTED_VIEWS="$(RDATA_VIEWS)" handoff-views

rdata-check-handoff: $(RDATA)/checked
	$(RDATA_MAKE) check-handoff

# The SoC's view does not change: the 2.2 abstract is 1.1's.
rdata-check-lef-equal: rdata-handoff
	cmp $(RDATA)/handoff/mvi.lef views/eco/mvi.lef && echo "LEF of 2.2 equals the committed 1.1 LEF"

# The clock report against its limits and against 2.1's, as in the stage's
# stop.
rdata-check-clock: $(RDATA)/checked
	$(MAKE) --no-print-directory drop-check-clock
	$(RDATA_MAKE) check-clock
	python3 flow/clock_compare.py --reference $(DROP)/clock_SS.log $(DROP)/clock_FF.log \
	  --changed $(RDATA)/clock_SS.log $(RDATA)/clock_FF.log --tolerance $(RDATA_CLOCK_TOLERANCE)

# The floorplan check reads the 2.2 synthesis, which stands in the stage's
# folder.
rdata-check-final: $(RDATA)/checked $(RDATA)/synth.v
	$(RDATA_MAKE) check-final

# The chains of the 2.2 layout.
check-rdata-scan: $(RDATA)/checked
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(RDATA)/final.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(RDATA)/final.v SCAN_BUILD=$(CURDIR)/$(TESTS)/rdata_scan_shift tests/scan_shift/run.sh

# PICTURES
# The added gate over the 2.1 layout, and the routed layout.
rdata-picture: $(RDATA)/checked
	python3 flow/eco_picture.py --start $(DROP)/final.def --final $(RDATA)/final.def --lef $(ECO_LEFS) \
	  --changed --out $(RDATA)/rdata.png

rdata-layout-image: $(RDATA)/checked
	$(RDATA_MAKE) layout-image

endif
