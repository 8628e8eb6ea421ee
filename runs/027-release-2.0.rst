Release 2.0 release run
=======================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit b07533d with an empty build folder, from 22:32:08 to 00:01:05 (1 hour
29 minutes). It built release 1.1, release 1.2's change on it, release 1.3's
change on that, and release 2.0 from RTL with its baseline, and ran the four
sign-off configurations with the project's own checks. A CI run of the same
commit ran beside it for its first 21 minutes.

Every DEF is byte for byte as in record 024: release 1.1 7b24eba, release 1.2
cd5cc03, release 1.3 d4905ff, release 2.0 94245f9 (record 023) and its
baseline e754fc7 (record 019).

Verdicts, as printed::

  SIGNOFF PASS tenino_dpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL tenino_dpd-mbist (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-capture_clear: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tenino_dpd-gated: 31 passed; not applicable: rebuilt, levels, faults

Release 2.0 is signed off at a release, and is the hand-off from this run on.
Its figures are those of record 023::

  figures: ... cell_area_um2=6.7424e+05 wire_length_um=3.1476e+06 power_mw=22.19 period_ns=8.695 setup_slack_ns=0.33066 hold_slack_ns=0.061968 ...
  mutants all: 86.667 % (at least 85), 26 of 30 caught (6 others proved equivalent)
  mutants control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
  rtl registers: 4068 of 4600 registers' next states proved equal to the RTL
  rtl random: 0 differences from the RTL in 64 random runs of 20000 cycles
  goals cell_area_um2: 6.7424e+05 (at most 6.831e+05)
  goals power_mw: 22.19 (at most 25.36)
  frozen ports, pins, pin_order, outline: 0 changes
  record: 19 of 19 items passed

At a release, mutants counted the design's own bench alone and caught 26 of 30,
with the four survivors of record 025. Release 1.2's mutants row was tried
again in the same run and stays open: tenino_dpd-mbist caught 25 of 30. ``make
signoff`` therefore ends with ``make: *** [Makefile:135: signoff] Error 1``
after all four configurations, and make's own exit status is 2.

The project's checks of release 2.0 in the same run passed, each with its
failing cases (``gated-signoff``, no ``FAIL gated-signoff`` line)::

  PASS bitslice: 1382 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.2% of the core (at most 53%): cells 674238 um2, macros 476010 um2, core 2202776 um2, 44724 routed nets
  PASS reset_tree: u_rst_core.stage2: 4515 sinks through 648 buffers, 6 cells in series
  PASS spares: 456 spare cells in 5 regions as planned, every input tied, every output open, all fixed
  PASS scan-shift: chains of 645, 645, 645, 645, 645, 645, 646 and 82 flops shift in their listed order
  PASS macro_clocks: 872 leaves of at most 8 sinks, and each of 6 macros has both clock pins on one leaf with room
  PASS insertion: every register and macro clock pin of clk_core within 1.06 to 1.49 ns at the slow corner
  PASS clock_gates: 92 gates, each within its limit of its bank's centroid and with at least 0.10 ns on its enable
  PASS equiv-netlists: build/gated/layout/5_final.def equivalent to build/gated/layout/2_place.def
  pass equiv-netlists: build/gated/layout/5_final.def with _30124_ sg13g2_nor2_1 refused as different
  PASS gated-proof: 299 registers, 88 gated banks proved
  PASS gated-faults: 6 memories
  PASS gated-faults-netlist synth: 6 memories
  PASS gated-faults-netlist final: 6 memories
  PASS gated-enable-mutants: 203 of 211 caught by the design's bench; the 8 others survive as listed equivalents: ...

The failing cases printed their expected failures on the baseline's layout and
on the broken copies (for example ``FAIL macro_clocks: u_capture.u_cap_drv.u_macro
has A_CLK on clknet_leaf_303_clk_core and A_BIST_CLK on
clknet_leaf_302_clk_core``). The equivalence checker's own logs of the chain,
in the build folder, end with ``Verdict: EQUIVALENT (exit 0)`` for the placed
netlist against the RTL and for the final netlist against the placed one, and
with ``Verdict: NOT-EQUIVALENT (exit 1)`` for the swapped cell.

Hand-off
--------

``make gated-handoff`` wrote release 2.0's views to
``build/gated/layout/handoff/``: the GDS, the LEF, both netlists and the CDL,
the SPEF of each corner, the timing models of both modes at both corners, the
constraints of both modes and the latency reports. Read back on the kit's
Liberty::

  tenino_dpd_func.sdc:  worst slack max 0.17, worst slack min 0.19
  tenino_dpd_shift.sdc: worst slack max 4.37, worst slack min 0.19

The LEF's 242 pins have the same directions and port shapes as release 1.3's
LEF from the same run, the two supply pins' straps (42 and 41 shapes)
included, and the same size (3,024 by 756 um). Only the antenna figures of the
signal pins differ, since the wiring inside the block is new.

Not run
-------

The kit's density rules, as in releases 1.1 to 1.3 (no metal fill). The direct
proof of the final netlist against the RTL, which the chain replaces (record
026).
