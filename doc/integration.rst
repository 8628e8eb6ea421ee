tenino_dpd integration notes
============================

tenino_dpd is one flat hard block for the chip's top level, placed between the
downconverter on its north edge and the timing and interlock block on its south
edge. This note gives what the top level must provide and what it can rely on.
The ports and registers are in the interface specification (doc/interface.rst).

Views
-----

``make handoff`` builds the views from the final layout into
build/tenino_dpd/handoff/:

====================  =====================================================
view                  content
====================  =====================================================
GDS                   the block with the kit's cells and SRAMs merged
LEF                   abstract with pins, obstructions and supply pins
netlist               the sign-off netlist, without fill cells and antenna
                      diodes
SPEF                  one for each corner, slow with maximum RC and fast
                      with minimum RC
Liberty               one timing view for each corner in mode func, each
                      written in a session of its own, without derates
SDC                   the constraints of modes func and shift
====================  =====================================================

The Liberty views carry no on-chip variation, so the top level applies its own
5% derates, as the block's sign-off does. They leave out the bounds on the
crossings between clk_core and pclk, which are internal to the block. The SDC
files source the sign-off command's port budget procedures from /opt/signoff.

Outline and pins
----------------

The outline is a 4:1 rectangle with its long edges north and south. The die of
the current layout is 3,022.56 x 778.68 um; the floorplan derives it from the
netlist (doc/plan.rst, Floorplan), so a netlist change can move it.

============================  =======  =====================================
ports                         layer    edge
============================  =======  =====================================
drv_in_*                      Metal3   west, across the drive band
drv_out_*                     Metal3   east, on the rows of the drive band
fb_*                          Metal2   north, in the channel between the
                                       forward and reflected buffers
clk_core, rst_core_n, test    Metal2   south, clk_core at the middle
apb_*, pclk, presetn          Metal2   south, east part
VDD, VSS                      TopMet1  straps over the whole block
============================  =======  =====================================

Signals use Metal1 to Metal5. TopMetal2 is left entirely to the chip. The GDS
holds filler cells in every row gap but no metal fill, so the chip's fill must
bring the block's layers to their density rules.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and 75.6 um
apart, alternately VDD and VSS. The chip must cross them with TopMetal2 straps
that run east to west, alternately VDD and VSS every 50 um from 25 um above the
block's south edge, and join each TopMetal1 strap of the same net where they
cross. The block's static drop was judged with ideal supplies at those
crossings (signoff/tenino_dpd.sources.toml lists them), against 3% on each rail.
The chip's own drop in TopMetal2 and above adds to it, so the chip must keep
its share within what is left of its budget at the crossings.

Clocks and resets
-----------------

clk_core (115 MHz) and pclk (50 MHz) are asynchronous to each other. Each has a
tree inside the block, from its pin. The port budgets of doc/interface.rst
count from the mean arrival of the clock at the port registers, so the top
level times the block's pins against its own clock pin plus the insertion delay
that the Liberty view gives. The resets are asynchronous inputs with minimum
lengths of 10 clk_core cycles and 4 pclk cycles.

Test
----

The block has eight mux-scan chains, seven in clk_core and one in pclk, with
scan_in[k] and scan_out[k] at the south edge. In mode shift both clocks run at
25 MHz from the tester, scan_en and test_mode are high, and test_mode passes
the reset pins straight to every register, so the tester holds the resets
inactive. The chain order is written to build/tenino_dpd/scan_chains.txt by the
layout.
