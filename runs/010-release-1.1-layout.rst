Release 1.1 layout: reset trees, spare cells and margin on the kit's Liberty
============================================================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 261a51e, then
``make handoff``, ``make handoff-cases``, ``make liberty-arcs``,
``make ir-sparse``, ``make power-peak``, ``make pictures``, ``make checks`` and
``make check-cases`` on the same layout. The RTL and the testbench are those of
release 1.0. The whole sign-off took 26 minutes, 26 of its checks' time in DRC with the
kit's extra rules, and wrote runs/signoff.csv.

::

  PASS scan-shift: chains of 636, 636, 636, 636, 636, 636, 636 and 82 flops shift in their listed order
  PASS  slack        39 of 39 items passed, 121 s
  PASS  rtl          7 of 7 items passed, 661 s
          note: not a full proof: 533 of 14978 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1532 s
          note: density was not checked
  goals die_area_um2: 2.2861e+06 (at most 2.29e+06)
  ir drop/VDD: 0.063417 % (at most 3), 0.761 mV at clkbuf_4_3_0__00311_ (1368.72, 370.947)
  ir drop/VSS: 0.054417 % (at most 3), 0.653 mV at _56970_ (2007.03, 329.131)
  setup/func/slow_1p08V_125C: 0.44533 ns, u_drive.g_tap[1].s6_qi[2]$_DFF_PP0_/Q to u_drive.g_tap[1].s7_prod_q[39]$_DFF_PP0_/D
  hold/func/fast_1p32V_m40C: 0.084772 ns, drv_in_i[1] to u_drive.s0_i[1]$_DFF_PP0_/D
  figures: placed_cells=47039 cell_area_um2=687289 wire_length_um=3.1893e+06 power_mw=29.742
  SIGNOFF PASS tenino_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With the chip's straps every 150 um (``make ir-sparse``)::

  ir drop/VDD: 0.066667 % (at most 3), 0.8 mV at _49935_ (1351.68, 317.1)
  ir drop/VSS: 0.073417 % (at most 3), 0.881 mV at _49870_ (1376.19, 374.065)

The project's own checks on the routed layout (``make routed-checks``)::

  PASS bitslice: 1382 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.8% of the core (at most 53%): cells 687289 um2, macros 476010 um2, core 2202776 um2
  PASS port_clocks: port registers of every interface within the window of their clock's mean
  PASS reset_tree: u_rst_core.stage2: 4419 sinks through 635 buffers, 6 cells in series
  PASS reset_tree: u_rst_apb.stage2: 42 sinks through 6 buffers, 2 cells in series
  PASS spares: 456 spare cells in 5 regions as planned, every input tied, every output open, all fixed

Reset distribution
------------------

Design repair had buffered each synchronizer's reset net itself, and strung
41 cells in series from u_rst_core across the core (6.6 ns at the slow corner
to the east end). flow/lib/reset_tree.tcl now builds a tree after timing-driven
placement, grouped by count so that every sink lies at the same depth, with at
most eight loads on a net, and holds it to the end of the flow. The derivation
and the bounds are in the specification, section Reset distribution. The first
build gave each tree net the name of the buffer that drives it, which made the
final Verilog unreadable to sign-off's netlist simulation and left the 641 tree
nets without parasitics (parasitics and gatesim failed in an aborted sign-off);
the nets now have names of their own.

=====================================  ==================  ==================
figure (routed check, sign-off)        run 008 (chain)     run 010 (tree)
=====================================  ==================  ==================
u_rst_core buffers, cells in series    1,249, 41           635, 6 (bound 6)
u_rst_core insertion, func slow        1.54 to 6.59 ns     1.35 to 1.85 ns
u_rst_core insertion, func fast        0.63 to 2.73 ns     0.66 to 0.92 ns
u_rst_core insertion, shift slow       2.97 to 8.16 ns     2.32 to 2.93 ns
u_rst_core insertion, shift fast       1.23 to 3.39 ns     1.08 to 1.38 ns
u_rst_apb cells in series              2                   2 (bound 3)
u_rst_apb insertion, func slow / fast  0.60-0.70 /         0.59-0.66 /
                                       0.25-0.29 ns        0.25-0.28 ns
