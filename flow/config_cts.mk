# CLOCK TREE
# The tree is built of SLVT buffers, sized against M5 wires in cts_prepare.tcl;
# with LVT ones its insertion reached 424 ps at SS against 351 with SLVT.
# Timing repair waits for cts_finish.tcl, which hangs the SRAM clock pins back
# on the tree and reads the constraints again with the tree's arrivals.
export PRE_CTS_TCL = $(MVI_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(MVI_ROOT)/flow/cts_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} $(MVI_CTS_OPTIONS)
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export MACRO_CLOCK_CELL = BUFx4f_ASAP7_75t_SL
export MACRO_DELAY_CELL = BUFx2_ASAP7_75t_SL
export MACRO_FAST_CELL = BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Hold after routing came out up to 10 ps below the repair's estimate
# (run route-9: -5.1 ps at FF on input ports), so repair aims
# 12 ps above.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
