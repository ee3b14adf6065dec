Global route overflow of fast-2
===============================

Release 2.0's layout, fast-2, started detailed routing with 87 overflowed
gcells, against 4 in fast-1, and routed clean anyway (run record "1.1 GHz
grade, release 2.0"). The release record's 123 is the tracks over capacity
after the first global route. We rebuilt fast-2 to global route at four
threads (``make fast-grt``) and got the release's figures again, then
traced the overflow with ``make fast-overflow`` (flow/overflow_data.tcl and
flow/overflow_nets.py), and tried fixes up to global route in build/fast-next
(``make fast-grt-trial``, settings in flow/config_fast_next.mk). The cause is
the scan chains together with the fixed pins: the chains are stitched on the
first global placement, which places without the pins, and the pins of the
1.1 abstract then pull the logic elsewhere in the placement that follows,
against the chains. Stitched after that placement instead (run next-2), no
column end overflows.

Where and what
--------------

From ``make fast-overflow``, for fast-2:

.. code-block:: text

   stage                       gcells  tracks over capacity
   first global route             118                   123
   as detailed routing starts      87                    93

   as detailed routing starts  field, north end        strip or channel  28
   as detailed routing starts  row banks 0, south end  strip or channel  28
   as detailed routing starts  row banks 0, beside     beside SRAM pins  10
   as detailed routing starts  quarter_l, beside       beside SRAM pins   5

Of the 87, 61 lie at the ends of the field and row bank 0 columns, in the
strips between the macros and the core edge, where horizontal wires that
pass a column find M2, M4 and M6 in 15 to 17 um of height. 15 lie beside
SRAM pin edges, the kind that fast-1's 4 were. The 822 nets through the
two end clusters as detailed routing starts:

============================ =============== ===================
kind                         field, north    row banks 0, south
============================ =============== ===================
logic                        301             269
scan input and logic         112             74
scan chain only              25              1
SRAM pins                    5               9
clock, scan enable           13              6
render stream ports          7               0
all                          463             359
on a repair buffer           317             295
============================ =============== ===================

By the units nearest to them, the nets at the field's north end belong to
row writer 0 (128), row crossbar 0 (123), lanes 2 and 0 (111, 82) and the
ren_r stream (96); under row bank column 0 to row crossbar 0 (275) and lanes
3 and 0 (145, 91). They pass the columns from one side to the other. At
some column ends twice as many nets pass as in fast-1 (global route's
guides on horizontal layers across the middle of the column): 645 against
312 under the outer row bank 0 column, 516 against 122 over field bank 0.
Over all ends of the field and row bank 0 columns it is 5,378 against
4,406.

What made them
--------------

- Cell density in the end strips is not it. Global placement filled the
  field strips to 40% (south) and 47% (north) in fast-2 and to 50% and 43%
  in fast-1, whose strips did not overflow. The strip under row bank column
  0, where 28 gcells overflowed, held 17% of cells.
- Repair buffers follow the long nets: 75% of the nets that pass those
  column ends carry one in fast-2 and 66% in fast-1. The repairs at global
  route took the overflow from 123 to 93 tracks.
- Pin access explains the 15 gcells beside SRAM pins only, as in fast-1.
- The fixed pins move the logic. Against fast-1's pins, placed by the pin
  placer after the first placement, the 1.1 abstract puts 69 of the 132
  panel pins in the north half (fast-1 37) and the ren_l pins 16 um higher.
  A run with the abstract's outline and the pin placer's pins (not
  releasable) still overflowed 10 gcells at the column ends.
- The chains hold the logic where the first placement had it. They are cut
  by x on the first placement, which ignores the pins; the second placement
  then moves the median flip-flop 33 um and some units by 100 to 330 um,
  and the chains follow. In fast-2 the scan hops add up to 121 mm at global
  placement (99th percentile 81 um), and chain 14 starts and ends 488 um
  from its ports, which set the -360 ps on scan_out[14] at the tree. 212 of
  the 822 nets above reach a scan input.

The overflow of one placement swings widely with small changes, so each
setting was also run with PLACE_DENSITY at 0.58, 0.62 and 0.64 (settings
files outside the repository, same netlist, four threads). Overflowed gcells
as detailed routing starts, of them at the field and row bank column ends
in parentheses, and setup WNS at global route:

====================================== ============ ============ ============ ============
settings                               0.58         0.60         0.62         0.64
====================================== ============ ============ ============ ============
fast-2 (chains on the first placement) 15 (11)      87 (61)      19 (14)      4 (0)
                                       +10.7 ps     +8.1 ps      +22.7 ps     -6.8 ps
strip blockages, next-1                8 (1)        7 (0)        38 (30)      not run
                                       +21.6 ps     +20.4 ps     +14.6 ps
chains after placement, next-2         12 (0)       2 (0)        1 (0)        9 (0)
                                       +53.3 ps     +18.9 ps     +20.2 ps     +23.3 ps
====================================== ============ ============ ============ ============

Stitched after placement, no column end overflowed in any of the four
runs, and what is left lies beside the quarter columns' pins and in the
quarter channels, where fast-1's 4 lay. The scan hops shrink to 47 to 48 mm,
the chain ends lie at most 115 um from their ports, and 3,209 nets pass the
field and row bank 0 column ends at density 0.60.

The trials
----------

Next-1 (42a9ff7) is the partial blockage at 50% over the strips between the
field banks and the core edge during global placement, taken off before
legalization. It held those strips to 24% and 22% after the tree (fast-2
39% and 48%), and at density 0.60 gave 15 gcells after the first global
route and 7 as detailed routing starts. At 0.62 it left 30 gcells at the
column ends, and at 0.58 and 0.62 1.2 and 1.4 times as many nets passed the
field and row bank 0 column ends as in next-2: it frees room in the strips
but leaves the cause. It was dropped.

Next-2 stitches the chains in a hook after the global placement that sees
the pins (flow/scan_stitch_late.tcl, then flow/scan_stitch.tcl unchanged).
Its first form ran the stitch alone there, and the placement check stopped
it: 82 unconstrained endpoints. Global placement had removed the buffers
that the synthesized netlist puts on the 17 scan outputs, which left them on
the tie cell's net with 18 constant register inputs and 64 SRAM write data
pins, and the stitch removed the tie cell as the scan outputs' dead driver.
The hook now gives every scan output that shares its net an empty net of its
own first. Blockages on top of next-2 did not help: 5, 15 and 15 gcells as
detailed routing starts at densities 0.58, 0.60 and 0.62 (settings outside
the repository), against 12, 2 and 1.

================================ ============ ============ ============
figure                           fast-2       next-1       next-2
================================ ============ ============ ============
first global route, gcells       118          15           3
first global route, tracks over  123          15           3
detailed routing start, gcells   87           7            2
gcells at column ends, start     61           0            0
setup WNS at global route        +8.11 ps     +20.41 ps    +18.93 ps
tree repair starts at            -360.4 ps    -220.8 ps    -218.9 ps
placed setup WNS (check)         -300.8 ps    not run      -205.1 ps
scan hops at global placement    121 mm       not measured 48 mm
================================ ============ ============ ============

Setup TNS at global route is 0 in fast-2 and next-2. Next-2's placement
passed the placement checks in both modes, the floorplan and scan check (17
chains, 22,102 flip-flops) and equivalence with the 1.1 sources. Its two
gcells lie beside the pin edge of the left quarter column.

Not run or not checked
----------------------

- Next-2 was not taken past global route: no detailed routing, closure,
  hold, clock report, drop or sign-off, and not sign-off's early check. Its
  setup slack at the tree's repair started 142 ps better, but with TNS of
  -14.0 ns against -8.3 ns.
- Fast-1 was rebuilt to global route only for the comparison, from the
  settings of 6e8896e in a file outside the repository.
- The density runs and the run with the pin placer's pins used settings
  files outside the repository; next-1 and next-2 are built by ``make
  fast-grt-trial`` at their commits.
- Fast-2 itself, its settings and everything that it, eco-1 and route-25
  rebuild from are unchanged.
