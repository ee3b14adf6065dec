Drop at the 1.1 GHz grade, release 2.1
======================================

Release 2.0 (run fast-2) was signed off with one floor missed: at the SoC's
40 um feed pitch the static drop was 2.05% of VDD (12.89 mV at 0.63 V),
over the block's 2% share. Release 2.1 is fast-2 with one clock buffer
moved by an ECO on the closed, routed database (run drop-1, make
fast-drop). Nothing else in the layout changes.

Diagnosis on fast-2
-------------------

Sign-off's drop analysis of fast-2 put the worst node of both rails on one
cell, the clock trunk buffer clkbuf_leaf_4_clock_trunk18004: 12.89 mV on
VDD (2.05%) at (192.996, 109.350) and 12.20 mV on VSS (1.94%). OpenROAD's
analysis with our script (flow/ir_drop.tcl) on sign-off's database gave the
same two figures; the router's own analysis reads 1.0 mV less there and up
to 5 mV less at the SRAM supply pins (tools/README.rst), so it served only
to compare candidates. The next worst VDD nodes are SRAM supply pins of the
coarse bank column at 12.42 mV (1.97%).

The map along the buffer's VDD rail (y 109.35 um) falls off fast to the
east and the neighbouring rails are quiet:

=============== ============ ===========================================
x (um)          VDD (mV)     place
=============== ============ ===========================================
192.1 to 193.1  12.84-12.89  the buffer (192.186 to 193.806)
194.1           10.84
195.3           8.48
196.5           6.97
197.7           5.82         past the VDD rail stack at 197.05
203.0           4.50
rails 108.81,   4.7-4.8      the rows above and below, at x 193
109.89
=============== ============ ===========================================

The current of the buffer runs along its M1 and M2 rail to the nearest
V2/V3/V4 stack at x 197.05, up to the M5 strap there, through V5 into the
M6 straps at y 105.51 and 110.91, to M7 (x 189.83 to 190.38), M8 (y 106.71
to 108.31) and the M9 strap at x 189.96 to 191.56, which the SoC feeds at
(190.76, 102.15). The rail is the resistive part: M1 (70 ohm/um at its
width) and M2 (46 ohm/um) in parallel give about 28 ohm/um, so the
buffer's 66 uA over about 4 um of rail make 7.4 mV of the 12.9 (the map
shows 7.1 mV between the buffer and the stack).

Why this spot:

- The M5 straps repeat every 5.4 um. The VDD strap west of the buffer
  (x 191.59 to 191.71) falls into the 2.03 um gap between the coarse bank
  SRAM u_coarse.gen_bank[1] (x 156.80 to 190.05) and the first row site
  (192.08). It has no rail beneath it, so no stack, and the west 4.9 um of
  every row there hang on the stack at 197.05 alone. With a stack every
  5.4 um, a cell is otherwise at most 2.7 um from one.
- The buffer is the largest cell that draws at such a row end: a BUFx24
  SLVT trunk buffer at 41.5 uW (17.2 internal, 23.9 switching, 0.43
  leakage), which drives the leaf net clknet_leaf_4_clock_trunk18004 with
  eight sinks (the clock buffers clkbuf_4_0_0, clkbuf_4_1_0, clkbuf_4_2__f
  and clkbuf_leaf_7, the clock gate of u_estimator_rl, and the SRAM clock
  buffers macro_clock18069, macro_clock18073 and macro_delay18098). It
  switches every cycle.
- The rest of row 396 east of it is decap fill up to 199.75 um, so its
  neighbours add little. The rows stop 2 um from each macro (MACRO_ROWS_HALO_X), which is
  what leaves the strap without a rail.

