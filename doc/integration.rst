Beavertail-MVI integration notes
================================

Beavertail-MVI is a flat hard block with one instance in the SoC. It reads the
left and right views of frame n for estimation and of frame n-1 for rendering
from the SoC frame buffer, and sends the panel stream of frame n-1 to the panel
timing controller. The input streams sit on the west edge, the panel stream on
the east edge, and the register port, clocks, resets and scan pins on the
south edge. Signals use M1 to M7. M8 and M9 carry power only, and the M9
straps are the supply pins.

Ports and budgets
-----------------

The ports, their protocols and the register map are listed in Beavertail-MVI
interface, sections Ports and Registers. The external delays below count from
the mean clock arrival at our registers, because the SoC fabric and the panel
controller balance their clock trees to the same insertion delay as ours.

================= ========== ======== ======= ======= =============
ports             clock      edge     input   output  share inside
================= ========== ======== ======= ======= =============
est_l_*, est_r_*  core_clk   west     550 ps  550 ps  420 ps
ren_l_*, ren_r_*  core_clk   west     550 ps  550 ps  420 ps
pnl_*             core_clk   east     400 ps  400 ps  570 ps
reg_*             cfg_clk    south    2.5 ns  2.5 ns  2.47 ns
================= ========== ======== ======= ======= =============

- The share inside is the period less the external delay and 30 ps of setup
  uncertainty (1,000 - 550 - 30 = 420 ps for the frame buffer streams). Every
  input goes straight into a register at its edge, and every output, tready
  and pnl_tvalid included, comes straight from one.
- The minimum external delay is 0 ps on every port, against 10 ps of hold
  uncertainty.
- Data inputs are modelled as driven by BUFx2_ASAP7_75t_R and outputs as
  loaded with 10 fF. The clock inputs are driven by BUFx4_ASAP7_75t_R.
- The budgets apply at SS (0.63 V, 100 C) with 5% OCV, and for hold also at
  FF.
- scan_en, scan_in and scan_out are used in shift mode only. In functional
  mode scan_en must be held low. In shift mode scan_en has the scan budget
  (0 to 500 ps) against the mean arrival of core_clk and of cfg_clk alike,
  and must then stay for a whole shift period.

Clocks
------

============ ========== ========= ===================================================
clock        func       shift     notes
============ ========== ========= ===================================================
core_clk     1.0 GHz    100 MHz   insertion delay at most 350 ps, skew at most 80 ps
cfg_clk      200 MHz    100 MHz   asynchronous to core_clk, register file only
============ ========== ========= ===================================================

The port budgets count from the mean clock arrival at our registers, so the
SoC balances its fabric and the panel controller to that mean insertion
delay. On the signed-off layout (run route-25, clock report with extracted
wires) it is:

============ ============================= =============================
clock        SS                            FF
============ ============================= =============================
core_clk     316.0 ps (300.1 to 333.4 ps)  209.7 ps (199.5 to 222.1 ps)
cfg_clk      74.3 ps (73.6 to 75.1 ps)     44.8 ps (44.0 to 45.9 ps)
============ ============================= =============================

Inside the block the SRAM clock pins run 27 to 55 ps (SS) and 25 to 34 ps
(FF) ahead of the registers that launch into them, and the registers keep
within 34 ps of each other. Neither is visible at the ports.

In shift mode the SoC test controller drives both clocks at 100 MHz. Chains 0
to 15 are clocked by core_clk and chain 16 by cfg_clk. scan_en is timed in
that mode: its paths to every scan enable and clock-gate test enable meet
setup and hold at the shift period from the budget above, at SS and FF.

Resets
------

core_rst_n and cfg_rst_n are active low and may be asserted and released at
any time. The block synchronizes both edges of each reset into its own domain
and into the other, so every port changes only at a clock edge. Hold each
reset low for at least two cfg_clk cycles (10 ns) with both clocks running,
because both domains sample it only at their clock edges. The rules are stated
in Beavertail-MVI specification, section Resets. What the SoC sees is as
follows.

A core reset alone:

- Every tready and pnl_tvalid goes low at the third or fourth core_clk edge
  after core_rst_n falls (two synchronizer stages, then the port register).
  Beats taken up to that edge are dropped with the rest of their frame, and the
  panel stream can stop in the middle of a line.
