tenino_dpd integration notes
============================

tenino_dpd is the adaptive predistortion linearizer of the klystron drive. It
takes the field loop's drive samples on its west edge, predistorts them through
one gain table per memory tap and sends them out on its east edge nine clk_core
cycles later. During each RF pulse it captures drive, forward and reflected IQ,
and between pulses it fits new coefficients and refills its tables. Software
controls it over APB on its own clock. The block is one flat IHP SG13G2 hard
block at 115 MHz, with about 38,000 cells from synthesis and six SRAM macros
(run 008), and is placed between the downconverter on its north edge and the
timing and interlock block on its south edge. Its ports, registers, commands
and resets are described in the interface specification.

Views
-----

``make handoff`` builds the views from the final layout and writes them to the
folder handoff in the build folder (build/tenino_dpd/handoff by default),
together with SHA256SUMS, which holds the checksum of every view.

===========================  ====================================================
file                         content
===========================  ====================================================
tenino_dpd.gds               layout, with the kit's standard cells and the SRAM
                             macros merged in
tenino_dpd.lef               abstract with the outline, signal pins, supply pins
                             and obstructions
tenino_dpd.timing.v          netlist for timing and simulation, without filler
                             cells, decap cells and antenna diodes
tenino_dpd.lvs.v             netlist for LVS, with supply pins and every cell
                             that holds devices, antenna diodes included
tenino_dpd.cdl               the LVS netlist in CDL, for the chip's LVS
tenino_dpd_slow.spef         parasitics at the slow corner, maximum RC
tenino_dpd_fast.spef         parasitics at the fast corner, minimum RC
tenino_dpd_func_slow.lib     timing model, mode func, slow corner
tenino_dpd_func_fast.lib     timing model, mode func, fast corner
tenino_dpd_shift_slow.lib    timing model, mode shift, slow corner
tenino_dpd_shift_fast.lib    timing model, mode shift, fast corner
tenino_dpd_func.sdc          constraints of mode func
tenino_dpd_shift.sdc         constraints of mode shift
===========================  ====================================================

The two netlists differ only in the supply pins and in the cells that hold
devices without logic. The layout of release 1.2 (run 012) has no decap cell
and five antenna diodes, which the LVS netlist holds and the timing netlist
leaves out, beside 47,472 other instances, the 456 spare cells among them
(section Spare cells). In the CDL each open output of a spare cell stands on a
net of its own (_unconnected_1 and on), which the chip's LVS reads as an open
pin. The LVS netlist leaves out only
the filler cells sg13g2_fill_1 to sg13g2_fill_8, which hold no devices in the
kit's CDL. The kit's SRAM CDL files each define some shared subcircuits again,
which the chip's LVS set-up must allow for.

The slow corner is 1.08 V and 125 C. The fast corner is 1.32 V and -40 C, and
the SRAM macros enter it with their fast view at -55 C, the only fast view that
the kit has for them. Both SPEF files come from one nominal extraction, and the
corner's spread is carried in the capacitance unit rather than in the values
(C_UNIT of 1.12 at the slow corner and 0.88 at the fast corner), as in the
block's sign-off.

The chip uses the func views for its mission mode and the shift views for its
scan shift mode. Each Liberty view was written in a session of its own, with
only its corner's libraries loaded, so that the fast view keeps the fast
clock-to-output times. The views carry no derates, and the chip applies its own
on-chip variation (the block is signed off with 5% early and late on cells and
nets). They were written from the block's constraints without the driving cell
on the inputs, because a timing model counts that cell into every input arc,
and the chip's own drivers take its place. Paths inside the block, the
crossings between clk_core and pclk among them, are signed off in the block and
are not in the views.

