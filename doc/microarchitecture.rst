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
    g_ren_relay[0..1].u_relay : mvi_stream_relay   (render streams to the row writer)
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

Both crossings use a four-phase request and acknowledge, with each level
passed through mvi_sync and the data held on a bus while its request is up.
The configuration bus (68 bits) is a copy of the registers that mvi_regs loads
when a handshake starts. A handshake starts when the registers differ from that
copy, or after a reset of either domain. The core captures the bus into the
cfg_* registers, and cfg_valid rises with the first capture after a core reset.
A configuration reset alone leaves cfg_valid and the captured values in place
until the defaults arrive.

The core sends a status snapshot (75 bits) whenever its previous one has been
acknowledged. The snapshot takes these signals in one cycle:

================= ====== =====================================================
signal            width  source and meaning
================= ====== =====================================================
error_event       18     stream inputs, one-cycle events in STATUS bit order
est_frame_count   16     frame sequencer
ren_frame_count   16     frame sequencer
field_valid       2      frame sequencer
latest_pair       1      frame sequencer
est_busy          1      frame sequencer
ren_busy          1      frame sequencer
ren_pair          1      frame sequencer
debug_entry       19     field store, entry at cfg_debug_addr
================= ====== =====================================================

Error events collect in the core until a snapshot takes them. If a
configuration reset cuts a handshake, the errors of that snapshot go back into
the collection, so an event is never lost, although one that the register file
had already taken can be reported twice. Each domain's reset also resets its
side of both crossings through the other domain's synchronizer
(u_reset_cfg_in_core, u_reset_core_in_cfg). After either reset, both sides stay
idle for 16 core_clk and 4 cfg_clk cycles, so that no synchronizer still shows
a level from before the reset when the handshakes restart. This relies on each
reset being held for at least two cfg_clk cycles.

The register port samples reg_req into a register and performs the access in
the next cycle, so reg_ack and reg_rdata are registered and reg_ack rises two
cycles after reg_req. A request that is up during a configuration reset is
answered after it. In the first cycle in which the reset holds, the access
still carries a request sampled before it, so reg_rdata loads only outside
the reset (release 2.2 on) and changes only with reg_ack.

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
px_row              11     source row of the beat
=================== ====== ===================================================

Frame start handshake of a stream pair: each mvi_stream_in drives at_start
(holding a tuser beat, tready low) and receives partner_at_start, and frame_go
(one cycle, from the frame sequencer, to both streams of the pair) with the
frame size frame_w64 and frame_h8 valid in that cycle. The stream input
discards the frame on a partner timeout, as the specification states, and then
reports timeout for one cycle.

Each stream input has a two-beat skid buffer, so tready, px_valid and the other
px_* outputs come from registers. at_start is decoded from the state register.
A stream leaves the wait at tuser only on frame_go, or on a timeout while its
partner is not at tuser, so once both streams are at tuser they stay there
until frame_go, and a registered frame_go is safe. An assertion checks that
frame_go comes only while at_start is high. The partner wait counts the cycles
in which the stream is at tuser and its partner is not, and restarts when the
partner arrives.

The stream input also drives error_event[3:0], one-cycle events in the STATUS
order short row, long row, short frame, long frame. A long row event comes for
every dropped beat and a long frame event for every beat dropped after the
last row. In release 1.1 a long row event also comes when the next tuser
follows a last row without tlast, and the partner wait ends once its count
reaches PAIR_WAIT x 16 or more, so that a lower limit ends a longer wait (the
ECO patches in eco/). The top level packs the four streams and the two pair timeouts into
the 18 bits of STATUS.

Pyramid to quarter banks (per view)
-----------------------------------

The builder takes its view's pixel stream (px_valid, px_ready, px_data,
px_frame_first, px_row_last, px_row) and latches frame_h8 at the first beat of
a frame. It holds one pending word at a time. That word is a quarter word,
which goes to one bank or, on quarter row Hq - 1 of a frame with pad rows, to
banks 1, 2 and 3 together, or it is a partial sum word going back to its bank.
Address and data are therefore shared by the four banks. A quarter word fills
once in 56 beats, so one buffer is enough, and it saves 768 flip-flops a view
against a buffer per bank. Partial sum words are read through a port of their
own.

