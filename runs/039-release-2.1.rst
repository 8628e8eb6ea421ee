Release run: release 2.1 of tenino_dpd and tenino_dpd_t3
========================================================

Run: two clean clones with empty build folders. In a clone of 9290a87, ``make
THREADS=8 SIGNOFF_ARGS=--release bridge-signoff`` took 31 minutes 40 seconds.
In a clone of fdbb02c, which adds the derivative's row of ``runs/signoff.csv``
and record 038, ``make THREADS=8 SIGNOFF_ARGS=--release bridge-t3-signoff``
took 49 minutes 52 seconds, with CI beside it. Each target first built the earlier
release's layout that its frozen check reads (release 2.0's, and the
derivative's first), and the first also release 2.0's baseline, which the
clock checks' failing cases read. Release 1.2's ``tool:`` row was tried again
in the working build with ``make THREADS=8 SIGNOFF_ARGS=--release
mbist-signoff``.

Verdicts
--------

::

  SIGNOFF PASS tenino_dpd-bridge: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd_t3-bridge: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

No ``FAIL bridge-signoff`` or ``FAIL bridge-t3-signoff`` line appeared, so
every own check of each top passed with its failing cases, the hand-off
read-back cases and the SRAM hold check and its case among them, and both make
targets ended with status 0. Release 1.2's mutants still give 25 of 30 by its
own bench at a release (survivors 7, 8, 14 and 19; the row names 7 and 8), so its
``tool:`` row stays open.

===========================  =======  ==========
layout                       DEF      as in
===========================  =======  ==========
release 2.1, tenino_dpd      62d21ff  record 038
release 2.1, tenino_dpd_t3   a442291  record 038
release 2.0                  94245f9  record 027
tenino_dpd_t3, first         29f394c  record 037
===========================  =======  ==========

The DEFs are named by the first seven digits of their sha256 sums.

Figures
-------

=================================  =====================  =====================
figure                             tenino_dpd             tenino_dpd_t3
=================================  =====================  =====================
setup, slow corner                 +0.422 ns              +0.224 ns
hold, fast corner                  +0.079 ns              +0.068 ns
cell area                          657,058 um2            868,397 um2
power at the workload              21.97 mW               27.84 mW
fit and refill                     90,433 cycles          182,951 cycles
latency, self-test                 9; 10,248 cycles       9; 10,248 cycles
bench, twelve runs (simulation)    17.3 s                 27.6 s
mutants, design's bench alone      26 of 30 (86.7%)       26 of 30 (86.7%)
control mutants                    20 of 20               20 of 20
static drop, VDD / VSS             0.051% / 0.052%        0.060% / 0.049%
clk_core insertion, slow corner    1.061 to 1.479 ns      1.613 to 2.097 ns
SRAM inputs, fast corner           716, worst +0.168 ns   867, worst +0.106 ns
read-back func, slow               +0.130 / +0.228 ns     +0.152 / +0.188 ns
read-back func, fast               +1.605 / +0.058 ns     +1.564 / +0.041 ns
read-back shift, slow              +4.323 / +0.228 ns     +3.147 / +0.188 ns
read-back shift, fast              +7.875 / +0.058 ns     +7.454 / +0.041 ns
gate-enable mutants                203 of 211, 8 listed   267 of 275, 8 listed
=================================  =====================  =====================

Read-back figures are setup / hold. The survivors at a release are 8, 10, 15
and 31 for tenino_dpd, release 2.0's, and 8, 10, 15 and 34 for the derivative,
its first release's. The abandoned-read test printed a write of 8 pclk cycles
and kept reads ending 1,044 to 1,046 clk_core cycles after presetn, in
sign-off's bench and in its runs on both netlists. The hand-off views of both
tops were written again and read back, and their pin tables equal
``doc/pins.rst`` and ``doc/pins_t3.rst``.

Not run here: the configurations of releases 1.1, 1.3 and 2.0 and of the
derivative's first release, which record 037 judged last. Their sources are
unchanged, and release 2.0 and the derivative's first release rebuilt to the
same DEFs. The kit's density rules are not run (no metal fill), as for every
release.
