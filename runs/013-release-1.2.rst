Release 1.2 release run: release 1.1 passes, the self-test configuration does not
==================================================================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit b43522b with an empty build folder. It took 29 minutes 31 seconds.

Release 1.1's configuration passed, and the self-test change rebuilt its
layout with the same figures as record 012::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: ... cell_area_um2=6.9005e+05 wire_length_um=3.3949e+06 power_mw=29.836 setup_slack_ns=0.18949 hold_slack_ns=0.063209
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 26 passed; failed: mutants, gatesim, size, equiv, record

Causes
------

* size, equiv, gatesim and record: ``files.synth`` of the self-test
  configuration, the synthesis of the whole patched RTL, was never built,
  because ``make mbist-signoff`` did not name it as a prerequisite; the working
  folder of record 012 held it from an earlier call. The layout does not
  depend on it. The prerequisite is added after this run, and the release run
  was not repeated.
* mutants: at a release only the design's own bench counts, and it caught 25
  of 30, against the bar of 26 (85%). The survivor that the fault bench
  catches outside a release is ``'~|odd_bits' stuck at 0`` in the matrix's
  compare (u_fit.u_pmat.u_compare). The healthy test of the main bench should
  see it as a FAIL bit of the matrix; why its run does not fail on this mutant
  was not found in the work of this record (013).

Both stay open. Release 1.2 is therefore not signed off at a release, though
the whole sign-off of the same layout without ``--release`` passed (record
012), and CI passed on commit b43522b in 7 minutes 12 seconds.

Later finding (record 014): two survivors of the main bench, not one, are
caught only by the fault bench at this draw, the matrix compare's
``'~|odd_bits'`` mutant and ``sel_status`` stuck at 1 in the self-test's clock
gate enable; neither shows at the ports on the kit's fault-free models, so no
test of the main bench can catch them.
