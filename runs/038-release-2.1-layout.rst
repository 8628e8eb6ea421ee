Release 2.1: abandoned reads, the self-test's hold margin and the read-back bars
================================================================================

Run: ``make THREADS=8 bridge-final bridge-t3-final``, the own checks of both
tops (``make bridge-signoff``, and ``bridge-t3-TARGET`` for each of the
derivative's), then ``signoff run signoff/tenino_dpd_bridge.toml --record``
and ``signoff/tenino_dpd_t3_bridge.toml --record`` on the layouts of
33412a4's sources and flow. Release 2.0 and tenino_dpd_t3 were rebuilt in the
same build folder for comparison. Clock-stage trials ran from release 2.1's
placement in scratch folders, each through the final stage.

.. image:: 038-layout.png

Cause and change
----------------

In dpd_core_regs the bridge sequencer marks a request ``abandon`` when it falls
before its answer, and withholds the answer. State RB_REQ was left only on the
memory's acknowledge or at the time-out, so a table read that presetn
abandoned while the drive path kept the table busy held the core side for up
to 1024 clk_core cycles, and the next request waited in its synchronizer.
``bridge/rtl.patch`` ends such a read at once (``rb_timeout`` also on
``abandon``). No other state waits on anything but its own request.

The follow-on test abandoned_read (``bridge/tb.patch``, in the conflicts run)
refills the tables, drives a sample in every clk_core cycle, and runs eight
reads of table 0 that presetn meets 20 pclk cycles in, each followed by a
LAMBDA write at the third edge, and six reads that the master keeps through
presetn:

==================================  ===================  ===================
                                    release 2.0's RTL    release 2.1's RTL
==================================  ===================  ===================
LAMBDA write, pclk cycles           424 to 427           8
kept read, clk_core cycles after    2,003 to 2,005       1,044 to 1,046
presetn rises
bench, TAPS = 2 and TAPS = 3        BENCH FAIL, 14       BENCH PASS
==================================  ===================  ===================

The bounds are 8 pclk cycles and RB_TIMEOUT + 40 = 1,064 clk_core cycles. The
test adds about 10,000 clk_core cycles to the twelve runs. Its weaknesses:
presetn meets the read at one point of its life (20 cycles in), only table 0 is
read, the bounds hold for the nominal clocks only, and the write after the
reset is set up with penable already high, as the reset sweep's accesses are.

Clock tree
----------

The first layout of release 2.1 stopped in the clock stage: the tree builder
had chosen a root of sg13g2_buf_4, where release 2.0's stage expects
sg13g2_buf_16 and makes it sg13g2_buf_8. Trials from the same placement, by
the project's insertion check against release 1.3's 1.06 to 1.49 ns:

==============================  ===============  ===============  ===========
tree                            registers (ns)   macro pins (ns)  eco setup
==============================  ===============  ===============  ===========
builder's, root buf_4 kept      1.271 to 1.764   1.322 to 1.749   +0.191
builder's, root to buf_8        1.232 to 1.647   1.297 to 1.635   +0.118
builder's, root to buf_16       1.195 to 1.619   1.270 to 1.593   +0.143
as above, skew bound 200 ps     1.218 to 1.648   1.243 to 1.580   +0.133
buffers alone, root buf_16      0.988 to 1.359   1.056 to 1.361   +0.173
buffers alone, root to buf_8    1.061 to 1.479   1.142 to 1.479   +0.130
==============================  ===============  ===============  ===========

The builder's tree of clk_core had 1,167 cells, ten levels deep (path depth 8
to 10), and the layout's clock cells were 707 inverters and 490 buffers, where
release 2.0's tree has 1,067 buffers and nine levels. With ``-no_inverters``
(``CTS_NO_INVERTERS=1``, release 2.1 only) it built 1,118 buffers, eight levels
deep (path depth 6 to 8), a root of sg13g2_buf_16, and the stage
made the root sg13g2_buf_8 as for release 2.0. The arrivals stand 1 ps above
the window's bottom and 11 ps under its top. The derivative's tree is built of
buffers already, and its arrivals moved from 1.531 to 1.980 ns to 1.613 to
2.097 ns, 3 ps under its window's top of 2.10 ns.

SRAM inputs
-----------

With ``SRAM_HOLD_PINS='*/A_CLK */A_BIST_CLK'`` the global-route repair gives
every SRAM input the 0.1 ns margin. The hold of every timed SRAM input pin at
the fast corner, on the hand-off's timing netlist and fast SPEF with func.sdc
and mbist.sdc (``checks/sram_hold.tcl``), worst of each port over all macros:

