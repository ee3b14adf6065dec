# Taps have no function, so they stay out of the netlist.
read_db $::env(LAYOUT_DB)
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(LAYOUT_NETLIST)
