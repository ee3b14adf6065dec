# The README's test command is `make test`; `make signoff` rebuilds every
# result from a clean checkout and runs the whole sign-off.
PYTHON ?= /usr/bin/python3
# Cores for the whole sign-off run: its deck runs window by window, one core each.
SIGNOFF_CORES ?= 12
# --record writes the run's figures to runs/signoff.csv, which later runs must
# match within 2%.
SIGNOFF_FLAGS ?=
TESTS = build/tests

include flow/flow.mk

.PHONY: test signoff signoff-2.1 signoff-2.0 signoff-1.2 signoff-1.1 check-locks check-power-scan signoff-frozen check-model check-bench check-bench-assert check-units check-reset-x check-scan \
  test-check-scan cases check-eco-model check-eco-bench check-eco-stream check-eco-scan check-eco-mutants \
  test-check-mutant-kills

# FUNCTION
check-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

check-bench:
	signoff run signoff/mvi.toml --only lock,design,bench,mutants,coverage -j 6 --out $(TESTS)/signoff_bench

check-bench-assert:
	PYTHON=$(PYTHON) tests/bench_assert.sh $(CURDIR)/$(TESTS)/bench_assert

check-units:
	UNIT_BUILD=$(CURDIR)/$(TESTS)/units tests/units/run.sh
	tests/units/run_render.sh $(CURDIR)/$(TESTS)/units/render
	$(MAKE) -j1 --no-print-directory -f tests/units/estfront.mk UNIT_BUILD=$(TESTS)/units units-estfront
	$(MAKE) -j1 --no-print-directory -f tests/units/estcore.mk UNIT_BUILD=$(TESTS)/units units-estcore

check-reset-x:
	BUILD_DIR=$(CURDIR)/$(TESTS) tests/reset_x/run.sh

# SCAN
# The placed netlist shifts a pattern through every chain, which sign-off
# does not trace.
check-scan: $(BUILD)/placed.checked
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(BUILD)/placed.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(BUILD)/placed.v SCAN_BUILD=$(CURDIR)/$(TESTS)/scan_shift tests/scan_shift/run.sh

# The shift check must fail on a netlist copy in which chain 5 skips its
# first flip-flop.
test-check-scan: check-scan
	mkdir -p $(TESTS)/scan_damaged
	python3 tests/cases/scan_chain_damage.py $(BUILD)/placed.v $(TESTS)/scan_damaged/placed.v \
	  --order $(TESTS)/scan_shift/chain_order.txt --chain 5
	! PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(BUILD)/placed.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(TESTS)/scan_damaged/placed.v SCAN_BUILD=$(CURDIR)/$(TESTS)/scan_damaged/run \
	  tests/scan_shift/run.sh > $(TESTS)/scan_damaged/run.log 2>&1
	grep "^MISMATCH load 0 chain 5 " $(TESTS)/scan_damaged/run.log
	grep -q "Scan shift FAIL: 1 of 17 chains" $(TESTS)/scan_damaged/run.log
	! grep -q "^MISMATCH .* chain \([0-46-9]\|1[0-6]\) " $(TESTS)/scan_damaged/run.log

cases:
	$(PYTHON) -m model.gen_cases

# RELEASE 1.1
# The model, the bench with its mutants and coverage, and the stream input
# benches, on the copy of the sources with the ECO patches applied.
check-eco-model: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

check-eco-bench: eco-sources
	signoff run signoff/mvi_eco.toml --only lock,design,bench,mutants,coverage -j 6 --out $(TESTS)/signoff_eco_bench

check-eco-stream: eco-sources
	UNIT_BUILD=$(CURDIR)/$(TESTS)/eco_units $(ECO_SRC)/tests/units/run.sh stream_in
	UNIT_BUILD=$(CURDIR)/$(TESTS)/eco_units $(ECO_SRC)/tests/units/run.sh interface

# The mutants that the top bench leaves alive, written by hand into copies of
# the patched sources, each with the unit bench that must fail on it.
check-eco-mutants: eco-sources
	$(PYTHON) tests/mutants/kills.py tests/cases/mutant_kills.txt $(ECO_SRC) $(TESTS)/eco_mutant_kills

# The kill check must fail on a table with an edit that no bench can see and
# an edit whose text is not in its file.
test-check-mutant-kills:
	mkdir -p $(TESTS)
	! $(PYTHON) tests/mutants/kills.py tests/cases/mutant_kills_bad.txt . $(TESTS)/mutant_kills_bad \
	  > $(TESTS)/mutant_kills_bad.log 2>&1
	grep -q "^survived  equal_edit: bench pyramid passed" $(TESTS)/mutant_kills_bad.log
	grep -q "^error     missing_text: text found 0 times" $(TESTS)/mutant_kills_bad.log