In the window x 186 to 203 um, y 103 to 116 um, the standard cells draw
106.9 uW over the workload (sign-off's power table), 41.6 of it in this
buffer. The next are three BUFx4 clock buffers 8 um east, beyond the stack
(6.6, 6.4 and 4.2 uW), and every other cell draws under 2 uW.

The other spot of the same kind is clkbuf_5_8_0 at (404.2, 73.7), 10.53 mV
(1.67%) in sign-off, inside the share.

Candidates
----------

Each candidate was judged by what it gives at the node and what it costs
the clock tree, since the buffer feeds three level-4 buffers, a leaf
buffer and three SRAM clock buffers.

- A, move the buffer east along its row toward the stack at 197.05. The
  row is free fill there. Every micron takes 1.65 to 1.75 mV off the node
  in the router's analysis, and lengthens its input and output wires by a
  micron. Measured, see below.
- B, a short M5 VDD strap at x 193.0 over the rows 104.4 to 115 um, with
  stacks into the rails. It gives at the node what the full move gives, and
  nothing on VSS. It crosses 75 M4, 15 M3 and 11 M5 signal wires in that
  window, so it needs those nets routed again. Measured once by hand on a copy; its script was not kept, so
  this is not repeatable from the repository.
- C, extend the rails into the 2.03 um gap and put stacks under the strap at
  191.6. The gap carries the SRAM's pin wires (M3 at x 191.28 to 192.11,
  M4 at y 109.26 and 109.31, M5 at 191.29 to 192.11, nets _025589_ and
  _072481_ among them), so the stacks would need those routes moved. Not
  tried.
- D, a slower Vt or a weaker drive. Leakage is 0.43 of the 41.5 uW, so a
  slower Vt gives nothing; a BUFx16 or a split into two buffers would slow
  or unbalance the trunk behind it. Not measured.

The router's analysis at the 40 um pitch, with the power table of sign-off's
run of release 2.1, on copies of the closed fast-2 database with only the
buffer placed anew (make drop-trials):

=================== ============ ============ =====================================
west edge (um)      VDD (mV)     VSS (mV)     worst VDD node elsewhere
=================== ============ ============ =====================================
192.186 (2.0)       11.89        11.11        the buffer itself
192.780 (ECO)       10.91        10.13        the buffer itself
193.374             9.81         9.03         clkbuf_5_8_0 at 404.2, 73.7: 10.07
196.128 (on stack)  4.51         4.03         clkbuf_5_8_0: 10.07
=================== ============ ============ =====================================

The figures are at the buffer's own supply pins. The router reads about
1 mV under OpenROAD at this node and 5 mV under it at the SRAM pins, whose
12.42 mV it puts at 7.47 mV, so a move of 0.6 um is enough: OpenROAD then
reads 11.03 mV at the buffer (Results).

A full move onto the stack (west edge 196.128) was routed as a first trial
of the ECO stage, in an earlier form of flow/drop_layout.tcl that moved the
cell onto the stack. Its stops failed on the clock report: both trunk nets
grew by about 4 um of M4 and M2 stubs, the latest register at SS arrived
4.2 ps later (342.1 ps), the skew over registers and SRAM pins rose to
77.2 ps against the clock report's 75 ps, and two SRAM clock offsets at FF
fell to 21.1 and 20.6 ps, under the 23 ps of the window. A move of 1.188 um
(centre 2.9 um from the stack, make fast-drop DROP_STACK_DISTANCE=2.9)
passed every limit but moved two SRAM clock
pins by 2.1 ps against 2.0's report, over the stage's tolerance of 2.0 ps,
because the router reached the moved output pin with a 1.19 um M2 stub.
The ECO moves the buffer 0.594 um (11 sites), which puts the node below the
SRAM pins' 12.42 mV and keeps the clock within 1.1 ps of 2.0's.

The ECO
-------

flow/drop_layout.tcl runs on the closed fast-2 database (make fast-drop,
build/fast/drop). It takes out the fill, holds every placed cell FIRM, moves
each cell of DROP_CELLS east by whole sites until its centre is within
DROP_STACK_DISTANCE (3.5 um) of the VDD stack, checks that the new place is
free, legalizes (which may not move it), routes the two nets that touch it
again (incremental global route, detailed route, three repair rounds on
router violations) and puts the fill back. Its log:

