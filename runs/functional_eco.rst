Functional ECO for release 1.1
==============================

Release 1.0 (run route-25) was in the SoC's hands when two stream input
behaviours that the interface note had documented were to be mended rather
than kept:

- PAIR_WAIT lowered below a wait under way. wait_hit compared the wait
  counter with the limit for equality, so the waiting stream timed out only
  when its 20-bit counter wrapped, 2^20 + 16 x PAIR_WAIT cycles after the
  wait began, and the pair lost a frame.
- No tlast on the last row of a frame, followed at once by the next tuser.
  Nothing was reported, while a last row without tlast followed by other
  beats set long row.

Both change as a functional ECO on the signed-off database. rtl/ and the
1.0 scripts stay as they are, and make still rebuilds route-25 byte for byte
(``make check-frozen-database``, against the DEF checksum in
eco/route-25.sha256). Run eco-1 is the ECO on that database.

Change
------

eco/wait_limit.patch makes the compare a magnitude compare (wait_count + 1
>= PAIR_WAIT x 16 while counting, wait_count >= PAIR_WAIT x 16 while the
partner discards), so a wait that has already reached a newly captured,
lower limit ends at the second core_clk edge after the capture. With the
limit unchanged the two compares agree, because the counter starts at 0 and
counts by one. eco/open_last_row.patch sets long row in DROP_ROW when the
next tuser arrives after the frame's last row (frame_done). The pixels
delivered do not change. Each patch carries its tests:

- the stream input unit bench: a limit lowered from 16,384 to 1,024 cycles
  after 2,000 cycles of a wait must end it at the second edge after the
  change; a limit lowered to a value above the count must end the wait at
  the same edge as a wait that had that limit from its start; the
  behavioural model sets long row for a last row without tlast before tuser,
  and a frame with exactly that is added to the malformed rows;
- the interface unit bench: est_l_tready rises 7 to 8 core cycles after the
  master sees the reg_ack of the lower PAIR_WAIT, and STATUS reads 0x22 after
  last rows without tlast on both streams;
- the top-level bench: the pair_restart run goes on with est_l waiting at a
  stub's tuser and PAIR_WAIT lowered from 4,096 to 8 after 2,000 cycles, and
  the malformed run goes on with est_l frame 0 sent without tlast on its last
  row. The bench allows 12 runs, so both join existing runs after a core
  reset;
- the reference model and a model test.

``make eco-sources`` copies rtl/, tb/, tests/, model/ and tools/ to
build/eco/src and applies the patches in order; eco/design.json names the
copy. Run on the 1.0 RTL, the patched tests fail, as they must:

.. code-block:: text

   fail run/test=pair_restart: BENCH FAIL: 2 of 21 checks failed
   MEASURE wait_lowered est_l_tready rose 97310 core cycles after the master saw reg_ack
   fail run/test=malformed: BENCH FAIL: 1 of 30 checks failed
   check STATUS 00000000 after est_l frame 0 without tlast on its last row, expected 00000002: FAIL
   FAIL lowered wait: timeout at edge 20000 after the change, expected 2          (stream input unit bench)
   FAIL malformed frames: stream 0 error 1 seen 61 times, expected 63
   MEASURE pair_wait_lowered est_l_tready rises 20000 core cycles after reg_ack   (interface unit bench)
   FAIL STATUS 00000000 after a frame whose last row has no tlast, long row on both streams (expected 00000022)

On the patched RTL they pass, with est_l_tready 8 cycles after reg_ack in
both the top-level and the interface bench.

The first ECO build of make signoff (below) failed the interface unit bench,
which still held the 1.0 behaviour (the wait ending at the counter wrap, and
STATUS 0 after a last row without tlast). Its expectations are now part of the
patches (commit 6300a34).

Netlist patch
-------------

The patched copy is synthesized with the frozen script and settings (96,963
cells against 96,753). Synthesis restructures far beyond the change: 17,380
of the 48,573 register and port cones differ between the two netlists in
their gates, drive strength and buffers aside. So the patch is cut by
register. Compared register by register, the equivalence checker found the
two syntheses different at eight points, the wait_hit and error_event[1]
inputs of est_l, est_r, ren_l and ren_r, which eco/endpoints.txt lists.
flow/eco_cones.py copies the fan-in cones of those eight inputs from the new
netlist, down to registers, macros and ports, as 443 gates, and writes them
as database edits. Leaves join the database's nets of the same registers,
whose names match. In the database the script connects the new gates and
the eight register inputs to them, and removes what lost its loads: 203 gates
of the old cones (66 AO32, 39 XNOR2, 19 AND4 and others), no hold buffer
among them.