The block is signed off with the platform's copy of the kit's standard-cell
Liberty (release 0.1.3). It was laid out, and its views were written, with the
kit's own release 0.1.4, which is 2 to 3% slower. ``make handoff``
reads the constraints back against release 0.1.4 on the timing netlist, at the
slow and at the fast corner, and fails below +0.10 ns of setup or below 0 of
hold. At the slow corner release 1.1's layout left 0.18 ns of setup slack
there where sign-off's library leaves 0.45 ns (run 010). The layout's last repair times setup on the kit's release with the
slow corner's capacitance, as the read-back does.
The chip should time the block with the library that it uses for its own cells.

The two SDC files are self-contained and read no other file. The port delays
are plain numbers against a reference pin, the clock pin of the register whose
arrival is nearest the mean of its clock, and every exception carries its
reason beside it. With tenino_dpd.timing.v and the SPEF they time the block
alone as its sign-off did, and they hold the port budgets that the chip must
meet (section Clocks and port timing).

Outline and pins
----------------

The outline is a 4:1 rectangle with its long edges north and south, of
3,024.00 x 756.00 um (run 008). The floorplan derives it from the
synthesized netlist (the specification, section Core size), so a netlist change
can move it. Signals use Metal1 to Metal5 and the supply grid reaches
TopMetal1. The LEF closes every layer up to TopMetal1 over the whole die, so
the chip routes across the block on TopMetal2 alone.

==========================================  =========  =========  ===================================
ports                                       edge       layer      place
==========================================  =========  =========  ===================================
drv_in_i, drv_in_q, drv_in_valid,           west       Metal3     one a row across the drive band,
drv_in_gate                                                       valid and gate first
drv_out_i, drv_out_q, drv_out_valid,        east       Metal3     on the rows of the drive-in pins
drv_out_gate
fb_fwd_i, fb_fwd_q, fb_rfl_i, fb_rfl_q,     north      Metal2     in the feedback channel, forward
fb_valid                                                          to the west, reflected to the east
clk_core, rst_core_n, scan_en, test_mode,   south      Metal2     in the clock channel, clk_core at
scan_in, scan_out                                                 the middle of the edge
apb_*, presetn, pclk                        south      Metal2     under the east region, pclk at the
                                                                  east end
VDD, VSS                                    none       TopMetal1  straps over the whole block
==========================================  =========  =========  ===================================

North and south pins stand 0.96 um apart, and west and east pins one row
(3.78 um) apart. The table below is generated from the LEF by
``make pin-table`` and gives every pin with its layer and position.

.. include:: pins.rst

Power
-----

The block has one supply, VDD, and one ground, VSS. VDD also feeds the SRAM
arrays, whose VDDARRAY! pins are tied to it inside the block.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - direction
     - width
     - pitch, one net
   * - Metal1
     - rails on every row, alternately VDD and VSS
     - east-west
     - 0.44 um
     - 7.56 um
   * - Metal5
     - straps over the standard cells, joined to the rails and to TopMetal1
     - east-west
     - 2.0 um
     - 75.6 um
   * - Metal5
     - straps over the SRAM macros
     - east-west
     - 2.0 um
     - 15.12 um
   * - TopMetal1
     - straps, the block's supply pins, alternately VDD and VSS
     - north-south
     - 2.2 um
     - 75.6 um
   * - TopMetal2
     - nothing, left to the chip
     -
     -
     -

Supply feed
~~~~~~~~~~~

The chip feeds the block from TopMetal2 straps that run east to west over it,
alternately VDD and VSS, one every 50 um with the first 25 um above the block's
south edge. Each one is joined through TopVia2 to every TopMetal1 strap of its
own net that it crosses, so each net is fed every 100 um along each TopMetal1
strap. The least feed that the chip may give is one strap every 150 um, with
the first 75 um above the south edge. The block's drop is judged at both feeds,
with ideal supplies at exactly these crossings.

IR budget
~~~~~~~~~

The static drop from the chip's pads to the cells may be 3% of the supply on
each rail. The block's drop from the crossings down to its cells must stay
within its share at the minimum feed, and the chip must keep its own drop from
the pads to the crossings within the rest. The drops below are static drops at the workload's
power in mode func at the typical corner.

