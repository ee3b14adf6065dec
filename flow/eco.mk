# FUNCTIONAL ECO
# Release 1.1 is release 1.0's routed database with a functional patch. The
# frozen RTL, tests and scripts stay as they are, so that make still rebuilds
# the 1.0 layout. The patches in eco/ are applied to a copy of the sources, in
# order, and the copy is synthesized with the frozen script and settings.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/wait_limit.patch eco/open_last_row.patch
ECO_SOURCES = $(shell find rtl tb tests model tools -type f -not -name '*.pyc' | sort) design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-sources eco-synth eco eco-final

$(eval $(call stamp,eco_sources,$(ECO_PATCHES) $(ECO_SOURCES)))

$(ECO_SRC)/patched: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model tools design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched

# The synthesis rule of the frozen design, on the patched copy.
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory BUILD=$(ECO) RTL_FILES="$(ECO_RTL)" $(ECO)/synth.v

# The rules below are for the calling make only: the synthesis call above
# runs make again with BUILD set to the ECO folder.
ifneq ($(BUILD),$(ECO))

$(ECO)/synth.v: eco-synth

# LAYOUT PATCH
# The changed register cones are copied from the new synthesis into the
# routed 1.0 database, the dead logic is taken out, and the new gates are
# placed, repaired and routed with every frozen cell in place.
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO)/orfs FLOW_VARIANT=eco \
  MVI_ROOT=$(CURDIR) MVI_BUILD=$(CURDIR)/$(ECO) MVI_MACROS="$(MACROS)" \
  MVI_PNR=$(PNR_EXE) MVI_CTS_OPTIONS="$(PNR_CTS_OPTIONS)" NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ECO_RESULTS = $(ECO)/orfs/results/asap7/mvi/eco
ECO_LOGS = $(ECO)/orfs/logs/asap7/mvi/eco
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

ECO_LAYOUT_INPUTS = $(BUILD)/final.gds $(ECO)/synth.v eco/endpoints.txt flow/eco_cones.py flow/eco_layout.tcl \
  flow/config.mk flow/config_cts.mk flow/config_route.mk
$(eval $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS),$(DONT_USE)))

$(ECO)/routed.odb: $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS)
	python3 flow/eco_cones.py --frozen $(BUILD)/synth.v --new $(ECO)/synth.v --endpoints eco/endpoints.txt \
	  --lef $(ECO_LEFS) --script $(ECO)/edits.tcl --report $(ECO)/cones.txt
	cp $(BUILD)/final.odb $(ECO_RESULTS)/frozen.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	rm -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) ECO_START_ODB=frozen.odb ECO_START_SDC=frozen.sdc ECO_EDITS=$(CURDIR)/$(ECO)/edits.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout run > $(ECO)/eco_layout.log 2>&1
	test -s $(ECO_RESULTS)/5_route.odb || (tail -30 $(ECO)/eco_layout.log; exit 1)
	grep "^ECO" $(ECO)/eco_layout.log
	cp $(ECO_RESULTS)/5_route.odb $@

# FINAL DATABASE, NETLIST AND GDS OF THE ECO
ECO_FINAL_INPUTS = $(ECO)/routed.odb flow/config.mk flow/config_route.mk flow/final_report_rc.tcl
$(eval $(call stamp,eco_final,$(ECO_FINAL_INPUTS),$(DONT_USE)))

$(ECO)/final.gds: $(STAMPS)/eco_final.sha
	$(ECO_ORFS) do-finish || $(ECO_ORFS) RCX_RULES= do-finish
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_RESULTS)/6_final.gds $@

eco: $(ECO)/final.gds

# PICTURES
# The cells that the ECO added (red) and removed (black) over the layout, and
# the routed ECO layout as make layout-image draws it.
eco-picture: $(ECO)/final.gds
	python3 flow/eco_picture.py --start $(BUILD)/final.def --final $(ECO)/final.def --lef $(ECO_LEFS) \
	  --out $(ECO)/eco.png

eco-layout-image: $(ECO)/final.gds
	$(ECO_MAKE) layout-image

# HAND-OFF VIEWS AND CHECKS OF THE ECO LAYOUT
# The 1.0 rules run on the ECO folder. -o keeps make from rebuilding the ECO
# layout by the 1.0 flow's rules.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/final.gds
ECO_VIEWS = views/eco/mvi.lef views/eco/mvi_SS.lib views/eco/mvi_FF.lib

.PHONY: eco-picture eco-layout-image eco-handoff eco-handoff-views eco-check-handoff eco-check-clock eco-check-final eco-check-units \
  eco-check-reset-x check-frozen-database test-check-frozen-database

# -o also hides a newer ECO layout from the view rules, so views older than
# the layout go first.
eco-handoff: $(ECO)/final.gds
	if [ $(ECO)/final.gds -nt $(ECO)/handoff/mvi.gds ]; then rm -rf $(ECO)/handoff; fi
	$(ECO_MAKE) handoff

eco-handoff-views: eco-handoff
	mkdir -p views/eco
	$(ECO_MAKE) COMMITTED_VIEWS="$(ECO_VIEWS)" handoff-views

eco-check-handoff: $(ECO)/final.gds
	$(ECO_MAKE) check-handoff

eco-check-clock: $(ECO)/final.gds
	$(ECO_MAKE) check-clock

eco-check-final: $(ECO)/final.gds
	$(ECO_MAKE) check-final

# The unit benches and the four-state reset check, run in the patched copy.
eco-check-units: $(ECO_SRC)/patched
	UNIT_BUILD=$(CURDIR)/$(TESTS)/eco_units $(ECO_SRC)/tests/units/run.sh
	$(ECO_SRC)/tests/units/run_render.sh $(CURDIR)/$(TESTS)/eco_units/render
	$(MAKE) -j1 --no-print-directory -C $(ECO_SRC) -f tests/units/estfront.mk UNIT_BUILD=$(CURDIR)/$(TESTS)/eco_units units-estfront
	$(MAKE) -j1 --no-print-directory -C $(ECO_SRC) -f tests/units/estcore.mk UNIT_BUILD=$(CURDIR)/$(TESTS)/eco_units units-estcore

eco-check-reset-x: $(ECO_SRC)/patched
	BUILD_DIR=$(CURDIR)/$(TESTS)/eco $(ECO_SRC)/tests/reset_x/run.sh

# The ECO starts from the 1.0 layout as make rebuilds it, which must be the
# signed-off one byte for byte.
FROZEN_DEF_SUM = eco/route-25.sha256

check-frozen-database: $(BUILD)/final.gds
	sha256sum --check $(FROZEN_DEF_SUM)

# The check must fail on a copy of the DEF with one coordinate changed.
test-check-frozen-database: $(BUILD)/final.gds
	mkdir -p $(TESTS)/frozen_damaged/build/mvi
	sed '0,/+ PLACED ( /s/+ PLACED ( \([0-9]*\)/+ PLACED ( 1\1/' $(BUILD)/final.def \
	  > $(TESTS)/frozen_damaged/build/mvi/final.def
	cmp -s $(BUILD)/final.def $(TESTS)/frozen_damaged/build/mvi/final.def && exit 1 || true
	cp $(FROZEN_DEF_SUM) $(TESTS)/frozen_damaged/
	! (cd $(TESTS)/frozen_damaged && sha256sum --check $(notdir $(FROZEN_DEF_SUM)))

endif
