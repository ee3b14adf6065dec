# ROUTING
# The layers were set with the floorplan: signals on M2 to M7 and clocks on M4
# to M7, with pin access on M1. M8 and M9 carry the supply mesh only.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(MVI_ROOT)/flow/route_repair.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(MVI_ROOT)/flow/final_report_rc.tcl
# The SRAM views have no layout, so they stand as empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
