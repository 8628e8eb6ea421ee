First whole sign-off
====================

Run: ``signoff run signoff/tenino_dpd.toml -j 8`` on the layout of commit
d5312fd, both modes, slow, typical and fast corners, about 30 minutes (DRC
alone 29).

Every layout, timing and deck check passed on the first routed, filled GDS:

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  exceptions   3 of 3 items passed
  figures: setup_slack_ns=0.208402 hold_slack_ns=0.070887 drc_violations=0
           router_violations=0 utilisation_pct=51.3 power_mw=33.5

The checks that said FAIL failed only on the pending rows written before any
layout existed ("nothing fails under the pending row"): placement, macros,
grid, routing, antenna, parasitics, corners, slack, clocks, electrical, power,
equiv, rtl, crossings, lvs, drc and the goals of 90,433 fit cycles and a
latency of 9. These rows were removed.

Four real misses remained, each with its cause and fix:

===========  ====================================  ==================================
check        line of the report                    cause and fix
===========  ====================================  ==================================
bench,       reset_sweep: CAPSTRT reads 00000000   the bench judged a swept write by
gatesim      after a write that met the resets     the completion time of a later
                                                   read; fixed in the bench
                                                   (commit ebc60d6)
structure    11 unread inputs: apb_paddr[0],       word addresses and 24-bit
             apb_paddr[1], apb_penable, ...        registers; listed under
                                                   [[allow]] with the reason
ir           power.sources: ['TopMetal1', 1511.0,  a typed feed point off the
             100.0] lies on no wire of VDD         straps; the points are now
                                                   generated from the final DEF
record       runs/signoff.csv has no row           written by the next whole run
===========  ====================================  ==================================

Other figures of the run: 36,804 logic cells, 4,534 registers, 46,450 placed
cells, 3.11 m of wire, clk_core latency 1.49 ns at the slow corner, coverage
99.9% of lines and 99.6% of branches (on the bench before its fix).

The utilization of 51.3% showed that the floorplan's allowance for the tree and
repair (18%) was larger than the growth seen (11.8%). The allowance became 12%
for the next layout, which is the outline of record 006.
