Release 1.3 release run
=======================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit e9f4020 with an empty build folder. It took 48 minutes 51 seconds
and built release 1.1, release 1.2's change on it and release 1.3's change on
that. CI (``.ci/run`` with an empty HOME, ``THREADS=4``) passed in a clean
clone of the same commit in 9 minutes 21 seconds.

Release 1.2's and release 1.3's DEFs are byte for byte those of record 017.
The stage passed over spare_drive_11 again and took spare_fit_01::

  UNROUTABLE: capture_clear: spare_drive_11 leaves 3 violations with every other net held (scratch_drc_0.rpt)
  capture_clear: chosen spare_fit_01 (rank 1): spare_fit_01_mux spare_fit_01_nor0 spare_fit_01_inv0

Verdicts, as printed::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  figures: ... wire_length_um=3.3968e+06 power_mw=29.839 period_ns=8.695 setup_slack_ns=0.18951 hold_slack_ns=0.063209 ...
  SIGNOFF PASS tenino_dpd-capture_clear: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` therefore exits with an error, because release 1.2's
configuration fails. Its mutants check counted 25 of 30 by the design's own
bench (bar 26), with survivors 7 and 8 as in records 014 and 016. The
``tool:`` row of ``signoff/pending`` was tried again, as the row asks, and
stays open.

Release 1.3's mutants check at a release counted 26 of 30 (86.7%, bar 85%).
Its survivors are 7 (``'~|odd_bits'`` stuck at 0 in the matrix's compare),
8 (``sel_status`` stuck at 1 in the self-test's clock-gate enable), 14 (the
matrix wrapper's ``~write``) and 29 (the fit engine's ``delay_line[83]``).
The two survivors that only the fault bench reaches are present in this draw
too. The draw passes because release 1.2's survivor 19 (fit engine,
``u_fit.row``) is not among its mutants, not because a test catches 7 or 8.

The project's checks on release 1.3, in the same run::

  PASS spares: 456 spare cells in 5 regions as planned, 3 used as listed, every other input tied, every other output open, all fixed at the reference places
  PASS scan-shift: chains of 636, 636, 653, 662, 656, 637, 636 and 82 flops shift in their listed order
  PASS bitslice: 1382 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS def-compare: 6 sections identical, 47571 of 47576 nets identical, 8 touched nets changed, in 5 s
  PASS gds-layers: 34 layers compared in 70 s, changed layers all routing (Metal1 to Metal5, Via1 to Via4)
  pass def with _00001_ rerouted and not listed: FAIL def-compare: 1 faults in 5 s: untouched net _00001_ differs in its routing
  pass gds with a cell moved one site: FAIL gds-layers: 6 faults: Activ.drawing 1/0 differs by 1.786 um2; GatPoly.drawing 5/0 ...
  PASS capture-clear-faults: 6 memories
  PASS capture-clear-faults-netlist synth: 6 memories
  PASS capture-clear-faults-netlist final: 6 memories

The hand-off read-back on the kit's Liberty gave +0.10 ns of setup and
+0.20 ns of hold (func), as release 1.2. The floorplan, scan, utilization,
port-clock, reset-tree, scan-shift cases, four-state reset and fault-bench
cases passed as well.

Not run: the kit's density rules, as in releases 1.1 and 1.2.