# The chains of the ECO layout, shifted as those of the placed 1.0 design.
check-eco-scan: $(ECO)/final.gds
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(ECO)/final.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(ECO)/final.v SCAN_BUILD=$(CURDIR)/$(TESTS)/eco_scan_shift tests/scan_shift/run.sh

# LOCK CHECKS
# The lock comparison of the 1.2, 2.0, 2.1 and 2.2 configurations, with the design
# check of the sources that each names, since a run that judges nothing
# fails where no lock folder stands beside the checkout. Those of 1.0 and
# 1.1 run with their benches above.
check-locks: eco-sources rdata-sources
	signoff run signoff/mvi_power.toml --only lock,design -j 2 --out $(TESTS)/signoff_power_lock
	signoff run signoff/mvi_fast.toml --only lock,design -j 2 --out $(TESTS)/signoff_fast_lock
	signoff run signoff/mvi_fast_eco.toml --only lock,design -j 2 --out $(TESTS)/signoff_drop_lock
	signoff run signoff/mvi_rdata.toml --only lock,design -j 2 --out $(TESTS)/signoff_rdata_lock

# RELEASE 1.2
# The chains of the 1.2 layout.
check-power-scan: $(POWER)/checked
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) LAYOUT_DB=$(CURDIR)/$(POWER)/final.odb \
	  LAYOUT_NETLIST=$(CURDIR)/$(POWER)/final.v SCAN_BUILD=$(CURDIR)/$(TESTS)/power_scan_shift tests/scan_shift/run.sh

# EVERYTHING THAT CI RUNS
# The function checks of 1.0 stay, since its sources differ from 1.1's; the
# flow through placement runs on 2.0's. Under make -j the jobs start in the
# order listed: the 2.0 synthesis, placement and early check are the longest
# chain, so they go first, then the two benches with their mutants, then the
# short checks in the slots that are left, among them the interface unit
# bench of the 2.2 copy and the same bench on 2.1's sources, where its read
# held through a configuration reset must fail.
test: fast-place-checks check-bench check-eco-bench \
  check-model check-bench-assert check-units check-reset-x \
  check-eco-model check-eco-stream check-eco-mutants test-check-mutant-kills check-locks \
  rdata-check-interface test-rdata-bench

# The checks that do not read the patched copy wait for it too, or they would
# fill every slot while it is made and hold the 2.0 chain back.
ifneq ($(filter test,$(MAKECMDGOALS)),)
check-bench check-model check-bench-assert check-units check-reset-x test-check-mutant-kills: | eco-sources
endif

# SIGN-OFF
# Release 2.2, the 1.1 GHz grade, is signed off. From a clean checkout, make
# builds the 1.0 layout and the 1.1 ECO on it, whose final DEF is the SoC's
# view (route-25 and eco-1 must come out byte for byte as they were signed
# off), the 2.0 layout with its closure stage, the drop ECO on it (2.1, whose
# DEF must come out byte for byte as signed off), and the 2.2 ECO on that,
# with the 2.2 copy of the sources and its synthesis. signoff/mvi_rdata.toml
# then runs on the 2.2 layout, with its hand-off views, and the project's
# checks follow on the 2.2 layout and sources: the drop at 40 um within the
# block's share among them, and the unit benches with the read held through a
# configuration reset, which must fail on 2.1's sources. The target fails if
# any check failed.
signoff: $(ECO)/final.gds $(RDATA)/checked rdata-handoff rdata-synth
	status=0; \
	$(MAKE) --no-print-directory check-frozen-database || status=1; \
	$(MAKE) --no-print-directory check-eco1-database || status=1; \
	$(MAKE) --no-print-directory check-drop1-database || status=1; \
	signoff run signoff/mvi_rdata.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(RDATA)/signoff.log 2>&1 || status=1; \
	tail -60 $(RDATA)/signoff.log; \
	$(MAKE) --no-print-directory rdata-check-ir || status=1; \
	$(MAKE) --no-print-directory rdata-check-handoff || status=1; \
	$(MAKE) --no-print-directory rdata-check-lef-equal || status=1; \
	$(MAKE) --no-print-directory rdata-check-clock || status=1; \
	$(MAKE) --no-print-directory rdata-check-final || status=1; \
	$(MAKE) --no-print-directory rdata-check-ir80 || status=1; \
	$(MAKE) --no-print-directory rdata-check-units || status=1; \
	$(MAKE) --no-print-directory test-rdata-bench || status=1; \
	$(MAKE) --no-print-directory rdata-check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-rdata-scan || status=1; \
	exit $$status

