Release 1.2 release run at the final candidate: the same verdicts as record 014
===============================================================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit 8deb842 with an empty build folder. It took 33 minutes 6 seconds.
CI (``.ci/run`` with an empty HOME, ``THREADS=4``) passed in a clean clone of
the same commit in 7 minutes 54 seconds.

Since record 014 (commit 4804197), only a comment of ``eco/mbist/mbist.sdc``
changed in what builds the layout (record 015), and ``make mbist-signoff`` also
runs the fault bench on both netlists of the change. The change's database and
DEF are byte for byte those of record 014, and release 1.1's DEF those of its
release run.

Verdicts, as printed::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: ... cell_area_um2=6.9005e+05 wire_length_um=3.3949e+06 power_mw=29.836 setup_slack_ns=0.18949 hold_slack_ns=0.063209 ... multicycles=0
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The ``figures`` line is the self-test configuration's. mutants failed as in
record 014, 25 of 30 by the design's own bench (bar 26), on the open ``tool:``
row of ``signoff/pending``; record 014 gives the two survivors that only the
fault bench reaches and why no test of the main bench can catch them.

The project's checks on the change, in the same run::

  PASS reset-x-mbist: no output unknown and every self-test pin low from the resets on, 300 clk_core cycles after release
  PASS mbist-faults: 6 memories
  PASS mbist-faults-netlist synth: 6 memories
  PASS mbist-faults-netlist final: 6 memories
  PASS scan-shift: chains of 636, 636, 653, 662, 656, 637, 636 and 82 flops shift in their listed order
  read back: build/mbist/layout/handoff/tenino_dpd_func.sdc applies cleanly on the timing netlist and its parasitics
  worst slack max 0.10 / min 0.20 (the func read-back on the kit's Liberty)

with both failing cases of ``mbist-faults-cases`` failing every memory's run,
the reset-x-mbist case failing, and the bit-slice, utilization, port-clock,
reset-tree, spare-cell, floorplan and scan checks passing as in record 012.
Every fault run on the final netlist, 12 self-tests a memory, found the
model's first-failure record.
