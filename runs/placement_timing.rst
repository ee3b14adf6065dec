Placement timing, first three rounds
====================================

Setup at SS after placement, from flow/check_flow.tcl (``make place``), with
scan flip-flops, clock gates, 5% OCV and 30 ps setup uncertainty, ideal
clocks and placement wire estimates. The placer is timing-driven and moves
some paths by tens of picoseconds from run to run, so each round was judged
by its worst paths, not by one figure.

========= ============ ========= ========= =========== =====================================
run       commit       WNS (ps)  TNS (ns)  violating   change
========= ============ ========= ========= =========== =====================================
trial-1   7ff7869      -200.9    -567.8    n/a         first placement
place-2   aff4dab      -276.1    -52.5     413         scan_en held low in func mode,
                                                       crossbar tag decoded before return
place-3   6f3b829      -114.7    -6.5      214         round 2: row writer, panel output,
                                                       stream input, estimator, lane
place-4   4de939b      -152.6    -2.5      about 70    round 3: lane slots and selects,
                                                       pyramid input, stream input compares,
                                                       one west-edge band a stream
========= ============ ========= ========= =========== =====================================

Causes and fixes
----------------

- trial-1 to place-2: TNS fell from -568 ns to -52 ns once constraints/func.sdc
  held scan_en low. Until then every scan flip-flop's enable was timed at 1 GHz
  from a 500 ps input budget, which is a shift-mode path (c42b060, a39e770,
  3ab0b39 and aff4dab).
- place-2 to place-3: the worst paths were registers whose wide load enables
  came late from the pixel handshakes: the stream input's head register
  (-276 ps), the estimator prefetch (-190 ps), the lane's position products
  (-166 ps), the row writer's word registers (-130 ps on 213 endpoints) and the
  panel output (-119 ps). Registers that load whenever they are empty, a lane
  address-stage skid register and earlier byte selects in the estimator took
  them out (40a9bae, 00d7535, 54bef31, 6eb1378, 6f3b829).
- place-3 to place-4: the lane's slot lookup, component selects and the
  pyramid's input were fixed (a9c53a6, 0e3b564, b691120), and the stream
  input's compares were registered (3e81bac). The pin placer had spread each
  stream's pins over most of the west edge, and the stream logic with them, so
  each stream now has its own quarter of the edge (4de939b). TNS fell to
  -2.5 ns, but a padding flag added in 3e81bac became the worst path (-152.6 ps
  on 6 endpoints of the ren_l stream input), so WNS rose.

What remains after place-4: every violator lies in the render stream inputs
(padding flag copies, row counter, last pixel) and a few single endpoints in
the panel output and row writer, all below -90 ps but the padding flag. The
target of -50 ps is not met yet.
