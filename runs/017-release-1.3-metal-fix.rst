Release 1.3 metal-only change: CAP_GOOD cleared by the self-test's START
=========================================================================

Runs: ``make capture-clear-final capture-clear-picture capture-clear-paths
capture-clear-handoff capture-clear-checks capture-clear-compare THREADS=8``
and ``signoff run signoff/tenino_dpd_capture_clear.toml`` (then with
``--record``) at commit 5997aa3, on release 1.2's final layout as make
rebuilt it from the cached build of record 016 (its stamps matched, so no
stage of release 1.1 or 1.2 ran again). The change writes
``build/capture_clear/layout``. The scratch route of a group takes under two
minutes when it closes and about three and a half when it does not, the
final session, GDS and picture three more, and the whole sign-off of the
change 32 minutes beside other runs. Picture: ``017-layout.png`` (used spares ringed in red,
rerouted wires in yellow and drawn at least 2 um wide, 1 um a pixel).

Spare group
-----------

The groups with a free sg13g2_mux2_1, sg13g2_nor2_1 and sg13g2_inv_1 are ranked
by the sum of the distances from the three cells' centre to the CAP_GOOD flop
(u_capture.cap_good$_DFFE_PP0P_ at 2461.9, 502.7 um), the capture clock gate
(u_cg_capture.u_cell at 1669.0, 510.3 um) and the driver of mbist_clear
(rebuffer17233 at 1752.0, 359.1 um, on net15756, found as the net on pin A of
u_drive.loaded_0_mbist)::

  capture_clear: group spare_drive_11, 1030.5 um to the three
  capture_clear: group spare_fit_01, 1125.1 um to the three
  capture_clear: group spare_drive_12, 1241.8 um to the three

The flop stands about 790 um east of the other two, so every group has one
long leg. The nearest, spare_drive_11, did not route with every other net
held. Its mux's A0 pin lies under a Metal2 wire of u_fit.h_i[0][10] (x =
1741.92 um, 422.9 to 458.2 um), and in release 1.2 the tie net reached A0,
A1 and S together on Metal1, so the pin needed no way of its own. After 32
rounds three violations were left (``scratch_drc_0.rpt``)::

  Short          _33951_ and u_fit.h_i[0][10], Metal2 at (1741.82, 428.68)
  Metal Spacing  _33951_ and spare_drive_11_low1, Metal1 at (1742.07, 428.72)
  Metal Spacing  VDD and u_cg_capture.enable, Metal1 at (1748.79, 432.08)

Freeing that net would have moved a fit-engine path outside the three groups,
so the stage passes the group over and takes the next by rank. spare_fit_01,
under the matrix SRAM and 120 um from the gate, routed clean in under 5 s of
detailed routing. No spare buffer was needed, as every new leg met
slew and timing with large margin (below).

Nets rerouted
-------------

Eight nets are touched, and ``checks/def_compare.py`` finds every other net of
release 1.2's DEF identical, connections and wiring, and the other sections
(components, pins, special nets, vias, rows and tracks) unchanged::

  nets compared 47576, identical 47571, touched and changed 5, touched and new 3
  PASS def-compare: 6 sections identical, 47571 of 47576 nets identical, 8 touched nets changed, in 6 s

=========================  ==================================================  ===============
net                        pins                                                length (um)
=========================  ==================================================  ===============
_33951_                    + spare_fit_01_mux/A0, - CAP_GOOD flop/D             13.0 to 793.2
net10234                   + spare_fit_01_nor0/A, - u_cg_capture.u_cell/GATE    851.6 to 842.6
net15756 (mbist_clear)     + spare_fit_01_mux/S, spare_fit_01_nor0/B            97.7 to 310.8
spare_fit_01_low0          - spare_fit_01_nor0/A and B                          28.8 to 25.8
spare_fit_01_low1          - spare_fit_01_inv0/A, spare_fit_01_mux/A0 and S     36.7 to 31.9
u_capture.cap_good_next    spare_fit_01_mux/X to the CAP_GOOD flop/D            new, 796.0
u_cg_capture.enable        spare_fit_01_inv0/Y to u_cg_capture.u_cell/GATE      new, 124.2
u_cg_capture.enable_n      spare_fit_01_nor0/Y to spare_fit_01_inv0/A           new, 15.1
=========================  ==================================================  ===============

The mux's A1 stays on spare_fit_01_low1. The routes add 1,880 um of wire, most of it on Metal5,
and no antenna needed a bridge
(``check_antennas`` 0 on the touched nets and on the whole layout). The final
session's ``check_wiring`` finds no fault and ``detailed_route -check_only``
no violation. The spliced DEF, read back and written again, is byte for byte
the same file, and so is the whole build when run again.

GDS layers
----------

``checks/gds_layers.py`` against release 1.2's GDS::

  Metal1.drawing 8/0      1.955 um2   Metal2.drawing 10/0    13.931 um2   Via1.drawing 19/0   0.553 um2
  Via2.drawing 29/0       1.816 um2   Metal3.drawing 30/0   178.570 um2   Via3.drawing 49/0   2.166 um2
  Metal4.drawing 50/0   107.538 um2   Via4.drawing 66/0      2.022 um2    Metal5.drawing 67/0 447.865 um2
  cell placements: 134683 in the reference, 134683 in the candidate, 0 gone, 0 new
  PASS gds-layers: 34 layers compared in 123 s, changed layers all routing, 134683 cell placements identical

