UNIT_BUILD ?= build/units
ESTCORE_VERILATOR ?= verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

ESTCORE_MODELS = tb/models/fakeram7_128x64.v tb/models/fakeram7_2048x39.v tb/models/fakeram7_64x256.v \
  tb/models/ICGx1_ASAP7_75t_R.v
ESTIMATOR_RTL = rtl/mvi_pkg.sv rtl/mvi_clock_gate.sv rtl/mvi_sram_128x64.sv rtl/mvi_cost_tree.sv rtl/mvi_estimator.sv
ESTCORE_RTL = $(ESTIMATOR_RTL) rtl/mvi_sram_2048x39.sv rtl/mvi_sram_64x256.sv rtl/mvi_quarter_banks.sv \
  rtl/mvi_consistency.sv rtl/mvi_field_store.sv
ESTCORE_CASES = step resize ramp_edges pad_rows coarse_rows

.PHONY: units-estcore unit-estimator unit-estcore unit-estimator-deny

units-estcore: unit-estimator unit-estimator-deny unit-estcore

unit-estimator:
	$(ESTCORE_VERILATOR) --top-module estimator_tb --Mdir $(UNIT_BUILD)/estimator -o estimator_tb \
	  $(ESTCORE_MODELS) $(ESTIMATOR_RTL) tests/units/quarter_banks_standin.sv tests/units/estimator_tb.sv
	$(UNIT_BUILD)/estimator/estimator_tb +frames=3 +seed=1 +steal=10
	$(UNIT_BUILD)/estimator/estimator_tb +frames=3 +seed=2 +steal=0 +background=0
	$(UNIT_BUILD)/estimator/estimator_tb +frames=6 +seed=3 +steal=40 +background=50

# A winner-based read that the banks deny must stop the run.
unit-estimator-deny: unit-estimator
	! $(UNIT_BUILD)/estimator/estimator_tb +frames=1 +deny_winner > $(UNIT_BUILD)/estimator/deny.log 2>&1
	grep -q "a_winner_granted" $(UNIT_BUILD)/estimator/deny.log

unit-estcore:
	$(ESTCORE_VERILATOR) --top-module estcore_tb --Mdir $(UNIT_BUILD)/estcore -o estcore_tb \
	  $(ESTCORE_MODELS) $(ESTCORE_RTL) tests/units/estcore_tb.sv
	for c in $(ESTCORE_CASES); do \
	  python3 -m tests.units.estcore_vectors $$c $(UNIT_BUILD)/estcore/vectors/$$c || exit 1; \
	  $(UNIT_BUILD)/estcore/estcore_tb +vectors=$(UNIT_BUILD)/estcore/vectors/$$c | tee $(UNIT_BUILD)/estcore/$$c.log; \
	  grep -q "^1 passed, 0 failed" $(UNIT_BUILD)/estcore/$$c.log || exit 1; \
	done

FIELD_STORE_RTL = rtl/mvi_sram_2048x39.sv rtl/mvi_field_store.sv

.PHONY: unit-field-store

units-estcore: unit-field-store

unit-field-store:
	$(ESTCORE_VERILATOR) --top-module field_store_tb --Mdir $(UNIT_BUILD)/field_store -o field_store_tb \
	  tb/models/fakeram7_2048x39.v $(FIELD_STORE_RTL) tests/units/field_store_tb.sv
	$(UNIT_BUILD)/field_store/field_store_tb | tee $(UNIT_BUILD)/field_store/run.log
	grep -q "^1 passed, 0 failed" $(UNIT_BUILD)/field_store/run.log
