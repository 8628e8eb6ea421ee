Runs
====

One row for each run that decided something. Slack is at the slow corner with
5% OCV and 0.26 ns setup uncertainty; placed figures use ideal clocks and
placement estimates, routed figures come from the sign-off command on extracted
parasitics. Area is the standard-cell area, macros aside. The records beside
this table give the paths, the diagnosis and the fix.

=====  =======  ==========  ========  ========  =========  =============  =====  ===========
run    commit   stage       WNS (ns)  TNS (ns)  hold (ns)  overflow       DRC    area (um2)
=====  =======  ==========  ========  ========  =========  =============  =====  ===========
001    04c2c24  synthesis   met (1)   0         n/a        n/a            n/a    538,921
002a   f043820  placement   -2.635    -231.1    -0.618     0 (2)          n/a    647,701
002b   e9b34b6  placement   +0.106    0         -0.601     0 (2)          n/a    647,724
003    d5312fd  routed      +0.208    0         +0.071     106 tracks     0      688,400
004    e9b34b6  placement   +0.27     0         -0.63      not judged     n/a    726,393
005    d5312fd  sign-off    +0.208    0         +0.071     106 tracks     0      688,400
006    cb22030  sign-off    +0.111    0         +0.080     34 tracks      0      683,760
007    fbca1e4  sign-off    +0.111    0         +0.080     34 tracks      0      683,760
008    7d013df  sign-off    +0.239    0         +0.076     146 tracks     0      680,182
009    b233d4a  release     +0.239    0         +0.076     146 tracks     0      680,182
010    261a51e  sign-off    +0.445    0         +0.085     126 tracks     0      687,289
011    534cbc0  release     +0.445    0         +0.085     126 tracks     0      687,289
012    0ec9ae2  sign-off    +0.189    0         +0.063     n/a (3)        0      690,054
013    b43522b  release     +0.189    0         +0.063     n/a (3)        0      690,054
014    4804197  release     +0.189    0         +0.063     n/a (3)        0      690,054
016    8deb842  release     +0.189    0         +0.063     n/a (3)        0      690,054
017    5997aa3  sign-off    +0.190    0         +0.063     n/a (4)        0      690,054
018    e9f4020  release     +0.190    0         +0.063     n/a (4)        0      690,054
019    f2a0c2a  routed (5)  +0.294    0         +0.095     not read       n/a    699,812
021    (6)      routed (5)  +0.346    0         +0.072     not read       n/a    662,786
023    4c05a65  sign-off    +0.331    0         +0.062     188 tracks     0      674,238
024    edbdb1b  release     +0.331    0         +0.062     188 tracks     0      674,238
027    b07533d  release     +0.331    0         +0.062     188 tracks     0      674,238
028    9c5ffeb  synthesis   met (7)   0         n/a        n/a            n/a    658,924
029    (8)      placement   +0.130    0         n/a        8 (2)          n/a    799,169
030    (8)      sign-off    +0.259    0         +0.060     19 tracks      0      869,780
031    9c5ffeb  sign-off    +0.269    0         +0.065     7 tracks       0      874,133
033    ff9c68c  release     +0.269    0         +0.065     7 tracks       0      874,133
037    85d5104  release     +0.250    0         +0.056     53 tracks      0      857,005
038a   33412a4  sign-off    +0.422    0         +0.079     171 tracks     0      657,058
038b   33412a4  sign-off    +0.224    0         +0.068     47 tracks      0      868,397
039a   9290a87  release     +0.422    0         +0.079     171 tracks     0      657,058
039b   fdbb02c  release     +0.224    0         +0.068     47 tracks      0      868,397
=====  =======  ==========  ========  ========  =========  =============  =====  ===========

