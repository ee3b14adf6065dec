# FUNCTIONAL MODE OF THE 1.1 GHZ GRADE FROM RELEASE 2.2 ON
# The constraints of constraints/func_fast.sdc, repeated here, and the derate
# of the SRAMs' setup and hold checks (constraints/sram_checks.sdc). The file
# sources constraints/mvi.sdc itself, as the hand-off model's writer
# (flow/timing_model.tcl) expects of the functional constraints.

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Functional mode: scan_en is held low by the SoC, so every flip-flop takes its
# functional input and the scan paths are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/mvi.sdc
source constraints/sram_checks.sdc
