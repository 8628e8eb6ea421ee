Release 2.0 release run
=======================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit edbdb1b with an empty build folder, from 18:59:57 to 20:39:15 (1 hour
39 minutes), beside a CI run. It built release 1.1, release 1.2's change on
it, release 1.3's change on that, and release 2.0 from RTL with its baseline.
CI (``.ci/run``, empty HOME, ``THREADS=4``) passed in a clean clone of
edbdb1b in 15 minutes 5 seconds, and with release 2.0's proof added (commit
835e7dc) in 17 minutes 1 second.

Every DEF is byte for byte the one built before: release 1.1 7b24eba, release
1.2 cd5cc03 and release 1.3 d4905ff (as at the start of this work, from
record 018's sources), release 2.0 94245f9 (record 023) and its baseline
e754fc7 (record 019).

Verdicts, as printed::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-capture_clear: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-gated (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 2.0's mutants check at a release counts the design's own bench alone::

  fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
  survivor 8 (all): dpd_mbist_compare.sv:27: '~|odd_bits' stuck at 0 in '~|odd_bits', in the logic of u_fit.u_pmat.u_compare.odd_good
  survivor 10 (all): dpd_mbist.sv:145: u_mbist.sel_status stuck at 1 in 'sel_control || sel_status', in the logic of u_mbist.clk_enable
  survivor 15 (all): dpd_sram_64x64.sv:28: '~write' stuck at 1, in the logic of u_fit.u_pmat.rdata
  survivor 16 (all): dpd_clock_gate.sv:8: u_fit.g_a[0].u_cg_a.test_enable inverted at pin SCE of u_fit.u_cg_fwd_word.u_cell
  survivor 31 (all): dpd_fit_engine.sv:470: u_fit.delay_line[83] stuck at 1

Four survivors are release 1.1's and 1.2's (records 006 and 014). The fifth,
16, opens u_cg_fwd_word in every cycle; the project's extra bench catches that
(its fit_readback run, as for the stuck-open mutant of the same gate), but an
extra bench does not count at a release, and the design's bench is locked.
Without --release the same configuration passed mutants with the extra
benches (record 023). The check stands open in ``signoff/pending`` as a
``tool:`` row beside release 1.2's, with ``make gated-enable-mutants`` and the
fault bench in its place. So release 2.0 is not signed off at a release, and
release 1.3 stays the hand-off, as the equivalence row of record 023 requires
too.

Every other check of release 2.0 passed, the frozen table and the record of
record 023 among them (19 figures within 2%). The project's own checks of
release 2.0 in the same run passed with their failing cases (bit slice,
utilization 52.2%, port clocks, reset trees, spares, scan shift, macro clocks,
insertion 1.10 to 1.48 ns, gates, proof, four-state reset on the RTL and both
netlists, fault bench on the RTL and both netlists, gate-enable mutants, extra
bench), the read-back gave +0.17 ns of setup and +0.19 ns of hold, and one
failed as expected::

  FAIL gated-signoff: gated-equiv-final

``make signoff`` therefore ends with an error after running all four
configurations. Not run: the kit's density rules, as in releases 1.1 to 1.3.
