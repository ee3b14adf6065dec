# SRAM CHECK ARCS
# The SRAM macros have a typical view only, so their setup and hold checks get
# twice the cells' 5% margin, as their delay arcs do in constraints/mvi.sdc.
# A -cell_delay derate does not reach check arcs. OpenSTA scales a setup
# check by the -late factor and a hold check by the -early one, so the 50 ps
# setup and 50 ps hold that each SRAM input needs in its view are timed as
# 55 ps each, in every mode and corner.
set sram_check_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_check $sram_check_cells
set_timing_derate -early 1.10 -cell_check $sram_check_cells