Sign-off's equiv check then proves the patched netlist equal to the new
synthesis register by register, which shows that the list of eight was
complete, and its rtl check compares it with the patched RTL.

Layout
------

flow/eco_layout.tcl runs on the route-25 database: fill out, every frozen
cell held as FIRM, global routes of all nets, the edits, placement of the
new gates at the mean of their neighbours and legalization, incremental
global route, timing repair with every frozen cell and net untouchable,
legalization, incremental global route, detailed route, fill.

=============================================== ============ ===========
step                                            setup (ps)   hold (ps)
=============================================== ============ ===========
new gates placed, global route estimate         -8.1         +69.0
after repair (53 new gates resized)             +133.9       +66.4
=============================================== ============ ===========

Slack is the worst of the eight patched register inputs over SS and FF, from
the router's timer on global-route wires. The -8.1 ps was at u_ren_l.wait_hit;
repair resized 53 of the new gates (23 up, 30 to a faster threshold). The
legalizer found no free site nearer than 12 rows for three new gates and moved
one of them 29 um. Detailed routing ended with no violation after seven iterations (109 after
the first).

In the first try the frozen cells were held only during legalization. The
frozen check of sign-off then found four frozen cells moved by one to four
sites (_115745_, _115770_, _115775_, _158218_, beside the new gates at about
(219, 53) um). A trace of their positions through the script showed that
timing repair shifted them while it upsized new gates. Held as FIRM for the
whole stage, none moved. The script also puts back any frozen cell that
moves, and stops if one moves in routing.

Two builds of the stage from the same inputs gave the same DEF and netlist.

.. image:: images/eco1_cells.png
   :width: 560

Cells added (red) and removed (black) over the layout (``make
eco-picture``): the stream inputs sit between the eighth-luma column and the
vector fields, at about x = 220 um.

.. image:: images/eco1.png
   :width: 560

The routed ECO layout (``make eco-layout-image``).

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the work folder at
commit 279fe94 (the same layout) signed off the ECO configuration
(signoff/mvi_eco.toml) and wrote its figures to runs/signoff.csv:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 203 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS mvi_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the ECO layout with the route-25 DEF that make
rebuilt: ports, pins and their order, outline, placement, clock tree, and the
M8 and M9 supply straps unchanged; 443 cells added, 203 removed (listed
under except), 0 moved, 0 resized, 964 nets rerouted. The ECO's own targets
in signoff/mvi_eco.toml hold these to at most 1,000 cells added, 500
removed, 1,180 nets rerouted (about 1% of each) and none moved or resized.

======================================= ================ ================
figure                                  route-25 (1.0)   eco-1 (1.1)
======================================= ================ ================
setup, func, SS / TT / FF (ps)          +71.5 / +184.1 / +71.5 / +184.9 /
                                        +227.4           +227.7
hold, func, SS / TT / FF (ps)           +20.3 / +10.7 /  +19.6 / +11.6 /
                                        +3.2             +3.6
setup, shift, SS (ps)                   +591.1           +590.3
synthesized cells                       96,753           96,963
placed cells (sign-off)                 113,719          113,959
cell area (um2)                         17,745.7         17,763.4
wire length (um)                        1,247,590        1,251,182
power at SS (mW)                        206.0            206.1
IR drop VDD / VSS at 40 um              1.80% / 1.78%    1.80% / 1.78%
DRC, LVS, router violations             0, clean, 0      0, clean, 0
======================================= ================ ================

The worst hold path at FF moved to est_r_tdata[37]
(+3.6 ps), among the rerouted nets of the stream inputs. The clock report on
the ECO layout gave route-25's insertion and skew (300.1 to 333.4 ps at SS,
skew 33.3 ps), SRAM offsets of 27.5 to 54.6 ps at SS and 25.5 to 33.6 ps at
FF (route-25: 27.2 to 54.6 and 25.5 to 33.4), 68.6 ps of skew with the SRAM
pins and 2,701 hold cells. The hand-off
checks, the final floorplan and Vt check (SLVT 5.4%), the four-state reset
check and the scan shift of the ECO netlist through all 17 chains passed in
the same command; the unit benches failed in interface_tb, as above.

