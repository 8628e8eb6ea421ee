Release 2.0 baseline
====================

Run: ``make gated-baseline THREADS=8`` at commit f2a0c2a, then
``signoff run signoff/tenino_dpd_baseline.toml --only
slack,electrical,placement,power,clocks``. The baseline is release 1.3's
assembled sources (rtl/ with the self-test and capture-status patches) through
the base flow in release 1.3's die of 3,024.00 x 756.00 um. Release 1.3's own
figures rest on release 1.1's die and on the 6,506 um2 that the self-test
change recovered by downsizing, which a build from RTL does not repeat, so
release 2.0 is judged against this build.

Three things in the base flow had to change before release 1.3's sources
would go through it, and none of them changes release 1.1's result (its DEF,
and those of releases 1.2 and 1.3, rebuilt with the same sha256 sums 7b24eba,
cd5cc03 and d4905ff):

* the die can be given (``DIE_SIZE``) instead of being sized from the planned
  utilization, which for these sources gives 3,039.36 x 759.78 um and would
  move every pin;
* the macro patterns of the floorplan and the bit-slice placement end at the
  macro itself, because the self-test puts compare registers under the same
  instance names (``2 instances match *u_cap_fwd*``);
* scan stitching puts a falling-edge flop at the head of the nearest chain of
  its clock instead of stopping, as release 1.2's change script
  (``flow/mbist/eco.tcl``) did for u_mbist.bist_on.

The floorplan's estimate and the chains::

  outline: cells 546127 um2 (4603 flops, 728 macro inputs), planned 713122 um2, macros 476010 um2
  outline: die 3024.00 x 756.00 um (2286144 um2), core 3003.84 x 733.32 um at 54.0% utilization
  scan: chain 0 on clk_core, 645 flip-flops ... chain 7 on pclk, 82 flip-flops

Detailed routing ended with 0 violations and no antenna fault. Sign-off's
groups, as printed::

  PASS  placement    3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  figures: die_area_um2=2.2861e+06 core_area_um2=2.2028e+06 cell_area_um2=6.9981e+05 power_mw=29.847 period_ns=8.695 setup_slack_ns=0.29355 hold_slack_ns=0.094987

======================================  ============  ==============
figure                                  release 1.3   baseline
======================================  ============  ==============
synthesized cells                       38,895        38,895
routed cell area (um2)                  690,054       699,812
utilization by the project's script     52.9%         53.4% (fails)
setup slack, sign-off (ns)              +0.190        +0.294
hold slack, sign-off (ns)               +0.063        +0.095
power at the workload (mW)              29.84         29.85
clock network (mW)                                    7.30
registers (mW)                                        17.54
logic (mW)                                            3.57
macros (mW)                                           1.43
======================================  ============  ==============

The project's utilization check fails on the baseline::

  FAIL utilization: 53.4% of the core (at most 53%): cells 699812 um2, macros 476010 um2, core 2202776 um2, 47833 routed nets

The base clock stage takes only A_CLK off the tree. The six A_BIST_CLK pins
stay sinks of the tree and A_CLK joins another leaf, so each macro's two clock
pins are on different nets in the baseline. Release 2.0's clock stage changes
this.

Not run on the baseline: the other sign-off groups (bench, gate-level runs,
equivalence, decks and the rest), the project's routed checks other than
utilization, and the hand-off read-back.
