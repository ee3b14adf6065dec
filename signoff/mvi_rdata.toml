include = "signoff/mvi_fast.limits.toml"
name = "mvi_rdata"
# Release 2.2, the 1.1 GHz grade: the 2.1 layout with reg_rdata held through
# a configuration reset, one gate at the read enable's driver, timed with the
# SRAMs' setup and hold checks derated by 10% (make fast-rdata).
design = "eco/design_rdata.json"
# CI runs the bench, its mutants and the flow side by side on one machine.
patience = 3

[files]
synth = "build/fast/rdata/synth.v"
def = "build/fast/rdata/final.def"
gds = "build/fast/rdata/final.gds"

# THE 2.1 LAYOUT
# 2.1's layout as make rebuilds it. The supply straps on M8 and M9, the SoC's
# view and every cell and its place stay; the logic changes by the new gate.
[frozen]
start = "build/fast/drop/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "one OR gate, rdata_reset_gate, is added at the driver of the register file's inverted read enable and puts the configuration reset into it, so that reg_rdata holds through the reset; the nets _033606_ (now driven by the gate), rdata_read_enable_raw_n (new, from the old driver) and _033761_ (the reset branch that takes the new load) are routed again; no kept item covers routing or logic, so none needs an entry of its own"

# RELEASE 2.2 TARGETS
# Slack: 2.1's goals. Timed with the SRAM check derate, 2.1's layout keeps
# every figure above them (setup +19.2 ps at SS in func mode, hold +7.8 ps at
# FF at an SRAM data input, +14.0 at TT, +25.5 at SS), and the new gate
# lies on a cfg_clk path with nanoseconds to spare; every goal stays above
# the grade's floors (setup +15 ps at SS in func mode, hold +3 ps).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.118

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.167

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.589

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.688

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.741

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.023

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.023

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.012

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.012

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# The drop at the SoC's 40 um feed pitch within the block's share of 2%.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# One cell added, none removed, resized or moved: 2.0's 1,014 hold cells and
# its Vt mix stay, and three nets are routed again.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# The clock tree does not change: 2.1's windows.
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

# Power at SS over the workload: 2.1 gave 225.99 mW, 34.305 mW of it in the
# standard cells with 0.545 mW of leakage and 17,625 um2 of cells. One OR2
# gate (0.087 um2) that switches only with register accesses is added, so the
# bounds are 2.1's with the 0.1% of 2.1's own bounds.
[[goal]]
figure = "std_cell_leakage_mw"
value = "leakage_power_mw - 3.0936"
max = 0.5456

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 34.34

[[goal]]
figure = "power_mw"
max = 226.22

[[goal]]
figure = "cell_area_um2"
max = 17627

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_fast_sram.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_sram.sdc"]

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
# make rdata-handoff-views copies them from build/fast/rdata/handoff. The LEF
# is 1.1's, which make rdata-check-lef-equal compares.
[[rebuilt]]
committed = "views/rdata/mvi.lef"
built = "build/fast/rdata/handoff/mvi.lef"

[[rebuilt]]
committed = "views/rdata/mvi_SS.lib"
built = "build/fast/rdata/handoff/mvi_SS.lib"

[[rebuilt]]
committed = "views/rdata/mvi_FF.lib"
built = "build/fast/rdata/handoff/mvi_FF.lib"
