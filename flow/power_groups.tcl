# Power by group of a layout at one corner, as the router's timer reports it
# with its default activity; the leakage column needs no activity.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
report_power
