# FUNCTIONAL MODE OF THE 1.1 GHZ GRADE (release 2.0)
# The same constraints as constraints/func.sdc with core_clk at 909 ps, the
# period of the grade; everything else, port budgets and exceptions included,
# comes from constraints/mvi.sdc as for 1.x. Shift mode is the same for both
# grades (constraints/shift.sdc: 10 ns for both clocks).
#
# The 1 ns bounds of constraints/mvi.sdc on the resets and the clock crossings
# stay: they bound the skew of buses that a four-phase handshake holds, which
# the far side samples two synchronizer stages (at least 1.8 ns at 1.1 GHz)
# after the request, and a reset that only synchronizer first stages take.

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Functional mode: scan_en is held low by the SoC, so every flip-flop takes its
# functional input and the scan paths are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/mvi.sdc
