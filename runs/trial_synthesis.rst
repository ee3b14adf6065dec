Trial synthesis and placement
=============================

Run trial-1, commit 7ff7869, ``make check-place THREADS=8`` (8 min 18 s).

The first synthesis of the complete RTL gave 99,058 cells (21,404 flip-flops,
10 clock gates, 24 macros), about twice the 50,000 that the plan estimated.
Nothing was cut or padded. The count by unit, from a synthesis that kept the
hierarchy (100,737 cells, the flat run merges a little across units):

==================================== ======== ======================================
unit                                 cells    note
==================================== ======== ======================================
mvi_lane x 4                         45,268   1,850 flip-flops each: 8 word slots of
                                              120 bits, subpixel queue, blend
                                              pipeline, 12-entry output buffer
mvi_row_crossbar                     7,637    8 arbiters, return registers
mvi_row_writer                       3,866
mvi_panel_out                        2,694
mvi_stream_relay x 2                 2,158    render stream relays
mvi_vector_fetch                     718
mvi_estimator x 2 (with cost trees)  12,506
mvi_pyramid x 2                      7,036
mvi_coarse                           5,156
mvi_quarter_banks x 2                3,703
mvi_consistency                      2,424
mvi_field_store                      1,395
mvi_stream_in x 4                    4,508
mvi_config_sync, mvi_regs            1,574
==================================== ======== ======================================

The render side holds 62,000 of the cells, and the lanes alone 45,000. Every
flip-flop of the kit's scan-ready set has only an inverted output, so each
register costs a flip-flop and an inverter (21,000 inverters), and each
register with a load enable a multiplexer (about 21,000 AO32 cells). Inferred
clock gating would replace most of those multiplexers. We have not tried it,
because every inferred gate adds a gated branch to the clock tree, whose skew
budget is 80 ps.

The outline follows from 52% starting utilization of this netlist at the
plan's 200 um height: core 536.7 x 200.1 um, 54.7% after placement. Placement
gave 117,438 cells (repair buffers included), SLVT 6.6% of cells.

Setup at SS after global and detailed placement, before any timing repair and
with ideal clocks: WNS -200.9 ps, TNS -567.8 ns. The worst paths of the
synthesis estimate (worst slack -137 ps):

- the row crossbar's return tag, with a fan-out of 121, into every lane's slot
  select and on into the output credit adder of the lane
- the coarse unit's read tag, with a fan-out of 109, into the byte rotator of
  the eighth-bank word

The crossbar tag was then decoded into one-hot slot selects before its return
register (c42b060). The rounds that followed are in placement_timing.rst.

Equivalence of the placed netlist with the RTL (scan_en held at 0) passed.
The early sign-off run failed its sdc check, because the scan ports and the
functional ports in shift mode had no budget in the sign-off configuration;
they were added after this run.