=============================================  =================================================================
item                                           figure
=============================================  =================================================================
budget, pads to cells, each rail               3% of the supply
block's share, crossings to cells              1% of the supply (12 mV)
chip's share, pads to crossings                the rest of the 3%
block's drop at the 50 um feed, worst rail     0.063% (0.76 mV) on VDD (run 010)
block's drop at the minimum feed (150 um)      0.073% (0.88 mV) on VSS (run 010)
block's power at the workload, typical corner  29.7 mW (run 010)
=============================================  =================================================================

At the minimum feed VSS is fed at only two heights and VDD at three, and the
Metal5 and TopMetal1 mesh carries the current to the rest. The chip's straps
must not be sparser than one every 150 um.

Clocks and port timing
----------------------

clk_core (8.695 ns, 115 MHz) and pclk (20 ns, 50 MHz) are asynchronous to each
other. Each has its own tree inside the block, built from its pin. In mode
shift both run at 40 ns (25 MHz). The insertion delay is the mean latency from
the clock pin to the clock pins of the block's registers, with the SRAM macros
and clock gates left out, and the range in brackets covers every register and
SRAM clock pin. The figures come from the hand-off latency reports of release
2.1 (run 039), with the 5% derates and without a driving cell on the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - insertion delay, slow corner
     - insertion delay, fast corner
   * - clk_core
     - south edge, middle
     - 1.29 ns (1.06 to 1.48)
     - 0.54 ns (0.46 to 0.63)
   * - pclk
     - south edge, east end of the APB pins
     - 0.76 ns (0.64 to 0.82)
     - 0.33 ns (0.27 to 0.36)

Every release since 1.2 keeps clk_core's range within 1.06 to 1.49 ns at the
slow corner, release 1.3's, so the chip's clock balance holds for each.

The port budgets count from the mean arrival of the clock at the port
registers. Every register on a port path is clocked within
0.073 ns (run 010)
of that mean, and the sign-off allows 2% of the period.

The Liberty views include the insertion delay in their arcs. The chip therefore
times the block's pins against the clock as it arrives at the block's clock pin
and gives the block no clock latency of its own. To leave each path its whole
budget, the chip's tree should bring the edge to the block's clock pin earlier
than to the chip's registers at the other end of the interface, by the
insertion delay.

The budgets below are the block's input and output delays, in ns after the edge
at the port registers.

======  =====================================  ========  =========  ========  ========
mode    ports                                  clock     direction  max (ns)  min (ns)
======  =====================================  ========  =========  ========  ========
func    drv_in_*                               clk_core  input      3.9       0.0
func    fb_*                                   clk_core  input      4.3       0.0
func    drv_out_*                              clk_core  output     3.5       0.0
func    apb_psel, apb_penable, apb_pwrite,     pclk      input      10.0      0.0
        apb_paddr, apb_pwdata
func    apb_prdata, apb_pready, apb_pslverr    pclk      output     10.0      0.0
func    scan_in[6:0], scan_out[6:0]            clk_core  both       2.17      0.0
func    scan_in[7], scan_out[7]                pclk      both       5.0       0.0
shift   drv_in_*, fb_*, drv_out_*,             clk_core  both       10.0      0.0
        scan_in[6:0], scan_out[6:0]
shift   apb_*, scan_in[7], scan_out[7]         pclk      both       10.0      0.0
======  =====================================  ========  =========  ========  ========

The scan ports get a quarter of the period in each mode, and in mode shift so
does every other port.

The block's sign-off holds scan_en and test_mode constant in each mode, low in
mode func and high in mode shift, and so do the two SDC files. The shift views
leave scan_en free, so that they carry its setup and hold arcs for the chip's
capture cycles. The chip times its scan ports from the shift views. The resets are
asynchronous inputs (section Resets). Inside the block a reset's assertion
reaches every register within two periods of its clock in mode func (17.39 ns
for rst_core_n and 40 ns for presetn) and within 10 ns in mode shift, and the
reset pins have no hold check. The sign-off assumed a sg13g2_buf_4 driving each
input and 20 fF on each output. Every port that switches has a buffer beside
its pin.