::

    DROP: clkbuf_leaf_4_clock_trunk18004 moved from x 192.186 to 192.780 um, its centre 3.462 um
    from the VDD stack at 197.052 and 3.270 um from the VSS stack at 196.860
    DROP: 2 nets routed again, 0 of them in full: clknet_2_0__f_clock_trunk18004
    clknet_leaf_4_clock_trunk18004

The router kept both nets' wires and reached the moved pins with stubs:
0.58 um of M4 on the input net and 0.59 um of M2 on the output net (wire
lengths by layer from the DEFs of fast-2 and drop-1; the 1.188 um move had
1.19 um of M2). No supply shape changed.

The stage's stops, each seen failing on a bad input:

============================ ============================================ ==========================
stop                         bad input                                    make target
============================ ============================================ ==========================
frozen cells                 the moved buffer left off the move list      test-drop-frozen
slack at SS, TT, FF, both    the ECO layout without the hold cells that   test-drop-check
modes                        the closure kept
clock report and 2.0's       SS report with the latest register 5 ps late test-drop-clock
drop within the 2% share     the closed 2.0 layout                        test-drop-ir
============================ ============================================ ==========================

Their messages, in that order (the slack test found 447 endpoints under
the hold margin at FF):

.. code-block:: text

   FAIL cell clkbuf_leaf_4_clock_trunk18004 moved from (192186 109080) N to (192780 109080) N
   FAIL FF func: hold slack -5.63 ps at g_lane[0].u_lane.rd_bank[3]$_DFFE_PP_/SI (other) under its margin of 4.10 ps
   FAIL SS core_clk max insertion: 343.8 ps against 337.9 ps
   [ERROR FLW-0045] drop over the block's share of 2.0% of the supply: VDD 2.05%

The clock stop also stopped the two earlier ECO runs above, on the real
layouts.

Results
-------

Sign-off's drop at the 40 um feed pitch (the ir check of the sign-off
run, and make drop-check-ir with OpenROAD on the DEF for each rail) and at
80 um (make drop-check-ir80 for 2.1, make drop-compare-ir80 for 2.0, both
OpenROAD with the 2.1 power table):

================== ==================== ==================== ===========================
pitch, rail        2.0 (fast-2)         2.1 (drop-1)         worst node in 2.1
================== ==================== ==================== ===========================
40 um, VDD         12.89 mV, 2.05%      12.42 mV, 1.97%      u_coarse.gen_bank[1] SRAM
                                                             pin (173.4, 127.2)
40 um, VSS         12.20 mV, 1.94%      12.10 mV, 1.92%      u_estimator_lr.u_cost_bank
                                                             SRAM pin (165.2, 45.0)
40 um, the buffer  12.89 / 12.21 mV     11.03 / 9.65 mV      VDD / VSS at its pins
80 um, VDD         19.61 mV, 3.11%      19.04 mV, 3.02%      u_estimator_rl.u_cost_bank
                                                             SRAM pin (165.2, 162.0)
80 um, VSS         19.31 mV, 3.07%      19.31 mV, 3.07%      u_quarter_r.gen_bank[1]
                                                             SRAM pin (140.2, 79.2)
================== ==================== ==================== ===========================

Both rails are within the block's 2% share at 40 um. The binding node is
now an SRAM supply pin, which the ECO does not touch: 0.18 mV under the
share. At 80 um OpenROAD reads 3.02% and 3.07%, over the 3% limit of the
supply, where the router's analysis had read 2.78% and 2.59% for 2.0, so
the SoC must feed at 40 um (integration notes, Release 2.1).

Sign-off of 2.1 (make signoff without --record, on the sources of
a35082d): every check passed but the record row, which only the record
run writes.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 428 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 596 s
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  goals        32 of 32 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mvi_fast_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Its figures: ir_drop_pct 1.972, ir_drop_mv 12.421, cells_moved 1,
nets_rerouted 2, cells_added, cells_removed and cells_resized 0.

WNS per mode and corner in sign-off (ps); TNS is 0 everywhere, as in 2.0:

