Release run: the four releases and the derivative tenino_dpd_t3
================================================================

Run: a clean clone of 85d5104 with an empty build folder, ``make THREADS=8
SIGNOFF_ARGS=--release signoff`` and then ``make THREADS=8 handoff`` from the
same build. The sign-off part took 1 hour 59 minutes, and the hand-off 24 s
more. CI ran beside it for ten minutes.

.. image:: 037-layout.png

Verdicts
--------

::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-capture_clear: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-gated: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd_t3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 failed only mutants, 25 of 30 by its own bench at a release, its
listed tool: row, so ``make signoff`` ended with an error (status 2) after all
five configurations, as in record 027. No ``FAIL gated-signoff`` or ``FAIL
t3-signoff`` line appeared, so every project check of release 2.0 and of the
derivative passed, with its failing cases.

=========================  =======  ========================
configuration              DEF      as in
=========================  =======  ========================
release 1.1                7b24eba  record 027
release 1.2                cd5cc03  record 027
release 1.3                d4905ff  record 027
release 2.0                94245f9  record 027
release 2.0's baseline     e754fc7  record 027
tenino_dpd_t3              29f394c  record 034
=========================  =======  ========================

The derivative
--------------

::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed, 636 s
  PASS  drc          3 of 3 items passed, 669 s
  PASS  rtl          7 of 7 items passed, 865 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_latency_cycles=9 bench_fit_cycles=1.8295e+05 bench_mbist_cycles=10248 synth_cells=45403
           die_area_um2=2.8168e+06 cell_area_um2=8.57e+05 power_mw=27.618 setup_slack_ns=0.24956 hold_slack_ns=0.05627

==================================  ===============================  ==================
figure                              value                            bar
==================================  ===============================  ==================
die                                 3,356.64 x 839.16 um, 2,816,758  <= 2,817,000 um2
                                    um2
logic cells / from synthesis        44,123 / 45,403                  plan 44,100
setup, slow corner                  +0.250 ns                        >= 0
hold, fast corner                   +0.056 ns                        >= 0
fit and refill                      182,951 cycles                   <= 225,000
latency                             9 cycles                         9
self-test                           10,248 cycles                    <= 10,500
bench, twelve runs                  27.7 s                           40 s
mutants, design's bench alone       26 of 30 (86.7%)                 >= 85%
control mutants                     20 of 20                         >= 70%
static drop, VDD / VSS              0.059% / 0.062%                  <= 3%
power at the workload (estimate)    27.6 mW                          none
utilization, routed check           52.4%                            <= 53%
clk_core insertion, slow corner     1.531 to 1.980 ns                0.50 to 2.10 ns
clock gates                         118, each within its limit
bit slices                          1,904 registers, worst 0.00 um   <= 2.0 um
gate-enable mutants                 267 of 275, 8 listed
hand-off read-back, func            setup +0.15 ns, hold +0.23 ns    >= +0.10 ns
hand-off read-back, shift           setup +3.80 ns, hold +0.23 ns    >= +0.10 ns
==================================  ===============================  ==================

The survivors are 8, 10 and 15 (release 2.0's) and 34 (record 036, proved by
``make t3-survivor-proof`` in this run). The bench's 27.7 s is above the 20.6 s
of record 035 because the sign-off ran its other checks beside it.

``make handoff`` wrote the views of release 1.1 and release 2.0 and the
derivative's 17 views with SHA256SUMS to ``build/t3/layout/handoff``, under the
cell name tenino_dpd_t3. Their latency
reports give clk_core 1.784 ns mean (1.531 to 1.980) at the slow corner and
0.776 ns (0.671 to 0.882) at the fast one.

Not run here: the kit's density rules (no metal fill), as for every release.

After the release run, ``signoff run signoff/tenino_dpd_t3.toml --record`` on
the same DEF in the working build (a release run refuses ``--record``) renewed
the derivative's row in ``runs/signoff.csv``, which had held record 031's
figures: SIGNOFF PASS, 29 checks, with record not applicable.
