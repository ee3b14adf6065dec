Beavertail-MVI microarchitecture
================================

This note fixes the unit boundaries and the signals between units. Every
signal is on core_clk unless stated. "Registered" means driven straight from a
flip-flop. A bank read port has a latency of two: a request granted in cycle t
is sampled by the macro at the end of t, and its data is registered beside the
bank and valid during t+2, unless a port below says otherwise.

Hierarchy
---------

::

  mvi
    u_reset_core, u_reset_cfg, u_reset_cfg_in_core, u_reset_core_in_cfg : mvi_reset_sync
    u_regs            : mvi_regs          (cfg_clk)
    u_config_sync     : mvi_config_sync   (both clocks)
    u_est_l, u_est_r, u_ren_l, u_ren_r : mvi_stream_in
    u_pyramid_l, u_pyramid_r : mvi_pyramid
    u_quarter_l, u_quarter_r : mvi_quarter_banks   (4 x mvi_sram_64x256 each)
    u_coarse          : mvi_coarse        (2 x mvi_sram_64x256, estimation row sequencer)
    u_estimator_lr, u_estimator_rl : mvi_estimator (mvi_cost_tree, 1 x mvi_sram_128x64 each)
    u_consistency     : mvi_consistency
    u_field_store     : mvi_field_store   (4 x mvi_sram_2048x39, frame sequencer)
    u_row_writer      : mvi_row_writer
    u_row_crossbar    : mvi_row_crossbar  (8 x mvi_sram_256x128)
    u_lane[0..3]      : mvi_lane
    u_vector_fetch    : mvi_vector_fetch
    u_panel_out       : mvi_panel_out

Clock gates (mvi_clock_gate) sit inside each pyramid, the coarse estimator,
each estimator direction, the consistency check and each lane. Their enable is
``busy | rst`` and their test enable is scan_en.

Configuration in the core
-------------------------

mvi_config_sync presents the captured configuration, registered:

================= ====== ==================================================
signal            width  meaning
================= ====== ==================================================
cfg_valid         1      a configuration was captured since the core reset
cfg_run           1      CTRL.RUN
cfg_slant         3      CTRL.SLANT
cfg_w64           5      W / 64, 1..30
cfg_h8            8      H / 8, 2..135
cfg_cons_thr      6      EST_PARAM.CONS_THR
cfg_amb_thr       12     EST_PARAM.AMB_THR
cfg_pair_wait     16     PAIR_WAIT
cfg_debug_addr    17     DEBUG_ADDR[16:0]
================= ====== ==================================================

The frame sequencer in mvi_field_store latches cfg_w64, cfg_h8, cfg_cons_thr
and cfg_amb_thr at each estimation frame start as est_w64, est_h8,
est_cons_thr and est_amb_thr, and the render frame's size as ren_w64 and
ren_h8, with ren_field_valid and ren_pair. cfg_slant is latched as ren_slant at
a render frame start.

Pixel stream (mvi_stream_in to its consumer)
--------------------------------------------

=================== ====== ===================================================
signal              width  meaning
=================== ====== ===================================================
px_valid            1      a beat of two pixels
px_ready            1      from the consumer
px_data             60     {pixel 2b+1, pixel 2b}, 30 bits each
px_frame_first      1      first beat of the frame
px_row_last         1      last beat of a row (beat W/2 - 1)
px_frame_last       1      last beat of the frame
px_row              11     source row of the beat
=================== ====== ===================================================

Frame start handshake of a stream pair: each mvi_stream_in drives at_start
(holding a tuser beat, tready low) and receives partner_at_start, and frame_go
(one cycle, from the frame sequencer, to both streams of the pair) with the
frame size frame_w64 and frame_h8 valid in that cycle. The stream input
discards the frame on a partner timeout, as the specification states, and then
reports timeout for one cycle.

Pyramid to quarter banks (per view)
-----------------------------------

====================== ========= ============================================
signal                 width     meaning
====================== ========= ============================================
qw_valid               [3:0]     a word waits for bank b
qw_urgent              [3:0]     its buffer is full and a new word is waiting
qw_addr                [3:0][5:0]
qw_data                [3:0][255:0]
qw_ready               [3:0]     from the banks: written at the end of this cycle
q_rows_written         9         quarter rows of this frame written, pads included
q_row_limit            9         from the sequencer: no word of row >= limit may be written
====================== ========= ============================================