============ ======== ======== ======== ======== ======== ========
slack        SS 2.0   SS 2.1   TT 2.0   TT 2.1   FF 2.0   FF 2.1
============ ======== ======== ======== ======== ======== ========
setup, func  +19.2    +19.2    +120.5   +121.0   +169.6   +170.2
hold, func   +25.5    +25.5    +14.0    +14.0    +8.0     +8.0
setup, shift +591.1   +590.8   +690.1   +689.9   +743.5   +743.2
hold, shift  +25.5    +25.5    +14.0    +14.0    +8.0     +8.0
============ ======== ======== ======== ======== ======== ========

The clock report (make drop-check-clock, own extraction, one corner a
session), in ps:

======================== ============ ============ ============ ============
figure                   SS 2.0       SS 2.1       FF 2.0       FF 2.1
======================== ============ ============ ============ ============
core_clk insertion       295.6-337.9  295.6-338.8  192.3-231.2  192.3-232.1
register skew            42.4         43.3         38.9         39.7
mean register arrival    312.8        313.1        208.7        209.0
cfg_clk insertion        65.6-67.8    65.6-67.8    41.4-43.5    41.4-43.5
SRAM clock offsets       28.4-52.8    28.2-52.8    24.8-47.3    23.9-47.3
skew with SRAM pins      73.3         74.1         63.6         64.5
======================== ============ ============ ============ ============

The latest register and two SRAM clock pins (gen_bank[3] of both quarter
columns) sit behind the moved buffer and arrive up to 1.1 ps later; the
offset window of the clock report is 23 to 57 ps and its skew limit 75 ps.
Sign-off's clock figures: mean arrival 313.3 ps at SS and 209.8 ps at FF
(2.0: 313.0 and 209.6), skew 45.2 ps, port skew 26.6 ps.

Power at SS over the workload is 225.99 mW as in 2.0, standard cells
34.305 mW (2.0: 34.304) with 0.545 mW of leakage. Cell area 17,625 um2,
1,014 hold cells and 1.8% SLVT are 2.0's. The frozen stop of the stage
counted 112,709 cells of the start (fill left out): 0 removed, 0 with a new
master, 1 moved, 0 added. Port slack in flat timing moved by at most 0.7 ps
(make drop-check-handoff), and the LEF is 1.1's file (make
drop-check-lef-equal).

Record and release runs
-----------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the work folder gave
SIGNOFF PASS mvi_fast_eco (30 checks passed; antenna, levels, faults and
record not applicable), and every project check passed: the drop at 40 um
within the share on both rails, the hand-off check, the LEF equal to 1.1's,
the clock report and its comparison with 2.0's, the final floorplan and Vt
check, the drop at 80 um, the unit benches of the 1.1 sources, the
four-state reset check and the scan shift simulation through all 17 chains.
Its figures went to runs/signoff.csv at ac52fc1, the release commit.

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of
ac52fc1 with nothing built rebuilt route-25 and eco-1 (checksums OK), fast-2
and its closure, and drop-1, whose final DEF came out byte for byte as in
the work folder (sha256 8f701c8e0f57...; fast-2's routed and closed DEFs
7a68fe19baeb... and 24f13d62b064..., as released in 2.0). **SIGNOFF PASS
mvi_fast_eco in release mode, 31 checks** (record 19 of 19, goals 32 of 32,
frozen 10 of 10), every project check passed, and it exited 0 after 73
minutes.

CI
--

``.ci/run`` on a clean clone of 6b1b683 with an empty HOME, with nothing
else running, passed in 8.9 minutes (535 s), and at f2ce6aa, the release
commit with its documents, in 9.0 minutes (538 s). The test target now starts
the 2.0 placement chain first, its early sign-off check first among the
placement checks and on three cores, and the checks that do not read the
patched sources wait for them, under make -j 4; no check was dropped. The
earlier 23.4 and 26.0 minutes were measured on a slower machine (this one
rebuilt route-25, eco-1 and fast-2 in 11 minutes), so the gain cannot be
credited to the new order alone. A first attempt of this measurement, with
the whole environment cleared, stopped in synthesis because FLOW_HOME was
unset; CI keeps the machine's environment and empties only HOME.

Targets and results
-------------------

