# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Every flip-flop takes its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

source constraints/mvi.sdc