(1) Synthesis's own estimate met 8.695 ns with 0.16 ns to spare at TAPS = 2.
(2) The global-route estimate of the placement stage.
(3) The self-test change routes only its new and touched nets incrementally, on release 1.1's global route.
(4) The metal-only change routes only its eight touched nets, with every other net held as fixed wiring.
(5) Release 2.0's baseline (019) and first gated layout (021), judged by sign-off's slack, electrical, placement, power and clocks checks only.
(6) The first form of the gated RTL, not committed (record 021).
(7) The derivative tenino_dpd_t3 at TAPS = 3 (records 028 to 031); synthesis's estimate met 8.695 ns with 0.05 ns to spare.
(8) 9c5ffeb's RTL and scripts, with the derivative's bit slices and clock root as they stood before record 030's findings.
(9) Release 2.1: a and b are tenino_dpd and tenino_dpd_t3 (records 038 and 039).

Records 020, 022, 025, 026, 034, 035 and 036 decided a measurement, clock-tree trials, the bench, the equivalence and a mutant, and have no row of their own (the layout of 034 is the one that 037 signed off). The global-route figure of 023, 024 and 027 was read from the rebuilt layout's route log, the same DEF.

Records:

* 001-trial-taps.rst: cell counts at TAPS = 1, 2 and 3, and the choice of 2
* 002-placement-reset-tree.rst: the reset tree and placed timing
* 003-first-layout.rst: the first layout to GDS
* 004-drive-path-restructure.rst: a carry-save drive path, not taken
* 005-first-signoff.rst: the first whole sign-off
* 006-signoff-53.rst: the whole sign-off at 53% utilization
* 007-clean-checkout.rst: make signoff from a clean checkout
* 008-closure-4to1.rst: the 4:1 die, the Metal5 grid, the routed repair and
  the kit's Liberty; pictures 008-layout.png (slices by stage and units) and
  008-congestion.png (global route of the tree stage)
* 009-release-1.0.rst: release 1.0, make signoff --release and make handoff
  from a clean checkout
* 010-release-1.1-layout.rst: reset trees, spare cells, the routed repair on
  sign-off's capacitance spread, capture read registers and the congestion
  trials; pictures 010-layout.png and 010-congestion.png
* 011-release-1.1.rst: release 1.1, make signoff --release and make handoff
  from a clean checkout
* 012-release-1.2-eco.rst: the memory self-test as a change on release 1.1's
  routed database, the recoverable area and each run of the change that
  decided something; picture 012-layout.png (cells of the change in red)
* 013-release-1.2.rst: release 1.2, make signoff --release from a clean
  checkout: release 1.1 passes, the self-test configuration fails (synthesis
  prerequisite, mutants at a release)
* 014-release-1.2.rst: release 1.2 again, make signoff --release from a clean
  checkout of 4804197: release 1.1 passes, the self-test configuration passes
  30 checks and fails mutants at a release, an open tool row of
  signoff/pending
* 015-bist-enable-constraints.rst: the A_BIST_EN data checks in the hand-off
  constraints, not taken: sign-off's timer and the router's read them
  differently
* 016-release-1.2.rst: release 1.2 at its final candidate 8deb842, make signoff
  --release from a clean checkout: the verdicts of record 014, with the fault
  bench run on both netlists of the change
* 017-release-1.3-metal-fix.rst: release 1.3, CAP_GOOD cleared by the
  self-test as a metal-only change: the spare group chosen and why, the nets
  rerouted, the three path groups before and after, the DEF and GDS
  comparisons with release 1.2, and the bench checks that changed
* 018-release-1.3.rst: release 1.3 at e9f4020, make signoff --release from a
  clean checkout: release 1.1 and release 1.3 pass, release 1.2 fails only
  mutants on its open tool row
* 019-release-2.0-baseline.rst: release 1.3's assembled sources through the
  base flow in release 1.3's die, the three flow changes that this needed,
  and the baseline's area, slack and power by group
* 020-release-2.0-measurement.rst: release 1.3's register banks, their hold
  logic, their loading on the workload and the baseline's power by unit, the
  estimate of what gating recovers and the goals taken from it