====================== ========= ================================================
signal                 width     meaning
====================== ========= ================================================
qw_valid               [3:0]     the pending word waits for bank b
qw_urgent              [3:0]     the builder is stalled behind that write
qw_addr                6         address of the pending word
qw_data                256       the pending word
qw_ready               [3:0]     from the banks: bank b writes it at the end of this cycle
ps_req                 1         read of a partial sum word
ps_urgent              1         the builder is stalled behind that read
ps_bank                2
ps_addr                6         54..62
ps_gnt                 1         from the banks: the bank samples ps_addr at the end of this cycle
ps_rdata               231       the bank's output in the cycle after ps_gnt, not registered
ps_rvalid              1         ps_rdata is valid, exactly one cycle after ps_gnt
q_rows_written         9         quarter rows of this frame written, pads included
q_row_limit            9         from the sequencer: no word of row >= limit may be written
====================== ========= ================================================

Every request output comes from a register and stays until granted. The
builder captures ps_rdata in its partial sum register at the end of the
ps_rvalid cycle. q_rows_written returns to zero at the first beat of a frame.
The builder compares a registered copy of q_row_limit, which is safe because
the limit only grows within a frame.

Pyramid to the eighth word assembler in mvi_coarse (per view): ep_valid,
ep_ready and ep_data[7:0], one eighth pixel at a time in raster order of the
eighth rows 0..He-1 and pixels 0..We-1. ep_valid and ep_data are registered and
ep_ready is decoded from registers of the assembler. The assembler writes the
words and the pad rows, and counts e_rows_written. e_row_limit bounds the
eighth rows that it may write.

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
c_addr            6      slot * 18 + word, slot = by mod 3
c_offset          5      byte offset 0..27 of the window in the word
c_gnt             1      combinational grant in the request cycle
c_pix             128    window, row dy pixel dx at [8(4dy+dx)+7 : 8(4dy+dx)]
c_pix_valid       1      c_pix holds the window of a C read, for one cycle
r_req             1      reference read request, registered by the estimator
r_addr            6      as c_addr
r_offset          5      as c_offset
r_gnt             1      combinational grant in the request cycle
r_pix             128    as c_pix
r_pix_valid       1      r_pix holds the window of an R read, for one cycle
================= ====== =====================================================

The macros sample their inputs at the end of the grant cycle through the grant
multiplexer only, so every request input must come straight from a register.
A request that is not granted is simply not performed. The requester may hold
it or change it in the next cycle.

A read granted in cycle t is timed as follows:

======= ==============================================================
cycle   event
======= ==============================================================
t       c_req (or r_req) high and c_gnt high; the four banks sample c_addr at the end of t
t+1     bank outputs valid; the window at c_offset is extracted and registered at the end of t+1
t+2     c_pix_valid (or r_pix_valid) high, c_pix holds the window
======= ==============================================================

This is the plan's estimator loop with edge t (banks sample) and edge t+1
(window registered). Row dy of the window comes from bank dy and pixel dx from
byte c_offset + dx of that bank's word. c_pix and r_pix are one register,
because the two ports never read in the same cycle. It holds its value until
the next window read, and only the valid bits tell the two ports apart.

Each bank grants in this order: a C read with c_winner, an urgent pyramid
access, a C read without c_winner, an R read, a pyramid access. A window read
needs all four banks, so in effect:

- c_gnt = c_req and (c_winner or no urgent pyramid request on any bank).
- r_gnt = r_req and not c_req and no urgent pyramid request on any bank.
- With no window read granted, every bank with a pyramid request serves one.
  If the builder asks one bank for both a write and a partial sum read, the
  urgent one goes first and the write otherwise.

A read with c_winner is therefore never delayed, and an urgent pyramid access
waits only for winner-based reads.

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

Quarter estimator (mvi_estimator, per direction)
------------------------------------------------

Parameter DIRECTION is 0 for left to right (u_estimator_lr) and 1 for right to
left (u_estimator_rl). A row starts on qrow_start with qrow_by and ends with a
one-cycle qrow_done after the last cost entry of the row has been granted to
the cost bank. The estimator reads est_w64 from the field store, which is
stable during a frame.

