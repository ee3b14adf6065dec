# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build/mvi
# Layout runs repeat exactly only at one thread count.
THREADS ?= 6
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The functional constraints and the flow settings of the grade being built:
# 1.x's by default, the 1.1 GHz grade's in build/fast (flow/fast.mk).
FUNC_SDC ?= constraints/func.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIGS = $(sort flow/config.mk $(FLOW_CONFIG))
# Scripts and files that a grade's own settings add to the floorplan.
FLOORPLAN_EXTRA ?=
SDC_FILES = $(FUNC_SDC) constraints/shift.sdc constraints/mvi.sdc
MACROS = fakeram7_64x256 fakeram7_128x64 fakeram7_2048x39 fakeram_256x128

# Flip-flops without a scan twin, latches, scan flip-flops and clock gates are
# barred, and so is the full adder cell (see tools/synth.tcl); the platform's
# own list comes first.
DONT_USE = FAx1_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/orfs/results/asap7/mvi/base

include tools/tools.mk

# The stages of one call run in order, also when make itself runs with -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(BUILD) MVI_FUNC_SDC=$(FUNC_SDC) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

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

.PHONY: synth floorplan place cts grt route final check-clock test-clock-report check-final layout-image congestion-image test-congestion-image check-place check-floorplan check-equivalence check-early test-checks power-sources

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(DONT_USE)))

synth: $(BUILD)/synth.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(SDC_FILES) $(FLOW_CONFIGS) flow/floorplan.tcl \
  flow/scan_swap.tcl flow/macro_place.tcl flow/unit_regions.tcl flow/tap_keepouts.tcl flow/pdn.tcl $(FLOORPLAN_EXTRA)
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE)))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/floorplan.def $(PNR_EXE) -exit -no_init flow/write_def.tcl

floorplan: $(BUILD)/floorplan.odb

# PLACEMENT
PLACE_INPUTS = $(BUILD)/floorplan.odb $(FLOW_CONFIGS) flow/scan_stitch.tcl flow/pins.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),$(DONT_USE)))

$(BUILD)/placed.odb: $(STAMPS)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_placed.odb
	LAYOUT_DB=$(BUILD)/global_placed.odb LAYOUT_DEF=$(BUILD)/global_placed.def $(PNR_EXE) -exit -no_init flow/write_def.tcl
	cp $(RESULTS)/3_place.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/placed.def $(PNR_EXE) -exit -no_init flow/write_def.tcl
	LAYOUT_DB=$@ LAYOUT_NETLIST=$(BUILD)/placed.v TAP_CELL=TAPCELL_ASAP7_75t_R $(PNR_EXE) -exit -no_init flow/write_netlist.tcl

# The placed design must be fully constrained in both modes, with legal
# macros, connected supplies and the Vt mix kept.
$(eval $(call stamp,checks,$(BUILD)/placed.odb flow/check_flow.tcl flow/count_cells.py $(SDC_FILES)))

$(BUILD)/placed.checked: $(STAMPS)/checks.sha
	LAYOUT_DB=$(BUILD)/placed.odb CHECK_SDC=$(FUNC_SDC) CHECK_LAYOUT=1 $(PNR_EXE) -exit -no_init flow/check_flow.tcl \
	  > $(BUILD)/check_func.log 2>&1 || (grep -A20 FAIL $(BUILD)/check_func.log; exit 1)
	LAYOUT_DB=$(BUILD)/placed.odb CHECK_SDC=constraints/shift.sdc $(PNR_EXE) -exit -no_init flow/check_flow.tcl \
	  > $(BUILD)/check_shift.log 2>&1 || (grep -A20 FAIL $(BUILD)/check_shift.log; exit 1)
	grep -h "^Setup at SS\|^Checks passed" $(BUILD)/check_func.log $(BUILD)/check_shift.log
	python3 flow/count_cells.py $(BUILD)/placed.v --out $(BUILD)/placed_counts.txt
	touch $@

place: $(BUILD)/placed.checked

# CLOCK TREE
CTS_INPUTS = $(BUILD)/placed.odb $(SDC_FILES) $(FLOW_CONFIGS) flow/config_cts.mk flow/cts_prepare.tcl flow/scan_enable_tree.tcl flow/cts_finish.tcl
$(eval $(call stamp,cts,$(CTS_INPUTS),$(DONT_USE) $(PNR_CTS_OPTIONS)))

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/cts.def $(PNR_EXE) -exit -no_init flow/write_def.tcl

cts: $(BUILD)/cts.odb

# GLOBAL ROUTE
GRT_INPUTS = $(BUILD)/cts.odb $(FLOW_CONFIGS) flow/config_route.mk
$(eval $(call stamp,grt,$(GRT_INPUTS),$(DONT_USE)))

