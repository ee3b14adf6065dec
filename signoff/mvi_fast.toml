include = "signoff/mvi_fast.limits.toml"
name = "mvi_fast"
# Release 2.0, the 1.1 GHz grade: the 1.1 function (the copy of the sources
# with the patches of eco/ applied, make eco-sources) laid out anew at 909 ps
# in the outline, pins and supply straps of the 1.x releases.
design = "eco/design_fast.json"
# CI runs the bench, its mutants and the flow side by side on one machine.
patience = 3

[files]
synth = "build/fast/synth.v"
def = "build/fast/close/final.def"
gds = "build/fast/close/final.gds"

# THE SOC'S VIEW
# eco-1's layout as make rebuilds it: the grade keeps its ports, pin
# positions and order, outline and M8/M9 supply straps.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# RELEASE 2.0 TARGETS
# From the analysis and the closure of run fast-2 in the run record "1.1 GHz
# grade, release 2.0": the router's figures on the extracted layout less the
# amount by which its timer read above sign-off's on every endpoint of eco-1
# (setup 3.7 ps at SS, hold 1.2 ps at SS and 1.1 ps at FF, 7.2 ps at TT from
# the port reference), rounded down. Hold cells (at most 1,100) and the SLVT
# share (at most 3%), which sign-off has no figure for, are the closure
# stage's stops (make fast-close).

# Setup in func mode: the floor is 0 at SS, aimed at +10 ps or more.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.012

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.100

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.130

# In shift mode the worst setup path is the 1 ns bound from core_rst_n to the
# reset synchronizers' first stages, which the period does not touch: 1.x
# signed off 590.3 to 591.1 ps at SS, 689.7 to 690.6 at TT and 743.1 to 744.3
# at FF. The router reads other shift paths worst, and the first FF goal,
# 0.750 ns from its figure, was one that this path cannot meet (run record).
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.580

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.680

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.735

# Hold at SS and FF in both modes: the floor is +3 ps.
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.022

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.022

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.004

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.003

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.003

# The clock tree, within 3 ps of the estimate: the own clock report of the
# closed fast-2 layout (mean register arrival core_clk 312.8 ps at SS and
# 208.7 ps at FF, cfg_clk 66.9 and 42.7 ps, register skew 42.4 ps at SS)
# plus what sign-off's figures lay above that report on eco-1 (+0.6, +1.0,
# +0.9, +0.4 and +0.7 ps). make fast-check-clock holds insertion to 350 ps,
# the skew with the SRAM clock pins to 75 ps and every SRAM offset to 23 to
# 57 ps.
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.3104
max = 0.3164

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.2067
max = 0.2127

[[goal]]
figure = "clock_arrival_cfg_clk_func_SS_ns"
min = 0.0648
max = 0.0708

[[goal]]
figure = "clock_arrival_cfg_clk_func_FF_ns"
min = 0.0401
max = 0.0461

[[goal]]
figure = "clock_skew_ns"
max = 0.0461

# Power at SS over the workload. 1.2 at 1.0 GHz: clock tree 8.979 mW
# (leakage 0.232), registers 15.535 (0.095), other logic and hold cells 6.345
# (0.179), macros 174.549 (62.549 Liberty, 112.0 read power). At 1.1 GHz the
# switching parts scale with the clock: clock tree 9.85 and registers 17.09
# mW; the other logic 6.76 mW with the router's ratio of 2.0 to 1.2 (1.063
# dynamic, 1.16 leakage); macros 68.50 Liberty and 123.2 read power (the
# grade's limits), 191.7 mW. Standard-cell leakage: 1.2's 0.506 mW times the
# router's ratio of 1.093. Estimates: leakage 0.553 mW, standard cells
# 33.7 mW, power 225.4 mW.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw - 3.0936"
max = 0.62

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 35.0

[[goal]]
figure = "power_mw"
max = 228.0

