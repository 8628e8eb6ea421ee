Derivative tenino_dpd_t3: clock gates held at their banks, and the insertion
============================================================================

Run: ``make t3-final THREADS=8`` at ba29e46, then ``make t3-layout-checks``
and ``make t3-routed-checks``. The RTL and netlist are record 028's. Trials ran
from record 031's placement in scratch folders, each through routing.

Cause
-----

In three passes three different gates ended off their banks (u_cg_apb,
u_cg_mbist, u_regs.u_cg_access). Printing the gates' places after each step of
the clock stage on record 031's placement showed where they move::

  after the gates are placed and legalized   u_cg_mbist at 2152.3, 294.8 um
  after clock_tree_synthesis                 u_cg_mbist at 1792.8, 268.4 um
  after every later step                     unchanged

The tree builder moves gates towards its tree. Its option to copy clock gates
(``-clone_clock_gates``) was tried on the same placement and copied none.

Fixes
-----

* The clock stage holds every gate FIRM while the tree is built and sets it
  PLACED after (``CTS_HOLD_GATES``, set for the derivative only, so that
  release 2.0's stage is unchanged).
* ``u_mbist.bist_on`` is fixed between the tables of taps 1 and 2, beside the
  rest of its bank. It drives A_BIST_EN of all seven macros on the falling edge,
  and placement drew it 1.5 mm west to their centre. Its gate u_cg_mbist then
  needed a branch of six levels to reach it, and the tree builder balanced the
  whole tree to that branch.

Arrivals
--------

Insertion of clk_core at the slow corner on extracted wires, by the project's
insertion check (earliest early and latest late over both edges), and the
deepest gated branches (the gate's clock pin and its latest register, late):

=======================  ==========================  ===================  ==========================
                         record 031                  gates held           gates held and
                                                     (trial)              bist_on fixed
=======================  ==========================  ===================  ==========================
clk_core registers       1.660 to 2.157              1.711 to 2.332       1.531 to 1.980
clk_core macro pins      1.685 to 2.158              1.759 to 2.208       1.590 to 1.972
latest sink              ``u_fit.pmat_rb_word[32]``  ``u_mbist.bist_on``  ``u_fit.fifo_word[1][51]``
u_cg_fit, gate / latest  0.993 / 2.158               0.949 / 2.175        0.783 / 1.972
u_cg_capture             0.953 / 2.137               0.788 / 2.223        0.803 / 1.968
u_cg_mbist               1.200 / 2.009               1.004 / 2.185        1.161 / 1.926
insertion check          FAIL                        FAIL                 PASS
clock gate check         FAIL u_cg_mbist             PASS                 PASS
                         386.9 um
=======================  ==========================  ===================  ==========================

Holding the gates alone cured the gate check and made insertion worse, since
bist_on's branch was then the deepest of the tree. With both fixes the latest
arrival is 1.980 ns, 0.12 ns inside the specification's 2.10 ns, so the
structure of u_cg_fit's branch needed no change. A trial that held only the
gates of banks spread over at most 200 um, and left u_cg_capture and u_cg_fit
to the tree builder, reached 1.456 to 1.920 ns and also passed both checks.
It was not taken, because its threshold has no rule behind it.

Layout
------

==============================  ============  ============
figure                          record 031    this run
==============================  ============  ============
final DEF                       50a7249       29f394c
worst setup, routed repair      +0.176 ns     +0.146 ns
worst hold, routed repair       +0.043 ns     +0.040 ns
utilization, routed check       53.0%         52.4%
bit slices                      1,903         1,904 (bist_on)
router DRC                      0             0
==============================  ============  ============

Every project check of the clock stage and the routed layout passed::

  PASS macro_clocks: 1055 leaves of at most 8 sinks, and each of 7 macros has both clock pins on one leaf with room
  PASS insertion: every register and macro clock pin of clk_core within 0.50 to 2.10 ns at the slow corner
  PASS clock_gates: 118 gates, each within its limit of its bank's centroid and with at least 0.10 ns on its enable
  PASS bitslice: 1904 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.4% of the core (at most 53%): cells 857005 um2, macros 569190 um2, core 2724169 um2, 57135 routed nets
  PASS port_clocks: port registers of every interface within the window of their clock's mean
  PASS scan-shift: chains of 809, 809, 809, 809, 809, 809, 809 and 82 flops shift in their listed order

The same layout came out of the trial at four threads and of this run at
eight, byte for byte. The whole sign-off of this layout at a release is record 037.
