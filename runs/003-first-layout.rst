First complete layout
=====================

Run: ``make gds`` on commit d5312fd, 8 threads, then
``signoff run --only slack,electrical,clocks``.

Every stage ran, from synthesis to GDS, in about two minutes. Detailed routing
started from 20,534 markers and ended with none. Global routing left 106 tracks
over the adjusted capacity on 96 gcell edges, all with free tracks, and the
tightest area (near the east end of the tap 1 table) at 93%.

=================================  ====================
figure                             value
=================================  ====================
setup slack, sign-off              +0.208 ns
hold slack, sign-off               +0.071 ns
clock-tree latency, clk_core       1.45 ns
port-register offset from mean     0.081 ns (limit 0.174)
clock-pin slew                     80 ps (limit 150)
router violations                  0
antenna violations after repair    0
wire length                        3.11 m
utilization after routing          50.6%
=================================  ====================

Sign-off passed slack, electrical and clocks on this layout. Their only
failures were the pending rows written before any layout existed, which must go.