Pyramid to the eighth word assembler in mvi_coarse (per view): ep_valid,
ep_ready and ep_data[7:0], one eighth pixel at a time in raster order of the
eighth rows 0..He-1 and pixels 0..We-1. The assembler writes the words and the
pad rows, and counts e_rows_written. e_row_limit bounds the eighth rows that it
may write.

Quarter banks (mvi_quarter_banks, per view)
-------------------------------------------

Two read ports read the same address in all four banks and return the 4x4
window at a byte offset. Port C serves the candidate reads of the direction
whose candidates lie in this view (LR in the right view, RL in the left), and
port R the reference reads of the other direction.

================= ====== =====================================================
signal            width  meaning
================= ====== =====================================================
c_req             1      candidate read request, registered by the estimator
c_winner          1      the read uses the left winner (top priority)
c_addr            6      slot * 18 + word
c_offset          5      byte offset 0..27 of the window in the word
c_gnt             1      combinational grant in the request cycle
c_pix             128    window, row dy pixel dx at [8(4dy+dx)+7 : 8(4dy+dx)]
c_pix_valid       1
r_*               same   reference port
================= ====== =====================================================

Unlike the other bank ports, the window is registered one cycle after the
grant cycle (plan table: t banks sample, t+1 window registered), so c_pix is
valid during t+1... see the estimator loop table in the plan. Priority per bank:
winner-based read, urgent pyramid write, other candidate read, reference read,
pyramid write. A read needs all four banks.

Estimation row sequencer (in mvi_coarse)
----------------------------------------

For each eighth block row ey, the sequencer waits for eighth rows up to
4 ey + 3 in both views, runs the coarse search of the row in both directions,
then for each of the quarter block rows 2 ey and 2 ey + 1 (below NBy) waits for
quarter rows up to 4 by + 3 in both views and for the consistency check of
block row by - 2, and starts it in both directions:

================= ====== =====================================================
qrow_start        1      one cycle, to both estimators
qrow_by           7      block row
qrow_done_lr/rl   1      one cycle, from each estimator
cons_rows_done    7      from the checker: block rows checked in this frame
================= ====== =====================================================

The sequencer drives q_row_limit = 4 (by_est + 3) and e_row_limit =
4 (ey_done + 2), where by_est counts quarter block rows finished by both
directions and ey_done coarse rows finished.

Cost banks (inside mvi_estimator, per direction)
------------------------------------------------

Port priority: the estimator's own upper read and write-back, the coarse port,
the consistency port. Word bx (0..119) holds {odd row entry, even row entry},
each {winner[7:0], best[11:0], next[11:0]}. Words 120..127 hold the coarse
winners, winner ex in byte ex mod 8 of word 120 + ex / 8.

========================= ====== ===========================================
co_req, co_we, co_addr[6:0], co_wdata[63:0], co_gnt, co_rdata[63:0], co_rvalid
                                 coarse port, latency two
cc_req, cc_addr[6:0], cc_gnt, cc_rdata[63:0], cc_rvalid
                                 consistency port, read only, latency two
========================= ====== ===========================================

Field store
-----------

================================ ============================================
fw_req, fw_bank, fw_addr[10:0], fw_data[38:0], fw_gnt
                                 consistency write into the estimation pair
vf_req, vf_bank, vf_addr[10:0], vf_gnt, vf_rdata[38:0], vf_rvalid
                                 vector fetch read from the render pair
tp_lr_*, tp_rl_*                 estimator previous-frame reads, latest pair
est_frame_done                   from the checker, last block row written
ren_frame_done                   from the panel output, last beat sent
================================ ============================================

Render side
-----------

mvi_row_writer takes the two render pixel streams and writes rows through
mvi_row_crossbar into the eight row banks. mvi_vector_fetch reads the field
entries of each panel line ahead of the lanes. Each lane sends word requests
for its left and right samples to the crossbar, which returns the words with
the slot tag of the request. mvi_panel_out collects three subpixels from each
lane into a beat. Side 0 is the left view and side 1 the right view in every
port below, and lane k is u_lane[k].