Resets
------

rst_core_n resets the clk_core side and presetn the pclk side. Each is asserted
asynchronously and released through a two-flop synchronizer in its own clock,
at the second rising edge with the pin high. The chip can drive either from any
clock or from none. Both may be asserted in any order and at any time.

==================  ==============================  ==============================
                    rst_core_n                      presetn
==================  ==============================  ==============================
clock               clk_core                        pclk
minimum low time    87 ns                           87 ns
first use after     drive sample at the third       APB setup at the third rising
release             rising edge of clk_core         edge of pclk
resets              drive pipeline, loaded flags,   APB slave, with the pclk side
                    coefficients, capture and fit   of the bridge and its
                    state, LAMBDA, GNORM, CAPSTRT,  synchronizers
                    FBDELAY, STATUS, core side of
                    the bridge
keeps               SRAM contents                   every core register, any
                                                    capture or fit, SRAM contents
==================  ==============================  ==============================

The minimum low time is the longer of 10 clk_core cycles and 4 pclk cycles,
taken at the nominal clocks. It lets the synchronizers settle, lets the other
side see the reset and lets an interrupted bridge handshake finish before
either side starts another.

rst_core_n alone sets the drive outputs to zero with valid and gate low,
returns every tap to its reset gain and the coefficients to their reset values,
and clears CORE_READY. The SRAM contents are kept but the tables stay unused
until the next refill. While the core is in reset, drive and feedback samples
are ignored, and the APB side keeps answering. ID and BRIDGE answer from the
pclk side, and while BRIDGE.CORE_READY reads 0 any other access completes in 2
pclk cycles with apb_pslverr high. An
access that was waiting for the core when rst_core_n fell completes the same
way, unless the core had already answered it. A register write that had already
crossed may have taken effect before the reset cleared it. Core registers are
accepted again once CORE_READY is set, up to four pclk cycles after the core's
reset ends.

presetn alone resets only the APB slave. While it is low, apb_pready is low and
a presented access is stretched until the reset has ended. The core keeps its
registers and any capture or fit. A request that had crossed to the core before
presetn fell completes there whole or not at all, and its answer is dropped.
The stretched access is then carried out again, because the APB side cannot
know whether it had crossed, so a COMMAND write that met presetn may act twice.

In mode shift test_mode passes both reset pins straight to the registers, past
their synchronizers (section Scan).

Each synchronizer reaches its registers through a buffer tree with at most
eight loads on a net. The release edge arrives at the registers within these
times of the synchronizer's output, or of the pin in mode shift (run 010,
extracted wires):

=============  ===================  ===================  ===================
reset          cells in series      func, slow / fast    shift, slow / fast
=============  ===================  ===================  ===================
rst_core_n     6 (mux, 5 buffers)   1.35-1.85 /          2.32-2.93 /
                                    0.66-0.92 ns         1.08-1.38 ns
presetn        2 (mux, 1 buffer)    0.59-0.66 /          0.71-0.79 /
                                    0.25-0.28 ns         0.30-0.34 ns
=============  ===================  ===================  ===================

The interface specification, section Resets, gives the full behaviour.

Scan
----

The block has eight mux-scan chains, and no chain mixes clocks. Chain k runs
from scan_in[k] to scan_out[k], both in the clock channel on the south edge.
The hand-off is release 2.1, whose chains hold as many flops as release
2.0's:

=======  ========  =========================  ==============================
chain    clock     releases 2.0 and 2.1       releases 1.2 and 1.3 (run 012)
                   (runs 027, 039)
=======  ========  =========================  ==============================
0        clk_core  645                        636
1        clk_core  645                        636
2        clk_core  645                        653
3        clk_core  646                        663
4        clk_core  645                        656
5        clk_core  645                        637
6        clk_core  646                        636
7        pclk      82                         82
=======  ========  =========================  ==============================

