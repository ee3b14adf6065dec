Runs
====

One line a run that decided something. Slack is at SS with scan flip-flops,
clock gates, 5% OCV and 30 ps setup uncertainty, from the flow's own timer at
the stage reached (placement: ideal clocks, wire estimates, no repair); for
route-9, route-13, route-20 and route-25 it is the sign-off command's, and
for the other routed runs from route-10 to route-19 an own extracted timing
run of the final database; route-21 to route-24 were judged by their clock
report and global route only. Hold is at FF. Overflow counts gcell edges over
capacity as detailed routing starts.
DRC counts the sign-off deck's markers in the rules that it judges.
runs/signoff.csv holds the figures of route-25's sign-off run (name mvi),
of eco-1's, the functional ECO of release 1.1 on route-25 (name mvi_eco),
and of power-1's, the power and area recovery of release 1.2 on eco-1 (name
mvi_power), written by the sign-off command's --record; power-1 was built again byte for
byte and signed off in release mode at ac95dff, the release 1.2 commit.
It also holds the figures of fast-2, the 1.1 GHz grade of release 2.0
(name mvi_fast, recorded at 9541c92 and built again byte for byte and
signed off in release mode at that commit, the release 2.0 commit); for fast-1 and fast-2 WNS and hold
are after the closure stage, fast-1's from the router's timing of its
extraction and fast-2's from sign-off. It holds those of drop-1 too, the drop ECO of release 2.1 on fast-2
(name mvi_fast_eco), recorded at ac52fc1, and of rdata-1, the ECO of release
2.2 on drop-1 (name mvi_rdata), recorded at 4002c54; rdata-1's hold is
timed with the SRAMs' check derate. For eco-1, power-1, drop-1 and rdata-1
overflow does not apply, since only the changed nets were routed again. Area is
standard-cell area, macros aside: from synthesis for trial-1 and from the
layout for the routed runs. eco-1's layout was built again, byte for byte,
and signed off in release mode with route-25's by ``make signoff`` at commit
dc2267f, the release 1.1 commit. Each run has its record beside
this file. Next-1 and next-2 are trials of the layout after fast-2, built
to global route at four threads; their overflow, like fast-2's, counts the
overflowed gcells of the last congestion report, and their slack is the
flow's at global route.

=========== ========== ============= ========= ========== ====== ======== ===== ============ ===================================
run         commit     stage reached WNS (ps)  TNS (ns)   hold   overflow DRC   cell area    record
=========== ========== ============= ========= ========== ====== ======== ===== ============ ===================================
trial-1     7ff7869    placement     -200.9    -567.8     n/a    n/a      n/a   13,600 um2   trial_synthesis.rst
place-2     aff4dab    placement     -276.1    -52.5      n/a    n/a      n/a   n/a          placement_timing.rst
place-3     6f3b829    placement     -114.7    -6.5       n/a    n/a      n/a   n/a          placement_timing.rst
place-4     4de939b    placement     -152.6    -2.5       n/a    n/a      n/a   n/a          placement_timing.rst
place-5     d3d910f    placement     -1.0      -0.001     n/a    n/a      n/a   n/a          stream_input_limits.rst
route-6     trial      GDS           -172      -80        >= 0   492      46    18,122 um2   first_full_pass.rst
route-7     badb09c    GDS, sign-off -262.5    -439       +2.1   152      0     18,483 um2   first_full_pass.rst
route-8     a90a539    GDS           -227.2    -8.5       +1.3   281      0     18,431 um2   first_full_pass.rst
route-9     25a1185    GDS, sign-off -216.9    -7.355     -5.1   356      918   17,992 um2   closure.rst
route-10    trial      GDS           -129.3    -2.2       +5.2   435      n/a   n/a          closure.rst
route-11    ffca878    GDS           +93.7     0          +0.9   63       n/a   n/a          closure.rst
route-13    b0aa56b    GDS, sign-off +31.4     0          +8.7   53       0     17,836 um2   closure.rst
route-15    trial      GDS           +25.9     0          +8.9   n/a      n/a   n/a          closure.rst
route-17    trial      GDS           +29.9     0          +11.1  n/a      n/a   n/a          closure.rst
route-19    b9601f7    GDS           +67.7     0          +8.4   73       n/a   n/a          closure.rst
route-20    6d98b7e    GDS, sign-off +103.6    0          +6.3   67       0     17,932 um2   closure.rst
route-21    trial      global route  n/a       n/a        n/a    13       n/a   n/a          outline_closure.rst
route-22    trial      GDS           n/a       n/a        n/a    16       n/a   n/a          outline_closure.rst
route-23    trial      GDS           n/a       n/a        n/a    59       n/a   n/a          outline_closure.rst
route-24    trial      GDS           n/a       n/a        n/a    4        n/a   n/a          outline_closure.rst
route-25    6f5a74d    GDS, sign-off +71.5     0          +3.2   5        0     17,746 um2   outline_closure.rst
eco-1       279fe94    ECO, sign-off +71.5     0          +3.6   n/a      0     17,763 um2   functional_eco.rst
power-1     3f25dd0    ECO, sign-off +47.5     0          +4.5   n/a      0     17,634 um2   power_recovery.rst
fast-1      6e8896e    GDS, closure  +19.1     0          +6.5   4        n/a   n/a          speed_grade.rst
fast-2      9541c92    GDS, sign-off +19.2     0          +8.0   87       0     17,625 um2   speed_grade.rst
next-1      42a9ff7    global route  +20.4     0          n/a    7        n/a   n/a          grt_overflow.rst
next-2      18a0362    global route  +18.9     0          n/a    2        n/a   n/a          grt_overflow.rst
drop-1      ac52fc1    ECO, sign-off +19.2     0          +8.0   n/a      0     17,625 um2   drop_eco.rst
rdata-1     4002c54    ECO, sign-off +19.2     0          +7.8   n/a      0     17,625 um2   rdata_eco.rst
=========== ========== ============= ========= ========== ====== ======== ===== ============ ===================================