- The register port keeps working. The configuration side sends its current
  values again after the release, and every tready stays low until the core
  has captured them.
- Each stream then accepts and discards beats up to a tuser. The two streams of
  a pair start their frame together, so the left and right views resume on the
  same frame. A stream whose partner does not reach tuser within PAIR_WAIT x 16
  cycles discards that frame and sets the pair timeout bit in STATUS.
- Both field pairs become invalid, so render frames use zero disparity until an
  estimation frame has completed. The frame counts restart from zero. The next
  panel beat after the reset carries pnl_tuser.

A configuration reset alone:

- reg_ack stays low while cfg_clk logic is in reset, and the register file
  returns to its reset values (CTRL.RUN is set by default).
- The core keeps running and takes the default configuration at the next
  estimation frame start. The streams are not interrupted.

Frame buffer timing
-------------------

The SoC sends render frame n-1 alongside estimation frame n. The block renders
frame n-1 with the field that it estimated from frame n-1 one frame earlier, so
that field must be complete when the render frame starts, and the next field
must not yet be. We ask the SoC for the following:

- Offer the first beat of render frame n-1 only after the block has accepted
  the third beat of estimation frame n on both estimation streams. Each stream
  takes the tuser beat and one more before its frame starts, and an
  estimation frame starts only once the previous one is complete, so the third
  beat shows that the field of frame n-1 is ready.
- Start render frame n-1 before estimation frame n completes. Sending the two
  frames together meets this easily, because estimation of frame n cannot
  complete before its last rows arrive.
- Expect back-pressure at tuser. Estimation of frame n+1 waits at tuser until
  rendering of frame n-1 has released its field pair, so a stalled panel also
  stalls the estimation streams.

After a core reset there is no valid field, and the first render frames use
zero disparity until this sequence has run once.

Render row delivery
-------------------

The panel needs 1.6 subpixels a cycle over every line, counted from the
previous line's tlast to this line's tlast. A line has 3840 x 3 = 11,520
subpixels, so a line may take at most 7,200 cycles. Panel lines 2y and 2y+1
are rendered from source row y, and neither can start before row y is complete
in both render streams. A late row therefore stretches the first line that
needs it.

Let row y be complete at R(y), and let D(k) be the time that line k takes from
the moment it may start (its row is present and line k-1 has ended) to its
tlast, pipeline fill included. Line 2y+2 ends at

::

    E(2y+2) = max(E(2y+1), R(y+1)) + D(2y+2)

and must end within 7,200 cycles of E(2y+1). The earliest that line 2y+1 can
end is E(2y+1) = R(y) + D(2y) + D(2y+1), and with it the gap between two rows
is bounded by

::

    R(y+1) - R(y) <= D(2y) + D(2y+1) + 7,200 - D(2y+2)

The worst case is two fast lines followed by a slow one:

- Lines 2y and 2y+1 at the peak of 4 subpixels a cycle take 2,880 cycles each.
  No line can be faster.
- The slowest line that we know of is the one at a uniform disparity of 112
  pixels, at about 3.0 subpixels a cycle, which is 3,840 cycles.

This gives 2,880 + 2,880 + 7,200 - 3,840 = 9,120 cycles. Every render row must
be complete within 9,120 cycles of the previous row, not counting cycles in
which the block holds that stream's tready low. That is 960 beats in 9,120
cycles, or 10.5% of cycles on each render stream, against an average of 6.2%.

A disparity step shows the case. Let block row 0 (source rows 0 to 15) have
zero disparity and block row 1 have 112 pixels (the step profile of the
testbench):

========================== ============ ===============
event                      at 9,120     at 10,080
========================== ============ ===============
row 15 complete            0            0
line 31 tlast              5,760        5,760
row 16 complete            9,120        10,080
line 32 tlast              12,960       13,920
line 32, tlast to tlast    7,200        8,160
subpixels a cycle          1.60         1.41
========================== ============ ===============

The limit rests on the line time of 3,840 cycles, which is an estimate. Each
cycle that the slowest line takes beyond it lowers the limit by one cycle. The
step run of the top testbench delivers rows at this limit and measures the
smallest line rate. The first line of a frame has no previous line
in that frame, and we count it from the render frame start.

Power and IR drop
-----------------

