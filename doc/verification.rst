Beavertail-MVI verification plan
================================

The top-level testbench drives the four input streams with generated pictures,
programs the registers and compares every panel line with the Python reference
model. The model writes the expected data of each case into tests/cases/.

Test pictures
-------------

The model and the testbench compute the input pixels from one texture, and no
picture is stored. For frame f, the left view is ``L(x, y) = tex(x, y, f)`` and
the right view ``R(x, y) = tex(x + D(x, y), y, f)``, with D the case's
disparity in source pixels. The texture is constant over 4x4 source pixels::

    u = x >> 2;  w = y >> 2
    h = (u * 0x9E3779B1 + w * 0x7FEB352D + f * 0x846CA68B) mod 2**32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) mod 2**32
    h = h ^ (h >> 12)
    tex = h & 0x3FFFFFFF          # {R, G, B}

Disparity profiles:

=========== ====================================================
profile     D(x, y)
=========== ====================================================
zero        0
uniform112  112
step        0 for y < 16, 112 from y = 16 on
ramp        (x / 256) * 16, so 0 to 112 across the row
ramp_edges  240 for x < 128 or x >= W - 128, otherwise as ramp
=========== ====================================================

Expected data
-------------

For each rendered frame the model gives one CRC-32 per panel line (the CRC of
Python's zlib.crc32 over the 16 bytes of each beat's tdata, lowest byte first,
beats in order), and the field entries of each estimated frame. The files are
plain hexadecimal, one value a line, read with $readmemh.

Sequencing in the bench
-----------------------

The testbench sends estimation frame k and waits until FRAME_COUNT shows it
complete. It then sends render frame k (the same pictures) together with
estimation frame k+1, so render frame k uses the field of estimation frame k.

Top testbench runs
------------------

The top testbench (tb/mvi_tb.sv) has twelve runs, chosen by ``+test=NAME``.
The sign-off command runs them in Verilator without the RTL's assertions, and
tests/bench_assert.sh runs them again with the assertions compiled in.

==================== =====================================================================
run                  what it checks
==================== =====================================================================
workload             full width, every input at full rate, zero and uniform 112 disparity
                     compared with the model, a core reset between them, and the smallest
                     line rate (FIGURE line_subpixels_per_cycle)
step                 render rows delivered one every 9,120 cycles with the disparity step,
                     1.6 subpixels a cycle on every line
edges                ramp_edges: clamped candidates and samples at both row ends
coarse               two coarse block rows, coarse winners that change from block to
                     block, SLANT 3
core_reset_start     core reset 10 ps before an edge with a beat and a register read in
                     flight, a frame on offer in the first cycle after release
core_reset_mid       core reset in mid-frame, then two frames and a render frame
pair_restart         core reset with est_l past the tuser of frame n and est_r not: both
                     views resume on frame n + 1
cfg_reset_odd        configuration reset after an odd number of writes, with reg_ack high
cfg_reset_even       configuration reset after an even number of writes, with a read waiting
registers            register map, defaults, clamping, two errors close together, pair
                     timeouts, frame counts read during updates, a frame size change
malformed            every malformed row and frame on every stream, STATUS against the model
backpressure         gaps on every input, panel ready 70%, a panel stall across the end of
                     a render frame while the next estimation frame waits for its pair
==================== =====================================================================

Every run also checks that tready, pnl_tvalid and reg_ack change only at clock
edges, that every port is closed during a reset, the register port protocol,
the panel beat protocol and line lengths, and that FRAME_COUNT never goes
backwards.

Unit testbenches
----------------

====================================== ===============================================================
bench                                  what it checks
====================================== ===============================================================
tests/units/access_bound_tb.sv         every lane against every row bank, request to data at most
                                       5 cycles without contention (the hand-over check)
tests/units/estimator_loop_tb.sv       at most 7 cycles from a block's last candidate read to the
                                       first winner-based read, with pyramid accesses and reference
                                       reads loading the banks