The frame sequencer starts a render frame with ren_frame_go (one cycle).
ren_w64, ren_h8, ren_slant and ren_field_valid must be valid from the cycle
after ren_frame_go until the next one. ren_frame_go clears the row writer,
the vector fetch, the lanes' line counters and the panel output's line count.

Row writer
~~~~~~~~~~

Two beats make a row word, which waits in a one-word buffer of its bank until
the bank is free of lane reads. A beat of source row r is accepted only while
2r < lines_done + 3, so row y + 2 waits until panel line 2y + 1 has been formed
and no lane reads row y any more. A row is complete when its last word has been
written in all eight banks.

=================== ====== ====== ============================================
signal              width  dir    meaning
=================== ====== ====== ============================================
ren_frame_go        1      in     render frame start
ren_w64             5      in
lines_done          12     in     from mvi_panel_out
px_valid            [1:0]  in     from u_ren_l (side 0) and u_ren_r (side 1)
px_ready            [1:0]  out
px_data             [1:0]  in     60 bits a side
                    [59:0]
px_row_last         [1:0]  in
px_row              [1:0]  in     11 bits a side
                    [10:0]
wr_req              [1:0]  out    a word waits for bank b
                    [3:0]
wr_addr             8      out    per side and bank, half * 120 + w / 4
wr_data             120    out    per side and bank, pixel 4w + k in
                                  [30k+29:30k]
wr_gnt              [1:0]  in     combinational, written at the end of the
                    [3:0]         cycle
rows_complete       11     out    source rows of this frame in all 8 banks
=================== ====== ====== ============================================

px_frame_first and px_frame_last of the stream inputs are not used.

Row crossbar
~~~~~~~~~~~~

Each bank has its own arbiter. Lane reads come first, in round robin from the
lane after the last winner, and every lane that wants the same word of the
bank in that cycle is served with the winner. The row writer gets the bank in
cycles without a lane read. The row writer is the only writer of a bank, so
its full and partial buffers never compete and share the lowest priority.

The arbiter runs in the cycle in which the lane's request register holds the
request, and its result is the request register at the bank, which drives the
macro inputs directly. The write data comes from the row writer's word
register of the bank, which is placed at the macro and holds the word until
the cycle after wr_gnt. A read granted in cycle t is sampled by the macro at
the end of t + 1, registered beside the bank at the end of t + 2 and in the
return register of its bank beside the lanes at the end of t + 3. The lane
writes the word into the slot named by the tag at the end of t + 4, five
cycles after its request register was loaded.

=================== ================ ====== ==================================
signal              width            dir    meaning
=================== ================ ====== ==================================
rd_req              [1:0][3:0]       in     side, lane
rd_bank             [1:0][3:0][1:0]  in     w mod 4
rd_addr             [1:0][3:0][7:0]  in     half * 120 + w / 4
rd_tag              [1:0][3:0][1:0]  in     {view bit, slot}
rd_gnt              [1:0][3:0]       out    combinational in the request cycle
ret_valid           [1:0][3:0][3:0]  out    side, bank, lane; registered
ret_tag             [1:0][3:0][3:0]  out    tag of each lane served, registered
                    [1:0]
ret_data            [1:0][3:0]       out    word of the bank, registered
                    [119:0]
wr_req, wr_addr,    as the row       in,
wr_data, wr_gnt     writer           out
=================== ================ ====== ==================================

A lane keeps a request in its register until it is granted, and issues at
most one request a cycle a side, so its reads of one side are granted in
order. Each slot still selects among the four return registers of its side by
the tag, so a word that comes back in the same cycle as another one from a
different bank is never lost.

Lanes
~~~~~

Lane k (parameter LANE) steps through the subpixels s = k, k + 4, ... of each
panel line once the line's source row is complete (rows_complete > yp / 2).
Its view alternates between v and v + 4, and the view bit is bit 2 of v. An
address pipeline of five stages computes the clamped positions pL and pR. The
last stage looks up the words of P[i] and, where f is not zero and i mod 4 is
3, of P[i + 1] in the two slots of the view and side. A missing word gets a
slot that no queued subpixel uses and that has no read on its way, and the
request goes into the port register, with a one-entry skid behind it. The
subpixel enters an 8-entry queue once all its words have slots. The blend
stage takes the head of the queue when its slots are filled, or are being
filled in that cycle, and the lane's output buffer has room. Five more stages
hold the entry, select the four components, interpolate, weight and choose by
occlusion. A slot is free again when no queued subpixel refers to it. The
first subpixel of a line forgets the words of the previous line.