The SoC feeds VDD and VSS on our M9 straps, which are the block's supply pins:
25 straps a net, 1.6 um wide at a pitch of 21.6 um, each running from y = 2.15
to 202.24 um. We assume a feed point every 40 um along each strap, the first
20 um from its south end, so five points a strap and 125 a net. The SoC grid
must connect at least that densely. ``make power-sources`` writes these points
for the [power] table of the sign-off configuration (``FEED_PITCH`` sets
another pitch).

The static drop is limited to 3% of the supply at SS (18.9 mV at 0.63 V) on
each rail, from the SoC supply to our cells (ir_drop_pct). The drops of the two
levels add, so we share the limit:

================================ ======== =========
part                             share    at 0.63 V
================================ ======== =========
SoC grid up to our feed points   1%       6.3 mV
block grid from the feed points  2%       12.6 mV
================================ ======== =========

Our planned power was 162 to 192 mW (112 mW of it the macros at their
specified read power), 0.26 to 0.30 A. Measured by the sign-off command on run
route-20 with the workload's activity at SS: 205.5 mW (174.5 mW in the SRAMs,
4.1 mW leakage), about 0.33 A. The SRAM figures are estimates, because they
rest on the macros' typical-only models and on the specified read power, which
sign-off adds to each macro.

The drop on route-20 depends on the feed pitch as follows. Each figure is the
worst pin of the rail, and the margin is that of the worse rail in sign-off's
analysis.

====== ====== =============== ================ ======== ======== ================ ===============
pitch  points sign-off VDD    sign-off VSS     to 2%    to 3%    layout VDD       layout VSS
====== ====== =============== ================ ======== ======== ================ ===============
40 um  125    1.78% (11.2 mV) 1.72% (10.8 mV)  +1.4 mV  +7.7 mV  1.24% (7.8 mV)   1.36% (8.6 mV)
80 um  75     2.73% (17.2 mV) 2.76% (17.4 mV)  -4.8 mV  +1.5 mV  2.41% (15.2 mV)  2.34% (14.8 mV)
120 um 50     3.24% (20.4 mV) 4.77% (30.0 mV)  -17.4 mV -11.1 mV 3.85% (24.3 mV)  4.00% (25.2 mV)
160 um 25     8.75% (55.2 mV) 10.66% (67.1 mV) -54.5 mV -48.2 mV 10.53% (66.3 mV) 9.95% (62.7 mV)
====== ====== =============== ================ ======== ======== ================ ===============

- At the stated 40 um the block keeps within its 2% share on both rails, with
  1.4 mV to spare on VDD and 1.8 mV on VSS. The worst pins are SRAM supply
  pins (u_coarse.gen_bank[1] on VDD, u_estimator_lr's cost bank on VSS).
- At 80 um the block alone takes 2.8% and misses its share by 4.8 mV. The
  3% limit then holds only if the SoC grid keeps its own drop under 1.5 mV.
- At 120 and 160 um the block alone exceeds 3%. At 160 um each strap has one
  point, at y = 82 um, 120 um from the north end.
- No bump pitch of the SoC is known to us. Bumps coarser than
  40 um must therefore be spread to the 40 um feed points by the SoC grid
  above M9, inside the SoC's 1% share.

Sign-off's figures are the ones that count. The 40 um row comes from the
sign-off run of route-20. The other rows come from ``signoff run CONFIG
--only ir --out DIR`` on the same layout, where CONFIG is signoff/mvi.toml
with its [power] table written at that pitch by flow/power_sources.tcl. The
layout tool's figures come from its own drop analysis with the same feed
points, power table and layer resistances (``make ir-flow IR_FEED_PITCH=40``,
and so on). At 40 um it reads 3.4 mV lower on VDD and 2.3 mV lower on VSS,
because it spreads an SRAM's current over the vias on the macro's supply pins,
where sign-off's analysis enters it at the middle of each M4 pin stripe. The
same inputs in OpenROAD, which sign-off runs, give sign-off's figures at every
pitch. The layout tool's figure is therefore a quick estimate, and at the
sparser pitches it errs in both directions.

The drop analysis in the flow's final report (7.4% on VDD and 7.1% on VSS on
route-20) is not comparable. It feeds every strap over its whole length, and
takes Liberty power at the default activity, which puts 122 mW into the
combinational logic (6.9 mW in the workload) and leaves out the SRAM read
power.