tests/units/return_collision_tb.sv     two words returning to one lane from two banks, and random
                                       contention: every granted read fills its own slot
tests/units/stream_in_tb.sv            malformed input rules, pair start and partner timeout, resets
tests/units/regs_cdc_tb.sv             register file and both crossings, each reset alone; each
                                       status snapshot taken once by the configuration side
tests/units/render_tb.sv               render path against the rendering formulas and the model's
                                       line CRCs, with a bank model that refuses grants at random;
                                       no lane clock edge with the gate's enable and scan_en low
tests/units/pyramid_tb.sv, coarse_tb,  pyramid, quarter banks and coarse search against their
front_tb                               formulas and the model
tests/units/estimator_tb.sv, estcore,  estimators, consistency check and field store against the
field_store_tb                         model, with stolen bank cycles; a debug read that meets an
                                       LR read is made in the next free cycle
tests/units/interface_tb.sv            the top's ports through both resets, panel back-pressure,
                                       snapshot and DEBUG_DATA ages, STATUS clear against errors in
                                       flight, PAIR_WAIT changes, a late partner, malformed rows (28
                                       checks, with the figures that the interface document states)
tests/units/frame_meet_tb.sv           frame sequencer events that fall into one cycle (10 checks)
====================================== ===============================================================

Other checks
------------

- tests/reset_x/: four-state simulation from X in which no control output is
  unknown after reset. A second run that samples before reset must fail.
- The mutation and coverage checks of the sign-off command, on the top
  testbench.
- tests/scan_shift/ (``make check-scan``, also part of ``make signoff``): the
  placed netlist, built from the kit's Liberty functions, shifts a
  pseudo-random pattern through all 17 chains at 100 MHz with scan_en high.
  Every scan_out must repeat its scan_in after exactly the chain's length in
  the layout database, with the chain's polarity, before and after one
  capture. The captured values themselves are not compared. It fails on a
  netlist copy in which chain 5 skips a flip-flop (``make test-check-scan``).
- The flow's checks after placement (constraints in both modes, floorplan and
  scan targets), each run once against a damaged layout and constraints file
  (``make test-checks``).
- The hand-off checks (``make check-handoff``, also part of ``make signoff``):
  the LEF abstract against the final DEF, and the worst slack of each port
  group through the Liberty model against flat timing at SS and FF. They fail
  on a damaged LEF copy, on the SS model timed at FF and on a model copy with
  late panel outputs (``make test-check-lef``, ``make test-check-liberty``).

- The clock report (``make check-clock``, also part of ``make signoff``):
  insertion and skew of both clocks, each SRAM's clock offset with 3 ps kept
  from either edge of its 20 to 60 ps window, and the skew counting the SRAM
  clock pins within 75 ps, at SS and FF on the extracted final layout. It
  fails on a tree whose SRAM clock pin hangs on the trunk
  (``make test-clock-report``).
- The layout reports, which judge nothing and fail only when they cannot
  run: hold cells by path class (``make report-hold``, which fails on a copy
  whose hold cells carry another name, ``make test-report-hold``), the
  congestion picture (``make congestion-image``, which refuses a damaged
  marker file, ``make test-congestion-image``) and the layout tool's drop
  analysis on sign-off's inputs (``make ir-flow``).

Release 1.1
-----------

The functional ECO of release 1.1 patches tests along with the RTL (eco/,
applied by ``make eco-sources`` to a copy in build/eco/src). The copy's
testbench keeps twelve runs and adds to two of them:

- pair_restart continues, after a core reset, with est_l waiting at a stub's
  tuser while est_r is held. PAIR_WAIT falls from 4,096 to 8 after 2,000
  cycles, and est_l_tready must rise 7 to 8 core cycles after the master,
  which samples at the falling edge of cfg_clk, sees reg_ack. est_l then drops
  the stub, frame 0 pairs, and STATUS shows the estimation pair timeout.
- malformed continues, after a core reset, with est_l frame 0 sent without
  tlast on its last row and frame 1's tuser right behind it. Both fields
  match the model, and STATUS shows est_l's long row alone.