# Standard-cell area: the router's sum less its 444.4 um2 over sign-off's on
# power-1, 17,624 um2 with the hold buffers.
[[goal]]
figure = "cell_area_um2"
max = 17720

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# PORTS
# Chain 16 shifts on cfg_clk and takes the register port's budget; chains 0 to
# 15 shift on core_clk.
[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ren_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "pnl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
# Feed points every 40 um along each M9 strap, where the SoC feeds the block.
# Written by make power-sources from the placed grid.
[power]
sources.VDD = [
  ["M9", 17.960, 22.151], ["M9", 17.960, 62.151], ["M9", 17.960, 102.151], ["M9", 17.960, 142.151], ["M9", 17.960, 182.151],
  ["M9", 39.560, 22.151], ["M9", 39.560, 62.151], ["M9", 39.560, 102.151], ["M9", 39.560, 142.151], ["M9", 39.560, 182.151],
  ["M9", 61.160, 22.151], ["M9", 61.160, 62.151], ["M9", 61.160, 102.151], ["M9", 61.160, 142.151], ["M9", 61.160, 182.151],
  ["M9", 82.760, 22.151], ["M9", 82.760, 62.151], ["M9", 82.760, 102.151], ["M9", 82.760, 142.151], ["M9", 82.760, 182.151],
  ["M9", 104.360, 22.151], ["M9", 104.360, 62.151], ["M9", 104.360, 102.151], ["M9", 104.360, 142.151], ["M9", 104.360, 182.151],
  ["M9", 125.960, 22.151], ["M9", 125.960, 62.151], ["M9", 125.960, 102.151], ["M9", 125.960, 142.151], ["M9", 125.960, 182.151],
  ["M9", 147.560, 22.151], ["M9", 147.560, 62.151], ["M9", 147.560, 102.151], ["M9", 147.560, 142.151], ["M9", 147.560, 182.151],
  ["M9", 169.160, 22.151], ["M9", 169.160, 62.151], ["M9", 169.160, 102.151], ["M9", 169.160, 142.151], ["M9", 169.160, 182.151],
  ["M9", 190.760, 22.151], ["M9", 190.760, 62.151], ["M9", 190.760, 102.151], ["M9", 190.760, 142.151], ["M9", 190.760, 182.151],
  ["M9", 212.360, 22.151], ["M9", 212.360, 62.151], ["M9", 212.360, 102.151], ["M9", 212.360, 142.151], ["M9", 212.360, 182.151],
  ["M9", 233.960, 22.151], ["M9", 233.960, 62.151], ["M9", 233.960, 102.151], ["M9", 233.960, 142.151], ["M9", 233.960, 182.151],
  ["M9", 255.560, 22.151], ["M9", 255.560, 62.151], ["M9", 255.560, 102.151], ["M9", 255.560, 142.151], ["M9", 255.560, 182.151],
  ["M9", 277.160, 22.151], ["M9", 277.160, 62.151], ["M9", 277.160, 102.151], ["M9", 277.160, 142.151], ["M9", 277.160, 182.151],
  ["M9", 298.760, 22.151], ["M9", 298.760, 62.151], ["M9", 298.760, 102.151], ["M9", 298.760, 142.151], ["M9", 298.760, 182.151],
  ["M9", 320.360, 22.151], ["M9", 320.360, 62.151], ["M9", 320.360, 102.151], ["M9", 320.360, 142.151], ["M9", 320.360, 182.151],
  ["M9", 341.960, 22.151], ["M9", 341.960, 62.151], ["M9", 341.960, 102.151], ["M9", 341.960, 142.151], ["M9", 341.960, 182.151],
  ["M9", 363.560, 22.151], ["M9", 363.560, 62.151], ["M9", 363.560, 102.151], ["M9", 363.560, 142.151], ["M9", 363.560, 182.151],
  ["M9", 385.160, 22.151], ["M9", 385.160, 62.151], ["M9", 385.160, 102.151], ["M9", 385.160, 142.151], ["M9", 385.160, 182.151],
  ["M9", 406.760, 22.151], ["M9", 406.760, 62.151], ["M9", 406.760, 102.151], ["M9", 406.760, 142.151], ["M9", 406.760, 182.151],
  ["M9", 428.360, 22.151], ["M9", 428.360, 62.151], ["M9", 428.360, 102.151], ["M9", 428.360, 142.151], ["M9", 428.360, 182.151],
  ["M9", 449.960, 22.151], ["M9", 449.960, 62.151], ["M9", 449.960, 102.151], ["M9", 449.960, 142.151], ["M9", 449.960, 182.151],
  ["M9", 471.560, 22.151], ["M9", 471.560, 62.151], ["M9", 471.560, 102.151], ["M9", 471.560, 142.151], ["M9", 471.560, 182.151],
  ["M9", 493.160, 22.151], ["M9", 493.160, 62.151], ["M9", 493.160, 102.151], ["M9", 493.160, 142.151], ["M9", 493.160, 182.151],
  ["M9", 514.760, 22.151], ["M9", 514.760, 62.151], ["M9", 514.760, 102.151], ["M9", 514.760, 142.151], ["M9", 514.760, 182.151],
  ["M9", 536.360, 22.151], ["M9", 536.360, 62.151], ["M9", 536.360, 102.151], ["M9", 536.360, 142.151], ["M9", 536.360, 182.151],
]
sources.VSS = [
  ["M9", 7.160, 22.151], ["M9", 7.160, 62.151], ["M9", 7.160, 102.151], ["M9", 7.160, 142.151], ["M9", 7.160, 182.151],
  ["M9", 28.760, 22.151], ["M9", 28.760, 62.151], ["M9", 28.760, 102.151], ["M9", 28.760, 142.151], ["M9", 28.760, 182.151],
  ["M9", 50.360, 22.151], ["M9", 50.360, 62.151], ["M9", 50.360, 102.151], ["M9", 50.360, 142.151], ["M9", 50.360, 182.151],
  ["M9", 71.960, 22.151], ["M9", 71.960, 62.151], ["M9", 71.960, 102.151], ["M9", 71.960, 142.151], ["M9", 71.960, 182.151],
  ["M9", 93.560, 22.151], ["M9", 93.560, 62.151], ["M9", 93.560, 102.151], ["M9", 93.560, 142.151], ["M9", 93.560, 182.151],
  ["M9", 115.160, 22.151], ["M9", 115.160, 62.151], ["M9", 115.160, 102.151], ["M9", 115.160, 142.151], ["M9", 115.160, 182.151],
  ["M9", 136.760, 22.151], ["M9", 136.760, 62.151], ["M9", 136.760, 102.151], ["M9", 136.760, 142.151], ["M9", 136.760, 182.151],
  ["M9", 158.360, 22.151], ["M9", 158.360, 62.151], ["M9", 158.360, 102.151], ["M9", 158.360, 142.151], ["M9", 158.360, 182.151],
  ["M9", 179.960, 22.151], ["M9", 179.960, 62.151], ["M9", 179.960, 102.151], ["M9", 179.960, 142.151], ["M9", 179.960, 182.151],
  ["M9", 201.560, 22.151], ["M9", 201.560, 62.151], ["M9", 201.560, 102.151], ["M9", 201.560, 142.151], ["M9", 201.560, 182.151],
  ["M9", 223.160, 22.151], ["M9", 223.160, 62.151], ["M9", 223.160, 102.151], ["M9", 223.160, 142.151], ["M9", 223.160, 182.151],
  ["M9", 244.760, 22.151], ["M9", 244.760, 62.151], ["M9", 244.760, 102.151], ["M9", 244.760, 142.151], ["M9", 244.760, 182.151],
  ["M9", 266.360, 22.151], ["M9", 266.360, 62.151], ["M9", 266.360, 102.151], ["M9", 266.360, 142.151], ["M9", 266.360, 182.151],
  ["M9", 287.960, 22.151], ["M9", 287.960, 62.151], ["M9", 287.960, 102.151], ["M9", 287.960, 142.151], ["M9", 287.960, 182.151],
  ["M9", 309.560, 22.151], ["M9", 309.560, 62.151], ["M9", 309.560, 102.151], ["M9", 309.560, 142.151], ["M9", 309.560, 182.151],
  ["M9", 331.160, 22.151], ["M9", 331.160, 62.151], ["M9", 331.160, 102.151], ["M9", 331.160, 142.151], ["M9", 331.160, 182.151],
  ["M9", 352.760, 22.151], ["M9", 352.760, 62.151], ["M9", 352.760, 102.151], ["M9", 352.760, 142.151], ["M9", 352.760, 182.151],
  ["M9", 374.360, 22.151], ["M9", 374.360, 62.151], ["M9", 374.360, 102.151], ["M9", 374.360, 142.151], ["M9", 374.360, 182.151],
  ["M9", 395.960, 22.151], ["M9", 395.960, 62.151], ["M9", 395.960, 102.151], ["M9", 395.960, 142.151], ["M9", 395.960, 182.151],
  ["M9", 417.560, 22.151], ["M9", 417.560, 62.151], ["M9", 417.560, 102.151], ["M9", 417.560, 142.151], ["M9", 417.560, 182.151],
  ["M9", 439.160, 22.151], ["M9", 439.160, 62.151], ["M9", 439.160, 102.151], ["M9", 439.160, 142.151], ["M9", 439.160, 182.151],
  ["M9", 460.760, 22.151], ["M9", 460.760, 62.151], ["M9", 460.760, 102.151], ["M9", 460.760, 142.151], ["M9", 460.760, 182.151],
  ["M9", 482.360, 22.151], ["M9", 482.360, 62.151], ["M9", 482.360, 102.151], ["M9", 482.360, 142.151], ["M9", 482.360, 182.151],
  ["M9", 503.960, 22.151], ["M9", 503.960, 62.151], ["M9", 503.960, 102.151], ["M9", 503.960, 142.151], ["M9", 503.960, 182.151],
  ["M9", 525.560, 22.151], ["M9", 525.560, 62.151], ["M9", 525.560, 102.151], ["M9", 525.560, 142.151], ["M9", 525.560, 182.151],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["est_l_tdata[30]", "est_l_tdata[31]", "est_l_tdata[62]", "est_l_tdata[63]", "est_r_tdata[30]", "est_r_tdata[31]", "est_r_tdata[62]", "est_r_tdata[63]", "ren_l_tdata[30]", "ren_l_tdata[31]", "ren_l_tdata[62]", "ren_l_tdata[63]", "ren_r_tdata[30]", "ren_r_tdata[31]", "ren_r_tdata[62]", "ren_r_tdata[63]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits that the interface defines as ignored: tdata[31:30] and [63:62] of each input beat, reg_addr[1:0] of the byte address, and reg_wdata[31:27], which no register holds"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_core.stage1", "u_reset_core_in_cfg.stage1"]
reason = "the core reset pin, synchronized in both domains, assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_cfg.stage1", "u_reset_cfg_in_core.stage1"]
reason = "the configuration reset pin, synchronized in both domains, assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_req", "u_config_sync.config_ack", "u_config_sync.status_req", "u_config_sync.status_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_held"]
reason = "configuration bus held stable from its request until the acknowledge; the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
reason = "status snapshot held stable from its request until the acknowledge; the register file takes it only after the synchronized request"

# HAND-OFF VIEWS
# make fast-handoff-views copies them from build/fast/close/handoff. The LEF is
# 1.1's, which make fast-check-lef-equal compares.
[[rebuilt]]
committed = "views/fast/mvi.lef"
built = "build/fast/close/handoff/mvi.lef"

[[rebuilt]]
committed = "views/fast/mvi_SS.lib"
built = "build/fast/close/handoff/mvi_SS.lib"

[[rebuilt]]
committed = "views/fast/mvi_FF.lib"
built = "build/fast/close/handoff/mvi_FF.lib"
