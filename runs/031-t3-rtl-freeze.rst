Derivative tenino_dpd_t3: second full pass and RTL freeze
=========================================================

Run: ``make t3-final`` at eight threads at commit 9c5ffeb, whose
``flow/t3/slices.tcl`` fixes the APB slave's five handshake registers at its
pins and narrows the S8 band to the middle third of tap 1's table, and whose
clock stage keeps the root that the tree builder builds (``CTS_ROOT_CELL =
built``). Then ``make t3-signoff SIGNOFF_ARGS=--record``: every project check
of the derivative, and ``signoff run signoff/tenino_dpd_t3.toml --record``,
whole and in both modes. The RTL and netlist are record 028's.

.. image:: 031-layout.png

Sign-off
--------

::

  PASS  drc          3 of 3 items passed, 2351 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_latency_cycles=9 bench_fit_cycles=1.8295e+05 bench_mbist_cycles=10248 synth_cells=45403
           die_area_um2=2.8168e+06 cell_area_um2=8.7413e+05 power_mw=27.911 setup_slack_ns=0.26908 hold_slack_ns=0.065442
  SIGNOFF PASS tenino_dpd_t3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==============  ==============  ===========
figure                        first pass      second pass     target
                              (record 030)
============================  ==============  ==============  ===========
placed setup slack            +0.130 ns       +0.079 ns
setup slack, routed           +0.259 ns       +0.269 ns       >= 0
hold slack, routed            +0.060 ns       +0.065 ns       >= 0
cell area (um2)               869,780         874,133
utilization, routed check     52.8%           53.0%           <= 53%
power at the workload         27.58 mW        27.91 mW        none
global route, total overflow  19              7
clk_core insertion            1.506 to        1.660 to        0.50 to
                              2.006 ns        2.157 ns        2.10 ns
clock gate check              u_cg_apb        u_cg_mbist      beside bank
                              374.6 um        386.9 um
fit and refill                182,951 cycles  182,951 cycles  <= 225,000
latency                       9 cycles        9 cycles        9
============================  ==============  ==============  ===========

The rtl check again leaves 716 of 18,897 compare points, all in the product
stages, to 20,000 random cycles. Power is an estimate on the workload's
activity. No limit binds it, and the plan's estimate was about 27 mW.

Project checks
--------------

Passed: bit slices (1,903 registers), utilization (53.0%, at the bar), the
floorplan and scan settings, port clocks, both reset trees in both modes (6
cells in series on the core's tree), the spares, scan shift through all eight
chains with its three bad cases, the macro clocks (1,113 leaves), the hand-off
views under the cell name tenino_dpd_t3 with their read-back (func setup
+0.18 ns, hold +0.15 ns), the placed netlist against the RTL and the final
netlist against the placed one (EQUIVALENT), the gating proof (325 registers,
114 gated banks) with its three cases, the four-state reset check on the RTL
with its case and on both netlists, release 2.0's RTL under the derivative's
bench (12 runs), the fault bench on seven memories on the RTL and both
netlists with its two cases, and the gate-enable mutants (267 of 275 caught,
the 8 others release 2.0's listed equivalents) with their cases.

Three failed:

::

  FAIL insertion: registers of clk_core span 1.660 to 2.157 ns, outside 0.50 to 2.10; macro_pins of clk_core span 1.685 to 2.158 ns, outside 0.50 to 2.10
  FAIL clock_gates: u_cg_mbist.u_cell lies 386.9 um from its bank's centroid, over 144.1
  FAIL equiv-netlists: with _44453_ sg13g2_nor2_1 the checker gave exit 2, not a difference

The APB registers now sit at their pins, and u_cg_apb passes at 51 um from
them. The latest arrivals are on u_cg_fit's gated branch (u_pmat's clock pins
and ``u_fit.pmat_rb_word``), 57 ps past the 2.10 ns that the specification
derived from distance alone, which leaves out the depth of the gated branches.
The first pass met the window with the same clock stage on another placement. A
stronger root (sg13g2_buf_16 in place of the sg13g2_buf_8 built) moved the
arrivals by 14 ps only (1.646 to 2.146 ns in a trial), so the root is not the
lever. u_cg_mbist clocks 46 self-test registers, one of which, ``bist_on``,
drives the seven macros' A_BIST_EN on the falling edge and was placed at
x = 634 um, 1.5 mm west of the rest. Both are left to closure, with the fit
branch's depth and the placement of ``bist_on`` as the first things to read.

A trial after this pass, in a scratch folder and not committed, fixed
``bist_on`` beside the rest of its bank, at the edge between taps 1 and 2, and
ran the same flow. Insertion then passed (within 0.50 to 2.10 ns) and routed
setup read +0.150 ns at the routed repair, but the gate check failed on two
other gates (u_cg_apb at 106.3 um, u_regs.u_cg_access at 539.6 um). In three
passes three different gates ended off their banks, so the cause is that the
tree builder moves gates that the clock stage had placed beside their banks.
Closure starts there, not at single registers.

The equivalence case's nand2 lay in the fit engine's coefficient logic. The
checker named it as the suspect but gave no verdict (exit 2) within 750 s, and
again within 2,000 s, because with the change the register behind it has no
partner by name. The case now swaps a nand2 in front of the drive buffer's
address pins, which the checker refuses at the macro pins
(``pass equiv-netlists: ... with _40036_ sg13g2_nor2_1 refused as different``,
run alone after the pass). A difference between registers can thus end
undecided, which still fails the check.

Bench patch
-----------

``t3/tb.patch`` changes these lines of release 2.0's locked bench (line numbers
of the patched files). Every new value equals the old one at two taps.

