Beavertail-MVI interface
========================

Beavertail-MVI has four AXI4-Stream inputs and one AXI4-Stream output on
core_clk, and a register port on cfg_clk. All ports are listed below with the
pin edge on which they are placed.

Ports
-----

============================== ===== ========= ====== ==========================================
port                           dir   clock     edge   use
============================== ===== ========= ====== ==========================================
core_clk                       in              south  core clock, 1.0 GHz
core_rst_n                     in    async     south  core reset, active low
cfg_clk                        in              south  register port clock, 200 MHz
cfg_rst_n                      in    async     south  register port reset, active low
est_l_tvalid, est_r_tvalid     in    core_clk  west   estimation streams, frame n
est_l_tready, est_r_tready     out   core_clk  west
est_l_tdata[63:0], est_r_tdata in    core_clk  west   two pixels a beat
est_l_tlast, est_r_tlast       in    core_clk  west   last beat of a source row
est_l_tuser, est_r_tuser       in    core_clk  west   first beat of a frame
ren_l_*, ren_r_*               same  core_clk  west   render streams, frame n-1
pnl_tvalid                     out   core_clk  east   panel stream
pnl_tready                     in    core_clk  east
pnl_tdata[127:0]               out   core_clk  east   four panel pixels a beat
pnl_tlast                      out   core_clk  east   last beat of a panel line
pnl_tuser                      out   core_clk  east   first beat of a render frame
reg_req                        in    cfg_clk   south  register request, level
reg_write                      in    cfg_clk   south  1 write, 0 read
reg_addr[7:0]                  in    cfg_clk   south  byte address, bits [1:0] ignored
reg_wdata[31:0]                in    cfg_clk   south
reg_ack                        out   cfg_clk   south  one cycle, ends the access
reg_rdata[31:0]                out   cfg_clk   south  valid with reg_ack on a read
scan_en                        in              south  scan shift enable
scan_in[16:0]                  in              south  chains 0 to 15 core_clk, 16 cfg_clk
scan_out[16:0]                 out             south
============================== ===== ========= ====== ==========================================

The streams are AXI4-Stream. A transfer happens at a rising edge of core_clk
with tvalid and tready both high. tready may depend on tvalid.

The register port is a level handshake on cfg_clk. The master raises reg_req
with reg_write, reg_addr and reg_wdata, and holds them until it samples reg_ack
high. reg_ack is high for exactly one cycle, at least two cycles after reg_req
rises. The master then drops reg_req for at least one cycle. A write takes
effect in the register file in the cycle of reg_ack.

Registers
---------

Addresses are byte addresses. Unlisted addresses read zero and ignore writes.

======= =========== ====== ========================================================== ==========
address name        access fields                                                     reset
======= =========== ====== ========================================================== ==========
0x00    ID          RO     [31:0] 0x4D564901                                          0x4D564901
0x04    CTRL        RW     [0] RUN, frames may start. [6:4] SLANT                     0x00000011
0x08    FRAME_SIZE  RW     [10:0] width W, [26:16] height H                           0x04380780
0x0C    EST_PARAM   RW     [5:0] CONS_THR, [19:8] AMB_THR                             0x00001002
0x10    PAIR_WAIT   RW     [15:0] partner wait in units of 16 core cycles             0x00001000
0x20    STATUS      RW1C   sticky errors, see below                                   0
0x24    FRAME_COUNT RO     [15:0] estimation frames done, [31:16] render frames done  0
0x28    FIELD_STATE RO     [1:0] valid, [4] latest, [8] est busy, [9] render busy,    0x10
                           [12] render pair
0x30    DEBUG_ADDR  RW     [6:0] bx, [14:8] by, [16] pair                             0
0x34    DEBUG_DATA  RO     [18:0] field entry at DEBUG_ADDR                           0
======= =========== ====== ========================================================== ==========

FRAME_SIZE is stored as W / 64 and H / 8. Low bits read as zero, and a written
value is clamped to 64..1920 and 16..1080.

STATUS bits, four a stream (est_l at [3:0], est_r at [7:4], ren_l at [11:8],
ren_r at [15:12]): short row, long row, short frame, long frame. Bit 16 is the
estimation pair timeout and bit 17 the render pair timeout. Writing one clears
a bit, unless the same snapshot sets it again.

FRAME_COUNT, FIELD_STATE and DEBUG_DATA show the latest status snapshot, which
is at most 600 core cycles old.
