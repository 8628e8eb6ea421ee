Clean builds: the four releases and the derivative
==================================================

Two runs from clean clones with empty build folders:

* ``make signoff THREADS=8`` in a clean clone of 4f59276 (the derivative's
  first full pass committed, before its second), without ``--release``, which
  builds and signs off releases 1.1, 1.2, 1.3 and 2.0 in turn and then the
  derivative.
* ``make t3-signoff THREADS=6`` in a clean clone of e09b56b, the derivative
  alone with every own check, after record 031's fixes were committed. It took
  61 minutes.

Releases
--------

::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-mbist: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-capture_clear: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-gated: 31 passed; not applicable: rebuilt, levels, faults

Every final DEF is byte for byte as in record 027: release 1.1 7b24eba,
release 1.2 cd5cc03, release 1.3 d4905ff, release 2.0 94245f9 and its
baseline e754fc7. The flow's changes for the derivative (the top, floorplan and
slice scripts from the build, the hand-off's file names, the clock stage's root
choice) leave the releases' layouts as they were. Release 1.2 passes here
because the run was not a release run: its mutants check counts both benches
outside a release, and its tool: row is about the count at a release. Its tool: row was tried again in the same clone,
with ``signoff run signoff/tenino_dpd_mbist.toml --release`` into a folder of
its own, and stays as it was::

  FAIL  mutants      1 of 2 items passed, 279 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants

No
``FAIL gated-signoff`` line appeared, so release 2.0's own checks, now with the
floorplan and scan checks that left CI, passed with their cases.

Derivative
----------

In the clone of 4f59276, ``make signoff`` went on to the derivative after
release 2.0 and ended after 3 hours 42 minutes in all::

  FAIL t3-signoff: t3-layout-checks
  FAIL t3-signoff: t3-equiv-final
  SIGNOFF FAIL tenino_dpd_t3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  make: *** [Makefile:145: signoff] Error 1

That commit held neither the derivative's row in runs/signoff.csv nor the
equivalence case of record 031, which came with the next commits. Its final
DEF was record 031's, 50a7249.

The clean clone of e09b56b gave the final DEF of record 031 byte for byte
(50a7249), also at six threads where record 031 ran eight, and::

  SIGNOFF PASS tenino_dpd_t3: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.26908 hold_slack_ns=0.065442 cell_area_um2=8.7413e+05 power_mw=27.911
  FAIL t3-signoff: t3-layout-checks

The record check now compares the committed row and passes. Every own check
passed but the clock stage's two, as in record 031 (insertion 1.660 to
2.157 ns, u_cg_mbist 386.9 um from its bank): bit slices, utilization, the
floorplan and scan settings, port clocks, both reset trees, spares, scan shift
with its cases, macro clocks, the hand-off views, the equivalence chain with
its bad case (``pass equiv-netlists: ... with _40036_ sg13g2_nor2_1 refused as
different``), the gating proof with its three cases, the four-state reset check
on the RTL with its case and on both netlists, release 2.0's RTL under the
derivative's bench, the fault bench on the RTL and both netlists with its
cases, and the enable mutants with their cases. ``make t3-signoff`` therefore
ends with an error, and so does ``make signoff``.
