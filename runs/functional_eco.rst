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
before the ECO checks, on commit ac7ca2f).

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
