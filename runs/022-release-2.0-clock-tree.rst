Release 2.0: clock tree with the gates on clk_core
==================================================

Run: ``make gated-final THREADS=8`` on the committed RTL (the new gates of the
fit engine, divider, capture unit and self-test on clk_core with their unit
gate's enable folded in), with the clock stage of record 021 (gates moved
beside their banks, both macro clock pins on one leaf), then
``make gated-layout-checks``. Trials of the clock stage then ran on that
layout's placement, four threads each, each through routing where it looked
promising.

The folded layout
-----------------

Folding took the tree from 12 levels to 11 and clk_core from 1.65 to 2.16 ns
down to 1.23 to 1.67 ns, still 0.17 ns over release 1.3's top::

  PASS macro_clocks: 870 leaves of at most 8 sinks, and each of 6 macros has both clock pins on one leaf with room
  FAIL insertion: registers of clk_core span 1.232 to 1.666 ns, outside 1.06 to 1.49; macro_pins of clk_core span 1.301 to 1.650 ns, outside 1.06 to 1.49
  PASS clock_gates: 92 gates, each within its limit of its bank's centroid and with at least 0.10 ns on its enable

4,233 of 4,529 clk_core pins ended later than 1.49 ns, in every unit alike.
The latest, u_fit.update, shows why. Its gate is reached at 0.96 ns and then
takes the tree builder's own root buffer and a leaf buffer, 0.51 ns more::

  0.781 ^ clkbuf_leaf_8_clk_core/X (sg13g2_buf_16)
  0.959 ^ u_fit.u_cg_update.u_cell/GCLK (sg13g2_slgcp_1)
  1.204 ^ clkbuf_0__00341_/X (sg13g2_buf_8)
  1.471 ^ clkbuf_leaf_3__00341_/X (sg13g2_buf_4)

At a skew limit of 50 ps the builder pads every free branch to that depth: the
drive path's first register passes a buf_4, a buf_1 and two buf_2 on its way
down.

Trials of the clock stage
-------------------------

======================================================  ===================  ====================
clock stage                                             builder's estimate   routed, slow corner
======================================================  ===================  ====================
skew limit 50 ps (the layout above)                     1.553 to 1.637 ns    1.232 to 1.666 ns
skew limit 50 ps, load ratio 1.0                        1.528 to 1.637 ns    not routed
skew limit 50 ps, no buf_1 or buf_2 in the tree         1.410 to 1.516 ns    not routed
skew limit 80 ps                                        1.609 to 1.680 ns    not routed
skew limit 100 ps                                       1.449 to 1.529 ns    not routed
skew limit 120, 130 or 150 ps (the same tree)           1.294 to 1.380 ns    1.031 to 1.384 ns
150 ps, then evened out to 80 or 100 ps                 unchanged            1.029 to 1.399 ns
150 ps, root delayed by an sg13g2_buf_4                 1.294 to 1.380 ns    1.185 to 1.604 ns
150 ps, root delayed by an sg13g2_buf_2                 1.294 to 1.380 ns    1.290 to 1.718 ns
150 ps, root sg13g2_buf_16 swapped for sg13g2_buf_8     1.294 to 1.380 ns    1.101 to 1.480 ns
======================================================  ===================  ====================

Two trials built each new gate's leaf buffers before the tree, so that the
gate drives its leaves without the builder's root buffer between. Given the
clock and unit-gate nets alone (``-clk_nets``), the builder balanced the trees
apart, waited up to 1.08 ns for hold and left 307 ps of skew (1.98 to 2.28 ns);
given all nets, it replaced the leaves with its own. Both were dropped. The
evening-out step changed no clk_core cell after a tree at 150 ps.

At a limit of 150 ps the builder no longer pads the free branches to the gated
ones. The tree has 9 levels, its spread falls to 0.35 ns and the port
registers stay within sign-off's window (``port_clocks`` passed on the routed
trial), but the earliest pins end 30 ps before release 1.3's earliest. A root
of sg13g2_buf_8 in place of sg13g2_buf_16 moves every clk_core sink 70 to
96 ps later and puts the whole tree inside 1.06 to 1.49 ns, 41 ps above the
bottom and 10 ps under the top. A buffer added at the root moved it 0.15 to
0.33 ns, too far.

The clock stage now bounds the tree at 150 ps (``tools/hooks/gated_cts.tcl``)
and swaps the root to sg13g2_buf_8. Setup after the routed repair was
+0.173 ns and hold +0.036 ns in the trial, against +0.185 and +0.043 ns with
the padded tree.

The trials ran at four threads and the flow runs at eight, so record 023
gives the figures of the layout that make builds.