The layouts of releases 2.0 and 2.1 split the rising-edge flops of each clock into its
chains by position, west to east. The layout of release 1.1 did the same with
636 flops in each of chains 0 to 6, and the self-test of release 1.2 stitched
its 65 flops into the nearest chain of clk_core. Each chain runs north up the
west half of its strip and back south down the east half, in bands 40 um high.

In every release since 1.2, chain 3 starts with the falling-edge register of
A_BIST_EN (u_mbist.bist_on), which takes scan_in[3] half a cycle before the
chain's first rising-edge flop and adds no shift. Chain 3 therefore shifts in
645 cycles in releases 2.0 and 2.1 and in 662 cycles in releases 1.2 and 1.3, and every
other chain in one cycle per flop. scan_in[3] must settle before the falling
edge of the shift clock.

No chain ends on the first stage of a synchronizer or on a flop without reset,
so each scan_out shows a known value after reset in functional mode and follows
the last flop of its chain in operation. The layout writes the order of every
chain, flop by flop, to scan_chains.txt in the build folder.

In mode shift the tester drives both clock pins from one 25 MHz source in
phase, and holds scan_en and test_mode high. scan_en selects the scan input of
every flop and opens every clock gate. test_mode passes rst_core_n and presetn
straight to the registers, so the tester holds both high for the whole shift.
In mission mode the chip holds scan_en and test_mode low.

Memory test
-----------

The six SRAMs are tested by the block's memory self-test, which software starts
and reads over APB. It writes and reads every word of every memory through the
macros' BIST ports at clk_core speed, with March C- in a checkerboard and a
solid background, and compares every read beside its memory. The
specification, section Memory self-test, describes the test, and the interface
specification, section Memory self-test, its registers.

Procedure
~~~~~~~~~

#. Read BRIDGE until CORE_READY is set.
#. Read STATUS and check that ARMED, CAPTURING and FIT_BUSY are low, so that no
   capture or fit is running.
#. Write 0x0000_0001 (START) to MBIST_CONTROL.
#. Poll MBIST_STATUS until BUSY is low.
#. Read MBIST_STATUS and MBIST_FAILURE.

The test takes 10,248 clk_core cycles from the acceptance of START until DONE
is set, 89.1 us at 115 MHz, plus the APB accesses, whose lengths the interface
specification gives in section Bridge timing.
Drive and feedback samples may keep flowing, and the drive path passes them
through unchanged while the test runs.

=======================================  ====================================
MBIST_STATUS                             result
=======================================  ====================================
0x0000_0006 (DONE, PASS)                 all six memories passed
DONE set, PASS low, FAIL bits set        the memories of the FAIL bits failed
REFUSED set, DONE low                    START was refused because a test,
                                         a capture, a fit or a refill was
                                         running, and no test ran
ABORTED set                              the test was stopped by ABORT
=======================================  ====================================

FAIL (bits 13 to 8) has one bit for each memory, bit 8 + i for memory i, in the
order drive buffer, forward buffer, reflected buffer, table of tap 0, table of
tap 1 and matrix. MBIST_FAILURE gives the first failing read with VALID (bit 16)
set: the memory index in bits 15 to 13, the background in bit 12 (0 for the
checkerboard), the March element in bits 11 to 9 and the word address in bits
8 to 0. For example, MBIST_STATUS = 0x0000_0802 and MBIST_FAILURE =
0x0001_6405 say that only the table of tap 0 failed, first at word 5 in the
read r1 of element M2 in the checkerboard background. The record does not say
which bit failed.

Coverage
~~~~~~~~

=====================================  =====================================
covered                                not covered
=====================================  =====================================
stuck-at faults of every cell          retention, since the test has no
                                       pause
rising and falling transition faults   the bit masks, which are held high
address decoder faults                 the paths of the functional port: the
                                       macros' own address, data and control
                                       inputs with the logic before them, and
                                       the registers that capture functional
                                       reads
coupling between cells of different    coupling between bits of one word
words                                  beyond neighbouring bits
coupling between neighbouring bits of  the BIST multiplexer inside the macro,
a word, by the checkerboard            except as far as the test passes
                                       through it