=================== ===== ====== ==================================================
signal              dir   width  meaning
=================== ===== ====== ==================================================
qrow_start          in    1      from the row sequencer, one cycle
qrow_by             in    7      block row, valid with qrow_start
qrow_done           out   1      one cycle, connects to qrow_done_lr or qrow_done_rl
est_w64             in    5      from the field store
c_*                 out   ...    port C of the other view's quarter banks
r_*                 out   ...    port R of the own view's quarter banks, no r_winner
tp_req              out   1      previous-frame read, held until tp_gnt
tp_bank             out   1      by mod 2
tp_addr             out   11     (by / 2) * 60 + bx / 2
tp_gnt              in    1      combinational grant in the request cycle
tp_rdata            in    16     {d of entry 1, d of entry 0}, dL for LR, dR for RL
tp_rvalid           in    1      tp_rdata valid, three cycles after the grant
tp_w64, tp_h8       in    5, 8   frame size of the latest pair, zero with no valid field
co_*, cc_*          in    ...    cost bank ports, see below
=================== ===== ====== ==================================================

The candidates of a block are issued in this order of priority: the left
winner L as soon as it is known, then its updates (L + 1, L - 1, L + 2, L - 2),
then the candidates that do not depend on it (U, T, C, U + 1, U - 1). Every
candidate carries its index, and a cost equal to the best replaces it only
when its index is lower, so the result equals that of the in-order search of
the specification also when a denied candidate is issued late. In the
undisturbed case a block takes 11 cycles:

======= =====================================================================
cycle   request on port C (R is the last candidate of block b)
======= =====================================================================
R       last candidate of block b
R+1     none (block b+1 becomes current)
R+2..5  U, T, C, U + 1 of block b+1
R+6     L, the first winner-based read, c_winner high
R+7     U - 1
R+8..11 L + 1, L - 1, L + 2, L - 2, the last one is the next R
======= =====================================================================

The loop from R to R+6 follows the plan: window registered at R+2, absolute
differences at R+3, SAD at R+4, best, next and winner at R+5, address at R+6.
The first winner-based address is a plain select at R+5, because each
candidate carries, through the cost tree pipeline, the address at which the
next block would read it as its left winner. Block 0 of a row takes L = 0 and
issues those reads with c_winner low.

The upper, coarse and temporal words and the reference window of block b+1 are
fetched while block b runs: the cost word bx for U (a read ahead of the write
of the same word), the coarse word at every 16th block, and the field word at
every even block. The reference read of block b+1 is requested from R+1 of
block b - 1 on, and its window goes into one of two buffers by bx mod 2. The
last candidate of block b is not issued before all of this is in and the
reference read has been granted, so the first winner-based read of block b+1
is always granted 6 cycles after it. Assertion a_loop_bound checks the 7-cycle
bound in every run, and a_winner_granted checks that no read with c_winner is
denied. Each direction leaves port C free at R+1, which the other direction's
reference read takes when both run in step.

T is zero for a block outside the latest field's size (bx >= 4 tp_w64 or
by >= ceil(tp_h8 / 2)), which includes the case of no valid field, and no
field read is made for it.

The clock gate is enabled by row activity, qrow_start, co_req, cc_req and
reads in flight in the cost bank, or'ed with rst.

Cost banks (inside mvi_estimator, per direction)
------------------------------------------------

Port priority: the estimator's own upper read and write-back, the coarse port,
the consistency port. Word bx (0..119) holds {odd row entry, even row entry},
each {winner[7:0], best[11:0], next[11:0]}. Words 120..127 hold the coarse
winners, winner ex in byte ex mod 8 of word 120 + ex / 8.

=========================================================== ==========================================
signals                                                     use
=========================================================== ==========================================
co_req, co_addr[6:0], co_wdata[63:0], co_gnt                coarse port, write only
cc_req, cc_addr[6:0], cc_gnt, cc_rdata[63:0], cc_rvalid     consistency port, read only, latency three
=========================================================== ==========================================

