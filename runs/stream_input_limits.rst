Stream input pad select and render frame limits
===============================================

Run place-5, commit d3d910f, ``make place THREADS=6`` (about 2.5 min), with
the worst paths reported by the router's timer on the placed database under
the functional constraints, with placement parasitics.

Placement of main after the edge strip change gave WNS -49.1 ps and TNS
-278.4 ps over 22 endpoints. Two causes stood out. In the render stream
inputs, the pad select was six registers loaded from the next state, so the
path from the skid buffer's read side through the head flags and the state
logic ended at copies that placement spread towards the px_data fields. The
same round's placement before the strip change had these copies at -99.5 ps,
and the round before at -152.6 ps. In the render units, the lanes, the
vector fetch and the panel output compared their counters with limits formed
from ren_w64 and ren_h8, which reach them after about 500 ps of wire from the
field store::

    u_field_store.ren_w64[0] -> g_lane[0].u_lane.frame_run     -49.1 ps
    u_field_store.ren_w64[0] -> u_vector_fetch.row_base[10]    -36.1 ps
    u_ren_r.entry_last[0]    -> u_ren_r.padding[1]             -18.0 ps

We decode the pad select from the state register and copy the last pixel from
the held output beat, so that neither the pad select nor the 30 last-pixel
enables depend on the head flags and the consumer's ready. With the pad
select change alone, u_ren_r last_pixel became the worst path at -42.0 ps,
which the copy removed. The render units now keep registered copies of their
limits, loaded every cycle and new before their first use in a frame.

=================================== ========= ========= ========= =========
placement                           WNS (ps)  TNS (ps)  endpoints worst path
=================================== ========= ========= ========= =========
main                                -49.1     -278.4    22        lane frame_run
pad select decoded                  -42.0     -795.0    33        u_ren_r last_pixel
with the last pixel copy            -23.4     -156.2    15        lane s4_right_raw
with the limit copies (place-5)     -1.0      -1.0      1         lane credit
=================================== ========= ========= ========= =========

The remaining endpoint runs from a return slot of the row crossbar to a lane's
output credit. The placements differ from run to run by more than some of
these gains, so a figure of one run is not a margin. The intermediate
placements had paths of 23 ps in the lanes' shift adders, the right pyramid's
luma and the right-to-left estimator's pre-read, all ripple carry chains.
Nothing after placement was run: no clock tree, routing or sign-off timing.
