BUILD ?= build/mvi
THREADS ?= 8
RTL_FILES ?= rtl/mvi_pkg.sv $(filter-out rtl/mvi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/mvi.sdc
MACROS = fakeram7_64x256 fakeram7_128x64 fakeram7_2048x39 fakeram_256x128

# Flip-flops without a scan twin, latches, scan flip-flops and clock gates are
# barred; the platform's own list comes first.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/orfs/results/asap7/mvi/base

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(BUILD) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# A stage is redone only when the content of its inputs changes: each stamp
# holds the checksums of its stage's inputs and is rewritten only when they
# differ.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@echo "$(3)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

.PHONY: synth floorplan place check-place

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(DONT_USE)))

synth: $(BUILD)/synth.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(SDC_FILES) flow/config.mk flow/floorplan.tcl \
  flow/scan_swap.tcl flow/macro_place.tcl flow/tap_keepouts.tcl flow/pdn.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE)))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/floorplan.def $(PNR_EXE) -exit -no_init flow/write_def.tcl

floorplan: $(BUILD)/floorplan.odb

# PLACEMENT
PLACE_INPUTS = $(BUILD)/floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/pins.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),$(DONT_USE)))

$(BUILD)/placed.odb: $(STAMPS)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_placed.odb
	LAYOUT_DB=$(BUILD)/global_placed.odb LAYOUT_DEF=$(BUILD)/global_placed.def $(PNR_EXE) -exit -no_init flow/write_def.tcl
	cp $(RESULTS)/3_place.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/placed.def $(PNR_EXE) -exit -no_init flow/write_def.tcl
	LAYOUT_DB=$@ LAYOUT_NETLIST=$(BUILD)/placed.v $(PNR_EXE) -exit -no_init flow/write_netlist.tcl

place: $(BUILD)/placed.odb