$(BUILD)/grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-grt
	cp $(RESULTS)/5_1_grt.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/grt.def $(PNR_EXE) -exit -no_init flow/write_def.tcl

grt: $(BUILD)/grt.odb

# DETAILED ROUTE AND FILL
ROUTE_INPUTS = $(BUILD)/grt.odb $(FLOW_CONFIGS) flow/config_route.mk flow/route_repair.tcl flow/clock_eco.tcl
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(DONT_USE)))

$(BUILD)/routed.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	LAYOUT_DB=$@ LAYOUT_DEF=$(BUILD)/routed.def $(PNR_EXE) -exit -no_init flow/write_def.tcl

route: $(BUILD)/routed.odb

# FINAL DATABASE, NETLIST AND GDS
FINAL_INPUTS = $(BUILD)/routed.odb $(FLOW_CONFIGS) flow/config_route.mk flow/final_report_rc.tcl
$(eval $(call stamp,final,$(FINAL_INPUTS),$(DONT_USE)))

# Extraction refuses a layout with router shorts. The final report then falls
# back to estimated wires, so that the GDS and sign-off still show every fault.
$(BUILD)/final.gds: $(STAMPS)/final.sha
	$(ORFS) do-finish || $(ORFS) RCX_RULES= do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.gds $@

final: $(BUILD)/final.gds

# CLOCK REPORT
# Insertion, skew and the SRAM clock offset at SS and FF, one corner a session,
# on the final layout with extracted wires.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CLOCK_REPORT = CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CELL_PATTERN='hold*' \
  $(PNR_EXE) -exit -no_init flow/clock_report.tcl

check-clock: $(BUILD)/final.gds
	status=0; \
	LAYOUT_DB=$(BUILD)/final.odb CLOCK_PARASITICS=extract CLOCK_CORNER=SS \
	  CLOCK_LIBS="$(call corner_libs,SS)" $(CLOCK_REPORT) > $(BUILD)/clock_SS.log 2>&1 || status=1; \
	LAYOUT_DB=$(BUILD)/final.odb CLOCK_PARASITICS=extract CLOCK_CORNER=FF \
	  CLOCK_LIBS="$(call corner_libs,FF)" $(CLOCK_REPORT) > $(BUILD)/clock_FF.log 2>&1 || status=1; \
	grep -h "^SS \|^FF \|^FAIL\|^Clock report" $(BUILD)/clock_SS.log $(BUILD)/clock_FF.log | grep -v ": clock pin"; \
	exit $$status

# The report must fail on a tree whose SRAM clock pin hangs on the trunk, and
# name that SRAM.
test-clock-report: $(BUILD)/cts.odb
	LAYOUT_DB=$(BUILD)/cts.odb FAULTY_DB=$(BUILD)/cts_faulty.odb $(PNR_EXE) -exit -no_init \
	  tests/cases/clock_damage.tcl > $(BUILD)/clock_damage.log 2>&1
	! LAYOUT_DB=$(BUILD)/cts_faulty.odb CLOCK_PARASITICS=placement CLOCK_CORNER=FF \
	  CLOCK_LIBS="$(call corner_libs,FF)" $(CLOCK_REPORT) > $(BUILD)/test_clock_report.log 2>&1
	macro=$$(sed -n 's/^moved \(.*\)\/clk onto .*/\1/p' $(BUILD)/clock_damage.log | tr -d '\\'); \
	  grep -F "FAIL FF $$macro offset" $(BUILD)/test_clock_report.log

# CHECKS ON THE FINAL LAYOUT
# The floorplan, scan chains and utilization, and the Vt mix, held again after
# the tree, repair and routing.
check-final: $(BUILD)/final.gds
	LAYOUT_DB=$(BUILD)/final.odb SYNTH_NETLIST=$(BUILD)/synth.v FLOW_CONFIG=flow/config.mk \
	  $(PNR_EXE) -exit -no_init flow/check_floorplan.tcl > $(BUILD)/check_final_floorplan.log 2>&1 \
	  || (grep -v "^read \|ORD-2011" $(BUILD)/check_final_floorplan.log; exit 1)
	grep -v "^read \|ORD-2011\|generated-by" $(BUILD)/check_final_floorplan.log
	python3 flow/count_cells.py $(BUILD)/final.v --out $(BUILD)/final_counts.txt

# A small picture of the routed layout, supplies hidden.
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