Its bad cases (``checks/run_compare_cases.sh``) fail on a copy of release
1.2's GDS with one sg13g2_inv_1 moved by 0.48 um (Activ, GatPoly, Cont and pSD
differ) and pass on a copy with only a Metal2 shape added and a via removed.

Three path groups
-----------------

Read by ``make capture-clear-paths`` on release 1.2 and by the final session on
release 1.3, at the slow corner (setup) and the fast corner (hold) on the
extraction rules scaled by 1.12 and 0.88, in ns:

======================================================  =============  =============
path group                                              release 1.2    release 1.3
======================================================  =============  =============
mbist_clear to u_cg_capture/GATE, setup / hold          none           1.469 / 1.223
mbist_clear to CAP_GOOD's D, setup / hold               none           1.129 / 1.154
the gate's own enable logic to GATE, setup / hold       3.884 / 0.970  3.462 / 1.070
CAP_GOOD's own next state to D, setup / hold            5.369 / 0.237  2.585 / 1.037
mbist_clear's sinks, worst setup (u_mbist.refused)      2.329          1.886
mbist_clear's sinks, worst hold (u_mbist.fail[0])       0.789          0.896
whole block, setup / hold                               0.104 / 0.039  0.104 / 0.039
======================================================  =============  =============

The gate's enable from mbist_clear is the tighter of the two new checks, as
the plan expected, at 1.47 ns. CAP_GOOD's own next state lost 2.8 ns to the two
800 um legs out to the group and back, and keeps 2.6 ns.

Other paths
-----------

No cell and no untouched wire changed, but the extraction counts the
capacitance between neighbouring wires, so a wire that now runs beside a held
one loads it a little more. Clock arrivals at the slow corner on the hand-off
SPEF, compared sink by sink with release 1.2's database read back from its
DEF (the same arrivals as release 1.2's own hand-off): 1,005 of 4,641 clk_core
sinks arrive later by more than 0.1 ps, by 0.7 ps on average and 6.4 ps at
most (u_fit.u_mac.op_preload[44]). The earliest clk_core sink moved from 1.058
to 1.059 ns, so the hand-off constraints take their port budgets from
u_fit.pi_q[4][11] instead of u_fit.ep_i[16], the register nearest the tree's
mean arrival; the budgets themselves are unchanged.

==================================================  =============  =============
figure                                              release 1.2    release 1.3
==================================================  =============  =============
sign-off setup slack, slow corner (ns)              +0.189494      +0.18951
sign-off hold slack (ns)                            +0.063209      +0.063209
read-back on the kit's Liberty, func setup / hold   +0.10 / +0.20  +0.10 / +0.20
clk_core insertion at the slow corner (ns)          1.058-1.493    1.059-1.493
wire length (um)                                    3,394,916      3,396,800
==================================================  =============  =============

Testbench
---------

Release 1.2's bench has two checks that expect CAP_GOOD to survive a START
(review C1). With the RTL patch and release 1.2's bench, exactly those runs
failed (the bench check of ``signoff run ... --only lock,design,bench``)::

  fail run/test=apb,mbist=memory_reads: STATUS while the test runs: read of 0014 returns 00000880, expected 00000884
  fail run/test=commands,mbist=refusals: STATUS after START while fitting: STATUS 00000280, bits 00000fa0 should be 00000020 (155 errors)

Release 1.3's testbench patch changes them. In the memory-reads run, STATUS
during the test is now expected equal to STATUS before START apart from
LOADED and CAP_GOOD. In the refusals run, an ARM and a capture are made
between the START-and-ABORT and the FIT, which now runs on that capture.
Every other expectation stands. The new checks are listed in
``doc/design_review.rst`` (C1 and C3) and in the patch. On release 1.2's RTL
the patched bench fails four runs (drive_flow, memory_reads, refusals, abort)
on the new checks, and release 1.2's own bench still passes on release 1.2
(16 of 16). These two runs were made in a working copy with the committed
patch, not by make.

Mutants of the patched RTL: 28 of 30 with both benches (survivors the matrix
wrapper's ``~write`` and the fit engine's ``delay_line[83]``, as in release
1.1), and 26 of 30 with the design's own bench alone as a release counts
them, over the bar of 26; the draw of this configuration has no survivor in
the changed logic. Two mutants written into copies of the RTL, the gate's
enable without ``mbist_clear`` and CAP_GOOD set instead of cleared, were
caught by four and five runs.

Sign-off
--------

The first whole sign-off passed 30 checks and failed record, because
``runs/signoff.csv`` had no row for the configuration. The run with
``--record`` wrote it and passed::

  PASS  frozen       6 of 6 items passed, 226 s
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=6.9005e+05 wire_length_um=3.3968e+06 power_mw=29.839 period_ns=8.695 setup_slack_ns=0.18951 hold_slack_ns=0.063209 ...
  SIGNOFF PASS tenino_dpd-capture_clear: 30 passed; not applicable: rebuilt, levels, faults, record

Its report gives cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 8, utilization 52.94%, 0 DRC markers and LVS clean, and mutants
93.3% with both benches. Frozen keeps ports, pins, pin order, outline, base
layers and clock tree against release 1.2's DEF with no exception.

Not run or open: the stage reads timing with the router's timer on its own
extraction, and sign-off's timer judges the block as a whole, so the three
groups are the router's figures. The fault bench runs on the netlists from one
start only.
