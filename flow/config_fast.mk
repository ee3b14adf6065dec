# THE 1.1 GHZ GRADE
# Release 2.0 is built by the 1.x flow with its own functional constraints;
# only the settings below differ.
include $(MVI_ROOT)/flow/config.mk

export SDC_FILE = $(MVI_ROOT)/constraints/func_fast.sdc

# The outline and pins of the 1.1 abstract (views/eco/mvi.lef), so that the
# SoC's view does not change.
export MVI_ABSTRACT = $(MVI_ROOT)/views/eco/mvi.lef
export PRE_FLOORPLAN_TCL = $(MVI_ROOT)/flow/floorplan_fast.tcl
export PRE_IO_PLACEMENT_TCL = $(MVI_ROOT)/flow/pins_fast.tcl