# Release 2.1 alone, as it was signed off: the 1.0 layout, the 1.1 ECO on it,
# the 2.0 layout with its closure stage and the drop ECO on it, each where its
# inputs changed, then signoff/mvi_fast_eco.toml on the 2.1 layout with its
# hand-off views, and the project's checks on the 2.1 layout and the 1.1
# sources.
signoff-2.1: $(ECO)/final.gds $(DROP)/checked drop-handoff
	status=0; \
	$(MAKE) --no-print-directory check-frozen-database || status=1; \
	$(MAKE) --no-print-directory check-eco1-database || status=1; \
	signoff run signoff/mvi_fast_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(DROP)/signoff.log 2>&1 || status=1; \
	tail -60 $(DROP)/signoff.log; \
	$(MAKE) --no-print-directory drop-check-ir || status=1; \
	$(MAKE) --no-print-directory drop-check-handoff || status=1; \
	$(MAKE) --no-print-directory drop-check-lef-equal || status=1; \
	$(MAKE) --no-print-directory drop-check-clock || status=1; \
	$(MAKE) --no-print-directory drop-check-final || status=1; \
	$(MAKE) --no-print-directory drop-check-ir80 || status=1; \
	$(MAKE) --no-print-directory eco-check-units || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-drop-scan || status=1; \
	exit $$status

# Release 2.0 alone, as it was signed off: the 1.0 layout, the 1.1 ECO on it
# and the 2.0 layout with its closure stage, each where its inputs changed,
# then signoff/mvi_fast.toml on the 2.0 layout with its hand-off views, and
# the project's checks on the 2.0 layout and the 1.1 sources.
signoff-2.0: $(ECO)/final.gds $(CLOSE)/checked fast-handoff
	status=0; \
	$(MAKE) --no-print-directory check-frozen-database || status=1; \
	$(MAKE) --no-print-directory check-eco1-database || status=1; \
	signoff run signoff/mvi_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(CLOSE)/signoff.log 2>&1 || status=1; \
	tail -60 $(CLOSE)/signoff.log; \
	$(MAKE) --no-print-directory fast-check-handoff || status=1; \
	$(MAKE) --no-print-directory fast-check-lef-equal || status=1; \
	$(MAKE) --no-print-directory fast-check-clock || status=1; \
	$(MAKE) --no-print-directory fast-check-final || status=1; \
	$(MAKE) --no-print-directory fast-check-ir80 || status=1; \
	$(MAKE) --no-print-directory eco-check-units || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-fast-scan || status=1; \
	exit $$status

# Release 1.2 alone, as it was signed off: the 1.0 layout, the 1.1 ECO on it
# and the 1.2 recovery on that, each where its inputs changed, then
# signoff/mvi_power.toml on the 1.2 layout with its hand-off views, and the
# project's checks on the 1.2 layout and the 1.1 sources.
signoff-1.2: $(POWER)/checked power-handoff
	status=0; \
	$(MAKE) --no-print-directory check-frozen-database || status=1; \
	$(MAKE) --no-print-directory check-eco1-database || status=1; \
	signoff run signoff/mvi_power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(POWER)/signoff.log 2>&1 || status=1; \
	tail -60 $(POWER)/signoff.log; \
	$(MAKE) --no-print-directory power-check-handoff || status=1; \
	$(MAKE) --no-print-directory power-check-lef-equal || status=1; \
	$(MAKE) --no-print-directory power-check-clock || status=1; \
	$(MAKE) --no-print-directory power-check-final || status=1; \
	$(MAKE) --no-print-directory power-check-ir80 || status=1; \
	$(MAKE) --no-print-directory eco-check-units || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-power-scan || status=1; \
	exit $$status

# Release 1.1 alone, as it was signed off: the 1.0 layout and the ECO on it are rebuilt
# from the committed files where their inputs changed, and the hand-off views
# of both, which sign-off compares with the committed ones. Both sign-off
# configurations run, one after the other: signoff/mvi.toml on the 1.0
# layout, which the ECO starts from, and signoff/mvi_eco.toml on the ECO
# layout. Then the project's checks run on the ECO layout, and the target
# fails if any check failed.
signoff-1.1: $(BUILD)/final.gds $(ECO)/final.gds handoff eco-handoff
	status=0; \
	$(MAKE) --no-print-directory check-frozen-database || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -60 $(BUILD)/signoff.log; \
	signoff run signoff/mvi_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(ECO)/signoff.log 2>&1 || status=1; \
	tail -60 $(ECO)/signoff.log; \
	$(MAKE) --no-print-directory eco-check-handoff || status=1; \
	$(MAKE) --no-print-directory eco-check-clock || status=1; \
	$(MAKE) --no-print-directory eco-check-final || status=1; \
	$(MAKE) --no-print-directory eco-check-units || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-eco-scan || status=1; \
	exit $$status

# Release 1.0 alone, as it was signed off: its sign-off configuration and
# the project's checks on the 1.0 layout and sources.
signoff-frozen: $(BUILD)/final.gds handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -60 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-units || status=1; \
	$(MAKE) --no-print-directory check-reset-x || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	exit $$status
