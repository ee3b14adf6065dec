# IR DROP
# The layout tool's drop analysis on the final layout, fed at IR_FEED_PITCH
# along each M9 strap, with sign-off's power table of the workload at SS. A
# pitch of 0 feeds every strap over its whole length, and an empty IR_POWER
# takes Liberty power with the default activity, as the final report does.
# IR_RC is kit (sign-off's resistances), flow or platform. OpenROAD, in which
# sign-off analyses the drop, runs the same script with IR_EXE=openroad and
# IR_DB=build/signoff/mvi/layout/final.odb, sign-off's own copy of the layout,
# because it can't read the layout tool's database.
IR_FEED_PITCH ?= 40
IR_POWER ?= build/signoff/mvi/power/instances.tsv
IR_RC ?= kit
IR_SUPPLY ?= 0.63
# A drop over this share of the supply, in percent, fails the run.
IR_MAX_PCT ?=
IR_DIR ?= $(BUILD)/ir/pitch$(IR_FEED_PITCH)
IR_EXE ?= $(PNR_EXE)
IR_DB ?= $(BUILD)/final.odb
IR_LIMITS ?= signoff/mvi.limits.toml
IR_MACRO_MW = $(shell $(PYTHON) -c 'import tomllib; limits = tomllib.load(open("$(IR_LIMITS)", "rb")); \
  print(" ".join(f"{cell} {mw}" for cell, mw in limits["power"]["macro_mw"].items()))')

.PHONY: ir-flow

ir-flow: $(BUILD)/final.gds
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	if [ "$(IR_FEED_PITCH)" != 0 ]; then \
	  LAYOUT_DB=$(BUILD)/final.odb SOURCES_TOML=$(IR_DIR)/sources.toml FEED_PITCH=$(IR_FEED_PITCH) \
	    $(PNR_EXE) -exit -no_init flow/power_sources.tcl > $(IR_DIR)/sources.log 2>&1 || (tail -5 $(IR_DIR)/sources.log; exit 1); fi
	LAYOUT_DB=$(IR_DB) IR_DIR=$(IR_DIR) IR_LIBS="$(call corner_libs,SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  IR_SOURCES=$(if $(filter 0,$(IR_FEED_PITCH)),,$(IR_DIR)/sources.toml) IR_POWER=$(IR_POWER) \
	  IR_MACRO_MW="$(IR_MACRO_MW)" IR_RC=$(IR_RC) IR_SUPPLY=$(IR_SUPPLY) IR_MAX_PCT=$(IR_MAX_PCT) \
	  IR_SDC=$(RESULTS)/6_final.sdc IR_SPEF=$(RESULTS)/6_final.spef \
	  $(IR_EXE) -threads $(THREADS) -exit -no_init flow/ir_drop.tcl > $(IR_DIR)/ir.log 2>&1 \
	  || (grep -v "^read \|STA-1" $(IR_DIR)/ir.log | tail -10; exit 1)
	grep "^IR " $(IR_DIR)/ir.log