The grant is combinational in the request cycle, and the request must be held
until it is granted. The selected request is registered beside the macro, so a
read granted in cycle t has its data registered after the macro and valid
during t+3, with cc_rvalid high for that one cycle. A write is performed at
the end of t+1. Requests are served in grant order, so a read granted after a
write sees the written word.

The estimator writes the entry of block (bx, by) into word bx before it
signals qrow_done, and keeps the other entry of the word as it read it. The
entries of row by therefore stay until row by + 2 is estimated.

Consistency check (mvi_consistency)
-----------------------------------

The checker counts qrow_done_lr and qrow_done_rl from est_frame_go on, and
checks block row cons_rows_done as soon as both directions have finished it.
It reads cost word bx of each direction once, through cc_*, and passes the
winners of the row through a window of 33 blocks, because the partner blocks
bl and br lie at most 16 blocks from the checked block. A block takes 8 or 9
cycles, so a row of 120 blocks takes about 1,100 cycles, against about 1,340
for the estimators.

=================== ===== ====== ==================================================
signal              dir   width  meaning
=================== ===== ====== ==================================================
est_frame_go        in    1      from the field store, clears the row counts
est_w64, est_h8     in    5, 8   frame size of the estimation frame
est_cons_thr        in    6      CONS_THR of the frame
est_amb_thr         in    12     AMB_THR of the frame
qrow_done_lr/rl     in    1      from each estimator
cc_lr_*, cc_rl_*    out   ...    consistency ports of the two cost banks
fw_*                out   ...    field write, see Field store
cons_rows_done      out   7      block rows written to the field in this frame
est_frame_done      out   1      one cycle, the last block row is written
=================== ===== ====== ==================================================

One field word is written for every two blocks, with bit 38 zero.
cons_rows_done counts a row when its last word is granted.

Field store (mvi_field_store)
-----------------------------

The field store holds the four 2048x39 field banks, one arbiter per pair and
the frame sequencer of the specification. Pair p consists of bank 2p (even
block rows) and bank 2p+1 (odd block rows). A request selects the pair
implicitly: the consistency write goes to the estimation pair, the vector
fetch to the render pair, the previous-frame reads to the latest pair and the
debug read to DEBUG_ADDR[16]. The priority in each pair is: consistency write,
vector fetch, LR previous-frame read, RL previous-frame read, debug read.

Every grant is combinational in the request cycle, and a request must be held
until it is granted. As in the cost banks, the selected request is registered
beside the macros and the data after them, so read data is valid three cycles
after the grant cycle, for one cycle, and a write is performed at the end of
the cycle after the grant. The estimation pair is never the render pair or
the latest pair, so the consistency write is always granted at once.