The stream input unit bench adds a limit lowered below the wait (timeout at
the second edge after the change), a limit lowered but still above it (the
wait ends at the same edge as one that had the new limit from its start) and
a full last row without tlast before tuser. The interface unit bench now
expects the 1.1 behaviour in its PAIR_WAIT and missing-tlast steps, and the
reference model sets long row for a last row without tlast before tuser,
with a test of its own. On the 1.0 RTL the patched top-level runs, the
stream input bench and the interface bench fail (run record "Functional ECO
for release 1.1"). ``make check-eco-model``, ``make check-eco-bench`` and
``make check-eco-stream`` run them in CI, and ``make eco-check-units`` runs
every unit bench of the copy in ``make signoff``.

Release 2.2
-----------

Release 2.2 adds one patch to the RTL (eco/reg_rdata.patch) and one to the
interface unit bench (eco/reg_rdata_test.patch), applied after 1.1's to a
copy in build/fast/rdata/src (``make rdata-sources``). The bench step
read_through_cfg_reset writes CTRL to 00000031 and reads ID, then holds a
read of CTRL through a configuration reset of three cfg_clk cycles, raised
at the falling edge at which cfg_rst_n falls or at one of the next three.
After every rising edge of cfg_clk reg_rdata must keep its last value unless
reg_ack is high; a reg_ack at the first or second edge must return
00000031, one after the release CTRL's reset value, and none may come at
the third. On 2.1's sources the step fails from the third edge on, with
00000031 on reg_rdata and no reg_ack; ``make test-rdata-bench`` requires
that failure, and ``make rdata-check-interface`` the pass on the copy, both
in CI. ``make rdata-check-units`` runs every unit bench of the copy in
``make signoff``. The top testbench is 1.1's: no top-level run holds a read
through a configuration reset.

Mutants that the runs do not catch
----------------------------------

The sign-off mutation check has left the survivors below at one time or
another. Each either got a check that fails with it, or it changes no output
that the specification fixes, for the reason given. "By hand" means that the
change was written into a copy of the RTL and all twelve runs were repeated
on it.

The sign-off mutation check judges the top bench alone, built without the
RTL's assertions. With the release 1.1 sources it leaves five survivors, 27
of 30 and 18 of 20 caught (``make check-eco-bench``): numbers 4, 8, 18, 92 and
101 of its draw, marked so in the table below. Four of them are caught by a unit
bench. ``make check-eco-mutants`` (in ``make test``) writes each of the four
into its own copy of the patched sources (tests/cases/mutant_kills.txt gives
the edit, the bench and the failure line) and requires that bench to fail with
that line. It fails itself on a table with an edit that no bench sees and an
edit whose text is not in its file (``make test-check-mutant-kills``). The
fifth, in the pyramid, changes no port of the pyramid or of the block, for the
reason in its row, and no test can catch it.

======================================== ==================================================
survivor                                 test or reason
======================================== ==================================================
Field store: a debug-window read         Caught by the field store unit bench
granted in the same cycle as a           (tests/units/field_store_tb.sv). A debug read
previous-frame read of the same pair     whose request meets an LR read of the latest
(``lr_hit[1]`` ignored in                pair must show the new entry in debug_entry
``debug_hit``; sign-off draw 4)          within 12 cycles, and fails with the mutant; the
                                         entry read after 2,000 cycles at 90% contention
                                         fails too. The top bench does not see it: the
                                         dropped read is made again at the next 64-cycle
                                         slot, within the snapshot age of 600 cycles that
                                         the interface allows, and the meeting is rare
                                         (once in the 1,430 debug reads of one run).
Register file: the DEBUG_ADDR pair bit   Registers run: every writable register is read
cleared by a write to another register   back after all the others have been written.
Lane 0: clock gate test enable stuck     No functional port sees it: every lane register
at 1, so the gate is always open         either loads under a condition that also opens
(sign-off draw 18)                       the gate (``busy``), or holds data that is used
                                         only under a valid flag loaded in the same cycle.
                                         The check that sees it is the gate check of the
                                         render unit bench (tests/units/render_tb.sv):
                                         with scan_en low, a lane's gated clock may rise
                                         only if the lane's enable was high in the low
                                         phase before the edge, in every case, with at
                                         least one closed cycle per lane. With the
                                         mutant, lane 0's clock rose in each of its 176
                                         closed cycles of the narrow case.
est_l input: an early tuser inside a     Malformed run: est_l frame 0 now also ends early
frame not seen (``frame_first`` stuck    (30 rows and 40 beats), which the fields, the
at 1 in the RUN state)                   panel lines and STATUS 0xA56D show. Seen to fail
                                         by hand.
Pyramid L: the tail word base loaded on  Not caught; no port can see it. ``abase`` is
every pixel that does not end a word     read only by the tail word, the extra word after
(``emit`` inverted for ``abase``;        a quarter row whose last pixel ends a word (at
sign-off draw 92)                        position 31). Position 31 always follows position
                                         30 in the same quarter row (a row starts at 0,
                                         and a word after the first starts at 4), so the
                                         mutant loads the base of that row one pixel
                                         earlier; and no pixel of the quarter-row stage is
                                         taken while the tail word is pending (``ok4``
                                         needs ``!tail``), so nothing loads it in between.
                                         Both versions therefore hold the same base when
                                         it is read. This rests on reading the RTL, not on
                                         a proof. The top bench runs (sign-off mutation
                                         check) and, by hand, the pyramid and front-end
                                         unit benches pass with it.
Configuration crossing: status_ack       Caught by the register file and crossing unit
falls one cycle after it rises instead   bench (tests/units/regs_cdc_tb.sv): the
of when the request falls                configuration side must take each snapshot that
(sign-off draw 101)                      the core side offers once (snap_valid once per
                                         status request), unless a configuration reset
                                         cuts the handshake; with the mutant, 59 of 2,122
                                         snapshots were taken twice. No block output
                                         changes at the specified clocks: the core, at
                                         five times the configuration clock, loads the
                                         next snapshot within one configuration cycle of
                                         an acknowledge, so the repeats carry the same
                                         values. All top bench runs pass with it.
Coarse estimator: every candidate read   Workload and coarse runs: a full-width estimation
as two words (``strad`` stuck at 1)      frame must be complete within 31,000 cycles of its
                                         last beat, the coarse row time of the
                                         specification. The frames take about 20,000
                                         cycles, and 31,800 to 33,100 with the mutant.
Quarter banks L: the partial-sum read    Caught by the pyramid unit bench
valid stuck at 1 (``ps_read``; sign-off  (tests/units/pyramid_tb.sv, built with the RTL's
draw 8)                                  assertions): the pyramid's assertion that the
                                         valid comes only in its load state fails. No
                                         block output changes: the pyramid asks for a
                                         partial sum only in its read state, moves to its
                                         load state on the grant, and the read valid
                                         follows the grant by one register, so it is high
                                         in every cycle of the load state, which lasts
                                         one cycle, and the pyramid reads it only there.
                                         The sign-off mutation check builds the RTL
                                         without assertions.
Lane 0: the slot flush at a line start   Not caught, listed as a weakness. A slot keeps a
lost (``s3_first`` stuck at 0)           word of the previous source row only when lane
                                         0's right samples of view 0 end a line in words 0
                                         to 3, which needs W of 256 or less, SLANT 0 or 4
                                         and the largest disparity in the last block. Such
                                         a word is then read only for view 0, whose right
                                         sample counts only in a block with occ_l set and
                                         occ_r clear. Block 0 cannot have that, block 1
                                         can, but no profile of this plan gives such a
                                         field. With the mutant by hand, all runs pass, and
                                         so do 36 variants of a 32-row case (W of 64, 128
                                         and 256, SLANT 0, 1, 2 and 4, profiles zero,
                                         uniform112 and ramp_edges).
======================================== ==================================================
