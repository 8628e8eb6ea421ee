Release 2.0's bench: six follow-on tests
========================================

Run: commit c810785 with the simulator runs of ``make gated-bench``, ``make
gated-bench-release-1.3``, ``make gated-enable-mutants`` and ``make
gated-enable-mutants-cases``, and ``signoff run signoff/tenino_dpd_gated.toml
--only design,bench``. The mutants check at a release was run as described
below.

The change
----------

At a release, sign-off counts mutants with the design's own bench alone, and
release 2.0's draw left survivor 16 (u_cg_fwd_word's test enable inverted),
which only the project's extra bench caught (record 024). The six tests of that
bench now sit in the design's bench, as ``gated/tb.patch`` on release 1.3's
patched bench. The patch only adds lines: every existing test, check, plusarg
and time-out is as before, and the main sequence gains one line that waits for
the follow-on test before the bench finishes.

The six tests could not become runs of their own, because sign-off's design
check allows a bench twelve runs and the bench had twelve::

  pass bench/runs: 12 runs (at most 12)

Each is therefore a follow-on test, named by ``+then=NAME`` added to one
existing plusarg set, which runs after that set's own tests from both resets
asserted together. Without ``+then`` a run is the same as in release 1.3. The
workload's run takes none, so that its activity and the power figure stay as
they were. The tests were written from doc/plan.rst and doc/interface.rst
and from the intent of the extra bench's tests, without reading
``gated/rtl.patch``.

==================================================  ================
plusarg set                                         follow-on test
==================================================  ================
``+test=tail +mbist=healthy``                       mbist_record
``+test=apb +mbist=memory_reads``                   prdata_hold
``+test=commands +mbist=refusals``                  fit_settings
``+test=core_reset +mbist=core_reset``              core_reset_read
``+test=apb_reset +mbist=apb_reset``                request_reset
``+test=fit_extremes +seed=4``                      fit_readback
==================================================  ================

The extra bench ``gated/tb/tenino_dpd_gated_tb.sv`` was removed, and its entry
in ``signoff/tenino_dpd_gated.toml`` with it. The self-test's fault bench stays
there.

Results
-------

Release 2.0's RTL, sign-off's bench under Verilator::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 53 s
  figures: ... bench_fit_cycles=90433 bench_mbist_cycles=10248 ... rtl_simulation_s=22.388

The twelve runs took 22.4 s of simulation together, against 18.4 s before the
patch in the same session, inside the 40 s that sign-off allows. The bench's
figures (fit 90,433 cycles, self-test 10,248, latency 9) are unchanged. ``make
gated-bench`` passed all twelve sets in the project's simulator.

Release 1.3's assembled RTL, the same bench (``make gated-bench-release-1.3``)::

  PASS gated-bench: 12 plusarg sets

The six follow-on tests gave the same figures on both releases::

  8 of 12 LAMBDA reads cut off by rst_core_n
  30 of 40 writes of LAMBDA met by presetn took effect
  1748 writes of LAMBDA and GNORM during the fit
  4212 buffer and matrix reads during the fit
  test_mode in M2 of the checkerboard: MBIST_FAILURE 0001052d, operation 2138, first missed operation 2138
  test_mode in M3 of the checkerboard, a record standing at START: MBIST_FAILURE 00010722, operation 3002, first missed operation 3002

No check failed on release 1.3, so no difference in function at the ports was
found.

Mutants at a release
--------------------

``signoff run signoff/tenino_dpd_gated.toml --only mutants --release`` is
refused by the command::

  SIGNOFF ERROR: a release runs every check: drop --only

The count at a release was therefore taken with a copy of the configuration,
outside the repository, that lacks only the fault bench's ``[[extra_bench]]``
entry, so that the design's bench alone counts, as a release counts it. The
draw is the configuration's own::

  PASS  mutants      2 of 2 items passed, 238 s
  all: 86.667 % (at least 85), 26 of 30 caught (6 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

=========  =========================================================  ==========  =========
survivor   mutant                                                     record 024  now
=========  =========================================================  ==========  =========
8          '~|odd_bits' stuck at 0, u_fit.u_pmat.u_compare.odd_good   survives    survives
10         u_mbist.sel_status stuck at 1, u_mbist.clk_enable          survives    survives
15         '~write' stuck at 1, u_fit.u_pmat.rdata                    survives    survives
16         u_cg_fwd_word's test enable inverted                       survives    caught
31         u_fit.delay_line[83] stuck at 1                            survives    survives
=========  =========================================================  ==========  =========

Mutant 16 is caught by the run ``test=fit_extremes,seed=4,then=fit_readback``,
whose fit differs from the model's when the forwarded-word bank loads in every
cycle (sign-off's log of the mutant)::

  BENCH ERROR at 2497984.968 ns, clk_core cycle 287257: fit1 with buffer and matrix reads during it COEF_I 0: read of 0100 returns 000d4309, expected 000f63ff
  BENCH FAIL: 1072 errors in test fit_extremes

The four survivors left are release 1.1's and 1.2's. Mutants 8 and 10 change
nothing that the ports show on the kit's fault-free memory models (record
014), and 15 and 31 are unreachable at TAPS = 2 (record 006), so none of them
has a port-visible test to add. The row tenino_dpd-gated:mutants:all was
removed from ``signoff/pending``. The full release run is record 027.

Gate-enable mutants
-------------------

``make gated-enable-mutants`` now runs the design's bench alone::

  211 mutants in 165 s (1275 s of simulation); the bench misses 8: ...
  PASS gated-enable-mutants: 203 of 211 caught by the design's bench; the 8 others survive as listed equivalents: ...

The 11 mutants that only the extra bench caught before are caught by the
follow-on tests (the list in ``gated/mutants/ci.txt``). The eight survivors are
the stuck-open mutants of ``gated/mutants/equivalent.tsv``, reasoned and not
proved, as before. ``make gated-enable-mutants-cases`` passed its three
rewritten gates and its refused equivalent.

Weaknesses
----------

* The read-data monitor of prdata_hold watches only during follow-on tests,
  where the extra bench watched whole runs.
* fit_settings and fit_readback compare one fit from the reset coefficients
  with the model's first workload fit, instead of two fits from random start
  coefficients.
* mbist_record expects the record within one operation of the first missed
  read, so a change of the controller's timing by a cycle fails it, as the
  specification's timing requires.
* An unknown ``+then`` name fails the run only after the follow-on reset.
