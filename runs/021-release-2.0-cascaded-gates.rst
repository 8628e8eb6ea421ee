Release 2.0, first layout: gates behind the unit gates
======================================================

Run: ``make gated-final THREADS=8`` on the first form of the gated RTL (88 new
gates, the fit engine's, the capture unit's and the self-test's gates behind
their unit's gated clock), with release 2.0's clock stage, then ``signoff run
signoff/tenino_dpd_gated.toml --only slack,electrical,placement,power,clocks``
and ``make gated-layout-checks``. That RTL was not committed; the RTL that
replaced it is described in record 022.

A first try of this run stopped in the clock stage::

  Error: cts.tcl, 283 cts: enable of u_regs.u_cg_access.u_cell has 0.005 ns, under the hand-off margin of 0.10 ns
  The worst path runs from u_rst_core.stage2$_DFF_PN0_/CLK to u_drive.s0_q\[0\]$_DFF_PP0_/RESET_B, with slack -2.020.

About 85 new enables read the core reset, so synthesis fed the reset pins
through an inverter pair (the bypass mux, an sg13g2_inv_1 and an sg13g2_inv_2
driving 4,490 pins), and the reset tree found only 8 sinks on its root::

  reset tree reset_core from u_rst_core.stage2: 8 sinks, 0 old buffers removed

The reset tree now moves reset pins from behind inverter pairs back onto its
root (``flow/lib/reset_tree.tcl``). Releases 1.1 to 1.3 rebuild with the same
DEFs. The run after that change::

  reset tree reset_core from u_rst_core.stage2: 4519 sinks, 878 old buffers removed
  PASS utilization: 51.7% of the core (at most 53%): cells 662786 um2, macros 476010 um2, core 2202776 um2, 43149 routed nets
  PASS macro_clocks: 891 leaves of at most 8 sinks, and each of 6 macros has both clock pins on one leaf with room
  FAIL insertion: registers of clk_core span 1.647 to 2.157 ns, outside 1.06 to 1.49; macro_pins of clk_core span 1.713 to 2.066 ns, outside 1.06 to 1.49
  figures: ... cell_area_um2=6.6279e+05 power_mw=22.44 period_ns=8.695 setup_slack_ns=0.34568 hold_slack_ns=0.072121

=======================  ===========  ==========  ===============
figure                   release 1.3  baseline    this layout
=======================  ===========  ==========  ===============
synthesized cells        38,895       38,895      34,332
cell area (um2)          690,054      699,812     662,786
utilization              52.9%        53.4%       51.7%
power (mW)               29.84        29.85       22.44
clock network (mW)                    7.30        5.57
registers (mW)                        17.54       12.34
logic (mW)                            3.57        3.10
setup (ns)               +0.190       +0.294      +0.346
hold (ns)                +0.063       +0.095      +0.072
clk_core insertion (ns)  1.06-1.49    1.07-1.39   1.65-2.16
=======================  ===========  ==========  ===============

Area and power meet their goals (683,100 um2 and 25.36 mW) with room, but the
whole tree arrives 0.6 ns late. The spread of each unit is narrow (every
unit's latest register lies between 2.06 and 2.16 ns), so the tree builder
balanced every sink to its deepest branch: clk_core, the trunk, u_cg_fit, the
fit clock's own tree, a bank's gate and its leaf buffers. The tree had 12
levels, against 9 in the baseline::

  [INFO CTS-0017]     Max level of the clock tree: 12.
  [INFO CTS-0102]  Path depth 11 - 12

Two changes follow for the next layout. The gates of the fit engine, the
capture unit and the self-test take clk_core and fold their unit gate's enable
into their own, so no gate stands behind another (record 022). And the clock
stage moves each gate to the middle of the registers that it clocks before the
tree is built: the gate check failed 65 gates here, placed up to several
hundred microns from their banks, between their enable logic and their bank.

Not run on this layout: the other sign-off groups, the routed checks other
than utilization and the three clock checks, and the hand-off read-back. The
picture is runs/021-layout.png.