The README's table of release 2.1, as it stood until release 2.2 replaced
its column. Each figure is from ``make signoff`` on drop-1, recorded at
ac52fc1 and repeated in release mode there.

===================== ====================== ==================== ==============================
item                  target                 2.1 (drop-1)         source
===================== ====================== ==================== ==============================
core_clk period       1.0 ns (1.x), 0.909 ns 0.909 ns             sign-off
                      (2.x)
cfg_clk               200 MHz, asynchronous  5 ns, CDC pass       sign-off
scan shift clock      100 MHz                10 ns                sign-off
modes                 func and shift         both, SS, TT, FF     sign-off
setup WNS, func       0 ps or more at SS,    +19.2 ps             sign-off
                      0.63 V, 100 C, 5% OCV,
                      30 ps setup
                      uncertainty
setup WNS, shift      as func                +590.8 ps            sign-off
hold WNS, both modes  0 ps or more at SS and +25.5 ps SS, +8.0 ps sign-off
                      FF, 10 ps uncertainty  FF
scan                  full scan, with clock  17 chains, 22,102    scan shift simulation
                      gating                 flip-flops
core_clk insertion    350 ps or less         295.6 to 338.8 ps at clock report
                                             SS
core_clk skew         80 ps or less, every   74.1 ps at SS        clock report
                      register and SRAM
                      clock pin
``est_*`` ports       550 ps in and out      setup +42.1 in,      hand-off check (flat, SS)
                                             +75.4 out (ps)
``ren_*`` ports       550 ps in and out      setup +24.2 in,      hand-off check
                                             +80.3 out (ps)
``pnl_*`` ports       400 ps in and out      setup +188.2 in,     hand-off check
                                             +110.1 out (ps)
``reg_*`` ports       2.5 ns in and out      setup +1,854.2 in,   hand-off check
                                             +2,256.9 out (ps)
SLVT share            35% of cells or less   1.8%                 floorplan and Vt check
routing layers        signals M1 to M7, M8   met                  floorplan check, sign-off
                      and M9 supply
pins and outline      1.1's (SoC floorplan)  1.1's, LEF equal     frozen check, LEF compare
static IR drop, 40 um 3% per rail, block     1.97% VDD, 1.92% VSS sign-off, drop-check-ir
                      share 2%
static IR drop, 80 um reported               3.02% VDD, 3.07% VSS drop-check-ir80 (OpenROAD)
render access         5 cycles or less,      5 cycles, 128 of 128 unit bench, make signoff
                      every lane to every
                      row bank
estimator loop        7 cycles or less       6 cycles at most     unit bench, make signoff
sustained output      1.6 subpixels a cycle  3.152                sign-off (bench)
                      or more over each
                      panel line
renderer lanes        3 to 6                 4                    RTL (LANES)
synthesized cells     100,000 planned        97,180               sign-off
outline, die          111,022 um2, 543.186 x as 1.x               sign-off (frozen)
                      204.390 um
power_mw              reported, SS, workload 225.99 mW            sign-off
standard-cell leakage reported, SS           0.545 mW             sign-off
hold cells            reported (1,600 or     1,014                clock report
                      fewer for 2.x)
sign-off command      SIGNOFF PASS           PASS, 31 checks      release run, ac52fc1
===================== ====================== ==================== ==============================

What failed or went unchecked
-----------------------------

- Two ECO runs failed their clock stop before the chosen one (the full
  move and the 1.188 um move, above); neither was signed off.
- The trial of candidate B by hand has no script in the repository, and
  C and D were not measured.
- The 80 um figure is over the 3% limit in OpenROAD for 2.0 and 2.1 alike;
  it is reported, not a floor.
- The router's drop analysis served only to compare candidates; every
  figure of the results above is OpenROAD's, as sign-off's is.
- The other row-end spot, clkbuf_5_8_0 at 10.53 mV in 2.0's sign-off, was
  left as it is.
- Only a new layout could change the cause: M5 straps whose offset leaves
  one in the rowless gap beside a macro column, or rails and stacks carried
  into that gap.
