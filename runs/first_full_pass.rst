First pass through routing and sign-off
=======================================

Runs route-1 to route-8 took the placed design through the clock tree, global
and detailed routing, fill and the GDS merge (``make final``), and run 7 went
into a full ``signoff run signoff/mvi.toml``. The pass is not complete: timing
and the clock tree miss their limits after routing, and the sign-off run was
stopped before drc, routing, gatesim, rtl and the shift-mode timing had
finished.

Runs
----

===== ===================================== ======================== ============== ======== ================ ======== ================
run   change                                stage reached            WNS / TNS      hold     GR overflow      DRC      cell area
===== ===================================== ======================== ============== ======== ================ ======== ================
1     first tree, whole stream units in     global route failed      -261 ps /      +2.6 ps  42,393, 3,952    n/a      n/a
      the west strip                                                 -915 ns                 edges short
2     only port cells in the strip          global route             -395 / -1,210  +1.1     1,107            n/a      n/a
3     SRAM clock buffers at the nearest     detailed route, 115      -277 / -1,173  +1.7     1,835            69       n/a
      tree pin                              shorts, no extraction
6     cell-free strip beside the column     GDS, estimated wires     -172 / -80     >= 0     492              46       18,122 um2
7     west strip removed, net names fixed   GDS, sign-off started    -262.5 / -439  +2.1     152              0        18,483 um2
8     RTL timing rounds merged              GDS, extracted           -227.2 / -8.5  +1.3     281              0        18,431 um2
===== ===================================== ======================== ============== ======== ================ ======== ================

Slack of runs 1 to 7 is the flow's own, with scan_en free in functional mode
and estimated or extracted wires as noted. Run 8 is timed with the sign-off
constraints (scan_en held low), extracted, one corner at a time: setup WNS
-227.2 ps and TNS -8.5 ns at SS, +158 ps at FF; hold +4.6 ps at SS and +1.3 ps
at FF. Runs 4 and 5 stopped with the router oscillating between 45 and 306
violations. Cell area is standard cells with the tree, repair and hold cells,
55.7% of the core in run 8.

Causes and fixes
----------------

- Routing across the left quarter column: with the stream inputs in the west
  strip, their nets crossed the 33 um column on too few tracks. Removing the
  strip region (the stream inputs now sit east of the column) let detailed
  routing end with no violation (runs 6 to 8).
- Clock tree: after routing, core_clk insertion at SS is 276 to 432 ps (mean
  320 ps) with 156 ps of skew, against 350 ps and 80 ps. At FF it is 181 to
  254 ps with 73 ps of skew. The tree builder estimated 309 to 329 ps at
  placement. The latest registers are those of u_estimator_rl. The SRAM clock
  offsets are 14.6 to 135.6 ps at SS and 3.9 to 84.8 ps at FF against the
  window of 20 to 60 ps. A likely cause, not yet checked: the SRAM clock
  buffer of u_estimator_rl's cost bank taps the root of that unit's gated tree
  and loads its clock gate. 11,931 hold cells were inserted in run 8. In run 6,
  of 6,961 hold cells, 2,036 drove scan inputs, 446 data pins and 44 SRAM
  inputs.
- Setup after routing: the worst paths of run 8 are the estimator cost-tree
  sums and the left pyramid's luma, both adder chains that the placement
  estimate (WNS -1 ps) did not show.
- The flow's own drop analysis on run 8 reads 3.4% on VDD, over the 3% limit.
  Sign-off has not judged IR yet.

Sign-off on run 7
-----------------

From the stopped run (commit of the backend branch before the bench and
configuration fixes that followed)::

    PASS  size, design, placement, grid, lvs, equiv, bench, coverage,
          electrical, parasitics, corners, macros
    N/A   antenna (the kit has no antenna rules), lock (run outside the
          project folder), frozen, rebuilt
    FAIL  structure    23 unread inputs not listed under [[allow]]
    FAIL  crossings    149 crossings with no [[crossing]] entry
    FAIL  slack        setup/func/SS -0.20659 ns, scan_en to
                       u_regs.reg_rdata[0]/SE; 6615 of 68232 endpoints miss
          slack        setup/func/TT -0.040008 ns, the same path
    ERROR power, ir    the workload fails on the final netlist: every
                       register read returns the ID value
    not finished: drc (35 of about 230 windows in an hour), routing, gatesim,
                  rtl, clocks, sdc, constrained, exceptions, goals

What followed:

- structure: the ignored input bits (tdata[31:30] and [63:62], reg_addr[1:0],
  reg_wdata[31:27]) are listed under [[allow]] with their reason.
- crossings: the two reset pins, the four handshake levels and the two held
  buses are listed under [[crossing]].
- slack: constraints/func.sdc now holds scan_en low in functional mode, which
  removes these paths. The flow leaves scan_en free after the tree so that the
  shift paths still get hold repair.
- power and ir: the bench wrote the register port from a class method, which
  the simulator does not propagate through a netlist's address gates, so every
  read decoded address 0. The bench now drives the port from a module process,
  and its registers run passes on run 7's final netlist (one run, about 1,200
  cycles a second). The other runs were not repeated on a netlist.

Not run: a complete sign-off, ``make signoff`` as one command, and the scan
shift simulation on a routed netlist. The scan shift simulation
(``make check-scan``) passes on the placed netlist: 17 chains, 22,102
flip-flops, chains 0 to 15 of 1,365 or 1,366 flip-flops on core_clk and chain
16 of 249 on cfg_clk.