Hand-off views
--------------

``make handoff`` builds the views below from the final layout into
build/mvi/handoff. It took 7 minutes with four threads, one step after the
other, on the route-20 layout. ``make signoff`` builds them too. The LEF abstract and the two Liberty models
are also committed in views/, and sign-off's rebuilt check compares them with
the ones just built. We copy them there with ``make handoff-views`` once the
layout is signed off, and commit the copies.

=========================== ================================================== ============== =========
file                        content                                            make target    committed
=========================== ================================================== ============== =========
mvi.gds                     full layout with the SRAM macros merged            handoff        no
mvi.v                       routed Verilog netlist with scan                   handoff        no
mvi.lef                     abstract: outline, pins, M9 supply pins,           handoff,       views/
                            obstructions                                       handoff-views
mvi_SS.lib, mvi_FF.lib      timing model at SS and at FF, func mode            handoff,       views/
                                                                               handoff-views
mvi_SS.spef, mvi_FF.spef    extracted parasitics                               handoff        no
mvi_func.sdc, mvi_shift.sdc constraints of the two modes, standing alone       handoff        no
flow/macro_place.tcl        macro placement script (see below)                 floorplan      yes
=========================== ================================================== ============== =========

The LEF is the router's abstract of the final database. Its size is the die
(543.186 x 204.390 um), every signal pin lies where the layout places it (the
streams on M4 at the west edge, the panel stream on M4 at the east edge,
the register port, clocks, resets and scan on M5 at the south edge), and VDD
and VSS are the 25 M9 straps each (USE POWER and USE GROUND). M1 to M8 are
obstructed over the whole die, and so are the implant layers. M9 has no
obstruction, because the block's only M9 metal is its supply straps, which the
SoC joins with its own M9 straps, and an obstruction there would make that
join a short.

Each Liberty model is written in a session that loads only its corner's
libraries (SS or FF, with the typical SRAM views) and the extracted
parasitics, with clocks propagated and the port budgets counted from the mean
clock arrival as in sign-off. The constraints are a copy without the clock
ports' driving cell, since the SoC drives those pins itself. Setup, hold,
pulse width and minimum period in the model include the block's derates (5%,
10% on the SRAMs). Clock-to-output and clock tree arcs are nominal, so that
the SoC's own derates apply to them, and the early values stand in separate
groups with an sdf_cond. No port arc passes through an SRAM, because every
input of the est, ren, pnl, reg and scan groups ends at a flip-flop and every
output starts at one. Each file says so at its top, and marks arcs through the
SRAMs as estimates, because the macros have a typical view only.

The kit has one set of extraction rules, so the SS and FF SPEF are one
extraction, as in sign-off. It is the open extractor's, with the platform's
via resistances, and it equals the SPEF of sign-off's own run on route-20
apart from its date line.

The SDC files hold numbers only and source nothing. They are written by the
open timer after it read constraints/func.sdc or constraints/shift.sdc on the
final layout at SS. Each port delay keeps its -reference_pin, the register
clock pin nearest the mean arrival of its clock. The timer counts the delay
from that pin's late arrival for -max and its early arrival for -min. Where
the SoC times the block through its Liberty model, which has no inner pins,
it adds that arrival to each input delay and subtracts it from each output
delay. The first lines of each file give the pins and their arrivals at SS
(core_clk 265.3 to 309.2 ps, cfg_clk 95.3 to 112.2 ps in func mode).

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make check-lef`` compares the LEF with the final DEF: the size against the
die, every pin's layer, edge and shape, no extra pin, the supply straps on M9
with their use, and obstructions over the core on M1 to M8. It passed on
route-20 and on the release build of route-25.

``make check-liberty`` times the ports of each group twice in the sign-off
timer, one corner a session: flat, on the final layout with the SPEF and
constraints/func.sdc, and through the Liberty model, instanced in a wrapper
and constrained by mvi_func.sdc with the reference arrivals of the flat
session. The model may show at most 5 ps more slack than flat timing and at
most 25 ps less, since a model that reads better than the layout would hide
misses at the SoC. The largest differences, in ps:

