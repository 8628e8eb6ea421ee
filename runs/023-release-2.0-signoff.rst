Release 2.0 layout and whole sign-off
=====================================

Run: ``make gated-final THREADS=8`` at the clock stage of record 022, after the
reset-tree change below, then the project's own checks one target at a time
and ``signoff run signoff/tenino_dpd_gated.toml --record`` (31 minutes, DRC
the longest at 1,863 s). The layout's flow and sources are those of commit
4c05a65, and the sign-off's configuration that of commit a767ca7, both in
e5c6ea3. The release run from a clean checkout is record 024.

Reset tree
----------

The first routed checks of this layout failed the reset-tree bound::

  FAIL reset_tree: u_rst_core.stage2: 12 buffers below the mux are not the tree's; 13 cells in series, at most 6; 4561 of 4568 sinks are not at the full depth

The reset pins were all on the tree at six cells. The check had walked on
through an inverter that the tree feeds: the new enables take !core_rst_n, so
synthesis hangs an inverter and the repair's buffers under a leaf of the reset
tree, and those drive gate enables, not reset pins. The check now takes an
inverter as a logic load of the tree and fails any reset pin behind one; a new
bad case (``reset_inverted.def``) is refused with ``1 reset pins stand behind an
inverter off the tree``. The reset tree also moves reset pins from behind
inverter pairs back onto its root, which the first gated netlist needed
(record 021); releases 1.1 to 1.3 rebuild with the same DEFs.

Sign-off
--------

::

  SIGNOFF PASS tenino_dpd-gated: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: bench_latency_cycles=9 bench_fit_cycles=90433 bench_mbist_cycles=10248 synth_cells=34420 die_area_um2=2.2861e+06 core_area_um2=2.2028e+06 cell_area_um2=6.7424e+05 wire_length_um=3.1476e+06 power_mw=22.19 period_ns=8.695 setup_slack_ns=0.33066 hold_slack_ns=0.061968 ...

===========================  ============  ============  ============  ===========
figure                       release 1.3   baseline      release 2.0   goal
===========================  ============  ============  ============  ===========
synthesized cells            38,895        38,895        34,420
cell area (um2)              690,054       699,812       674,238       683,100
utilization (own check)      52.9%         53.4%         52.2%         53%
power at the workload (mW)   29.84         29.85         22.19         25.36
clock network (mW)                         7.30          5.22
registers (mW)                             17.54         12.30
logic (mW)                                 3.57          3.24
macros (mW)                                1.43          1.43
setup, sign-off (ns)         +0.190        +0.294        +0.331
hold, sign-off (ns)          +0.063        +0.095        +0.062
setup at the read-back (ns)  +0.10                       +0.17         +0.10
clk_core insertion (ns)      1.06-1.49     1.07-1.39     1.10-1.48     1.06-1.49
wire length (m)              3.40                        3.15
===========================  ============  ============  ============  ===========

Against the baseline, gating recovers 25,574 um2 (3.7% of the cell area) and
7.66 mW (25.7%), and against release 1.3 15,816 um2 and 7.65 mW. The area
recovered is under the measurement's estimate of 33,366 um2, since the tree
and the repairs put back part of what synthesis removed (37,600 um2 less at
synthesis); the power matches its estimate of 7.48 mW.

The project's own checks on the same layout::

  PASS bitslice: 1382 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.2% of the core (at most 53%): cells 674238 um2, macros 476010 um2, core 2202776 um2, 44724 routed nets
  PASS port_clocks: port registers of every interface within the window of their clock's mean
  PASS reset_tree: u_rst_core.stage2: 4515 sinks through 648 buffers, 6 cells in series
  PASS reset_tree: u_rst_apb.stage2: 43 sinks through 7 buffers, 3 cells in series
  PASS spares: 456 spare cells in 5 regions as planned, every input tied, every output open, all fixed
  PASS scan-shift: chains of 645, 645, 645, 645, 645, 645, 646 and 82 flops shift in their listed order
  PASS macro_clocks: 872 leaves of at most 8 sinks, and each of 6 macros has both clock pins on one leaf with room
  PASS insertion: every register and macro clock pin of clk_core within 1.06 to 1.49 ns at the slow corner
  PASS clock_gates: 92 gates, each within its limit of its bank's centroid and with at least 0.10 ns on its enable
  PASS gated-proof: 299 registers, 88 gated banks proved
  PASS reset-x-mbist (RTL), PASS reset-x (synthesized and final netlists)
  PASS gated-faults: 6 memories; PASS gated-faults-netlist synth and final: 6 memories
  PASS gated-enable-mutants: 203 of 203 caught (11 by the extra bench); 8 more survive as listed equivalents
  PASS gated-extra-bench: 6 plusarg sets

Every bad case of these checks failed as it must (scan shift, reset trees,
macro clocks with the baseline's split pins, insertion, gate placement and
enable, the proof's missing term, the four-state reset, the fault bench and
the mutant campaign's). The hand-off read-back gave +0.17 ns of setup and
+0.19 ns of hold in mode func on the kit's Liberty.

What is not closed
------------------

The equivalence checker did not decide the final netlist against the gated
RTL. With release 1.1's job it ended INCONCLUSIVE (``no relation between the
registers was found; name the reset``); with both resets named and held four
cycles it used up its budget (790 s); with ``race: hold`` and the gates taken
as enables, 1,012 s; with the first job and a budget of 3,000 s, 2,166 s;
registers paired by name refused the spare and scan
flops. The same job with both resets named proves the placed netlist
against the RTL (``make gated-equiv``, EQUIVALENT, in CI). Sign-off's own
``equiv`` (final against synthesized netlist) and ``rtl`` (final netlist
against the RTL, by proof and random cycles) passed. The row stands in
signoff/pending and keeps release 1.3 as the hand-off.

Of the 211 gate-enable mutants the locked bench lets 19 pass. The extra bench
catches 11 of them, and 8 stuck-open mutants change no port (listed in
``gated/mutants/equivalent.tsv``, by reasoning, not by proof; the proof names
each of their banks). The picture is runs/023-layout.png.
