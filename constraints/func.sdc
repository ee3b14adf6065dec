# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Functional mode: scan_en is held low by the SoC, so every flip-flop takes its
# functional input and the scan paths are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/mvi.sdc