=====================================  =====================================

After the test
~~~~~~~~~~~~~~

A test that runs to DONE leaves every word of every memory at zero, and an
ABORT or a pulse of rst_core_n during the test leaves them undefined. START
clears the loaded flags, so the drive path runs on its reset gains from then
on. A REFILL must therefore follow before the block drives the klystron with
predistortion: write COMMAND.REFILL with the drive at zero or invalid and wait
for STATUS.FIT_DONE. The coefficients are not touched by the test, so the
refill writes the tables that they gave before. The accepted START clears
STATUS.CAP_GOOD (release 1.3), because the buffers then hold zeros, and a FIT
is refused until an ARM and a new capture have set it again. CAP_SHORT and
CAP_FB_GAP still describe the capture made before the test. In release 1.2
CAP_GOOD kept its value, and software had to capture again before the next
FIT by itself.

The test must not run while the klystron is driven by a pulse that needs the
tables, because the drive loses its predistortion from the acceptance of START.

Spare cells
-----------

The block holds 38 groups of spare cells for metal-only changes, each of two
sg13g2_nand2_1, two sg13g2_nor2_1, two sg13g2_inv_1, one sg13g2_mux2_1, one
sg13g2_buf_2 and one sg13g2_dfrbpq_1, with every input tied low by three
sg13g2_tielo and every output open. They are named
spare_<region>_<group>_<cell>.

=================  =====  =====  =====  =====  =====  =====
cell               drive  fit    mac    west   east   total
=================  =====  =====  =====  =====  =====  =====
sg13g2_nand2_1     28     20     12     8      8      76
sg13g2_nor2_1      28     20     12     8      8      76
sg13g2_inv_1       28     20     12     8      8      76
sg13g2_mux2_1      14     10     6      4      4      38
sg13g2_buf_2       14     10     6      4      4      38
sg13g2_dfrbpq_1    14     10     6      4      4      38
sg13g2_tielo       42     30     18     12     12     114
=================  =====  =====  =====  =====  =====  =====

The drive region lies over the drive path between the tables, fit under the
matrix SRAM, mac between the reflected capture buffer and the matrix SRAM, and
west and east at the block's ends. A metal-only change of the block takes the
nearest group, moves the inputs that it needs from their tie to the functional
nets and routes the touched nets again on the released database. A spare flop
is clocked from the nearest leaf of its clock tree and reset from its unit's
synchronized reset. Such a change alters the block's metal and via layers
only.

Release 1.3 is the first such change. It clears CAP_GOOD at an accepted
self-test START with three cells of group spare_fit_01 (run 017):

=======================  ====================================================
cell                     use
=======================  ====================================================
spare_fit_01_mux         CAP_GOOD's next state: S from mbist_clear, A0 from
                         the present next state, A1 kept on its tie-low
spare_fit_01_nor0        NOR of the capture gate's enable and mbist_clear
spare_fit_01_inv0        the OR of the two to u_cg_capture's GATE
=======================  ====================================================

It was carried out as follows:

#. The groups with a free mux2, nor2 and inv were ranked by the sum of the
   distances to the CAP_GOOD flop, the capture clock gate and the driver of
   mbist_clear. The nearest, spare_drive_11, was tried first and passed over,
   because its mux's A0 pin lies under a Metal2 wire of another net, which no
   route could pass while that net was held. The next, spare_fit_01, routed
   clean.
#. The inputs were moved from their ties, the outputs joined to the flop's D
   and the gate's GATE, and the eight touched nets were routed in a session in
   which every other net was held as fixed wiring. Their wiring was spliced
   into the released DEF, no antenna needed a bridge, and no cell was added,
   removed, moved or resized.
#. The DEF was compared with release 1.2's net by net (only the eight touched
   nets differ) and the GDS layer by layer (only Metal1 to Metal5 and Via1 to
   Via4 differ, every cell in its place), and the spare check found the three
   cells used and every other spare tied and open.