================  ==============================  ==============================
layout            functional port                 self-test port
================  ==============================  ==============================
release 2.0       +0.074 (A_MEN, table 0)         +0.097 (A_BIST_ADDR[2],
                                                  reflected buffer)
release 2.1       +0.168 (A_DIN[61], matrix)      +0.213 (A_BIST_EN, table 1)
tenino_dpd_t3     +0.150 (A_DIN[43], tables 1,2)  +0.114 (A_BIST_REN, matrix)
t3, release 2.1   +0.106 (A_WEN, matrix)          +0.171 (A_BIST_DIN[59],
                                                  table 1)
================  ==============================  ==============================

Both layouts of release 2.1 pass with every pin at 0.1 ns or more (716 and 867
pins, 582 and 711 tied); every pin is listed in ``038-sram-hold-tenino_dpd.txt``
and ``038-sram-hold-tenino_dpd_t3.txt``. Release 2.0's layout fails the check
on two pins, A_MEN of table 0 and A_BIST_ADDR[2] of the reflected buffer, which
is the check's failing case on a real layout; a margin of 2 ns is its scripted
case. The functional pin under the margin shows that the routed repair, which
aims at 0.03 ns for every end, can take a pin below the margin that the earlier
repairs kept.

Read-back
---------

The hand-off's read-back now runs each mode at both corners and judges setup
against +0.10 ns and hold against 0:

================  ===============  ===============  ===============  ===============
layout            func, slow       func, fast       shift, slow      shift, fast
================  ===============  ===============  ===============  ===============
release 2.0       +0.173 / +0.191  +1.637 / +0.042  +4.373 / +0.191  +7.950 / +0.042
release 2.1       +0.130 / +0.228  +1.605 / +0.058  +4.323 / +0.228  +7.875 / +0.058
tenino_dpd_t3     +0.146 / +0.230  +1.505 / +0.040  +3.799 / +0.230  +7.597 / +0.040
t3, release 2.1   +0.152 / +0.188  +1.564 / +0.041  +3.147 / +0.188  +7.454 / +0.041
================  ===============  ===============  ===============  ===============

Each figure is setup / hold in ns. The printed "+0.19 ns of hold" of release
2.0's record was the slow corner's. The new cases raise the func SDC's setup
uncertainty by 0.3 ns (setup -0.170 ns on release 2.1) and, at the fast corner,
its hold uncertainty by 1 ns (hold -0.942 ns); both are refused.

Sign-off
--------

::

  SIGNOFF PASS tenino_dpd-bridge: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: synth_cells=34453 cell_area_um2=6.5706e+05 power_mw=21.975 setup_slack_ns=0.42207 hold_slack_ns=0.079029

=========================  =============  =============
figure                     release 2.0    release 2.1
=========================  =============  =============
setup, slow corner         +0.331 ns      +0.422 ns
hold, fast corner          +0.062 ns      +0.079 ns
cells from synthesis       34,420         34,453
cell area                  674,238 um2    657,058 um2
power at the workload      22.19 mW       21.97 mW
mutants at a release       26 of 30       26 of 30
=========================  =============  =============

Every project check of release 2.0 passed on release 2.1 with its failing
cases, among them the gating proof against release 1.3's sources with the same
change (299 registers, 88 gated banks) and 203 of 211 gate-enable mutants. The
final-netlist equivalence case first failed to build, because release 2.0's
changed cell is no nand2 in this netlist; release 2.1 names its own
(33412a4). The derivative's proof first refused its reference, because the
bridge patch applied at an offset left a backup file in the copy; its
reference is now one diff against release 1.3 (33412a4), and the proof gives
325 registers, 114 gated banks proved.

The derivative at release 2.1:

::

  SIGNOFF PASS tenino_dpd_t3-bridge: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: synth_cells=45283 cell_area_um2=8.684e+05 power_mw=27.842 setup_slack_ns=0.22374 hold_slack_ns=0.068266

=========================  ===============  ===============
figure                     first release    release 2.1
=========================  ===============  ===============
setup, slow corner         +0.250 ns        +0.224 ns
hold, fast corner          +0.056 ns        +0.068 ns
logic cells / synthesis    44,123 / 45,403  44,187 / 45,283
cell area                  857,005 um2      868,397 um2
power at the workload      27.62 mW         27.84 mW
clk_core insertion         1.531 to 1.980   1.613 to 2.097
mutants at a release       26 of 30         26 of 30
=========================  ===============  ===============

Every project check of the derivative passed on it with its failing cases, the
gate-enable mutants 267 of 275 and the proof for survivor 34 among them.

Not run here: the kit's density rules (no metal fill), as for every release;
no ECO or metal change was made, since both layouts are new runs.
