Beavertail-MVI specification
============================

Beavertail-MVI converts the stereo 1080p60 views of the TV SoC into the eight
interleaved views of a 3840x2160 slanted-lens panel. Frame n arrives on the two
estimation streams and is only analysed. Frame n-1 arrives on the two render
streams and is rendered with the vector field that was estimated from it one
frame earlier. The block runs on one core clock of 1.0 GHz, with the register
port on its own configuration clock.

This document is the reference for the RTL, the Python reference model
(``model/``) and the testbenches. Every rule that a test needs is given once.
The register map and the port protocols are given in Beavertail-MVI interface,
and the floorplan, clocking and budgets in Beavertail-MVI implementation plan.

Frame geometry
--------------

The frame size is programmed in FRAME_SIZE. The width ``W`` is a multiple of 64
from 64 to 1920 and the height ``H`` a multiple of 8 from 16 to 1080. Sizes
derived from them:

============================= ========================= =============
quantity                      formula                   at 1920x1080
============================= ========================= =============
quarter width ``Wq``          W / 4                     480
quarter rows ``Hq``           H / 4                     270
quarter blocks a row ``NBx``  W / 16                    120
quarter block rows ``NBy``    ceil(Hq / 4)              68
eighth width ``We``           W / 8                     240
eighth rows ``He``            H / 8                     135
eighth blocks a row ``NEx``   W / 32                    60
eighth block rows ``NEy``     ceil(He / 4)              34
quarter words a row ``NWq``   floor((Wq - 4) / 28) + 1  18
eighth words a row ``NWe``    ceil(We / 32)             8
panel width ``Wp``            2 W                       3840
panel lines                   2 H                       2160
============================= ========================= =============

Pixels
------

An input beat carries two pixels, the first (lower x) in tdata[29:0] and the
second in tdata[61:32]. A pixel is {R, G, B} at 10 bits each, R in bits
[29:20], G in [19:10] and B in [9:0]. tdata[31:30] and [63:62] are ignored.

Luma is ``Y = (77 R + 150 G + 29 B) >> 10`` (8 bits).