recovery, func, slow                   +1.01 ns            +6.76 ns
recovery, func, fast                   +5.53 ns            +7.73 ns
recovery, shift, slow                  +1.39 ns            +7.65 ns
recovery, shift, fast                  +6.64 ns            +9.03 ns
removal, func, slow, worst (apb)       +1.08 ns            +0.95 ns
removal, func, fast, worst (apb)       +0.39 ns            +0.33 ns
shift mode setup (rst_core_n)          +1.39 ns            +6.40 ns
reset buffer area                      9,230 um2           6,564 um2
=====================================  ==================  ==================

The run 008 column was measured on that layout, rebuilt from its commit, with
the new routed check and sign-off's slack check. Removal in shift mode is not
timed, because the shift constraints put no hold check on the reset pins, which
the tester holds steady around the shift. Removal of u_rst_core's registers,
below the worst figure above, fell from +0.70 ns to +0.37 ns at the fast corner
on the first layout with the tree, as the tree is faster than the chain.

Spare cells
-----------

38 groups of two nand2, two nor2, two inverters, a mux2, a buffer and a reset
flop, with every input on one of three tie cells and every output open, stand
on a grid in five regions (specification, section Spare cells). They are added
after the routed repair. Added at placement, after the clock tree or before the
detailed route, they took the slack under the threshold at which the repair
gives area back, and the layout ended at 53.2 to 53.4% of the core. Sign-off
needed no entry for them: no check objected to the open outputs, the constant
gates or the unclocked flops. The hand-off read-back first failed on the CDL,
which puts each open output on a net of its own, and now accepts such a net
where the layout leaves the pin open.

Setup on the kit's Liberty
--------------------------

The routed repair of run 008 extracted nominal capacitance and aimed at 0.35 ns,
then gave area back down to that margin. The chip times the block with 12% more
capacitance and the kit's release 0.1.4, and the long, weakly driven wires of
the fit engine (a nand3_1 on 83 fF and a buf_1 on 171 fF on the worst path,
delay line to the multiply-accumulate) lost 0.43 ns to the extra capacitance.
The read-back left +0.02 ns. ``make liberty-arcs`` times the same path on both
releases: 0.154 ns more data delay on release 0.1.4, 2% on most arcs and up
to 7% on the small NAND and NOR gates, and 0.067 ns more launch-to-capture clock skew, less
0.044 ns of common path.

Three attempts, each judged at the hand-off read-back:

1. The routed repair extracts with copies of the rules scaled by 1.12 for setup
   and 0.88 for hold (flow/scripts/scale_rules.py), which match the hand-off
   SPEF to 1e-6 of the total capacitance, and aims at 0.12 ns. On the layout of
   record 008 the read-back rose to +0.22 ns, but the repair could no longer
   give area back (its recovery fell under the margin and was undone), and
   utilization rose to 53.0%, over the limit once spares were added.
2. Placement density 0.5, 0.45 and 0.55 and three north-row orders by data
   flow (section Congestion): the routed repair's own figure on the kit's
   Liberty lay between +0.15 and +0.25 ns, and all but one trial took more
   area (52.9 to 53.4%).
3. The capture buffers' read registers fixed under their data pins, with the
   reset trees and the spares: sign-off's worst path had become the forward
   buffer's read into its register (+0.21 ns), which now closes with room, and
   the read-back gives +0.18 ns at 52.8%.

Attempt 3 is taken. Its worst read-back path is tap 1's S6 to S7 product,
+0.181 ns on the kit's release and +0.392 ns on sign-off's on the same pins
(0.206 ns more data delay on release 0.1.4, 2.7%).

Congestion
----------

The fit engine's logic gathers under u_pmat in the middle of the block. It
moves a 64-bit word to and from u_pmat at every step of the matrix update and
writes the tables, while it reads one word of u_cap_fwd at the west end and one
of u_cap_drv at the east end for each sample, so the placer draws it to u_pmat,
between the two buffers. Its density target of 0.6 lies well above the 40% of
the core outside the macros that the cells fill, so nothing spreads logic into
the west third. The trials below were judged at global route. The first group
ran on the flow of release 1.0 with the new routed repair, the second on the
flow with the reset trees, the spares and the read registers.

==========================================  =======  ======  ======  ======  ======  =====
north row, west to east; density            wire     GR      after   tight-  kit     util
                                            (m)      tracks  repair  est     slack