Spares still free after release 1.3:

=================  =====  =====  =====  =====  =====  =====
cell               drive  fit    mac    west   east   total
=================  =====  =====  =====  =====  =====  =====
sg13g2_nand2_1     28     20     12     8      8      76
sg13g2_nor2_1      28     19     12     8      8      75
sg13g2_inv_1       28     19     12     8      8      75
sg13g2_mux2_1      14     9      6      4      4      37
sg13g2_buf_2       14     10     6      4      4      38
sg13g2_dfrbpq_1    14     10     6      4      4      38
=================  =====  =====  =====  =====  =====  =====

The chip receives again the GDS, both netlists (timing and LVS), the CDL,
the SPEF of each corner and the timing views. The LEF has the same pins and
shapes, the constraints the same budgets, and the abstract's pins do not
move, so the chip's floorplan and routing stay as they are.

Release 2.0
-----------

Release 2.0 has release 1.3's function, register map, ports and clocks, and is
built from RTL with the rarely loaded register banks behind clock gates of
their own (the specification, section Release 2.0). It drops into release 1.3's
place: the outline (3,024.00 x 756.00 um), every pin's layer, side and
position, the pin order and the supply straps are release 1.3's, and its
sign-off holds them against release 1.3's final DEF.

Release 2.0's views replace release 1.3's in the same slot, and release 2.1's
replace them in turn: the GDS, the LEF, the timing models of both modes at
both corners, the timing and LVS netlists with the CDL, the SPEF of each corner
and the constraints of both modes, with the names of section Views. ``make
handoff`` writes release 2.0's to build/gated/layout/handoff.

The pins, the LEF's pin layers and shapes and the supply straps are release
1.3's, so the chip's floorplan, routing and supply feed stay as they are. The
block was placed and stitched again, so the views differ from release 1.3's in
the netlists, the parasitics, the timing models' arcs, the constraints'
reference register and the scan chains (section Scan).
Read back on the kit's Liberty with the hand-off constraints of mode func, the
block has +0.17 ns of setup and +0.19 ns of hold at the slow corner (run 027),
and +0.04 ns of hold at the fast corner (run 038). The spare cells are release
1.1's set, placed again after the new placement, so their places differ from
release 1.3's.

Release 2.1
-----------

Release 2.1 is release 2.0's design with one change in the bridge, a memory
read that presetn abandoned ends at once (the specification, section Release
2.1). It drops into release 2.0's place, which is release 1.3's, and its
sign-off holds the outline, pins, pin order and straps against release 2.0's
final DEF. The chip takes release 2.1's views in the same slot, with the same
names. ``make bridge-gated-handoff`` (and ``make handoff``) writes them to
build/bridge/layout/handoff.

The block was laid out again, so the netlists, the parasitics, the timing
models' arcs and the constraints' reference register differ from release
2.0's, and the spare cells stand in other places. The scan chains hold as many
flops as release 2.0's and chain 3 still starts with the falling-edge register
(section Scan). Read back on the kit's Liberty with the hand-off constraints,
mode func has +0.13 ns of setup and +0.23 ns of hold at the slow corner and
+1.61 ns and +0.06 ns at the fast corner, and mode shift +4.32 ns and
+0.23 ns at the slow corner and +7.88 ns and +0.06 ns at the fast one (run
039). Every SRAM input pin holds at least 0.17 ns at the fast corner on these
views.

Fill and density
----------------

The GDS holds filler cells in every gap of the rows and no metal fill on any
layer. The chip's fill must bring every layer over the block, from the active
and poly layers to TopMetal2, to the kit's density rules. The block's sign-off
did not run those rules (run 008). TopMetal2 is left wholly to the chip for its
supply straps, its routing and its fill.

Three-tap derivative
--------------------

