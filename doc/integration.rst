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
devices without logic. The layout of run 010 has no antenna diode and no decap
cell, so both hold the same 47,045 instances, the 456 spare cells among them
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
reads the constraints back against release 0.1.4 on the timing netlist, which
leaves 0.18 ns of setup slack where sign-off's library leaves 0.45 ns (run
010). The layout's last repair times setup on the kit's release with the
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
SRAM clock pin. The figures come from the hand-off latency reports of run 010,
with the 5% derates and without a driving cell on the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - insertion delay, slow corner
     - insertion delay, fast corner
   * - clk_core
     - south edge, middle
     - 1.28 ns (1.09 to 1.41)
     - 0.54 ns (0.45 to 0.62)
   * - pclk
     - south edge, east end of the APB pins
     - 0.59 ns (0.51 to 0.64)
     - 0.26 ns (0.22 to 0.29)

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
pclk side, and any other access completes at once with apb_pslverr high. An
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

=======  ========  ================================================
chain    clock     flops
=======  ========  ================================================
0 to 6   clk_core  636 (run 010)
7        pclk      82 (run 010)
=======  ========  ================================================

The layout splits the flops of each clock into its chains by position, west to
east, so chains 0 to 6 differ by one flop at most. Each chain runs north up the
west half of its strip and back south down the east half, in bands 40 um high.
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

The SRAM wrappers tie the macros' BIST ports off, with A_DLY high and every
write a full word, and scan does not reach the arrays. A production test
reaches the six memories only through the block's functional ports. The drive
and feedback pins fill the capture buffers, the refill fills the tables from
the coefficients, the fit fills the matrix, and APB reads every memory back.

==============================  =========  =============================  ======================
instance                        words      written by                     read over APB
==============================  =========  =============================  ======================
u_capture.u_cap_drv             512 x 32   capture of the drive output    CAPDRV, 0x1000 + 4a
u_capture.u_cap_fwd             512 x 32   capture of fb_fwd_i, fb_fwd_q  CAPFWD, 0x1800 + 4a
u_capture.u_cap_rfl             512 x 32   capture of fb_rfl_i, fb_rfl_q  CAPRFL, 0x2000 + 4a
u_drive.g_tap[0].u_table        256 x 64   refill of tap 0                TBL_E, TBL_S, m = 0
u_drive.g_tap[1].u_table        256 x 64   refill of tap 1                TBL_E, TBL_S, m = 1
u_fit.u_pmat                    64 x 64    fit engine, words 0 to 20      PMAT, words 0 to 63
==============================  =========  =============================  ======================

APB has no write path into any memory. A memory read waits for a cycle in which
the memory is free and fails with apb_pslverr after 1024 clk_core cycles
without one. The drive path reads a table in every cycle in which its delayed
sample is non-zero, and the refill writes only in the other cycles, so the test
holds the drive inputs at zero, or drv_in_valid low, while it refills or reads
the tables.

Capture buffers
~~~~~~~~~~~~~~~

Every word of the three buffers can be written with any data and read back.

#. Pulse rst_core_n. With the loaded flags clear, the drive path passes every
   valid drive sample to the drive-out register unchanged.
#. Write CAPSTRT and FBDELAY, then COMMAND.ARM.
#. Drive the test data on drv_in_i and drv_in_q with drv_in_valid high, and on
   the feedback pins, and raise drv_in_gate to start the windows.
#. When STATUS shows neither ARMED nor CAPTURING, read CAPDRV, CAPFWD and
   CAPRFL.

The interface specification, section Capture timing, gives which sample lands
in which word. A drive sample with drv_in_valid low is stored as zero. A low
gate or fb_valid inside a window only sets CAP_SHORT or CAP_FB_GAP, and every
word is still written.

One capture writes all 512 words of each buffer in ascending address order, one
a clk_core cycle, and APB reads one word at a time. A test can therefore write
any background to a whole buffer and read it back, but it cannot run a march
test that reads and writes each word in turn.

Gain tables
~~~~~~~~~~~

The tables are written only by the refill. The test writes COEF_I and COEF_Q of
j = 3m to 3m + 2 for tap m, sends COMMAND.REFILL, waits for STATUS.FIT_DONE and
reads TBL_E and TBL_S of every word, which together give all 64 bits. The
expected words follow from the coefficients by the specification, section
Refill.

The contents of a word cannot be chosen freely, which is a limitation of this
path. The entries follow the tap's quadratic gain polynomial along the address,
and each slope is the step to the next point. Some backgrounds are reachable.
With only w_3m set, every entry holds one value, which may be any 16-bit value
for I and Q, and every slope is zero. A linear term that lowers each point by
one gives slopes of all ones. Every bit can so be written as 0 and as 1, but
backgrounds such as a checkerboard or the address in the data cannot be
written. A slope never exceeds 2,047 in magnitude, so bits 15 to 11 of each
slope field always hold the same value. After a refill the loaded flags are set
and the drive path uses the tables, so the capture buffers are best tested
first, or after another pulse of rst_core_n.

Matrix SRAM
~~~~~~~~~~~

The matrix SRAM is written only by the fit engine, and only in words 0 to
NW - 1, which is 0 to 20 at TAPS = 2. A fit first writes P = I there and then
updates those words, so their data are the fit's results and cannot be chosen.
A test makes a good capture, sends COMMAND.FIT, waits for STATUS.FIT_DONE and
reads PMAT. The fit and its refill take 90,433 clk_core cycles at TAPS = 2
(run 008). The expected words follow bit for bit from the capture, the coefficients
in use, LAMBDA and GNORM by the specification, section Fit.

The limitations are:

* Words 21 to 63 are never written by any path. They can be read over PMAT but
  hold undefined data, so they cannot be tested. The block never uses them.
* In words 0 to 20, a bit that holds one value in every final matrix of the
  test's captures goes untested. The Q half (bits 31 to 0) of the six diagonal
  words is always written as zero.
* Reads during a fit return words that the fit is changing, in a free order,
  so the identity written at the start of a fit cannot be read reliably.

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
only, and the chip receives a new GDS, LEF (unchanged pins), netlists, SPEF and
timing views.

Fill and density
----------------

The GDS holds filler cells in every gap of the rows and no metal fill on any
layer. The chip's fill must bring every layer over the block, from the active
and poly layers to TopMetal2, to the kit's density rules. The block's sign-off
did not run those rules (run 008). TopMetal2 is left wholly to the chip for its
supply straps, its routing and its fill.
