# THE 1.1 GHZ GRADE
# Release 2.0 is built by the 1.x flow with its own functional constraints;
# only the settings below differ.
include $(MVI_ROOT)/flow/config.mk

export SDC_FILE = $(MVI_ROOT)/constraints/func_fast.sdc