=================== ===== ====== ==================================================
signal              dir   width  meaning
=================== ===== ====== ==================================================
cfg_valid           in    1      from mvi_config_sync
cfg_run             in    1
cfg_slant           in    3
cfg_w64, cfg_h8     in    5, 8
cfg_cons_thr        in    6
cfg_amb_thr         in    12
cfg_debug_addr      in    17     bits 7 and 15 are not used
est_l_at_start      in    1      from u_est_l
est_r_at_start      in    1      from u_est_r
ren_l_at_start      in    1      from u_ren_l
ren_r_at_start      in    1      from u_ren_r
est_frame_go        out   1      one cycle, to u_est_l, u_est_r, mvi_coarse and the checker
ren_frame_go        out   1      one cycle, to u_ren_l, u_ren_r and the render side
est_w64, est_h8     out   5, 8   estimation frame size, new in the est_frame_go cycle
est_cons_thr        out   6
est_amb_thr         out   12
est_frame_done      in    1      from the checker
ren_w64, ren_h8     out   5, 8   render frame size, new in the ren_frame_go cycle
ren_field_valid     out   1      the render pair holds a valid field
ren_pair            out   1
ren_slant           out   3
ren_frame_done      in    1      from the panel output, one cycle after the last beat
fw_req              in    1      consistency write
fw_bank             in    1      by mod 2
fw_addr             in    11     (by / 2) * 60 + bx / 2
fw_data             in    39     {1'b0, entry of odd bx, entry of even bx}
fw_gnt              out   1
vf_req              in    1      vector fetch read of the render pair
vf_bank             in    1
vf_addr             in    11
vf_gnt              out   1
vf_rdata            out   39     zero for a read granted while ren_field_valid is low
vf_rvalid           out   1
tp_lr_req           in    1      LR previous-frame read of the latest pair
tp_lr_bank          in    1
tp_lr_addr          in    11
tp_lr_gnt           out   1
tp_lr_rdata         out   16     {dL of entry 1, dL of entry 0}
tp_lr_rvalid        out   1
tp_rl_*             ...   ...    as tp_lr_*, with {dR of entry 1, dR of entry 0}
tp_w64, tp_h8       out   5, 8   size of the latest pair, zero while it is invalid
est_frame_count     out   16     FRAME_COUNT[15:0]
ren_frame_count     out   16     FRAME_COUNT[31:16]
field_valid         out   2      FIELD_STATE[1:0]
latest_pair         out   1      FIELD_STATE[4]
est_busy            out   1      FIELD_STATE[8]
ren_busy            out   1      FIELD_STATE[9], ren_pair is FIELD_STATE[12]
debug_entry         out   19     DEBUG_DATA[18:0]
=================== ===== ====== ==================================================

Frame sequencing follows the specification:

- After a core reset both pairs are invalid and pair 1 is the latest, so the
  first estimation frame writes pair 0.
- est_frame_go is sent when est_l_at_start, est_r_at_start, cfg_run and
  cfg_valid are high, no estimation frame is busy, and the target pair (the
  one that is not the latest) is not held by a busy render frame. At that
  edge the target's valid bit is cleared and the configuration and the
  pair's size are latched.
- est_frame_done sets the pair's valid bit, makes it the latest pair, copies
  its size to tp_w64 and tp_h8, and counts the frame.
- ren_frame_go is sent when ren_l_at_start, ren_r_at_start, cfg_run and
  cfg_valid are high and no render frame is busy. The render frame takes the
  latest pair with its size and validity, or the current configuration when
  that pair is invalid, and cfg_slant. ren_frame_done ends it and counts it.
- The debug window reads the entry at cfg_debug_addr every 64 cycles at the
  lowest priority. debug_entry is therefore at most about 70 cycles old.

Render side
-----------

The render stream inputs sit at the west edge and the row writer in the lane
channel, about 360 um east. Each render stream reaches the row writer through
an mvi_stream_relay: two forward register stages, a four-entry FIFO beside the
row writer and two stages that return one credit a popped entry. The stream
input sends while it holds a credit, so no ready crosses the die in one cycle.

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
px_valid            [1:0]  in     u_ren_l (side 0) and u_ren_r (side 1),
                                  through the render stream relays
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

The render side does not use px_frame_first, because the frame start comes from the frame sequencer.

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

The crossbar decodes the tag into a one-hot slot before the return register,
so that the lane's slots select their words without a decoder. It keeps two
registers of that decode: ret_fill selects the 120 data bits of a slot, and
ret_slot drives only the slot state and the start of the blend stage, which
have to settle in the same cycle. The lane asserts that both are equal.

=================== ================ ====== ==================================
signal              width            dir    meaning
=================== ================ ====== ==================================
rd_req              [1:0][3:0]       in     side, lane
rd_bank             [1:0][3:0][1:0]  in     w mod 4
rd_addr             [1:0][3:0][7:0]  in     half * 120 + w / 4
rd_tag              [1:0][3:0][1:0]  in     {view bit, slot}
rd_gnt              [1:0][3:0]       out    combinational in the request cycle
ret_slot            [1:0][3:0][3:0]  out    side, bank, lane; the tag of each
                    [3:0]                   lane served as a one-hot slot,
                                            zero for a lane not served,
                                            registered
ret_fill            as ret_slot      out    a second register of ret_slot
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
ret_slot            [1:0][3:0]    in     this lane's slot bits of each bank
                    [3:0]
ret_fill            [1:0][3:0]    in     copy of ret_slot, selects the word
                    [3:0]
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
every granted read fills the slot that it was issued for four cycles after the
grant and nothing else fills a slot, that no slot is allocated while a queued
subpixel refers to it, and that a word is only written into a slot that waits
for it.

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
