Release 2.2: reg_rdata through a configuration reset, and the SRAM check derate
================================================================================

Release 2.1 (run drop-1) carries two faults that need a change to the RTL or
to the constraints of the signed-off layout: a read held into a
configuration reset changes reg_rdata without reg_ack, and the SRAMs'
setup and hold checks are timed without the 10% margin that the
constraints claim for their typical-only views. Release 2.2 is drop-1 with
one gate added by an ECO on the routed database (run rdata-1, make
fast-rdata), signed off with both SRAM checks derated.

reg_rdata in a configuration reset
----------------------------------

The rule (Beavertail-MVI interface, Register port and Resets): reg_rdata
changes only with the reg_ack of a read, and a configuration reset leaves it
as it is. In mvi_regs the reg_rdata register loaded on ``access &
~reg_write`` with no reset term. ``access`` is ``request & ~busy``, both
registers, so in the first cycle in which the synchronized reset holds it
still carries a request sampled before the reset. A read held into the
reset was therefore performed at the edge at which the reset takes hold, on
the register values from before it and with reg_ack held low, and again
after the release with its reg_ack.

The always_ff blocks without a reset in rtl/ were listed (78 of them). Those
of the register file and of the configuration crossing were read for the
same pattern: config_held and status_held also load in that cycle on a term
from registers, but the requests that would carry them across are reset at
the same edge, and no port shows them. pnl_tdata loads while pnl_tvalid is
low, in reset too, which the interface now documents as having no meaning.
The core's other datapath registers were not each traced. eco/reg_rdata.patch
adds ``~rst`` to the load condition of reg_rdata and changes nothing else.

eco/reg_rdata_test.patch adds the step read_through_cfg_reset to the
interface unit bench (verification plan, Release 2.2). On 2.1's sources
(1.1's) it failed four times, from the third rising edge after cfg_rst_n
fell, in the case whose read is first sampled at the second edge:

.. code-block:: text

   FAIL reg_rdata 00000031 without reg_ack at cfg_clk edge 3 after cfg_rst_n fell, read first sampled at edge 2, expected 4d564901
   FAIL reg_rdata 00000031 without reg_ack at cfg_clk edge 4 after cfg_rst_n fell, read first sampled at edge 2, expected 4d564901
   ...
   interface: FAIL

00000031 is the CTRL value written before the reset: the read was performed
on it. On the patched copy the step passed, with reg_ack at edges 2 and 7
for the read first sampled at edge 1 (the first completes before the reset
takes hold) and at edge 7 for the others. ``make test-rdata-bench`` keeps
the failure as a check, and CI runs it.

The SRAM check derate
---------------------

constraints/mvi.sdc derates the SRAM cells with ``-cell_delay`` only. In
OpenSTA, on a flip-flop driving fakeram7_64x256/we_in, the report showed a
library setup time of 50 ps and hold time of 50 ps with and without those
derates. ``set_timing_derate -late 1.10 -cell_check`` made the setup check
55 ps and left hold, ``-early 1.10 -cell_check`` made the hold check 55 ps
and left setup. constraints/sram_checks.sdc applies both to the four SRAM
masters, and constraints/func_fast_sram.sdc and shift_sram.sdc add it to
the two modes of 2.2. Sign-off read both into its effective constraints
(``set_timing_derate -cell_check -early 1.1`` and ``-late 1.1`` on each
SRAM master).

Sign-off's slack check alone (``--only slack``, a scratch configuration
equal to 2.1's but for the constraint files, not committed) on the 2.1
layout passed at every mode and corner. 4,034 SRAM inputs carry a hold
check. The worst of them at FF is wd_in[39] of the row bank
u_row_crossbar.g_side[0].g_bank[2] at +7.8 ps, 5 ps less than without the
derate, and it is now the block's worst hold endpoint (2.1: +8.0 ps at a
register); 9 SRAM inputs are under +10 ps at FF. The worst SRAM setup at SS
is +30.8 ps (addr_in[2] of u_quarter_l.gen_bank[3]), above the block's
+19.2 ps. So 2.1's layout meets the derated checks as it is, and the ECO
needed no timing change.

The ECO
-------

flow/rdata_layout.tcl runs on drop-1 as make rebuilds it (eco/drop-1.sha256
holds its DEF checksum, which make signoff checks). It first verifies the
structure that the edit relies on: _108559_ is an OR3 of reg_write (through
its input buffer), of the busy flip-flop (through an inverter) and of the
request flip-flop's inverted output, and its output reaches, through the
AO32 and AO22 gates of the read multiplexer, the data input of all 32
reg_rdata flip-flops. It then inserts rdata_reset_gate, an OR2x2 (RVT),
between the OR3 and its net: the OR3 drives a new net
rdata_read_enable_raw_n, and the gate drives the old net _033606_ with the
register file's reset on its other input, taken from the branch _033761_
whose nearest pin is 4.0 um away. The inverted enable is thus high in reset
and reg_rdata holds. Every other cell is held; legalization placed the gate
at (219.672, 3.780) um, 0.59 um from the OR3, and the three nets whose pins
changed were routed again, with no router violation.

Three first attempts of the script stopped on its own structure checks
before any edit, on names: reg_write reaches the OR3 through an input
buffer, the flip-flop names carry escaped brackets in the database, and one
flip-flop takes its data through an inverter. The checks were widened to
those forms, and the fourth run went through.

The stage's stops (make fast-rdata) passed:

- frozen: 112,709 cells of the start (fill left out), 0 removed, 0 with a
  new master, 0 moved, 1 added; 1,014 hold cells, SLVT 1.83%;
- slack with the derated SRAM checks, the router's timer on its own
  extraction of the ECO layout: every endpoint above the closure's margins
  at SS, TT and FF in both modes (hold +7.85 ps at FF, setup +19.18 ps at
  SS);
