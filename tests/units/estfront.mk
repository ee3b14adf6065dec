UNIT_BUILD ?= build/units
UNIT_VERILATOR ?= verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

UNIT_MODELS = tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v

PYRAMID_RTL = rtl/mvi_clock_gate.sv rtl/mvi_sram_64x256.sv rtl/mvi_pyramid.sv rtl/mvi_quarter_banks.sv
COARSE_RTL = rtl/mvi_clock_gate.sv rtl/mvi_sram_64x256.sv rtl/mvi_coarse.sv

.PHONY: unit-pyramid unit-coarse units-estfront

units-estfront: unit-pyramid unit-coarse

unit-pyramid:
	$(UNIT_VERILATOR) --top-module pyramid_tb --Mdir $(UNIT_BUILD)/pyramid -o pyramid_tb \
	  $(UNIT_MODELS) $(PYRAMID_RTL) tests/units/pyramid_tb.sv
	$(UNIT_BUILD)/pyramid/pyramid_tb

unit-coarse:
	$(UNIT_VERILATOR) --top-module coarse_tb --Mdir $(UNIT_BUILD)/coarse -o coarse_tb \
	  $(UNIT_MODELS) $(COARSE_RTL) tests/units/coarse_tb.sv
	$(UNIT_BUILD)/coarse/coarse_tb

FRONT_RTL = rtl/mvi_clock_gate.sv rtl/mvi_sram_64x256.sv rtl/mvi_pyramid.sv rtl/mvi_quarter_banks.sv rtl/mvi_coarse.sv
FRONT_CASES = uniform edges ramp

.PHONY: unit-front

units-estfront: unit-front

unit-front:
	$(UNIT_VERILATOR) --top-module front_tb --Mdir $(UNIT_BUILD)/front -o front_tb \
	  $(UNIT_MODELS) $(FRONT_RTL) tests/units/front_tb.sv
	for c in $(FRONT_CASES); do \
	  python3 tests/units/front_vectors.py $(UNIT_BUILD)/vectors/$$c $$c || exit 1; \
	  $(UNIT_BUILD)/front/front_tb +vectors=$(UNIT_BUILD)/vectors/$$c || exit 1; \
	done