Release run at commit dc2267f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit dc2267f adds the unit bench checks for the surviving mutants (below)
and makes ``make signoff`` run both sign-off configurations. The machine had
been replaced since the runs above, with nothing carried over but the
repository. In a clean clone of dc2267f, ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` rebuilt route-25 byte for byte (checksum OK) and
the ECO layout with the same DEF as before (SHA-256 24d39b7d...) and built
the hand-off views of both, in 38 minutes from its start to the start of
sign-off, and was stopped in its sign-off (below). ``make signoff THREADS=6
SIGNOFF_FLAGS=--release`` in the same clone found the layouts current,
checked route-25's checksum again, ran signoff/mvi.toml on route-25 and
signoff/mvi_eco.toml on the ECO layout in release mode, then the project's
checks on the ECO layout, and exited 0 after 155 minutes:

.. code-block:: text

   SIGNOFF PASS mvi: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       9 of 9 items passed, 838 s
           note: placement: frozen.except allows 203 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mvi_eco: 31 passed; not applicable: antenna, levels, faults
   Largest difference at SS: model 2.71 ps above flat, 2.99 ps below
   Largest difference at FF: model 3.00 ps above flat, 1.19 ps below
   SS core_clk: 21861 registers, insertion 300.1 to 333.4 ps, mean 316.0 ps, skew 33.3 ps
   SS SRAM clock offset: 27.5 to 54.6 ps over 24 macros
   SS core_clk skew with the SRAM clock pins: 68.6 ps
   FF core_clk: 21861 registers, insertion 199.5 to 222.1 ps, mean 209.7 ps, skew 22.6 ps
   FF SRAM clock offset: 25.5 to 33.6 ps over 24 macros
   FF core_clk skew with the SRAM clock pins: 46.5 ps
   Clock report: every limit met
   Floorplan and scan targets met in build/eco/final.odb
   status snapshots taken: 773, taken twice: 0
   interface: pass
   reset_x: PASS
   Scan shift PASS: 17 chains, 22102 flip-flops

The frozen check's items (ports, pins, pin order, outline, placement, clock
tree, M8, M9) had 0 changes each, and no except name went unused; its
figures were 443 cells added (goal 1,000 at most), 203 removed (500), 0
moved (0), 0 resized (0) and 964 nets rerouted (1,180). Worst slack of the
two layouts in this run, both modes and all three corners, from sign-off's
timing reports (TNS 0 everywhere, since no slack is negative):

=============================== ======================== ========================
worst slack (ps)                route-25 (signoff/mvi)   eco-1 (signoff/mvi_eco)
=============================== ======================== ========================
setup, func, SS / TT / FF       +71.5 / +184.1 / +227.4  +71.5 / +184.9 / +227.7
hold, func, SS / TT / FF        +20.3 / +10.7 / +3.2     +19.6 / +11.6 / +3.6
setup, shift, SS / TT / FF      +591.1 / +689.7 / +743.1 +590.3 / +690.6 / +743.4
hold, shift, SS / TT / FF       +20.3 / +10.7 / +3.2     +19.6 / +11.6 / +3.6
=============================== ======================== ========================

The record run was stopped an hour into the sign-off of route-25, to leave
time for the release run; it wrote nothing. runs/signoff.csv keeps the figures of route-25's and
of 279fe94's record runs, and both configurations matched them (record 17 of
17 each). Sign-off's rtl check notes that 139 of its 70,646 compare points
(the lanes' b2_sample registers) rest on 20,000 random cycles, not on a
proof, in both configurations.

Release run at commit 6300a34
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run, ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 6300a34, rebuilt route-25 byte for byte (checksum OK)
and the ECO layout with the same DEF as the recorded run, and exited 0 after
84 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 637 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mvi_eco: 31 passed; not applicable: antenna, levels, faults
   Largest difference at SS: model 2.71 ps above flat, 2.99 ps below
   Largest difference at FF: model 3.00 ps above flat, 1.19 ps below
   Clock report: every limit met
   Floorplan and scan targets met in build/eco/final.odb
   interface: pass
   reset_x: PASS
   Scan shift PASS: 17 chains, 22102 flip-flops

In the same clone, ``make signoff-frozen THREADS=6 SIGNOFF_FLAGS=--release``
signed release 1.0 off again from the unchanged sources: SIGNOFF PASS mvi,
30 checks (record 17 of 17, rebuilt 3 of 3), every project check passed, exit
0 after 67 minutes.

CI's command (``.ci/run``, ``make -j 3 test THREADS=6``), now with the
patched copy's model tests, the function checks of signoff/mvi_eco.toml and
the stream input and interface benches, passed from a clean clone with an
empty HOME in 18 minutes 30 seconds on commit f313c74 (9 minutes 46 seconds
before the ECO checks, on commit ac7ca2f). On the replaced machine it passed
on commit dc2267f, with the mutant kill check, in 24 minutes 18 seconds; the
release run's sign-off of the ECO layout and its project checks ran beside it
for the whole time, so this is slower than CI alone.

Surviving mutants
-----------------

Sign-off's mutation check, run by CI's ``make check-eco-bench`` on the
patched copy, caught 27 of 30 mutants over all modules and 18 of 20 in
control logic (bars 26 and 14). It judges the top bench alone, built without
the RTL's assertions, and left these five alive:

.. code-block:: text

   survivor 4 (all): mvi_field_store.sv:231: u_field_store.lr_hit[1] stuck at 0 in '!lr_hit[p]', in the logic of u_field_store.debug_hit
   survivor 8 (all): mvi_quarter_banks.sv:95: u_quarter_l.ps_read stuck at 1
   survivor 18 (all): mvi_clock_gate.sv:9: g_lane[0].u_lane.u_gate.test_enable stuck at 1 at pin SE of g_lane[0].u_lane.u_gate.u_icg
   survivor 92 (control): mvi_pyramid.sv:402: u_pyramid_l.emit inverted as the condition of 'if (emit) begin', in the logic of u_pyramid_l.abase
   survivor 101 (control): mvi_config_sync.sv:219: u_config_sync.status_ack stuck at 0 in 'status_ack <= 1'b0;', in the logic of u_config_sync.status_ack

Three unit benches got a check each: the field store bench, a debug read
whose request meets an LR read of its pair (its entry must reach debug_entry
within 12 cycles); the register file and crossing bench, each status snapshot
taken once by the configuration side; the render bench, no lane clock edge
while the lane's gate enable and scan_en are low. The pyramid bench already
held the assertion that catches survivor 8. ``make check-eco-mutants`` writes
each of the four into a copy of the patched sources (the same change as the
draw's, lane 0 alone for survivor 18; for survivor 8 in the module, which the
pyramid bench holds once) and runs the bench:

.. code-block:: text

   killed    field_store_debug_hit: bench field_store failed with 'MISMATCH debug entry after meeting an LR read'
   killed    quarter_banks_ps_read: bench pyramid failed with 'Assertion failed in pyramid_tb.u_pyramid'
   killed    lane0_gate_test_enable: bench render failed with 'gated clock edges without enable'
   killed    config_sync_status_ack: bench regs_cdc failed with 'FAIL snapshot taken twice'
   4 of 4 mutants killed

With survivor 4 the field store bench's older check, the debug entry after
2,000 cycles at 90% contention, failed as well; with survivor 101, 59 of
2,122 snapshots were taken twice, and with survivor 18 lane 0's clock rose in
each of its 176 closed cycles of the narrow case. Without a mutant the
changed benches pass in ``make check-units`` (every render case closes each
lane's gate at least 176 cycles; 773 snapshots, none twice).

Survivor 92 changes no port. The tail word's base is read only after a
quarter row whose last pixel sits at position 31 of a word; position 30 of
the same row comes just before it and loads the same base in the mutant, and
no pixel of that stage is taken while the tail word is pending. With it
written by hand into a copy, the pyramid and front-end unit benches passed.
This rests on reading the RTL, not on a proof. Survivors 18 and 101 change
no output of the block either; only internal checks see them. The mutation
check's own figures stay at 27 of 30 and 18 of 20, since it counts the top
bench alone.

Not done
--------

- The ECO's dead-logic sweep stops at registers and macros. A register
  whose only reader was an old cone would stay. None did: no register output
  is without a load in the ECO netlist, read with flow/eco_cones.py's parser
  once by hand.
- The netlist patch copies whole cones. Logic shared with other registers
  (the wait counter's incrementer, the state decode) now stands twice.
- The top-level bench measures the timeout after a lowered PAIR_WAIT at one
  phase of cfg_clk only; the 7 to 8 cycles rest on the capture latency of 5
  to 6 cycles that the interface bench measured over swept phases.
- The ECO stage stops if a frozen cell moves in detailed routing. That stop
  never fired and was not tried on a bad input; sign-off's frozen check, which
  judged the placement, is the check of record.
- The ECO stage's own slack report uses the router's timer on global-route
  wires only; the routed slack is sign-off's.
