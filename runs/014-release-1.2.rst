Release 1.2 release run again: 30 checks pass, mutants at a release stays open
==============================================================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit 4804197 with an empty build folder. It took 30 minutes 43 seconds.
CI (``.ci/run`` with an empty HOME, ``THREADS=4``) passed in a clean clone of
the same commit in 7 minutes 41 seconds.

Verdicts, as printed::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: ... cell_area_um2=6.9005e+05 wire_length_um=3.3949e+06 power_mw=29.836 setup_slack_ns=0.18949 hold_slack_ns=0.063209
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The second ``figures`` line is the self-test configuration's. The change's
layout (``build/mbist/layout/5_final.def``) is byte for byte the one that the
run at commit 6f50fdf built in another clean clone, and its figures equal
those of record 012: setup +0.189 ns, hold +0.063 ns, cell area 690,054 um2,
wire 3.395 m, power 29.84 mW, 10,248 self-test cycles. The hand-off read-back
on the kit's Liberty gave worst setup slack +0.10 ns and hold +0.20 ns.

What changed since record 013
-----------------------------

* size, equiv, gatesim and record pass: ``make mbist-signoff`` now builds the
  synthesis of the patched RTL (commit 462a2cc).
* mutants at a release still fails, 25 of 30 by the design's own bench
  against a bar of 26 (85%), and is now an open row of ``signoff/pending``
  whose reason starts with ``tool:``.

Why mutants cannot pass at a release
------------------------------------

Record 013 named one survivor that the fault bench catches outside a release.
There are two; the release run's notes list five survivors in all:

* mutant 7, ``dpd_mbist_compare.sv:27``, ``'~|odd_bits' stuck at 0`` in
  u_fit.u_pmat.u_compare. The mutated netlist forces the OR of the odd bits to
  zero, so the compare takes every odd half as good where zeros are expected.
  It passes a word that a fault has given a one on an odd bit, and changes
  nothing on a fault-free memory. The main bench's healthy run with this
  mutant on (``+test=tail +mbist=healthy +signoff_mutant=7``) ends in BENCH
  PASS, as it must: the kit's model returns what the March wrote.
* mutant 8, ``dpd_mbist.sv:140``, ``sel_status`` stuck at 1 in the enable of
  the self-test's clock gate. The gate then opens on every register access,
  so the idle controller's sequencer steps and the macros' BIST address,
  data and enables change while A_BIST_EN is low. Read from the RTL (not
  proved), no status, failure record or memory word changes: START loads the
  sequencer and the failure record again, the failure record holds once it is
  valid, and every compare's check flag stays low while the test is idle.
  Every run of the main bench passes with it, as sign-off's notes show.
* mutants 14, 19 and 29, as in release 1.1 (record 006): the matrix's read
  enable high during writes, and two in the fit engine that no input
  reaches at TAPS = 2.

Sign-off's design check keeps the main bench from reaching inside dut, and at
a release mutants counts that bench alone. A memory fault and a clock gate's
enable are both inside dut, so no better test in the main bench can catch
mutants 7 and 8, and 26 of 30 is out of its reach with this draw. The fault
bench, which writes faults into the kit model's array and watches the
gate through probes bound to the kit's cells, catches both (27 of 30 with both
benches, CI's mutants run on the same commit).

``signoff/pending`` holds the row ``tenino_dpd-mbist:mutants:all`` with the
reason above, and the project's own check stands in at a release:
``make mbist-faults`` runs the fault bench on each memory, and
``make mbist-faults-cases`` sees each memory's run fail on the two kept
breaks of a copy of the patched RTL, the compare passing odd ones
(``tests/cases/mbist_faults/odd_zero_blind.patch``) and the gate opened on
every access (``gate_open_on_any_access.patch``). Both ran in this release
run and in CI::

  PASS mbist-faults: 6 memories
  pass tests/cases/mbist_faults/gate_open_on_any_access.patch, memory 0: BENCH FAIL: 1 errors on memory 0
  pass tests/cases/mbist_faults/odd_zero_blind.patch, memory 5: BENCH FAIL: 3 errors on memory 5

(the other ten case lines are alike). Release 1.2 is therefore not signed
off at a release: every other check of tenino_dpd-mbist passes, and release
1.1 gives SIGNOFF PASS.