tenino_dpd_t3 is the three-tap derivative for another chip. It has every port,
clock, reset and supply pin of tenino_dpd, with the same edge assignment and
pin order, and eight scan chains of its own (section Scan chains below). The
registers that depend on TAPS are listed in the interface specification.
``make handoff`` writes its views to build/t3/layout/handoff with the file
names of section Views, tenino_dpd replaced by tenino_dpd_t3. That is also the
name of the cell in the GDS, the LEF macro and the Liberty cell, so that both
blocks can stand in one library.
The derivative was first released from commit 85d5104 (run record 037), and
its release 2.1, with the bridge change of tenino_dpd's release 2.1, from
commit fdbb02c (run record 039). The chip takes release 2.1's views, written to
build/bridge_t3/layout/handoff, and the figures below are release 2.1's. Its
sign-off holds the outline, pins and pin order against the first release's
final DEF.

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 3,356.64 x 839.16 um (2,816,758 um2), with its long edges north
and south, and the chip's slot must take it. The core-size rule of the
specification sets it. Signals use Metal1 to Metal5, and the LEF closes every
layer up to TopMetal1 over the whole die, so the chip routes across the block
on TopMetal2 alone. The pins stand as in tenino_dpd's table (section Outline and
pins), spread over the longer edges. clk_core enters the south edge at
2,894.40 um, in the clock channel east of tap 2's table, and pclk at
3,176.16 um. The supply straps are TopMetal1 stripes 2.2 um wide over the whole
block, 45 for VDD and 44 for VSS, which the chip's TopMetal2 straps cross and
join by vias as for tenino_dpd (section Supply feed). The table below is
generated from the derivative's LEF by ``make t3-pin-table``.

.. include:: pins_t3.rst

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The clock tree starts at each clock pin, as in tenino_dpd. Because clk_core
enters 2.9 mm from the west end, its insertion delay is longer. The figures
come from the hand-off latency reports, with the 5% derates and without a
driving cell on the clock pin. The range covers every register and SRAM clock
pin, and the mean covers the port registers, from which the budgets count.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay, slow corner
     - insertion delay, fast corner
   * - clk_core
     - 1.87 ns (1.61 to 2.10)
     - 0.82 ns (0.71 to 0.92)
   * - pclk
     - 0.94 ns (0.80 to 1.00)
     - 0.40 ns (0.34 to 0.43)

Release 2.1's clk_core arrives 0.08 ns later on average than the first
release's (1.78 ns at the slow corner, 0.78 ns at the fast), and pclk 0.08 ns
later (0.86 ns), so a chip balanced to the first release's views must take
these figures.

The port budgets, the modes, the reset timing and the drivers and loads that
the sign-off assumes are tenino_dpd's (section Clocks and port timing), since
the derivative is built from the same constraints. The Liberty views include
the insertion delay in their arcs, so the chip's tree should bring clk_core to
the block's pin earlier than to the chip's registers on the drive interfaces, by
about 1.9 ns at the slow corner. The port registers stand within 2% of the
period of the clock's mean arrival. Read back against the kit's Liberty on the
timing netlist, mode func has +0.15 ns of setup and +0.19 ns of hold at the
slow corner and +1.56 ns and +0.04 ns at the fast corner, and mode shift
+3.15 ns and +0.19 ns at the slow corner and +7.45 ns and +0.04 ns at the fast
one (run 039). Every SRAM input pin holds at least 0.10 ns at the fast corner
on these views (+0.106 ns at the worst, A_WEN of the matrix).

Scan chains
~~~~~~~~~~~

The chains are stitched as in release 2.0 (section Scan), on the derivative's
own placement, and both of its releases have the chains below. Chain 5 starts with the falling-edge register of A_BIST_EN
(u_mbist.bist_on), which takes scan_in[5] half a cycle before the chain's first
rising-edge flop and adds no shift. scan_in[5] must therefore settle before the
falling edge of the shift clock.

=======  ========  =====  ============
chain    clock     flops  shift cycles
=======  ========  =====  ============
0 to 4   clk_core  809    809
5        clk_core  810    809
6        clk_core  809    809
7        pclk      82     82
=======  ========  =====  ============