- clock report equal to 2.1's: 118 figures, largest difference 0.0 ps.

The LEF abstract equals 1.1's (make rdata-check-lef-equal).

.. image:: images/rdata1.png
   :width: 560

The added gate (red) over the 2.1 layout, at the bottom edge under the
register file (``make rdata-picture``).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the work folder (the
sources of cdc733c with the documents of this record not yet written) gave
**SIGNOFF PASS mvi_rdata: 30 passed; not applicable: antenna, levels,
faults, record**:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 630 s
   PASS  frozen       8 of 8 items passed, 866 s
   PASS  slack        36 of 36 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  ir           2 of 2 items passed, 3456 s
   PASS  rtl          7 of 7 items passed, 3468 s
   PASS  goals        33 of 33 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvi_rdata: 30 passed; not applicable: antenna, levels, faults, record

Its figures: cells_added 1, cells_moved, cells_removed and cells_resized 0,
nets_rerouted 3; ir_drop_pct 1.972 (12.42 mV); mutants 28 of 30 and 18 of 20
(the four survivors listed in the verification plan's table); coverage 99.3%
of lines and 98.3% of branches; 97,869 synthesized cells.

WNS per mode and corner in sign-off (ps); TNS is 0 everywhere. 2.1's
figures are without the SRAM check derate:

============ ======== ======== ======== ======== ======== ========
slack        SS 2.1   SS 2.2   TT 2.1   TT 2.2   FF 2.1   FF 2.2
============ ======== ======== ======== ======== ======== ========
setup, func  +19.2    +19.2    +121.0   +121.0   +170.2   +170.2
hold, func   +25.5    +25.5    +14.0    +14.0    +8.0     +7.8
setup, shift +590.8   +590.8   +689.9   +689.9   +743.2   +743.2
hold, shift  +25.5    +25.5    +14.0    +14.0    +8.0     +7.8
============ ======== ======== ======== ======== ======== ========

Sign-off's clock figures equal 2.1's: mean arrival 313.3 ps at SS and
209.8 ps at FF, skew 45.2 ps, port skew 26.6 ps. Power at SS over the
workload is 225.99 mW, standard cells 34.305 mW with 0.545 mW of leakage,
cell area 17,625.5 um2, all as in 2.1 within their last digit. The drop at
the 40 um feed pitch (make rdata-check-ir, OpenROAD with sign-off's power)
is 1.97% of VDD (12.42 mV at u_coarse.gen_bank[1]) and 1.92% of VSS
(12.10 mV at u_estimator_lr.u_cost_bank), as in 2.1.

The project checks that follow sign-off in make signoff all passed: the
drop at 40 um within the share on both rails; the hand-off check (every
port group's worst slack in flat timing rounds to 2.1's setup figures,
est +42.1 ps in and +75.4 ps out at SS, and the models lie within 1.0 ps
of flat timing); the LEF equal to 1.1's; the clock report and its
comparison with 2.1's (0.0 ps); the final floorplan and Vt check; the drop
at 80 um (3.02% of VDD, 3.07% of VSS, as in 2.1); every unit bench of the
2.2 copy, the interface bench with read_through_cfg_reset among them; the
same step failing on 2.1's sources (make test-rdata-bench); the four-state
reset check; and the scan shift simulation through all 17 chains (22,102
flip-flops). make exited 0.

Record and release runs
-----------------------

The sign-off run above was the record run: its figures went to
runs/signoff.csv (name mvi_rdata) at the release commit, which the
README's Releases list names. It ran at eight threads; drop-1's DEF came
out byte for byte as released (eco/drop-1.sha256), as route-25's and
eco-1's did. ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` on a clean clone of
4002c54 with nothing built rebuilt route-25, eco-1 and drop-1 (checksums OK)
and rdata-1, whose final DEF came out byte for byte as in the work folder at
eight threads (sha256 afb93e8a684a...). **SIGNOFF PASS mvi_rdata in release
mode, 31 checks** (record 19 of 19, goals 33 of 33, frozen 8 of 8).
Of the project checks that follow it, those that had ended when this
record was written passed: the drop at 40 um (1.97% of VDD, 1.92% of
VSS), the hand-off check at SS and FF, the LEF equal to 1.1's, and the
clock report with its comparison with 2.1's. The final floorplan check,
the drop at 80 um, the unit benches, the failing step on 2.1's sources,
the four-state reset check and the scan shift simulation were still
running, so the release run's exit status is not recorded here; the
record run above passed all of them.

CI
--

``.ci/run`` on a clean clone of 4002c54 with an empty HOME passed in 21.5
minutes (1,292 s). It ran while the release run's project checks (drop,
hand-off, unit benches, scan shift) used the same machine, so this is not
CI's time alone; 2.1's CI alone took 9.0 minutes on this kind of machine,
and the 2.2 additions are one interface bench on two copies and one lock
check.

What failed or went unchecked
-----------------------------

- The top testbench is 1.1's and holds no read through a configuration
  reset. The gate-level netlist's behaviour in that case rests on sign-off's
  equivalence of the final netlist with the synthesis of the 2.2 sources
  (equiv) and with the RTL (rtl); no gate-level simulation of the new step
  was run.
- The scan of the always_ff blocks without a reset read the register file
  and its crossing; the core's datapath registers were not each traced for
  a load in the cycle in which a reset takes hold.
- The scratch sign-off configuration of the derate analysis is not in the
  repository; the same figures come from the committed configuration's run
  above.
- As in 2.1, the drop at an 80 um feed pitch is over 3% in OpenROAD, and
  the SoC must feed at 40 um; the second row-end spot (clkbuf_5_8_0) and the
  next layout's scan stitch are as 2.1 left them.