=================== ============= ====== =====================================
signal              width         dir    meaning
=================== ============= ====== =====================================
scan_en             1             in     clock gate test enable
ren_frame_go        1             in
ren_w64, ren_h8,    5, 8, 3       in
ren_slant
rows_complete       11            in     from mvi_row_writer
vec_valid           1             in     block vector of the next block
vec_dl              8             in
vec_occ_l           1             in
vec_occ_r           1             in
vec_take            1             out    vector taken, first subpixel of a
                                         block
rd_req, rd_bank,    [1:0] a side  out    this lane's row of the crossbar
rd_addr, rd_tag                          request ports, registered
rd_gnt              [1:0]         in
ret_valid           [1:0][3:0]    in     this lane's bit of each bank
ret_tag             [1:0][3:0]    in
                    [1:0]
ret_data            [1:0][3:0]    in     all return registers
                    [119:0]
sub_valid           1             out    one subpixel, registered
sub_data            10            out
sub_credit          1             in     three output buffer entries freed
=================== ============= ====== =====================================

The lane's clock gate is enabled by ``busy | rst``. busy covers a running line,
a line that may start, ren_frame_go, sub_credit, any valid pipeline stage,
a queued subpixel, a request in a port and a read on its way, so a lane that
waits for its row has its clock stopped.

The lane asserts the access bound (a request granted in the first cycle in its
register has its slot filled five cycles after the register was loaded), that
no slot is allocated while a queued subpixel refers to it, and that a word is
only written into a slot that waits for it.

Vector fetch
~~~~~~~~~~~~

For every panel line yp, the vector fetch reads the words of block row yp / 32
through the field store's read port, in order, one read at a time, and puts
the two entries of each word into a 4-entry window. Each lane has its own
read pointer and takes the entries in order, one a block. An entry is released
when every lane has taken it. The read data is registered on arrival. With
ren_field_valid low the window is filled with zeros and nothing is read.

=================== ================ ====== ==================================
signal              width            dir    meaning
=================== ================ ====== ==================================
ren_frame_go        1                in
ren_w64, ren_h8     5, 8             in
ren_field_valid     1                in
vf_req, vf_bank,    1, 1, 11         out    registered, held until vf_gnt
vf_addr
vf_gnt              1                in     combinational
vf_rdata            39               in     with vf_rvalid, two cycles after
                                            the grant
vf_rvalid           1                in
vec_valid           [3:0]            out    per lane
vec_dl              [3:0][7:0]       out
vec_occ_l           [3:0]            out
vec_occ_r           [3:0]            out
vec_take            [3:0]            in
=================== ================ ====== ==================================

Panel output
~~~~~~~~~~~~

Each lane has a 12-entry buffer, read in groups of three. A beat is formed
when every buffer holds three subpixels and the output register is empty. The
lane counts its free entries and gets three back with every sub_credit. Subpixel 3q + c of the beat
(pixel q, colour c) is entry (3q + c) / 4 of lane (3q + c) mod 4. The output
register is loaded only when empty, so pnl_tready drives only the valid flop,
and one beat in two cycles is more than the lanes produce.

=================== ============= ====== =====================================
signal              width         dir    meaning
=================== ============= ====== =====================================
ren_frame_go        1             in
ren_w64, ren_h8     5, 8          in
sub_valid           [3:0]         in     from the lanes
sub_data            [3:0][9:0]    in
sub_credit          1             out    a beat was formed, to every lane
pnl_tvalid          1             out    registered
pnl_tready          1             in
pnl_tdata           128           out    registered
pnl_tlast           1             out    last beat of a line
pnl_tuser           1             out    first beat of a render frame
lines_done          12            out    lines of this frame formed into
                                         beats, to mvi_row_writer
ren_frame_done      1             out    one cycle after the last beat of the
                                         frame is sent
=================== ============= ====== =====================================