layout-image: $(BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" LAYOUT_DEF=$(BUILD)/final.def \
	  IMAGE_FILE=$(BUILD)/final.png openroad -exit -no_init flow/layout_image.tcl > $(BUILD)/layout_image.log 2>&1

# The flow's overflowed gcells as detailed routing starts, after the repairs at
# global route, drawn over OpenROAD's own
# congestion map of the same placement. The target reads the files only and
# never starts the flow.
CONGESTION_REPORT = $(BUILD)/orfs/reports/asap7/mvi/base/congestion_post_recover_power.rpt
CONGESTION_IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_THREADS=$(THREADS) \
  openroad -exit -no_init flow/congestion_image.tcl

congestion-image: $(BUILD)/grt.def $(CONGESTION_REPORT)
	rm -f $(BUILD)/congestion.png
	LAYOUT_DEF=$(BUILD)/grt.def CONGESTION_REPORT=$(CONGESTION_REPORT) IMAGE_FILE=$(BUILD)/congestion.png \
	  $(CONGESTION_IMAGE) > $(BUILD)/congestion_image.log 2>&1 || (tail -5 $(BUILD)/congestion_image.log; exit 1)
	test -s $(BUILD)/congestion.png
	grep "overflowed gcells\|Total Overflow$$\|^Total " $(BUILD)/congestion_image.log

# The picture must refuse a marker file with a damaged record.
test-congestion-image: $(BUILD)/grt.def
	! LAYOUT_DEF=$(BUILD)/grt.def CONGESTION_REPORT=tests/cases/congestion_damaged.rpt \
	  IMAGE_FILE=$(BUILD)/congestion_damaged.png $(CONGESTION_IMAGE) > $(BUILD)/test_congestion_image.log 2>&1
	grep "record at line 5 is not a congestion marker" $(BUILD)/test_congestion_image.log
	test ! -e $(BUILD)/congestion_damaged.png

# CHECKS AFTER PLACEMENT
check-floorplan: $(BUILD)/placed.checked
	LAYOUT_DB=$(BUILD)/placed.odb SYNTH_NETLIST=$(BUILD)/synth.v FLOW_CONFIG=flow/config.mk \
	  $(PNR_EXE) -exit -no_init flow/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || (grep -v "^read \|ORD-2011" $(BUILD)/check_floorplan.log; exit 1)
	grep -v "^read \|ORD-2011\|generated-by" $(BUILD)/check_floorplan.log

check-place: check-floorplan check-equivalence check-early

# Both checks must fail on damaged inputs from tests/cases.
test-checks: $(BUILD)/placed.checked
	LAYOUT_DB=$(BUILD)/placed.odb FAULTY_DB=$(BUILD)/faulty.odb $(PNR_EXE) -exit -no_init tests/cases/faulty_layout.tcl
	! LAYOUT_DB=$(BUILD)/faulty.odb CHECK_SDC=tests/cases/faulty_constraints.sdc CHECK_LAYOUT=1 \
	  $(PNR_EXE) -exit -no_init flow/check_flow.tcl > $(BUILD)/test_check_flow.log 2>&1
	! LAYOUT_DB=$(BUILD)/faulty.odb SYNTH_NETLIST=$(BUILD)/synth.v FLOW_CONFIG=flow/config.mk \
	  $(PNR_EXE) -exit -no_init flow/check_floorplan.tcl > $(BUILD)/test_check_floorplan.log 2>&1
	for fault in "matches nothing" "unconstrained endpoint" "overlap" "is not on a POWER net"; do \
	  grep -q "$$fault" $(BUILD)/test_check_flow.log || { echo "check_flow missed: $$fault"; exit 1; }; done
	for fault in "not MY" "not on the east edge" "does not reach scan_out" "in no chain"; do \
	  grep -q "$$fault" $(BUILD)/test_check_floorplan.log || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	grep -h "^FAIL\|^MISS" $(BUILD)/test_check_flow.log $(BUILD)/test_check_floorplan.log \
	  | grep -v "lies within the halo\|is in no chain" | cut -c1-120

# Sign-off's early checks on the placed DEF: constraints against the locked
# limits, exceptions and taps. It times each mode and corner in a session of
# its own, so several cores let them run side by side.
SIGNOFF_CONFIG ?= signoff/mvi.toml
EARLY_CORES ?= 3
check-early: $(BUILD)/placed.checked
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def -j $(EARLY_CORES)

# Supply feed points for sign-off's drop analysis, from the placed grid.
power-sources: $(BUILD)/placed.checked
	LAYOUT_DB=$(BUILD)/placed.odb SOURCES_TOML=$(BUILD)/power_sources.toml \
	  $(PNR_EXE) -exit -no_init flow/power_sources.tcl

include flow/hold.mk
include flow/ir.mk

.DEFAULT_GOAL := $(flow_default_goal)

# PICTURE
# A small placement density picture of the placed design, for the README.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACROS)))

picture: $(BUILD)/placed.checked
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  LEFS="$(PICTURE_LEFS)" LAYOUT_DEF=$(BUILD)/placed.def PICTURE=$(BUILD)/placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -5 $(BUILD)/picture.log; exit 1)

include flow/handoff.mk
include flow/eco.mk
include flow/recovery.mk
include flow/fast.mk
include flow/drop.mk
include flow/rdata.mk
