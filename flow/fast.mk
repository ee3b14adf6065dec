# RELEASE 2.0: THE 1.1 GHZ GRADE
# The 1.1 function (the copy of the sources with the patches of eco/) built
# by the 1.x flow at 909 ps, in a folder of its own, with the outline, pins,
# power grid and macro placement that the 1.x scripts make.
FAST = build/fast
FAST_SDC = constraints/func_fast.sdc
FAST_FLOW = $(MAKE) --no-print-directory BUILD=$(FAST) RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(FAST_SDC) \
  FLOW_CONFIG=flow/config_fast.mk SIGNOFF_CONFIG=signoff/mvi_fast.toml

ifeq ($(BUILD),build/mvi)

.PHONY: fast-synth fast-place fast-cts fast-grt fast-route fast-layout fast-check-place

fast-synth: eco-sources
	$(FAST_FLOW) $(FAST)/synth.v

fast-place: eco-sources
	$(FAST_FLOW) $(FAST)/placed.checked

fast-cts: eco-sources
	$(FAST_FLOW) $(FAST)/cts.odb

fast-grt: eco-sources
	$(FAST_FLOW) $(FAST)/grt.odb

fast-route: eco-sources
	$(FAST_FLOW) $(FAST)/routed.odb

fast-layout: eco-sources
	$(FAST_FLOW) $(FAST)/final.gds

# The checks after placement on the 2.0 flow: floorplan, equivalence of the
# placed netlist with the 1.1 sources, and sign-off's early checks.
fast-check-place: eco-sources
	$(FAST_FLOW) check-place

endif