=========== ================== ================== ================== ==================
run, corner model above flat   model below flat   flat, worst hold   other groups
=========== ================== ================== ================== ==================
route-20 SS 1.5 (scan in hold) 19.9 (reg in hold)                    within 3.9
route-20 FF 1.5 (est in hold)  5.8 (reg in hold)                     within 2.3
route-25 SS 2.7 (est in hold)  3.0 (reg in hold)  20.3 (ren in hold) within 0.9
route-25 FF 3.0 (est in hold)  1.2 (reg in hold)  3.2 (est in hold)  within 0.8
=========== ================== ================== ================== ==================

On route-20 the reg input hold difference came from the model writer's own
timer, which took the AO332x1 gate behind reg_wdata[21] 19 ps faster at SS
(42.6 ps against 61.7 ps in the sign-off timer), so the model was
pessimistic there. Both checks fail on damaged inputs (``make test-check-lef`` and
``make test-check-liberty``, see tests/cases).

Macro placement script
~~~~~~~~~~~~~~~~~~~~~~

flow/macro_place.tcl places the 24 SRAMs in their columns, west to east,
from a table at its top, and writes the keep-outs that go with them. It
takes a floorplan database at the frozen outline (core 538.866 x 200.070 um
at a 2.16 um margin) whose netlist holds the SRAM instances under their
names (u_quarter_l, u_quarter_r, u_coarse, u_estimator_lr, u_estimator_rl,
u_field_store, u_row_crossbar). It finds the macros by query, stretches the
channels marked to stretch over the width left, places each column on the
site grid in x and a 2.16 um grid in y, sets them FIRM, blocks gaps under
14 um beside a macro, holds global placement off each pin edge with a 6 um
soft keep-out and off the 14 to 20 um strips beside the crossbar columns,
and stops with an error if a macro is missing or the outline is too narrow.
The flow runs it as MACRO_PLACEMENT_TCL in the floorplan step (``make
floorplan``). To run it alone, read a floorplan database, source the script
and write the database. It needs no environment variable. Run so in the
layout tool on the floorplan database of route-25, it placed all 24 macros.

What rests on typical-only SRAM views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have one timing view, at typical. Every corner uses it, with
10% derates in place of the cells' 5%: on their delay arcs in every release,
and on their setup and hold checks (50 ps each, timed as 55 ps) from release
2.2 on (constraints/sram_checks.sdc). Releases 1.0 to 2.1 time those checks
without a derate; 2.1's layout meets them with it, with hold +7.8 ps at FF
at an SRAM data input and setup +30.8 ps at SS at an SRAM address input
(run record "Release 2.2: reg_rdata through a configuration reset, and the
SRAM check derate"). Resting on the view are the SRAMs' setup and hold at
their pins (the 50 ps hold that the SRAM clock offset and, on
route-25, 1,357 hold cells serve), their clock-to-output on the paths out of them, the SRAM
clock offset window of 20 to 60 ps, the SRAM share of the power (174 mW of
206 mW on route-20, with the specified read power) and so of the drop, and
any SRAM arc in the Liberty models (none reaches a port).

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The Liberty models cover func mode only. scan_en has no arcs in them, and
  shift mode is timed through mvi_shift.sdc on the flat netlist.
- They hold no power, and no arcs of paths that start and end inside the
  block beyond minimum period and pulse width.
- The model writer leaves out exceptions with -through or -to. Those of the
  block are the two clock crossings, which mvi_func.sdc states for the SoC.
- The SRAM views are typical only, so any arc through an SRAM is an
  estimate.
- There is no TT model. The SPEF carries no separate minimum and maximum RC.

Release 1.1
-----------

Release 1.1 is release 1.0 with a functional ECO on its routed database (run
record "Functional ECO for release 1.1"). Two stream input behaviours
change, in all four stream inputs alike:

- A PAIR_WAIT written below the length of a wait under way now ends that wait
  at the second core_clk edge after the core captures the new value, so
  tready rises 10 to 11 core cycles after the cfg_clk edge at which reg_ack
  rises. In 1.0 the wait went on until its 20-bit counter wrapped, 2^20 +
  16 x PAIR_WAIT cycles after it began.
- A last row of W pixels without tlast, followed at once by the next frame's
  tuser, sets the stream's long row bit in STATUS. In 1.0 nothing was
  reported. The pixels delivered are the same.

Nothing else changes at the ports. The short core reset and the late pair
partner stay requirements on the SoC (Resets above, and Beavertail-MVI
interface, section Stream inputs).

For the SoC the ECO touches only the standard cells inside the block: 443
gates added and 203 removed around the stream inputs, no cell moved or
resized, 964 nets routed again. The outline, pins, supply straps, clock tree
and SRAM placement are those of 1.0, and the LEF abstract is the same file.
The SoC replaces the GDS, the netlist, the SPEF and the Liberty models, which
``make eco-handoff`` builds into build/eco/handoff; views/eco holds the LEF
and Liberty models of 1.1. The worst slacks of 1.1 lie within a picosecond
of 1.0's (setup at SS +71.5 ps in both, hold at FF +3.6 ps against +3.2 ps,
run eco-1). Clock insertion and skew are unchanged, and the SRAM clock offsets
lie within 0.3 ps of 1.0's. Power
stays at 206 mW and the drop at 1.80% at the 40 um feed pitch.