* 021-release-2.0-cascaded-gates.rst: the first gated layout, with the new
  gates behind their unit's gate: the reset pins behind an inverter pair, area
  and power well inside their goals, and the whole clock tree 0.6 ns late
  because the deepest branch held two gates in series
* 022-release-2.0-clock-tree.rst: the gates on clk_core, still 0.17 ns late;
  trials of the clock stage, and the choice of a 150 ps skew bound with the
  root one size down, which puts every clk_core pin inside release 1.3's
  window
* 023-release-2.0-signoff.rst: release 2.0's layout, the reset-tree check's
  inverter, the whole sign-off (SIGNOFF PASS), the own checks, the tables
  against the baseline and release 1.3, and the equivalence of the final
  netlist left undecided
* 024-release-2.0.rst: make signoff --release from a clean checkout of
  edbdb1b with all four releases: 1.1 and 1.3 pass, 1.2 and 2.0 fail only
  mutants at a release (design's own bench alone), and 2.0's final-netlist
  equivalence stays undecided; release 1.3 stays the hand-off
* 025-release-2.0-bench.rst: six follow-on tests in release 2.0's bench,
  mutants by the design's bench alone (26 of 30, 203 of 211), and the bench on
  release 1.3's RTL
* 026-release-2.0-equivalence.rst: what the equivalence checker failed to
  relate in the final netlist, and the chain through the placed netlist
* 027-release-2.0.rst: make signoff --release from a clean checkout of
  b07533d with all four releases: 1.1, 1.3 and 2.0 pass, 1.2 fails only its
  listed mutants row; every DEF as before; release 2.0 becomes the hand-off
* 028-t3-trial-synthesis.rst: the derivative's netlist at TAPS = 3, 44,123
  logic cells against the plan's 48,000, and the reset synchronizers' outputs
  kept through synthesis
* 029-t3-first-placement.rst: the derivative placed on its designed floorplan
  at 115 MHz, +0.130 ns
* 030-t3-first-full-pass.rst: the derivative's first layout and whole
  sign-off, failing only its record check, and the clock gate check on
  u_cg_apb
* 031-t3-rtl-freeze.rst: the second pass, SIGNOFF PASS for tenino_dpd_t3
  with three project checks failing (insertion, u_cg_mbist, the equivalence
  case), and the RTL freeze with its die; picture 031-layout.png
* 032-t3-clean-builds.rst: make signoff from a clean clone of 4f59276 (every
  release's DEF byte for byte, SIGNOFF PASS for all four outside a release)
  and make t3-signoff from a clean clone of e09b56b (the derivative's DEF of
  record 031, SIGNOFF PASS, its clock stage checks failing)
* 033-t3-release-check.rst: the sign-off at a release on record 031's layout:
  SIGNOFF PASS, mutants 26 of 30 by the design's bench alone, bench 24.3 s
* 034-t3-clock-gates.rst: the tree builder moves clock gates; gates held while
  the tree is built and bist_on fixed beside its bank, insertion 1.531 to
  1.980 ns and every gate at its bank
* 035-t3-bench-time.rst: where the design bench's time goes at three taps,
  and seven long waits as event controls: 20.6 s beside a sign-off run
* 036-t3-survivor-34.rst: survivor 34 of the mutants at a release, which no
  bench test can reach, and its proof (make t3-survivor-proof)
* 037-t3-release.rst: make signoff --release from a clean checkout of
  85d5104: releases 1.1, 1.3 and 2.0 and tenino_dpd_t3 pass, 1.2 fails only its
  listed mutants row; every DEF as before; the derivative is released
* 038-release-2.1-layout.rst: release 2.1 of both tops, an abandoned read
  ended at once with its bench test, the self-test inputs' hold margin at
  global route, a clock tree of buffers alone, the read-back judged at both
  corners and every SRAM input's hold (the two 038-sram-hold files); pictures
  038-layout.png and 038-layout-t3.png
* 039-release-2.1.rst: make bridge-signoff and bridge-t3-signoff with
  --release from clean checkouts; both tops pass and release 2.1 becomes the
  hand-off