A panel beat carries four pixels, pixel x = 4j + k in tdata[32k+31:32k] as
{2'b0, R, G, B}.

Input streams
-------------

Each stream input delivers exactly ``H`` rows of ``W`` pixels a frame to its
consumer, whatever arrives:

- Beats before the first tuser after a core reset are dropped.
- A row that ends (tlast) before ``W`` pixels is padded to ``W`` with its last
  received pixel. Short row error.
- Beats past ``W`` pixels of a row are dropped up to and including tlast. Long
  row error. A last row of ``W`` pixels without tlast is a long row also when
  the next frame's tuser follows at once.
- A tuser before ``H`` rows are complete ends the frame early. The missing
  pixels are filled with the last pixel delivered to the consumer (dropped
  beats do not count), then the new frame starts with that beat. Short frame
  error.
- Beats after ``H`` rows are dropped up to the next tuser. Long frame error.
- A beat with tuser always starts a frame, also in the middle of a row.

Each error sets a sticky bit in STATUS.

The two streams of a pair (est_l with est_r, ren_l with ren_r) start their
frames together. tready is a register output, so a stream input sees a tuser
only in a beat that it has taken. It takes the tuser beat and at most one beat
after it into its skid buffer, and then holds tready low until its partner is
also at tuser and the frame is allowed to start (see Frame sequencing). If the
partner has not reached tuser within PAIR_WAIT x 16 cycles, the waiting stream
discards that frame (accepts and drops beats up to the next tuser) and sets the
pair timeout error. The wait does not count while the partner discards a frame
after its own timeout, because the partner then reaches the next tuser late by
the time that it waited. PAIR_WAIT x 16 must be shorter than the input time of
one frame. The wait is held to the PAIR_WAIT that the core holds in each
cycle, so a lower value shortens a wait under way. A stream that has already
waited PAIR_WAIT x 16 cycles or more when the core captures a lower value
times out at the second core_clk edge after the capture.

This makes the two views resume on the same frame after a core reset, when one
stream had already passed a tuser: the other stream times out at the tuser of
that frame and discards it, and the first one waits for it at the next tuser.

Pyramid
-------

Each view has a pyramid builder. Quarter pixel (i, j), for 0 <= i < Hq and
0 <= j < Wq, is the 4x4 box of luma::

    q[i][j] = (sum of Y[4i+dy][4j+dx], dy, dx in 0..3) >> 4

Eighth pixel (i, j), for 0 <= i < He and 0 <= j < We, is the 2x2 box of
quarter pixels::

    e[i][j] = (q[2i][2j] + q[2i][2j+1] + q[2i+1][2j] + q[2i+1][2j+1]) >> 2

The block rows at the bottom are padded: quarter rows ``Hq`` to ``4 NBy - 1``
equal quarter row ``Hq - 1``, and eighth rows ``He`` to ``4 NEy - 1`` equal
eighth row ``He - 1``. The builder writes those copies when it writes the last
row.

Quarter banks (four a view, 64x256): quarter row r lies in bank r mod 4, ring
slot ``(r / 4) mod 3``, word w at address ``slot * 18 + w``. Word w holds
quarter pixels 28w to 28w+31, pixel 28w+k in bits [8k+7:8k]. Pixels at
``Wq`` and beyond are copies of pixel ``Wq - 1``.

Eighth banks (one a view, 64x256): eighth row r in ring slot ``r mod 8``, word w
at address ``slot * 8 + w``, holding pixels 32w to 32w+31 the same way. Pixels
at ``We`` and beyond are copies of pixel ``We - 1``.

The builder keeps its running sums in the spare words 54 to 63 of the quarter
banks of its view. Partial sum word p (0 <= p < 35) lies in bank ``p mod 4`` at
address ``54 + p / 4`` and covers quarter columns 14p to 14p+13 and eighth
columns 7p to 7p+6. Bits [12f+11:12f] hold the sum of the luma rows of the
current quarter row received so far for column 14p+f (12 bits), and bits
[168+9g+8:168+9g] hold ``q[2i][2j] + q[2i][2j+1]`` for eighth column j = 7p+g
while eighth row i waits for quarter row 2i+1 (9 bits). Bits [255:231] are zero.
Fields past the end of a row, and word 63 of every bank, carry no meaning.

Coarse estimation
-----------------

Both directions are searched at the eighth level, one eighth block (4x4 eighth
pixels, 32x32 source pixels) at a time, in raster order.

- Left to right (LR): the reference block lies in the left view at columns
  4ex..4ex+3 and the candidate with disparity d in the right view at
  columns 4ex - d ..
- Right to left (RL): the reference lies in the right view and the candidate in
  the left view at columns 4ex + d ..

Disparities are whole eighth pixels. The allowed range of block ex is
``0 .. min(31, 4 ex)`` for LR and ``0 .. min(31, We - 4 - 4 ex)`` for RL. The
coarse level searches the whole range, every disparity from 0 up to the top of
the block's range in increasing order, because a recursive search from the
neighbours' winners cannot climb to large disparities in fine texture. At up
to 32 candidates of eight bank reads each, a coarse row of both directions
takes about 29,000 bank cycles at full width (1,784 candidates and 60
reference blocks a direction), against about 490,000 cycles of input for the
32 source rows that it covers at 1080p60.

The cost is the sum of absolute differences (SAD) of the 16 pixels. A candidate
replaces the winner only when its cost is strictly lower, so the earliest
candidate wins a tie. The winner's clamped disparity is the coarse winner.

Quarter estimation
------------------

Each direction is searched at the quarter level over 4x4 blocks (16x16 source
pixels) in raster order. Quarter disparities are whole quarter pixels, with
the range ``0 .. min(63, 4 bx)`` for LR and ``0 .. min(63, Wq - 4 - 4 bx)`` for
RL. Every candidate is clamped into the range of its block. The candidates of
block (bx, by), in order:

===== =====================================================================
index value
===== =====================================================================
0     U, the winner of block (bx, by - 1); C in block row 0
1     T, the previous frame's disparity of this block in this direction
      (the field entry dL for LR and dR for RL), or 0 with no valid field
2     C, twice the coarse winner of eighth block (bx / 2, by / 2)
3     U + 1
4     U - 1
5     L, the winner of block (bx - 1, by), or 0 at bx = 0
6     L + 1
7     L - 1
8     L + 2
9     L - 2
===== =====================================================================

Candidates 0 to 4 do not depend on the left winner and are issued while the
previous block's last costs are still in the pipeline. The search keeps two
minimums, after the serial minimum search of Gunnam and Choi, "Efficient
Hardware Implementation of Min-Sum with Conditional Correction for LDPC
Decoding", section 3, reduced from three minimums to two. With ``best`` and
``next`` starting at 4095, each cost c of candidate k does::

    if c < best:   next = best; best = c; win = k
    elif c < next: next = c

The winner of the block is the clamped disparity of candidate ``win``. The cost
bank keeps {winner, best, next} for the two most recent block rows.

Consistency check and vector field
----------------------------------

For each quarter block (bx, by), with dL the LR winner and dR the RL winner of
that block, the checker computes::

    bl    = clamp(floor((4 bx + 2 - dL) / 4), 0, NBx - 1)
    occ_r = |dRL(bl) - dL| > CONS_THR
    br    = clamp(floor((4 bx + 2 + dR) / 4), 0, NBx - 1)
    occ_l = |dLR(br) - dR| > CONS_THR
    amb   = (nextLR - bestLR) <= AMB_THR

where dRL(b) and dLR(b) are the winners of block b in the same block row. occ_r
marks a left region that has no partner in the right view, so that the right
sample must not be used there, and occ_l the reverse.

The field entry of a block is 19 bits: {occ_l, occ_r, amb, dL[7:0], dR[7:0]}.
A field pair consists of two 2048x39 banks, even block rows in the first and odd
ones in the second. Block (bx, by) lies at word ``(by / 2) * 60 + bx / 2`` of
bank ``by mod 2``, entry ``bx mod 2`` in bits [19e+18:19e]. Bit 38 is zero.

Rendering
---------

Panel line yp (0 <= yp < 2H) is rendered from source row ``y = yp / 2`` of both
render views. Subpixel s (0 <= s < 3 Wp) of the line belongs to panel pixel
``x = s / 3`` and colour ``c = s mod 3`` (0 red, 1 green, 2 blue) and is
produced by lane ``s mod 4``. Its view and blend weight are::

    v = (s + SLANT * yp) mod 8
    A = [0, 37, 73, 110, 146, 183, 219, 256][v]        (256 v / 7, rounded)

The field entry of source block (x / 32, y / 16) of the field that the render
frame uses gives dL, occ_l and occ_r. With no valid field, dL = 0 and neither
flag is set. The disparity in source pixels is ``d = 4 dL``. Sample positions in
sixteenths of a source pixel::

    pL = clamp(8 x + ((A d) >> 4),         0, 16 (W - 1))
    pR = clamp(8 x - (((256 - A) d) >> 4), 0, 16 (W - 1))

A sample at p of colour c of a source row P is::

    i = p >> 4;  f = p & 15;  i1 = min(i + 1, W - 1)
    S = (P[i].c * (16 - f) + P[i1].c * f) >> 4

with SL from the left row at pL and SR from the right row at pR. The output
subpixel is SL where occ_r is set and occ_l is not, SR where occ_l is set and
occ_r is not, and otherwise ``(SL (256 - A) + SR A) >> 8``.

Row banks (four a view, 256x128): source row y lies in half ``y mod 2``, word w
(pixels 4w to 4w+3) in bank ``w mod 4`` at address ``half * 120 + w / 4``, pixel
4w+k in bits [30k+29:30k]. Bits [127:120] are zero.

Panel stream
------------

The four lanes put three subpixels each into every beat. Beat j of a line
carries pixels 4j to 4j+3, so ``Wp / 4`` beats a line (960 at full width).
tlast marks the last beat of each line and tuser the first beat of each render
frame.

Frame sequencing
----------------

The field store has two field pairs, each with a valid bit and the frame size
under which it was estimated.

- An estimation frame starts when both estimation streams are at tuser, CTRL.RUN
  is set, the previous estimation frame has completed, and the target pair is
  not held by rendering. The target is the pair that was not completed most
  recently. Its valid bit is cleared when the frame starts.
- The configuration captured from the register port takes effect at that start.
- An estimation frame completes when the checker has written the last block row
  of its field. The pair's valid bit is then set and it becomes the latest pair.
- A render frame starts when both render streams are at tuser, CTRL.RUN is set
  and the previous render frame has ended. It holds the latest pair until its
  last panel beat is sent, and takes its frame size and validity from that pair.
  With no valid pair it uses the current configuration and zero disparity.
- The previous-frame candidate T reads the latest pair.
- SLANT takes effect at a render frame start.

A bench that needs a given field for a render frame starts that frame only after
FRAME_COUNT shows the estimation frame complete.

Resets
------

core_rst_n and cfg_rst_n are synchronized into their own domain, assertion and
release both, and the synchronized reset clears every register of the domain
at a clock edge. Each is also synchronized into the other domain, where it
resets that side of both crossings.

- Every tready, pnl_tvalid and reg_ack is a register output that is cleared by
  the same synchronized reset, so a port closes at the edge at which its logic
  enters reset and never changes between clock edges. A beat transferred at that
  edge is dropped with the rest of the frame.
- A core reset alone clears every core register and both field valid bits. The
  configuration side then sends its current values again. Every tready stays low
  until that configuration is captured, and it takes effect at once. Each stream
  then drops beats up to a tuser.
- A configuration reset alone returns the register file to its defaults and
  holds reg_ack low. An access whose reg_req is up when cfg_rst_n asserts may
  still be acknowledged in the two cfg_clk cycles that the reset takes to reach
  the register file. A master that is reset with the configuration side
  ignores that acknowledge. The crossings return to idle, the defaults are sent, and
  the core takes them at the next estimation frame start. The core keeps running.
- Clock gates are forced open while their domain is in reset, so that gated
  registers see the reset.

Status and debug
----------------

The core sends a status snapshot to the configuration side through a four-phase
handshake and sends the next one after each acknowledge. Error events between
snapshots collect in sticky bits of the core, which are cleared when they have
been sent. A snapshot carries the error bits, the frame counts, the field state
and the field entry at DEBUG_ADDR, read from the field store at the lowest
priority.