Release 1.2
-----------

Release 1.2 is release 1.1's routed database with 1,652 of its 2,701 hold
cells removed and 7,629 logic cells moved to a higher threshold voltage in
place (run record "Power and area recovery, release 1.2", run power-1). The
logic, the function and the registers are 1.1's.

Nothing at the boundary changes: the outline, pins, supply straps, SRAM
placement and clock tree are 1.1's, and the LEF abstract is the same file
(views/power/mvi.lef equals views/eco/mvi.lef). The clock report of 1.2 lies
within 0.1 ps of 1.1's in every figure at SS and FF (insertion, skew, each
SRAM's clock pin and offset), so the SoC's balance to 1.1's tree holds.

The SoC replaces the GDS, the netlist, the SPEF and the Liberty models, which
``make power-handoff`` builds into build/power/handoff; views/power/ holds the
LEF and the Liberty models of 1.2. What changes for the SoC:

- Timing models: logic that moved to a higher Vt is slower, and so are some
  port paths. Flat timing at SS, worst setup slack of each port group with
  its budget, 1.1 to 1.2 (ps): est inputs 89.7 to 91.6, est outputs 224.4 to
  189.5, ren inputs 104.0 to 47.5, ren outputs 183.2 to 118.6, scan inputs
  180.3 to 172.9, scan outputs 184.9 to 153.1; pnl and reg within 1 ps. The
  Liberty models carry this: the SoC sees ren and est outputs up to 65 ps
  later at SS, still inside their budgets. Hold of every port group is within
  1 ps of 1.1's or better at SS and FF (make power-check-handoff, work files
  liberty_flat_SS.txt and liberty_flat_FF.txt of both releases).
- Setup at SS in func mode inside the block fell from +71.5 to +47.5 ps.
- Hold inside the block is better: +4.5 ps at FF (1.1: +3.6) and +26.1 ps at
  SS (+19.6).
- Power at SS over the workload: 205.4 mW (1.1: 206.1), standard cells
  30.9 mW (31.5), their leakage 0.51 mW (0.99).
- Static drop at SS over the workload, with the SoC's feed points every
  40 um along each M9 strap: 1.80% of VDD and 1.78% of VSS, as in 1.1. At an
  80 um pitch the layout tool's analysis gives 2.54% and 2.36% (1.1: 2.55%
  and 2.36%), over the block's 2% share, so the 40 um feed stays a
  requirement on the SoC.

Release 2.0
-----------

Release 2.0 is a 1.1 GHz grade: the 1.1 function (the same RTL with the
same patches) synthesized and laid out anew for a core_clk period of
909 ps (run record "1.1 GHz grade, release 2.0", run fast-2). The SoC
floorplan does not change. The outline, every pin with its layer, shape and
order, the M8 and M9 supply straps and therefore the feed points are 1.1's,
and the LEF abstract is the same file (views/fast/mvi.lef equals
views/eco/mvi.lef, checked by make fast-check-lef-equal and sign-off's
frozen check against eco-1). Everything inside is new: cells, placement,
clock tree, SRAM clock taps and hold cells.

The SoC replaces the GDS, the netlist, the SPEF, the Liberty models and the
SDC, which ``make fast-handoff`` builds into build/fast/close/handoff;
views/fast/ holds the LEF and the Liberty models. What changes for the SoC:

- Clocks: core_clk runs at 909 ps. The port budgets stay the same in ns
  (550 ps for est and ren, 400 ps for pnl, 2.5 ns for reg, 500 ps for scan),
  so the share inside the block is 91 ps shorter on the core_clk ports.
  cfg_clk, the shift clocks, the resets and the crossings are as in 1.x.
- Clock insertion: the tree is new. core_clk reaches the registers at 295.6
  to 337.9 ps at SS (1.x: 300.1 to 333.4) and 192.3 to 231.2 ps at FF
  (199.5 to 222.1), with a mean arrival of 313.0 ps at SS and 209.6 ps at
  FF in sign-off (1.x: 316.6 and 210.7), to which the port budgets count.
  cfg_clk arrives at 66.1 ps at SS and 42.4 ps at FF (75.2 and 45.2). The
  SRAM clock offsets are 28.4 to 52.8 ps at SS and 24.8 to 47.3 ps at FF, and
  the skew over registers and SRAM clock pins is 73.3 ps at SS (1.x: 68.6).
  A SoC balanced to 1.x's mean arrival must move its own core_clk
  insertion about 3.6 ps earlier at SS and 1.1 ps at FF for 2.0.
- Timing models: the share inside the block is 91 ps shorter on the
  core_clk ports, and the logic is laid out anew, so every port path moved.
  Flat timing at SS, worst setup slack of each port group with its budget,
  1.2 to 2.0 (ps): est inputs 91.6 to 42.3, est outputs 189.5 to 75.1, ren
  inputs 47.5 to 23.7, ren outputs 118.6 to 81.0, pnl inputs 323.7 to 188.5,
  pnl outputs 291.0 to 109.8, scan inputs 172.9 to 82.9, scan outputs 153.1
  to 56.7, reg inputs 1,863.0 to 1,854.2, reg outputs 2,232.6 to 2,256.9.
  Hold of each port group at SS is at least 38.7 ps (reg inputs) (make
  fast-check-handoff, work files liberty_flat_SS.txt and
  liberty_flat_FF.txt). The Liberty models carry this.
- Inside the block: setup at SS in func mode +19.2 ps at 909 ps (1.2: +47.5
  ps at 1,000 ps), hold +8.0 ps at FF (+4.5) and +25.5 ps at SS (+26.1).
- Power at SS over the workload: 226.0 mW (1.2: 205.4), of which the SRAMs
  191.7 mW (174.5) with the read power scaled to 1.1 GHz, standard cells
  34.3 mW (30.9) and their leakage 0.545 mW (0.506).
- Static drop at SS over the workload, with the SoC's feed points every
  40 um along each M9 strap: 2.05% of VDD (12.9 mV) and 1.94% of VSS (1.2:
  1.80% and 1.78%). VDD is 0.3 mV over the block's 2% share, at one clock
  leaf buffer beside the coarse bank column (x 193 um, y 109 um); elsewhere
  it stays under 12.4 mV. The SoC's grid up to the feed points may then drop
  0.95% of VDD, not 1%, for the 3% of the specification. At an 80 um pitch
  the layout tool's analysis gives 2.78% and 2.59% (1.2: 2.54% and 2.36%),
  so the 40 um feed stays a requirement on the SoC.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with one clock buffer moved by
0.594 um along its row, so that the static drop stays within the block's 2%
share of the supply (run record "Drop at the 1.1 GHz grade, release 2.1",
run drop-1). The buffer, clkbuf_leaf_4_clock_trunk18004, stood at a row end
beside the coarse bank column, 4 um from its nearest rail stack. The two
nets that it drives and receives are routed again. Everything else is
2.0's: cells, placement, the rest of the clock tree, routing, the outline,
pins and M8 and M9 straps, and the LEF abstract (views/drop/mvi.lef equals
views/eco/mvi.lef).

The SoC replaces the GDS, the netlist, the SPEF, the Liberty models and the
SDC, which ``make drop-handoff`` builds into build/fast/drop/handoff;
views/drop/ holds the LEF and the Liberty models. What changes for the SoC:

- Static drop at SS over the workload, with the SoC's feed points every
  40 um along each M9 strap: 1.97% of VDD (12.42 mV, at a coarse bank SRAM
  supply pin) and 1.92% of VSS (12.10 mV), within the block's 2% share on
  both rails (2.0: 2.05% and 1.94%). The SoC's own grid up to the feed
  points keeps its 1% for the 3% of the specification. At an 80 um pitch
  OpenROAD reads 3.02% of VDD and 3.07% of VSS (2.0 in the same analysis:
  3.11% and 3.07%), over the 3% itself, so the 40 um feed stays a
  requirement on the SoC.
- Clock insertion: core_clk reaches the registers at 295.6 to 338.8 ps at
  SS (2.0: 337.9 at most) and 192.3 to 232.1 ps at FF (231.2), with a mean
  arrival of 313.3 ps at SS and 209.8 ps at FF in sign-off (2.0: 313.0 and
  209.6). The registers and SRAMs behind the moved buffer arrive up to
  1.1 ps later. The SRAM clock offsets are 28.2 to 52.8 ps at SS and 23.9
  to 47.3 ps at FF, and the skew over registers and SRAM clock pins is
  74.1 ps at SS (2.0: 73.3). cfg_clk does not change.
- Timing models: the worst port slack of each group moved by at most 0.7 ps
  in flat timing at SS and FF (make drop-check-handoff). A SoC closed on
  2.0's models may take 2.1's without a new balance of its tree.
- Inside the block, setup and hold in sign-off are within 0.6 ps of 2.0's
  at every corner (+19.2 ps setup at SS, +8.0 ps hold at FF), and power is
  226.0 mW at SS as in 2.0.

Release 2.2
-----------

Release 2.2 is release 2.1's routed layout with one gate added by an ECO
(run record "Release 2.2: reg_rdata through a configuration reset, and the
SRAM check derate", run rdata-1), signed off with the SRAMs' setup and hold
checks derated by 10%. Releases 1.0 to 2.1 change reg_rdata without reg_ack
when a read is held into a configuration reset: the read is performed at
the edge at which the reset takes hold, on the register values from before
it, and again with its reg_ack after the release. In 2.2 reg_rdata holds
through the reset, as Beavertail-MVI interface, section Resets, states.

The gate, rdata_reset_gate, stands at the bottom edge under the register
file. Three nets are routed again. Everything else is 2.1's: cells,
placement, clock tree, routing, the outline, pins and M8 and M9 straps, and
the LEF abstract (views/rdata/mvi.lef equals views/eco/mvi.lef). The SoC
replaces the GDS, the netlist, the SPEF, the Liberty models and the SDC,
which ``make rdata-handoff`` builds into build/fast/rdata/handoff;
views/rdata/ holds the LEF and the Liberty models. What changes for the SoC:

- reg_rdata in a configuration reset, as above. No other port behaves
  differently.
- The Liberty models are written with the 2.2 constraints. No port path
  starts or ends at an SRAM, so the derate changes none of their arcs. The worst
  setup slack of each port group in flat timing rounds to 2.1's (make
  rdata-check-handoff).
- Inside the block, setup and hold in sign-off are 2.1's (+19.2 ps setup at
  SS), but for hold at FF, +7.8 ps at an SRAM data input with the derate
  (2.1: +8.0 ps). Clock insertion, skew, power (226.0 mW at SS) and the drop
  at the 40 um feed pitch (1.97% of VDD, 1.92% of VSS) are 2.1's.

Measured
--------

The figures planned here were measured on run route-25, the release build
(run record "Closure at the frozen outline"): outline (core 538.866 x
200.070 um, die 543.186 x 204.390 um), core_clk insertion 300.1 to 333.4 ps
with 33.3 ps of skew at SS and 199.5 to 222.1 ps with 22.6 ps at FF, SRAM
clock offsets 27.2 to 54.6 ps at SS and 25.5 to 33.4 ps at FF, setup and hold
at SS, TT and FF with extracted parasitics in both modes (all met, hold
+3.2 ps at FF), power 206 mW at SS and a static drop of 1.80% (VDD) and
1.78% (VSS) at the 40 um feed pitch. The drop at sparser pitches above was
measured on route-20, whose grid is the same. The step run of the top
testbench measures the slowest panel line with its row present (1.68
subpixels a cycle at 9,120 cycles a row). Not measured yet: the time from an
estimation frame's last rows to its completed field.
