include = "signoff/mvi.limits.toml"
name = "mvi_eco"
# Release 1.1: the functional ECO on the routed 1.0 database. The design is
# the copy of the sources with the patches of eco/ applied (make eco-sources).
design = "eco/design.json"
# CI runs the bench, its mutants and the flow side by side on one machine.
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# ECO
# The 1.0 layout (run route-25) as make rebuilds it is the start. Every
# frozen cell keeps its place, and the ports, pins, outline, clock tree and
# supply straps stay as they were.
[frozen]
start = "build/mvi/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the gates of the eight replaced register cones that no other logic reads, which the ECO removes"
# The list is the ECO stage's own, from build/eco/orfs/reports/asap7/mvi/eco/eco_removed.txt.
except = [
  "_115729_", "_116036_", "_116046_", "_116047_", "_116048_", "_116049_", "_116050_", "_116051_",
  "_116052_", "_116053_", "_116054_", "_116055_", "_116056_", "_116057_", "_116058_", "_116059_",
  "_116060_", "_116061_", "_116062_", "_116063_", "_116064_", "_116065_", "_116066_", "_116067_",
  "_116068_", "_116069_", "_116070_", "_116071_", "_116072_", "_116073_", "_116074_", "_116075_",
  "_116076_", "_116077_", "_116078_", "_116079_", "_116080_", "_116081_", "_116082_", "_116083_",
  "_116084_", "_116085_", "_116086_", "_116087_", "_116088_", "_116089_", "_116090_", "_116091_",
  "_116092_", "_116093_", "_116094_", "_116095_", "_116096_", "_116097_", "_116098_", "_116099_",
  "_116322_", "_142279_", "_142280_", "_142281_", "_142282_", "_142283_", "_142284_", "_142306_",
  "_142307_", "_142308_", "_142309_", "_142310_", "_142311_", "_142312_", "_142313_", "_142314_",
  "_142315_", "_142316_", "_142317_", "_142318_", "_142319_", "_142320_", "_142321_", "_142322_",
  "_142323_", "_142324_", "_142325_", "_142326_", "_142327_", "_142328_", "_142329_", "_142330_",
  "_142331_", "_142332_", "_142333_", "_142334_", "_142335_", "_142336_", "_142337_", "_142338_",
  "_142339_", "_142340_", "_142341_", "_142342_", "_142343_", "_142422_", "_142423_", "_142424_",
  "_142425_", "_142426_", "_142427_", "_142428_", "_142429_", "_142430_", "_142431_", "_142432_",
  "_142433_", "_142434_", "_142435_", "_142436_", "_142437_", "_142438_", "_142439_", "_142440_",
  "_142441_", "_142442_", "_142443_", "_142444_", "_142445_", "_142446_", "_142447_", "_142448_",
  "_142449_", "_142450_", "_142451_", "_142452_", "_142467_", "_142468_", "_142469_", "_142470_",
  "_142686_", "_157223_", "_157425_", "_157564_", "_157565_", "_157566_", "_157567_", "_157568_",
  "_157569_", "_157570_", "_157571_", "_157572_", "_157710_", "_157711_", "_157714_", "_157715_",
  "_157716_", "_157731_", "_157862_", "_157866_", "_158135_", "_158180_", "_158182_", "_158183_",
  "_158221_", "_158242_", "_158243_", "_158245_", "_158246_", "_158247_", "_158248_", "_158249_",
  "_158250_", "_165885_", "_166019_", "_166393_", "_166394_", "_166395_", "_166396_", "_166397_",
  "_166398_", "_166399_", "_170495_", "_170496_", "_170497_", "_170498_", "_170499_", "_170500_",
  "_170501_", "_170502_", "_170503_", "_170504_", "_170505_", "_170506_", "_170507_", "_170508_",
  "_170509_", "_170510_", "_170511_", "_170512_", "_170513_", "_170562_", "_170563_", "rebuffer16272",
  "rebuffer6084", "rebuffer6085", "rebuffer6089",
]

# ECO TARGETS
# At most about 1% of the cells and nets change, and no frozen cell moves or
# changes size.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1180

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
# make eco-handoff-views copies them from build/eco/handoff.
[[rebuilt]]
committed = "views/eco/mvi.lef"
built = "build/eco/handoff/mvi.lef"

[[rebuilt]]
committed = "views/eco/mvi_SS.lib"
built = "build/eco/handoff/mvi_SS.lib"

[[rebuilt]]
committed = "views/eco/mvi_FF.lib"
built = "build/eco/handoff/mvi_FF.lib"