=========================  ========================  ===============================================
file                       lines                     change
=========================  ========================  ===============================================
dpd_tb_pkg.sv              51 to 53                  ``CASE_DIR`` (tests/cases/ or tests/cases/t3/)
                                                     and ``FIT_BOUND`` (100,000 or 225,000) by TAPS
dpd_tb_pkg.sv              66                        ``MB_FAIL`` 0x3F00, 0x7F00 at three taps
tenino_dpd_tb.sv           3 to 5, 47                ``DPD_TOP``, default tenino_dpd, names the dut
tenino_dpd_tb.sv           1104, 1141, 1162, 1854,   case folders from ``CASE_DIR``
                           2744, 3066
tenino_dpd_tb.sv           1128                      the fit bound from ``FIT_BOUND``
tenino_dpd_tb.sv           1096, 1428, 1664, 1929,   fit time-outs at ``2 * FIT_BOUND`` (200,000 at
                           2490, 3089, 3119          two taps), so that a legal fit is not taken as
                                                     hung
tenino_dpd_mbist_tb.sv     3 to 5, 256               ``DPD_TOP`` names the dut
tenino_dpd_mbist_tb.sv     11, 51                    seven memories at three taps, tap 2's table as
                                                     index 6
tenino_dpd_mbist_tb.sv     218, 219, 221             depth, width and twin of memory 6 (256, 64,
                                                     tap 1's table)
tenino_dpd_mbist_tb.sv     223, 790                  the fault cases from ``CASE_DIR``, the memory
                                                     range in the message
=========================  ========================  ===============================================

Timed before the patch was finished, the twelve runs took 38.0 to 39.0 s of
simulation at three taps against 18.6 s at two, with fit_extremes and
commands (three fits each) and the workload (two) the longest. The same run
varied by up to 30% with the machine's load, so the bench stands close to
sign-off's 40 s, which its check passed in records 030 to 032.

RTL freeze
----------

The derivative's RTL is frozen as ``t3/rtl.patch`` on release 2.0's sources
(commit 9c5ffeb). The core-size rule on its netlist gives the die below, which
is to be locked as the derivative's goal on die_area_um2:

==============  ===============================
die             3,356.64 x 839.16 um
area            2,816,758 um2
core            3,336.48 x 816.48 um
planned         865,800 um2 of cells, 569,190 um2 of macros, 52.7%
==============  ===============================
