export PLATFORM = asap7
export OPENROAD_EXE = $(MVI_PNR)
export DESIGN_NAME = mvi
export DESIGN_NICKNAME = mvi

# DESIGN
export SYNTH_NETLIST_FILES = $(MVI_BUILD)/synth.v
export SDC_FILE = $(MVI_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(MVI_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MVI_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# RVT comes first, so taps, ties and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(MVI_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MVI_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MVI_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(MVI_ROOT)/flow/unit_regions.tcl
# Rows stop 2 um from each macro. The 10 um halos become soft blockages that
# steer global placement only, so legalization may still fill the channels;
# without them the placed setup slack was several times worse.
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(MVI_ROOT)/flow/tap_keepouts.tcl
export PDN_TCL = $(MVI_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MVI_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(MVI_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60

# Settings of the clock tree, and of routing and finish, stand in files of
# their own, so that a change there redoes none of the stages above.
include $(MVI_ROOT)/flow/config_cts.mk
include $(MVI_ROOT)/flow/config_route.mk
