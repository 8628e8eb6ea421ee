Sign-off from a clean checkout
==============================

Run: ``make signoff THREADS=8`` in a fresh clone of commit fbca1e4, with an
empty build folder, about 31 minutes from synthesis to the verdict.

The make target rebuilt every stage to GDS, generated the supply feed points,
ran the project's own checks on the routed design and then the whole sign-off,
which compared its figures with runs/signoff.csv of record 006:

::

  PASS scan-shift: chains of 636, 636, 636, 636, 636, 636, 636 and 82 flops shift in their listed order
  PASS bitslice: 1286 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.7% of the core (at most 53%): cells 683760 um2, macros 476010 um2, core 2200024 um2, 47680 routed nets
  PASS port_clocks: port registers of every interface within the window of their clock's mean
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout came out the same as that of record 006, figure for figure (setup
+0.11086 ns, hold +0.080308 ns, 683,760 um2 of cells, 3.162 m of wire), so the
flow repeats at a fixed thread count. Each own check's failing cases failed as
they should in the same run.