==========================================  =======  ======  ======  ======  ======  =====
fwd, channel, rfl, pmat, drv (1.0); 0.6     3.222    149     146     97%     +0.22   53.0%
rfl, channel, fwd, drv, pmat; 0.6           3.266    295     n/a     93%     +0.16   52.9%
fwd, channel, rfl, pmat, drv; 0.5           3.425    305     n/a     90%     +0.21   53.0%
rfl, channel, fwd, drv, pmat; 0.5           3.426    115     n/a     88%     +0.18   53.1%
fwd, channel, rfl, pmat, drv; 0.45          3.520    212     179     88%     +0.16   53.4%
pmat, drv, fwd, channel, rfl; 0.6           3.552    103     n/a     98%     +0.19   53.0%
pmat, drv, fwd, channel, rfl; 0.55          3.647    258     n/a     100%    +0.15   53.1%
rfl, channel, fwd, pmat, drv; 0.6           3.257    323     n/a     100%    +0.20   52.5%
rfl, channel, fwd, pmat, drv; 0.55          3.366    170     n/a     90%     +0.15   53.2%
with trees, spares, read registers:
fwd, channel, rfl, pmat, drv; 0.6 (taken)   3.185    162     126     93%     +0.18   52.8%
pmat, drv, fwd, channel, rfl; 0.6           3.511    259     286     n/a     +0.25   53.2%
rfl, channel, fwd, drv, pmat; 0.6           3.306    258     253     n/a     +0.21   53.1%
==========================================  =======  ======  ======  ======  ======  =====

Wire is the detailed route's length, GR tracks the tracks over the adjusted
capacity in the route stage's first global route, after repair the same at the
incremental route of the routed repair, tightest the fullest gcell against what
detailed routing can fill, and kit slack the routed repair's own setup figure on
the kit's Liberty with the slow corner's capacitance (the read-back agrees to
0.01 ns). n/a marks figures not read in that trial. Every reordered row and
every lower density lengthened the wire by 1.1 to 13%, all but one took more
area, and none lowered the congestion consistently (the one that kept its area
had the most tracks over capacity), so the row and the density stay. In
the taken layout the fit engine still sits in the middle (runs/010-layout.png).
The global route of the tree stage has 256 gcells without a free track, against
343 in run 008, most of them over tap 1's products (runs/010-congestion.png).

Before and after
----------------

======================================  ==================  ==================
figure                                  release 1.0 (008)   run 010
======================================  ==================  ==================
setup slack, sign-off                   +0.239 ns           +0.445 ns
hold slack, sign-off                    +0.076 ns           +0.085 ns
setup on the kit's Liberty (read-back)  +0.02 ns            +0.18 ns
shift mode setup, slow corner           +1.39 ns            +6.40 ns
recovery, slow corner                   +1.01 ns            +6.76 ns
reset cells in series (core)            41                  6
spare cells                             none                456 in 38 groups
standard-cell area                      680,182 um2         687,289 um2
utilization                             52.5%               52.8%
placed cells                            47,100              47,039
wire length                             3.22 m              3.18 m
global route after repair               146 tracks          126 tracks
gcells without a free track (tree)      343                 256
tightest gcell                          97%                 93%
clk_core insertion, slow (hand-off)     1.31 ns             1.28 ns
port register offset from the mean      0.081 ns            0.073 ns
power at the workload                   30.7 mW             29.7 mW
static drop, chip straps every 50 um    0.067%              0.063%
static drop, chip straps every 150 um   0.078%              0.073%
vectorless peak power (activity 0.5)    115 mW              114 mW
DRC, LVS                                0, clean            0, clean
======================================  ==================  ==================

Not checked or still weak
-------------------------

* The reset pin rst_core_n reaches its synchronizer (placed 450 um from the
  middle of the south edge) through eight repair buffers, 1.25 ns at the slow
  corner; the shift mode bound allows for that leg.
* The reset tree sets no lower bound on insertion; removal is left to
  sign-off (+0.33 ns at the fast corner).
* The spare flops are not on a scan chain, and the groups serve control fixes,
  not a change to every bit of a word.
* The layout pictures show the spare cells among the loose cells and the reset
  tree buffers in the colour of the unit that they feed.
* The kit's density rules were not run, as in release 1.0.
