tenino_dpd specification
========================

tenino_dpd is the adaptive predistortion linearizer between the field-loop
controller and the DAC interface of the klystron drive in the pulsed-linac LLRF
controller. It is hardened as one flat IHP SG13G2 block at 115 MHz. A nine-cycle
drive path applies a memory polynomial through one gain table per memory tap.
During the RF pulse a capture unit records drive, forward and reflected IQ.
Between pulses a fit engine solves for new polynomial coefficients by recursive
least squares (RLS) in indirect-learning form and refills the tables. Control and
readback run over APB on their own clock.

This document fixes every number format, rounding and saturation, so that the
reference model in ``model/`` and the RTL give the same bits. The ports, the
register map, the resets and the outcome of conflicting requests are in the
interface specification.

Parameters and notation
-----------------------

=====  ========================================================  =====
name   meaning                                                   value
=====  ========================================================  =====
TAPS   memory taps, package constant in ``tenino_dpd_pkg``       2
K      fitted coefficients, 3 TAPS                               6
NW     stored words of the matrix P, K(K+1)/2                    21
NU     RLS updates of one fit, 256 for TAPS up to 2, else 255    256
=====  ========================================================  =====

TAPS may be set from 1 to 3. The layout is made for TAPS = 2 only (six macros).

A format Qa.b is a two's-complement number of a+b bits with b fraction bits.
All integer arithmetic below is exact unless a rounding is named:

* ``rnd(v, s)`` is round half up at bit s: floor((v + 2^(s-1)) / 2^s).
* ``rnd0(v, s)`` is round to nearest with ties away from zero:
  ``sign(v) floor((|v| + 2^(s-1)) / 2^s)``.
* ``satN(v)`` clamps v to the N-bit two's-complement range.
* ``>>`` is an arithmetic shift right (floor).

Drive path
----------

The drive path takes one complex sample x = (I, Q) in Q1.15 per cycle with its
valid and gate flags. A sample with valid low is replaced by zero right after the
input port register, so it enters the delay line as a zero sample. Valid and gate
travel beside the data, and the output shows the input flags nine cycles later.
There is no stall and no blanking: every output is the full sum over the taps.

For the sample x(n) entering the delay line:

1. ``p = I^2 + Q^2`` exactly (Q2.30, at most 2^31).
2. ``u = min(65535, p >> 14)``, the table coordinate in Q0.16. u saturates to
   0xFFFF at ``|x|^2 = 1.0`` and above.
3. ``z = (x == 0)``, the tap's skip flag.

The index of tap m is ``i = u(n-m)[15:8]`` and its fraction is
``f = u(n-m)[7:0]``. A table word holds the entry E and slope S of point i, each
as I and Q in Q2.14. The interpolated gain of tap m is kept exact::

    g = E * 256 + S * f          (I and Q alike, Q2.22, in 24 bits)

g lies between the two neighbouring table points for every word that the refill
writes, so it fits 24 bits. The output is::

    acc   = sum over m of x(n-m) * g_m        (complex, units 2^-37)
    out.I = sat16(rnd0(acc.I, 22))
    out.Q = sat16(rnd0(acc.Q, 22))

with x(n-m) * g = (xI gI - xQ gQ, xI gQ + xQ gI). This is the only rounding of the
drive path.

Tap m reads its table only when its own delayed sample x(n-m) is non-zero. A
skipped read is exact, because its product is zero, and it leaves a cycle in
which the refill may write tap m's table.

Until a tap's table has been refilled once after rst_core_n, the tap uses its
reset gain in place of the table word: E = 1.0 (0x4000, 0) for tap 0 and E = 0
for the other taps, S = 0 for all. A loaded flag for each tap, cleared by
rst_core_n and set when the refill has written the last word of that table,
selects the table. The path is therefore the exact identity from the first
sample after a reset, while the SRAM contents are still undefined.

Pipeline
~~~~~~~~

The latency from the input port register to the output port register is exactly
9 cycles for every value of TAPS. Edge k is the k-th rising edge of clk_core after
the sample is captured at the pins.

=====  ========================================================  =================
edge   work                                                      registers
=====  ========================================================  =================
0      input port register                                       x, valid, gate
1      zero if invalid; partial products of I^2 and Q^2          carry-save sums
2      carry-propagate add, saturate to u, zero flag             u, x, z
3      table address at the SRAM pins (tap m from its delay       SRAM input latch
       register)
4      table word at the SRAM output pins, or the reset gain     E, S (64 bits a tap)
5      interpolation g = 256 E + S f                             g (I, Q, 24 bits)
6      partial products of the four 16 x 24 products             carry-save a tap
7      complex products                                          41-bit I, Q a tap
8      sum over the taps                                         43-bit I, Q
9      round and saturate                                        output port register
=====  ========================================================  =================

The delay line carries u, x and z with one register stage per tap. Tap 0
addresses its table from the edge-2 register, and tap m from its own delay
register, which is placed at that tap's table. All taps therefore run in step on
their own samples.

Table word
~~~~~~~~~~

The 64-bit SRAM word interleaves entry and slope bits of equal weight, with the I
half at the high end of the macro and the Q half at the low end, so that each
interpolation bit sits under the output pins that feed it:

=========  ============
SRAM bit   content
=========  ============
32+2k      E.I[k]
33+2k      S.I[k]
2k         E.Q[k]
2k+1       S.Q[k]
=========  ============

for k = 0 to 15. APB readback shows the logical fields (the interface specification,
section Register map).

Capture
-------

Software arms one capture at a time. Once armed, the capture unit waits for the
first output sample with drv_out_gate high and counts output samples from it
(c = 0 for that sample). The drive buffer stores the output samples
c = CAP_START to CAP_START + 511, and the forward and reflected buffers store the
feedback samples c = CAP_START + FB_DELAY to CAP_START + FB_DELAY + 511. The
feedback sample c is the value that the feedback port register holds after the
same clock edge as output sample c. A buffer word holds I in bits 31:16 and Q in
bits 15:0. The windows are counted in clock cycles, never in valid samples.

The capture is good when drv_out_gate is high for every sample of the drive
window and fb_valid is high for every sample of the feedback window. Otherwise
the status reports a short pulse or a feedback gap and the fit refuses the
capture. The capture always runs to the end of both windows.

Fit
---

A fit starts on a software trigger after a good capture, from the COEF registers
as they stand and from P = I. It runs NU updates on every other sample, with
n = TAPS - 1 + 2k for k = 0 to NU - 1, so that every sample n - m lies inside
the window.

Coefficients
~~~~~~~~~~~~

The coefficient vector w has K complex entries in Q4.20. Entry j = 3m + o belongs
to tap m and odd order 2o + 1. The postdistorter predicts the drive sample as
w^H u, the sum of conj(w_j) u_j, so the gain polynomial of tap m is::

    g_m(r) = conj(w_3m) + conj(w_3m+1) r + conj(w_3m+2) r^2

The reset coefficients are w_0 = 1.0 (0x100000) and zero elsewhere, which matches
the reset gains.

Number formats
~~~~~~~~~~~~~~

======================  ========  ===================================
quantity                format    held in
======================  ========  ===================================
lambda (LAMBDA)         Q1.23     register, 0.5 to 1 - 2^-23
gain norm. (GNORM)      Q4.20     register
capture samples         Q1.15     capture buffers
lambda^-1, ell, q, r    Q2.22     fit registers
basis u, error e, e'    Q2.22     fit registers
pi, denominator         Q6.18     fit registers
h                       Q4.20     fit registers
w                       Q4.20     fit registers
P                       Q8.24     matrix SRAM, 32-bit I and Q
P operand               Q8.16     P >> 8
======================  ========  ===================================

The multiply-accumulate unit multiplies two 24-bit signed operands and adds the
48-bit product, or its negation, to a 56-bit accumulator that starts from a
preload value. No sum below can overflow 56 bits. Every result leaves the
accumulator through ``sat24(rnd(acc, s))`` or, for P, ``sat32(rnd(acc, s))``.

Division
~~~~~~~~

The restoring divider returns ``DIV(N, D) = min(2^23 - 1, floor(2^N / D))`` for
a positive D of up to 24 bits. It is used twice:

* at the start of a fit, ``linv = DIV(45, LAMBDA)`` (lambda^-1 in Q2.22), and
  ``ell = linv - 2^22`` (lambda^-1 - 1);
* in each update, ``r = DIV(40, max(den, 1))``.

One update
~~~~~~~~~~

All vectors have K entries, indexed by j, with j = 3m + o. Complex products are
formed from four real products in the same accumulator.

1. Basis. For each tap m, with f = fwd[n - m] from the forward buffer::

       y.I  = sat24(rnd(GNORM * f.I, 13))          Q2.22
       y.Q  = sat24(rnd(GNORM * f.Q, 13))
       a    = sat24(rnd(y.I^2 + y.Q^2, 24))        |y|^2 in Q4.20
       u3.I = sat24(rnd(y.I * a, 20))              likewise Q
       a2   = sat24(rnd(a * a, 20))                |y|^4 in Q4.20
       u5.I = sat24(rnd(y.I * a2, 20))             likewise Q

   and u_3m = y, u_3m+1 = u3, u_3m+2 = u5.

2. Target. ``d = drive[n] * 2^7`` (Q2.22), I and Q alike.

3. Gain vector. The operand of the stored word is ``Po_ij = P_ij >> 8`` for
   i <= j, and below the diagonal it is the conjugate of the stored operand,
   ``Po_ij = conj(P_ji >> 8)``, so the shift comes before the negation::

       pi_i = sat24(rnd(sum_j Po_ij u_j, 20))                   Q6.18

4. Denominator::

       den = sat24(rnd(LAMBDA * 2^17 + sum_j (u_j.I pi_j.I + u_j.Q pi_j.Q), 22))

   and ``r = DIV(40, max(den, 1))``.

5. Prediction error, e = d - w^H u::

       e.I = sat24(rnd(d.I 2^20 - sum_j (w_j.I u_j.I + w_j.Q u_j.Q), 20))
       e.Q = sat24(rnd(d.Q 2^20 - sum_j (w_j.I u_j.Q - w_j.Q u_j.I), 20))

6. Scale factors. ``q = sat24(rnd(linv r, 22))``, and e' = r conj(e)::

       e'.I = sat24(rnd(r e.I, 22))
       e'.Q = sat24(rnd(-(r e.Q), 22))

7. ``h_i = sat24(rnd(q pi_i, 20))`` for I and Q (Q4.20).

8. Coefficients, w += pi e'::

       w_j.I = sat24(rnd(w_j.I 2^20 + pi_j.I e'.I - pi_j.Q e'.Q, 20))
       w_j.Q = sat24(rnd(w_j.Q 2^20 + pi_j.I e'.Q + pi_j.Q e'.I, 20))

9. Matrix, P = lambda^-1 P - h pi^H, for i <= j, with Po = P_ij >> 8 from before
   the update::

       P_ij.I = sat32(rnd(P_ij.I 2^14 + ell Po.I - (h_i.I pi_j.I + h_i.Q pi_j.Q), 14))
       P_ij.Q = sat32(rnd(P_ij.Q 2^14 + ell Po.Q - (h_i.Q pi_j.I - h_i.I pi_j.Q), 14))

   On the diagonal only the I line is formed, and P_ii.Q is written as zero.

Every quantity of steps 3 to 9 comes from the values of the same update: pi and
h from the old P, the error from the old w. This is the exponentially weighted
RLS with k = r pi, w += k e* and P = lambda^-1 (P - k pi^H).

Matrix storage
~~~~~~~~~~~~~~

The upper triangle is stored row by row: P_ij with i <= j at word
``i K - i (i - 1) / 2 + (j - i)``. A word holds P.I in bits 63:32 and P.Q in
bits 31:0. The fit writes P = I (P_ii.I = 2^24, all else zero) into words 0 to
NW - 1 before its first update.

Cycle budget
~~~~~~~~~~~~

One pipelined multiplier serves every product, four real products to a complex
one. At K = 6 an update takes 345 multiplier cycles:

==========================================  =======
phase                                       cycles
==========================================  =======
basis of the TAPS samples, 9 a tap            18
pi = P u                                     144
denominator                                   12
prediction error                              24
q and e'                                       3
h                                             12
w update                                      24
P update, 15 off-diagonal x 6, 6 diagonal    108
x 3
total                                        345
==========================================  =======

The prediction error does not depend on r, so the divider runs beside it. 256
updates take 88,320 cycles and the refill 2,056, so the design goal is 95,000
cycles for fit and refill together, against the required 100,000. The count
grows with K^2: at TAPS = 3 it is about 184,000. At TAPS = 1 the divider sets
the pace, and fit and refill take about 31,300 cycles.

Refill
------

For each tap m and each point i = 0 to 256, with ``ri = i 2^14`` (i/256 in
Q2.22) and ``ri2 = i^2 2^6`` (i^2/65536 in Q2.22)::

    p_i.I = sat16(rnd(  w_3m.I 2^22 + w_3m+1.I ri + w_3m+2.I ri2 , 28))
    p_i.Q = sat16(rnd(-(w_3m.Q 2^22 + w_3m+1.Q ri + w_3m+2.Q ri2), 28))

The sign of the Q line conjugates the coefficients. Word i of the table gets
``E = p_i`` and ``S = sat16(p_(i+1) - p_i)`` for i = 0 to 255. The refill writes
a tap's table only in a cycle in which that tap skips its read, which is every
cycle while the field loop sends zero or invalid drive between pulses. If a pulse
starts during a refill, the drive path keeps the table, the refill waits, and the
status records that a pulse ran on a partly refilled table. The loaded flag of a
tap is set once its word 255 is written, and the fit is done when every tap is
refilled. COMMAND.REFILL runs the refill alone from the coefficients as they
stand, for example after software has written them.

Units
-----

Each module is in its own file under ``rtl/``, except the two of the memory
self-test, which come with the change to release 1.1 (section Layout change).
SRAMs, clock gates and synchronizers are instances of wrappers.

=====================  =======================================================
module                 function
=====================  =======================================================
tenino_dpd             top level: ports, reset synchronizers, clock gates
dpd_drive_path         S0 to S9, delay line, tables, loaded flags
dpd_capture            capture control and the three capture buffers
dpd_fit_engine         RLS sequencer, coefficients, refill, matrix SRAM
dpd_mac                pipelined 24 x 24 multiply-accumulate
dpd_divider            restoring divider
dpd_apb_slave          APB protocol and the pclk side of the bridge
dpd_core_regs          core side of the bridge, registers, readback arbitration
dpd_sram_512x32        wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
dpd_sram_256x64        wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
dpd_sram_64x64         wrapper of RM_IHPSG13_1P_64x64_c2_bm_bist
dpd_clock_gate         wrapper of sg13g2_slgcp_1
dpd_sync               two-flop synchronizer
dpd_reset_sync         reset synchronizer with test bypass
dpd_mbist              memory self-test controller, its registers and
                       failure record
dpd_mbist_compare      read comparison and mismatch flag of one SRAM
=====================  =======================================================

The SRAM wrappers hold A_DLY high and the bit masks high (every write is a full
word), and bring the BIST ports out to the memory self-test. Each read is registered at the macro's output pins
with no logic in between, so read data is available two cycles after the
request: the macro latches the request at the next edge and the output register
takes the data at the edge after.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Between the fit engine and the capture unit, the fit reads the drive and forward
buffers (``fit_drv_rd``, ``fit_drv_addr[8:0]``, ``fit_fwd_rd``,
``fit_fwd_addr[8:0]``) and gets the registered words (``cap_drv_rdata``,
``cap_fwd_rdata``) two cycles later. The fit has priority over APB readback, and
capture writes never meet fit reads, because an arm is refused while a fit runs
and a trigger while a capture is armed.

Between the fit engine and the drive path, each tap m has a write request
(``refill_req[m]``, ``refill_addr[7:0]``, ``refill_word[63:0]`` in the logical
order E.I, E.Q, S.I, S.Q from bit 63 down), held until ``refill_ack[m]`` shows
the cycle in which it was written, and ``refill_done[m]``, a one-cycle pulse after
the last word, which sets the loaded flag.

APB readback of memories reaches each memory owner as a request
(``*_rb_req``, ``*_rb_addr``) that is held until ``*_rb_ack``, with the word
registered at the pins two cycles after the access.

Clocks and resets
-----------------

==========  ========  ===================================================
clock       period    domain
==========  ========  ===================================================
clk_core    8.695 ns  drive path, capture, fit engine, core registers
pclk        20 ns     APB slave, pclk side of the bridge
both        40 ns     scan shift (mode shift)
==========  ========  ===================================================

pclk is asynchronous to clk_core. Setup uncertainty is 0.26 ns and hold
uncertainty 50 ps in every mode. Timing is signed off at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at the fast corner as well.

Every register reset is asynchronous in assertion and released through a
two-flop reset synchronizer in its own clock. test_mode selects the raw reset pin
in place of the synchronized one, so that the tester holds the resets during
scan. The crossings are:

* APB requests to clk_core by a four-phase request and acknowledge handshake
  with held address and data, and responses back the same way;
* the core-ready flag to pclk by a two-flop synchronizer.

The handshake data registers in both directions have no reset, so an
asynchronous reset of one side never changes a word while the other side samples
it. Only the request and acknowledge flags are reset. The minimum reset lengths
of the interface specification let an interrupted handshake settle before either side can
start another.

The fit engine, the capture unit, the APB registers and the self-test
controller are clock-gated through wrappers of sg13g2_slgcp_1 whose test enable
is scan_en. Each gate is held open while its domain's synchronized reset is
asserted, so that every gated register sees its reset at a clock edge even
where the reset was already low at power-up.

Test
----

Full scan uses eight chains of mux-scan flops: seven in clk_core and one in pclk.
No chain mixes clocks or ends on a synchronizer's first stage. The scan ports
stand in the RTL with scan_out tied low, and the chains are stitched in the
layout after a first global placement, by location. In mode shift both clocks run
at 25 MHz, scan_en is high and test_mode is high.

Scan does not reach the SRAM arrays. They have a self-test of their own
(section Memory self-test).

Memory self-test
----------------

Release 1.2 adds a production test of the six SRAMs. A controller drives the
macros' BIST ports at clk_core speed with a March C- test in two backgrounds,
each read is compared beside its memory, and the controller records which
memories failed and where the first failure lay. Software starts the test and
reads its result over APB through the core register block (the interface
specification, section Memory self-test). A test takes 10,248 clk_core cycles
and leaves every word of every memory at zero.

Memories
~~~~~~~~

=====  ================  ==================================  ========  ========
index  memory            instance                            words     clock
=====  ================  ==================================  ========  ========
0      drive buffer      u_capture.u_cap_drv.u_macro         512 x 32  clk_core
1      forward buffer    u_capture.u_cap_fwd.u_macro         512 x 32  clk_core
2      reflected buffer  u_capture.u_cap_rfl.u_macro         512 x 32  clk_core
3      table of tap 0    u_drive.g_tap[0].u_table.u_macro    256 x 64  clk_core
4      table of tap 1    u_drive.g_tap[1].u_table.u_macro    256 x 64  clk_core
5      matrix            u_fit.u_pmat.u_macro                64 x 64   fit_clk
=====  ================  ==================================  ========  ========

The index is the one that the registers report. The matrix runs on fit_clk,
the output of u_cg_fit, whose enable the test holds high while it runs.

Each macro's A_BIST_CLK is joined to its A_CLK net. The wrapper carries the
controller's address, MEN, WEN and REN to the BIST pins, drives A_BIST_DIN from
the two pattern bits (below) and ties A_BIST_BM high. The controller, dpd_mbist
(u_mbist in the top level), runs on the gated clock of its own clock gate
u_cg_mbist. The gate is enabled while the test runs, up to the fall of
A_BIST_EN, in the EXEC cycle of a bridge access to an MBIST register and while
the core is in reset. Every input of u_mbist is a register output or a port of
the block, never a combinational signal of the existing logic, so that the
layout change can find each of them as a net of release 1.1's layout.

Algorithm
~~~~~~~~~

The test runs March C- first with background 0 (checkerboard) and then with
background 1 (solid):

=======  ====  =====  =========================
element  code  order  operations at each address
=======  ====  =====  =========================
M0       0     up     w0
M1       1     up     r0, w1
M2       2     up     r1, w0
M3       3     down   r0, w1
M4       4     down   r1, w0
M5       5     up     r0
=======  ====  =====  =========================

One 9-bit test address counts 0 to 511 in an up element and 511 to 0 in a down
element. One operation is issued in every clk_core cycle, with no gap between
operations, elements or backgrounds. In an element of two operations the read
and the write of an address fall in consecutive cycles, read first.

For bit i of the word at address a, the value "0" is (i + a) mod 2 in the
checkerboard and 0 in the solid background, and "1" is its complement. So the
even bits of a checkerboard word hold a[0] and the odd bits hold its inverse. A
read of "0" expects the background word and a read of "1" its complement. Every
operation therefore needs only two pattern bits, one for the even data bits
and one for the odd, and the wrappers repeat them over the data pins.

A memory of depth D takes part only in the cycles whose address is below D. In
the other cycles its MEN is low. The controller keeps one MEN output for each
depth:

=====  ========  ================  =============================
depth  memories  addresses         operations in each background
=====  ========  ================  =============================
512    0, 1, 2   0 to 511          5,120
256    3, 4      0 to 255          2,560
64     5         0 to 63           640
=====  ========  ================  =============================

In a down element the smaller memories wait while the address counts down to
their depth, and then run in step with the buffers. The test ends with
background 1's M5, which reads zero everywhere, so every word of every memory
holds zero afterwards.

Controller timing
~~~~~~~~~~~~~~~~~

Edge E0 is the rising edge of clk_core that ends the EXEC cycle of the bridge's
write of MBIST_CONTROL with START set, and at which START is accepted. En is the
n-th rising edge after it. The reference model, the RTL and the testbench keep
to this timing to the cycle.

==================  ==========================================================
edge                event
==================  ==========================================================
E0                  START is accepted. BUSY rises, and DONE, PASS, REFUSED,
                    ABORTED, FAIL and the failure record clear. Both loaded
                    flags of the drive path clear.
E1, E2              A_BIST_EN is low.
E2 to E3            A_BIST_EN rises at the falling edge.
E3, E4              The macros latch no operation (A_BIST_EN high, MEN low).
E5 + k              The macros latch operation k, for k = 0 to 10,239.
E10244              The last operation (background 1, M5, r0 at address 511).
E10245, E10246      The macros latch no operation.
E10246              The last mismatch flag of the buffers and the matrix is
                    registered.
E10246 to E10247    A_BIST_EN falls at the falling edge.
E10247              The controller takes the last flag.
E10248              BUSY falls and DONE rises. PASS rises if no FAIL bit is
                    set.
==================  ==========================================================

The count follows from the operations and the controller's start and drain:

==========================================  ======
part                                        cycles
==========================================  ======
start, E1 to E4                             4
operations, 10 x 512 x 2, E5 to E10244      10,240
drain, E10245 to E10248                     4
from START's acceptance to DONE             10,248
==========================================  ======

10,248 cycles take 89.1 us at 115 MHz. The design goal is at most 10,500.

The controller registers every value for the BIST pins (address, the MEN of
each depth, WEN, REN and the two pattern bits) on the rising edge before the
one at which the macros latch it, so every path from the controller to the
macro pins has a whole cycle. A_BIST_EN comes from a register on the falling
edge of clk_core and is gated low by test_mode. The macros latch nothing in
the two cycles after it rises and the two before it falls, so that the switch
between the ports never meets an operation (section BIST pin timing). The
loaded flags are cleared at E0, two cycles before the switch, so that the
drive path runs on its reset gains and no longer uses what its table reads
return. It stays on them until the next refill.

Comparison
~~~~~~~~~~

Each SRAM wrapper holds a dpd_mbist_compare with one mismatch flop on the
wrapper's clock, reset through a new rst_n port. The expected word is one
pattern bit repeated over the even data bits and another over the odd bits, so
the comparison needs no XOR for each bit. The even bits feed an AND tree and
an OR tree, and so do the odd bits. A half that should read 1 mismatches when
its AND is 0, and a half that should read 0 mismatches when its OR is 1. The
flag is set for one cycle after a read that mismatches.

=========  =================================  ===========  =======  ========
memories   compared at                        A_DOUT       flag     recorded
                                              delay
=========  =================================  ===========  =======  ========
3, 4       A_DOUT pins of the macro           5.21 to      E + 1    E + 2
                                              5.24 ns
0, 1, 2    read registers cap_drv_rdata,      6.44 to      E + 2    E + 3
           cap_fwd_rdata and rfl_rdata        6.45 ns
5          read register u_fit.pmat_rb_word   5.22 to      E + 2    E + 3
                                              5.27 ns
=========  =================================  ===========  =======  ========

E is the edge at which the macro latches the read. The read registers take
A_DOUT at every edge of their clock, which for the matrix is fit_clk, held open.
The A_DOUT column gives the delay from A_CLK in the kit's slow Liberty at the
macros' loads and clock slews (0.12 to 0.14 ns) in release 1.1's routed layout,
without derating.

A flop beside a table has about 2.5 ns after A_DOUT for the tree and its wires
at the slow corner, once the 5% derate, the setup uncertainty and the flop's
setup are taken off. That leaves room for a tree of 32 inputs, so the tables
are compared at their pins. Each tree input adds a gate and a short wire to a
table output, about 0.02 ns of A_DOUT delay for each 10 fF, against the
+2.3 ns of setup that the S4 registers have. The 512 x 32 buffers
leave about 1.3 ns to their read registers, which is too little for a tree,
its wires and the margin of the read-back on the kit's Liberty. The buffers
and the matrix are therefore compared one cycle later from their read
registers, which leaves the comparison a whole cycle.

The controller takes the six flags at the next edge. It keeps the address,
element and background of each read in a pipeline that matches the two flag
latencies. A flag sets FAIL[i] of its memory, which stays set until the next
accepted START. While no failure is recorded, a flag also makes the controller
record the memory index, address, element and background of the failing read,
with VALID. If several flags arrive at the same edge, the lowest memory index
is recorded. A single fault makes only one memory fail, so the record is then
the earliest failing read of that memory.

BIST pin timing
~~~~~~~~~~~~~~~

The BIST inputs have the same setup and hold tables as the functional inputs
that they replace. The holds below are the larger of the rising and falling
values at the smallest slews of the kit's tables:

==================  ========  ===========  ===========
pins                macros    hold, slow   hold, fast
==================  ========  ===========  ===========
A_BIST_ADDR         all       0.85 ns      0.34 ns
A_BIST_DIN          512 x 32  0.91 ns      0.36 ns
A_BIST_DIN          x 64      1.05 ns      0.41 ns
A_BIST_MEN          all       0.38 ns      0.18 ns
A_BIST_WEN          all       0.38 ns      0.18 ns
A_BIST_REN          all       0.42 ns      0.19 ns
==================  ========  ===========  ===========

The hold grows with the slew of A_CLK, by about 0.1 ns at the 0.13 ns that the
clock tree delivers at the slow corner. The controller's clock to output and
its wires do not cover holds of up to 1.05 ns with the 0.1 ns margin that the
flow keeps on SRAM inputs. The delay is put on each pattern trunk ahead of its
fanout to one macro's pins. A pattern bit reaches 16 or 32 data pins of a
macro through buffers of at most 8 loads, and the delay cells stand before
them, so that the repair adds a few cells a memory and not one a pin. The
address and control pins, one of each a macro, are repaired as usual.
A_BIST_BM is tied high and has no timing.

A_BIST_EN switches the macro's inputs between the two ports, and the Liberty
gives it no timing arc. It must change only while no input that it switches
is inside its setup or hold window. The register that drives it is clocked on
the falling edge of clk_core, and a data check (set_data_check) on A_BIST_EN
against each macro's A_CLK bounds its arrival at that macro:

* A change may not arrive before the falling edge of A_CLK at the macro.
* A change must settle 0.97 ns before the next rising edge of A_CLK, the
  largest setup of any input that A_BIST_EN switches in the slow tables (A_MEN
  and A_WEN falling, at the tables' largest slews).

The hold windows end at most 1.38 ns after the rising edge, over the whole of
the slow tables, long before the falling edge at 4.35 ns. Both checks are made
at both corners.

A lower bound taken from the clock source, such as a minimum delay, would not
do. It counts the launch register's clock latency (1.28 ns on average) into
the path, so every launch meets it, while what matters is A_CLK's own arrival
at the macro. Launched on the rising edge, A_BIST_EN would reach the macros
0.2 to 0.6 ns after A_CLK, inside the 0.85 ns hold of A_ADDR and the 1.05 ns
hold of A_BIST_DIN, and such a bound would still be met. The data check
compares both arrivals at the macro itself.

Fault coverage
~~~~~~~~~~~~~~

=================================  ==========================================
faults                             coverage
=================================  ==========================================
stuck-at 0 and 1                   every cell, which is read as 0 and as 1
transition, rising and falling     every cell, since each write of 1 and of 0
                                   is read before the next write
address decoder                    every address, by the up and down orders
coupling between words             every pair of words, as March C- detects
                                   inversion, idempotent and state coupling
coupling inside a word             between neighbouring bits only, which the
                                   checkerboard holds at opposite values
=================================  ==========================================

The bit masks are held high, so the mask function is not tested. The test has
no pause, so it does not test retention.

Fault models
~~~~~~~~~~~~

These faults define the test for the reference model and the testbench alike.
A fault is injected in one memory, or one fault in each of two memories, and
cell (a, b) is bit b of word a.

=================  ======================  ====================================
name               parameters              behaviour
=================  ======================  ====================================
sa0, sa1           a, b                    cell (a, b) always holds 0 (sa0)
                                           or 1 (sa1)
tf_rise, tf_fall   a, b                    a write that would take cell (a, b)
                                           from 0 to 1 (rise) or from 1 to 0
                                           (fall) leaves it unchanged
af                 a1, a2                  words a1 and a2 are aliased, and a
                                           write to either writes both
cf_word            a_aggr, a_victim, b     a rising transition of cell
                                           (a_aggr, b) inverts cell
                                           (a_victim, b)
cf_bit             a, b                    a rising transition of cell (a, b)
                                           inverts cell (a, b + 1) of the same
                                           word, after the write
cf_id              a_aggr, a_victim, b     a rising transition of cell
                                           (a_aggr, b) clears cell
                                           (a_victim, b)
=================  ======================  ====================================

Every fault of the first seven kinds is first read in M1 to M3. A cf_id whose
victim lies above its aggressor, with both cells holding 1 in the checkerboard's
M4 data, is first read in M5, the only element that reads on consecutive
operations. The fault bench uses it only for pairs of memories whose flags meet
at the record.

The model applies a fault after every write. The testbench applies it by
writing the array of the kit's SRAM model at the falling edge after every
clock edge at which the memory may have been written. Both keep a shadow of
the array as the fault logic last left it. The model computes the expected
failure record (index, address, element and background) for any single fault
and for a fault in each of two memories.

Area
~~~~

Release 1.1 fills 52.81% of the core, with 687,289 um2 of cells and
476,010 um2 of macros in a core of 2,202,776 um2. That is 4,170 um2 below the
limit of 53%. The change pays for itself in three ways. The 655 tie cells of
the BIST pins (7.26 um2 each) go, and A_BIST_BM shares the tie-high cell of
A_BM on each bit. Area recovery downsizes release 1.1's cells where setup on
the kit's Liberty stays at +0.10 ns or better. Measured on release 1.1 alone,
before the change was built, that margin leaves 11,420 um2 to recover, and the
change takes 6,500 um2 of it by downsizing only. The logic ahead of every
edited register keeps its sizes, because the edit adds a gate to those paths.

The figures of the release 1.2 layout (run record 012):

==============================================  ============
step                                            cell area
==============================================  ============
release 1.1                                     687,289 um2
downsizing of 2,358 cells                       -6,506 um2
ties of the BIST pins                           -4,754 um2
controller, compares, edits and trunks          +10,613 um2
clock and reset leaves                          +408 um2
repair of the new nets, hold cells included     +2,587 um2
routed repair and antenna diodes                +417 um2
release 1.2                                     690,054 um2
==============================================  ============

Release 1.2 fills 52.94% of the core. The controller holds 61 flops and the
six compares one each, all mux-scan flops with reset, and the change adds
1,080 cells in all, as the frozen check counts them.

Layout change
~~~~~~~~~~~~~

Release 1.1's RTL, constraints and testbench stay as released. The change is
kept as a patch of the RTL and one of the testbench, with the two new modules
beside them, and the flow applies them to copies. The layout of release 1.2 is
release 1.1's routed database with the test added, built as follows:

#. The whole patched RTL is synthesized again. This netlist serves only the
   equivalence proofs against the patched RTL.
#. dpd_mbist and dpd_mbist_compare are synthesized alone, one compare for each
   width.
#. A script places them on release 1.1's routed database. It finds every
   object that it touches by query (instances, pins and nets by their RTL
   names), connects the new ports, removes the tie cells of the BIST pins and
   places every new cell beside what it reads, without moving an existing
   cell.
#. New clock sinks join leaves of their own clock within the tree's spread and
   the fanout limit of 8. A_BIST_CLK would be the ninth pin on its macro's
   leaf, so one flop on that leaf is first joined to a neighbouring leaf with
   room.
#. Each new flop joins the nearest scan chain of its own clock, and the
   falling-edge register of A_BIST_EN heads its chain. It takes scan_in half
   a cycle before the chain's first rising-edge flop, so it adds no shift, and
   the tester's scan_in must settle before the falling edge, which the shift
   mode's input budget of a quarter period allows.
#. Area recovery runs first, on the extracted wires of release 1.1, to a
   target that covers the change. Timing is then repaired on the new cells
   and nets only, with every cell of release 1.1 locked and held, and the hold
   of the BIST pins as above. The new reset and clock cells keep the trees'
   depth, so repair changes none of them.
#. The new and touched nets are routed incrementally, and the detailed route,
   antenna and DRC checks follow.
#. Sign-off compares the layout with release 1.1 through its frozen check of
   ports, pins, pin order, outline and placement. Its exceptions name the 655
   removed ties with the pin each held. The flops that leave a macro's clock
   leaf only change their clock net, so they move nowhere.

Capture status after a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A test overwrites the three capture buffers, so from release 1.3 on the
accepted START also clears STATUS.CAP_GOOD, at the same edge as the loaded
flags, and a FIT is refused until an ARM and a capture set it again. Release
1.2 kept CAP_GOOD, and a FIT after a test ran on zeroed buffers. CAP_SHORT and
CAP_FB_GAP keep their values in both releases. The RTL change is a patch of
release 1.2's patched sources with two edits at the capture unit. The enable of
u_cg_capture gains mbist_clear, because CAP_GOOD sits behind that gate and the
gate is shut while the unit is idle, and CAP_GOOD's next state gains a
synchronous clear by mbist_clear. START is accepted only while the unit is
neither armed nor capturing, so the clear never meets the capture's own update
of the flag.

Release 1.3 is a metal-only change on release 1.2's routed layout. The two
edits are made from spare cells of one group:

===================  ================================  ==========================================
edit                 spare cells                        connection
===================  ================================  ==========================================
CAP_GOOD's D         sg13g2_mux2_1                      S from mbist_clear, A0 from the flop's
                                                        present D net, A1 on the group's tie-low,
                                                        X to the flop's D
u_cg_capture enable  sg13g2_nor2_1 and sg13g2_inv_1     NOR of the gate's present enable and
                                                        mbist_clear, inverted, to GATE
===================  ================================  ==========================================

The stage (flow/capture_clear) finds every object by query: the CAP_GOOD flop
by its RTL path, the gate by its instance path, and mbist_clear as the net on
pin A of release 1.2's gate u_drive.loaded_0_mbist. Groups with a free mux2,
nor2 and inv are ranked by the sum of the distances from the three cells'
centre to the flop, the gate and the driver of mbist_clear. The flop stands
about 790 um east of the gate and of the driver, so no group is near all
three, and the nearest groups stand by the gate.

Every net that the change does not touch is held. In a scratch session from
release 1.2's DEF, the edits are made, the wires of the touched nets are
removed, and every other signal net is turned into special wiring with the
same shapes, which the router neither moves nor routes. Only the touched nets
are then routed, globally and in detail, with antennas cured by metal bridges
alone, since a diode or a repeater would be a new cell. Their wiring is
spliced into a DEF of the edited design that carries every other net as
release 1.2 had it. No placement, sizing, buffering, fill or repair command
runs. A group whose touched nets leave violations with every other net held
is passed over for the next one by rank.

Eight nets are touched: mbist_clear, the flop's present D net, the gate's
present enable net, three new nets and the two tie nets that lose pins. Their
routes add about 1,900 um of wire, most of it in the two legs between the
group and the flop (run 017). The timing of three groups of paths changes, and
each is read at the slow corner on extracted wires before sign-off:

===================================  ===========================================
group                                why it changes
===================================  ===========================================
mbist_clear to u_cg_capture/GATE     new legs; the gate's clock arrives early in
and to CAP_GOOD's D                  the tree, so its enable is the tighter check
the gate's present enable logic and  they now pass through the spare cells and
CAP_GOOD's own next state            the wire out to the group
mbist_clear's existing sinks         the net carries the new legs' load
===================================  ===========================================

Every other path keeps release 1.2's figures, because its cells and wires are
those of release 1.2.

Size
----

The planned size is the measured one: 36,804 logic cells from synthesis
(38,320 with buffers and ties) and six macros, and 47,039 placed cells once scan,
the clock tree, hold and timing repair, ties, the reset trees and the spare
cells are in (run 010).
The first estimate was about 29,000 cells. Trial synthesis at TAPS = 1, 2 and 3
(run 001) put TAPS = 1 at 24,651 logic cells and TAPS = 2 at 36,616, before
scan. Only TAPS = 2 gives the six macros and a memory tap, which the klystron's
one sample of memory needs, so TAPS stays at 2 and the size follows from it.
Each tap costs about 11,500 logic cells, most of them in the four 16 x 24
products and the interpolation, and the fit engine about 12,000 more. The
sign-off size check bounds synthesis at 1.5 times the locked ceiling of 58,000
cells, which is twice the first estimate.

Floorplan
---------

The block is a 4:1 rectangle with its long edges north and south. The macros
stand in two rows along those edges, and the drive path runs west to east in the
band between them.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - west to east
   * - north
     - R0, pins facing south
     - u_cap_fwd, feedback channel, u_cap_rfl, u_pmat, u_cap_drv
   * - south
     - MX, pins facing north
     - input stages, tap 0 table, clock channel, tap 1 table, output stages
       and APB block

The floorplan script finds every macro by its instance name, places it on the
site and row grid inside the core and locks it. u_cap_fwd and u_cap_drv sit
flush with the west and east ends of the core, and the north row's spare width
is split equally between the gaps on either side of u_pmat. The two tables stand
either side of the clock channel, which is centred on the block.

The fit engine's logic gathers in the middle of the block under u_pmat, and the
west third holds little besides the drive path's first stages and the capture
logic. The fit engine reads and writes a 64-bit word of u_pmat at every step of
the matrix update and writes the tables, while it reads one 32-bit word of
u_cap_fwd at the west end and one of u_cap_drv at the east end for each sample.
The placer shortens wire, so it draws the fit engine to u_pmat, between the two
buffers. Its density target of 0.6 lies well above the 40% of the core outside
the macros that the cells fill, so nothing spreads logic into the west. Run 010
tried north rows ordered by data flow (the buffers that the fit engine reads
next to u_pmat, at the west end or in the middle) and densities of 0.45 to 0.55.
Each lengthened the wire by 1.1 to 13%, all but one took more area, and none
lowered the congestion consistently, so the row stays as it is. The capture buffers'
read registers are fixed under their data pins instead (section Bit slices).
With them and the reset trees (section Reset distribution), the global route of
the tree stage leaves 256 gcells without a free track, against 343 in run 008.

Core size
~~~~~~~~~

The core is sized from the synthesized netlist so that cells and macros fill 53%
of it once scan, hold repair, the clock tree and timing repair have been added:

* planned cell area = (netlist cell area + flops x scan growth + macro inputs x
  2 x delay cell area) x 1.12
* core area = (planned cell area + macro area) / 0.53
* die height = the fewest whole rows of 3.78 um for which the core below holds
  the core area
* die width = four times the die height, rounded to whole sites of 0.48 um
* core = the die less 10.08 um (21 sites) west and east and 11.34 um (3 rows)
  south and north, for pin access

The die is therefore 4:1 within one site, and the core takes what the margins
leave. The scan growth is the area of sg13g2_sdfrbpq_1 over sg13g2_dfrbpq_1
(14.5 um2 a flop). Each macro input that is not tied off gets two
sg13g2_dlygate4sd3_1 for hold. The factor 1.12 covers the clock tree, hold and
timing repair: the first routed layout (run 005) grew by 11.8% over the netlist
with scan and hold cells. The first estimate of the plan, 520,000 um2 of cells
with scan, hold cells, tree and repair, gave 2,742 x 685 um.

The floorplan of the frozen RTL gives these figures (1_floorplan.log of
run 008):

=================================  ==========================
quantity                           value
=================================  ==========================
netlist cell area                  538,378 um2
flops                              4,537
macro inputs that switch           361
planned cell area                  689,946 um2
macro area                         476,010 um2
die                                3,024.00 x 756.00 um
                                   (2,286,144 um2)
core                               3,003.84 x 733.32 um
planned utilization                52.9%
=================================  ==========================

Channels and halos
~~~~~~~~~~~~~~~~~~

Rows are cut 20 um around every macro, which keeps the logic clear of the macro
pins and leaves room for their wires. Two channels cross the macro rows:

================  ======================================  =================
channel           content                                 width
================  ======================================  =================
feedback          65 feedback pins at 0.96 um, two halos   102.4 um
clock             clk_core, rst_core_n and 18 test pins    59.2 um
================  ======================================  =================

Each channel carries a soft placement blockage down to its mouth, so that the
placer leaves it to wires and buffers. The feedback port registers sit at the
mouth of the feedback channel.

Pins
~~~~

================================  =======  =====================================
ports                             layer    place
================================  =======  =====================================
drv_in_*                          Metal3   west edge, one a row across the
                                           drive band, valid and gate first
drv_out_*                         Metal3   east edge, on the same rows
fb_*                              Metal2   north edge, in the feedback channel,
                                           fwd to the west and rfl to the east
clk_core, rst_core_n, scan_*,     Metal2   south edge, in the clock channel,
test_mode                                  clk_core at the middle of the edge
apb_*, presetn, pclk              Metal2   south edge, centred under the
                                           east region, pclk at the east end
================================  =======  =====================================

North and south pins stand 0.96 um apart (two Metal2 tracks).

Bit slices
~~~~~~~~~~

The drive path's pipeline registers are placed by script before global
placement and fixed (status FIRM). The script finds them by name and orders each
group by bit.

========================  ==================================================
registers                 site
========================  ==================================================
s0_*                      west edge, each on the row of its input pin
s1_*, s2_*                columns east of S0, one register a row
dly_* (tap 1)             four rows above the address pins of tap 1's table
s4_entry_*, s4_slope_*    first rows above each table, each register at the
                          x of the table output that feeds it
s3_*, s4_i, s4_q, s5_*,   rows above each table, Q half to the west and I half
s6_*, s7_*                to the east as in the table word
s8_*                      columns over the clock channel, between the tables
drv_out_*                 east edge, each on the row of its output pin
cap_drv_rdata,            first row under each capture buffer, each register
cap_fwd_rdata, rfl_rdata  at the x of the data pin that feeds it
========================  ==================================================

The gap in front of each column or row is the area of the logic that feeds it
at half density, spread over the band's height or the table's width. The sites
are written to slices.csv in the build folder, which the bit-slice check reads
after routing.

The capture buffers' read registers take the SRAM's 6.38 ns access at the slow
corner before any wire, so they stand straight under the data pins, like S4
over the tables. Left to the placer, the forward buffer's read registers sat
among the fit engine's logic several hundred microns away, and this read path
bound setup at +0.21 ns in run 010's first layout.

Stage budgets
-------------

Each drive path stage must close with room for the wire that its length in the
floorplan implies, at 0.5 ns a millimetre with buffers at the slow corner. The
lengths below are the longest Manhattan distances between the scripted sites
of the two register groups, from slices.csv of run 006.

==========  ===========================================  ========  ========
stage       path                                         length    wire
==========  ===========================================  ========  ========
S1          s0 (west edge) to s1                         0.30 mm   0.15 ns
S2          s1 to s2                                     0.25 mm   0.13 ns
S3          s2 to the tap 0 registers over its table     1.45 mm   0.73 ns
S3          s2 to tap 1's delay registers                1.99 mm   1.00 ns
S4          table outputs to s4_entry, s4_slope          0.02 mm   0.01 ns
S8          tap 0 or tap 1 s7 to s8                      1.08 mm   0.54 ns
S9          s8 to drv_out at the east edge               1.65 mm   0.83 ns
==========  ===========================================  ========  ========

S4 has the table's 5.15 ns access before any wire, so its registers sit on the
first row past the 20 um halo, straight above the pins that feed them. The
longest hops carry little logic: the S3 registers and the delay registers take
the S2 values as they are, and S9 only rounds and saturates. The products of S6
are the deepest logic, and their registers sit next to each other over the
table. In run 006 the worst setup path of the whole block was not in the
drive path but a forward-buffer read into its output register, at +0.11 ns
after the SRAM's 6.38 ns access.

Routed repair
~~~~~~~~~~~~~

The last repair of the flow works on extracted wires after the detailed route.
The chip times the block with the kit's own standard-cell views (release 0.1.4)
and 12% more wire capacitance than a nominal extraction, as the block's
sign-off does at its slow corner. The repair therefore extracts with copies of
the extraction rules whose capacitance is scaled by 1.12 for setup and by 0.88
for hold, and aims at 0.12 ns of setup and 0.03 ns of hold. The scaled
extraction equals the hand-off parasitics to within 1e-6 of the total
capacitance. The kit's release 0.1.4 is 2 to 3% slower than the platform's
copy (release 0.1.3) that sign-off reads, along the whole data path, with the
small NAND and NOR gates up to 7%, and its clock tree arrivals spread a little
wider. On the worst path of run 010 (tap 1's S6 to S7) the kit's views read
0.21 ns more data delay than sign-off's.

Clock tree
----------

clk_core enters at the middle of the south edge, in the channel between the two
tables, so that the tree spreads along the drive band to both ends from its
centre. pclk enters at the south-east, beside the APB block. The tree builder
works from each pin with its skew bounded to 50 ps. Leaves take at most seven
sinks, one under the kit's fanout limit of 8, so that each leaf has room for an
SRAM clock pin.

The SRAM clock pins are taken off the clock net before the tree is built and
joined afterwards to the nearest leaf of their clock. In trial layouts before
run 003, which were not recorded, the SRAMs left on the net got a tree of their
own that clocked them about 1 ns ahead of the registers that launch into them
and capture from them, which cost 1.7 ns of setup on the table reads. The
registers at the drive-in, drive-out and feedback ports stand within 0.073 ns
of the clock's mean arrival (run 010), against the 0.17 ns (2% of the period)
that sign-off allows.

A trunk of its own, placed along the band ahead of the tree builder, was tried
first, in the same unrecorded trials. The tree builder did not balance the
branches below it, and the registers' arrivals spread over 0.73 to 0.89 ns, so
the trunk was dropped.

After the tree, the constraints are read again, so that the port budgets count
from the built tree, and setup and hold are repaired. Hold into the SRAM inputs
is repaired to a margin of 0.1 ns, and elsewhere to 0.03 ns. Shift mode gets a
hold repair of its own, because the functional constraints hold scan_en low.

Reset distribution
------------------

Each reset synchronizer drives the asynchronous reset pins of its domain
through its test bypass mux and a buffer tree that the placement stage builds
by script (flow/lib/reset_tree.tcl), after timing-driven global placement and
before design repair. The script finds the synchronizer's second stage by its
RTL path and the mux on its output, takes every load below the mux that is not
a buffer as a sink, and removes any buffer that an earlier step put on those
nets. The tree's nets and buffers are then held (dont_touch) to the end of the
flow, so that no repair adds to them or takes from them.

=================  ========  ==========  ============  =====
synchronizer       clock     reset pins  other inputs  sinks
=================  ========  ==========  ============  =====
u_rst_core.stage2  clk_core  4,417       2             4,419
u_rst_apb.stage2   pclk      41          1             42
=================  ========  ==========  ============  =====

The other inputs are the gates that hold each clock gate open while its domain
is in reset. Counted in eight regions of 375 um along the core, the core's sinks
are 235, 132, 334, 1,158, 932, 898, 665 and 65 from west to east, and the APB
sinks all lie in the seventh region. The fourth region alone holds more sinks
than three levels of eight can serve, so a tree with one branch buffer for each
fixed region would be deeper in the middle than at the ends. The tree is
therefore grouped by count, with every sink at the same depth.

The kit's slow Liberty limits every net to eight loads and every input to a
slew of 2.507 ns. For N sinks the leaf level holds ceil(N/8) buffers, each
level above holds an eighth of the one below, and a root buffer next to the
mux drives the top level unless that level lies within 150 um of the mux. Each
level is grouped by halving its nodes along the longer side of their bounding
box, with each cut placed so that both halves hold whole groups of eight. A
group's buffer stands on the member nearest its centre, and detailed placement
legalizes it. The drive follows the group's half perimeter: sg13g2_buf_2 under
150 um, sg13g2_buf_4 to 400 um, sg13g2_buf_8 to 800 um and sg13g2_buf_16 above.
A leaf of eight reset pins within 150 um carries about 65 fF, a tenth of the
limit of sg13g2_buf_2.

The bound on the cells in series is ceil(log8 N) buffers and the mux. Each
level of buffers is allowed 0.35 ns at the slow corner and 0.18 ns at the fast
corner, and the mux 0.3 ns and 0.12 ns. In shift mode test_mode selects the
reset pin, whose path to the mux is the port buffer and the repair buffers
along the wire from the pin to the synchronizer, so the bound adds that leg.

=================  ======  =====  =========  =========  ==========  ==========
synchronizer       tree    cells  func slow  func fast  shift slow  shift fast
                   levels  bound  bound      bound      bound       bound
=================  ======  =====  =========  =========  ==========  ==========
u_rst_core.stage2  5       6      2.05 ns    1.02 ns    3.55 ns     1.62 ns
u_rst_apb.stage2   1       3      1.00 ns    0.48 ns    1.60 ns     0.68 ns
=================  ======  =====  =========  =========  ==========  ==========

The core's tree holds 1, 2, 9, 70 and 553 buffers from the root down, and the
APB tree six leaves that the mux drives itself. Recovery at the slow corner
leaves the mux and the tree about 7 ns: the clk_core period less the setup
uncertainty (0.26 ns), the flops' recovery time (0.26 ns), the synchronizer's
clock to output (0.35 to 0.7 ns) and up to 0.3 ns of clock latency between the
synchronizer and a sink. The bound of 2.05 ns keeps at least 5 ns of it. In
shift mode the reset pin is bounded to 10 ns, a quarter of the shift period.
The tree sets no lower bound on insertion, and removal is judged by sign-off.

The routed check checks/reset_tree.tcl holds the routed layout to these bounds
in both modes, on extracted wires at both corners. It fails on a buffer below
the mux that is not the tree's (the tree's buffers are named ``reset_core_*``
and ``reset_apb_*``), on a net of more than eight loads, on sinks at uneven depth, on
more cells in series than the bound and on insertion over the bound. The
layouts reset_chain.def and reset_foreign.def of the routed cases show it
failing.

Spare cells
-----------

The block carries 38 groups of spare cells, so that a fault found after the
base layers are frozen can be mended in metal alone. A group holds what most
late fixes of control logic need: gates to qualify or invert a flag, a
multiplexer to choose between two values, a buffer for a new load and a flop to
delay a flag by a cycle.

=================  =====  ==========  ===============  =====
cell               count  area (um2)  inputs           tie
=================  =====  ==========  ===============  =====
sg13g2_nand2_1     2      7.26        A, B             tie0
sg13g2_nor2_1      2      7.26        A, B             tie0
sg13g2_inv_1       2      5.44        A                tie1
sg13g2_mux2_1      1      18.14       A0, A1, S        tie1
sg13g2_buf_2       1      9.07        A                tie1
sg13g2_dfrbpq_1    1      48.99       D, CLK, RESET_B  tie2
sg13g2_tielo       3      7.26
=================  =====  ==========  ===============  =====

Every input is tied low, 8 on tie0, 6 on tie1 and 3 on tie2, within the fanout
limit of 8, and every output is open. The flop has a tie of its own, so that it
can be taken into use without disturbing the gates' ties. With CLK and RESET_B
low it holds zero and is never clocked. A group takes 137.89 um2.

The number of groups for a unit follows from its size and from how much of it
is control logic, where late faults are most likely. A fix that changes every
bit of a word is beyond a set of this size and needs new base layers.

=====================  ======  ==============================================  ======
unit                   cells   late fix that the spares must serve             groups
=====================  ======  ==============================================  ======
drive path             21,825  valid and gate alignment, the skip flag, the    16
                               table select, the refill write slot
fit engine             10,164  the update schedule, the handshakes with        11
                               capture and refill, the status flags
multiply-accumulate    8,126   the negate select, the preload, the rounding    4
                               point
divider                528     the clamp of the denominator, the step count    1
capture                2,063   the window compares, CAP_SHORT and              3
                               CAP_FB_GAP, the arm and trigger interlock
core registers         1,799   a register decode, a readback select, a         2
                               command bit
APB slave              371     apb_pready and apb_pslverr                      1
=====================  ======  ==============================================  ======

The groups stand on a grid of rows and columns in five regions, which the flow
finds from the macros, the core and the bit-slice registers in the database.
Every cell of a group takes the free site nearest its grid point.

======  ============================================  ====  ======  ===========================
region  extent                                        grid  groups  units served
======  ============================================  ====  ======  ===========================
drive   over the bit-slice rows, from table 0's west  2x7   14      drive path 12, capture 1,
        edge to table 1's east edge                                 core registers 1
fit     under u_pmat, from its west edge to           2x5   10      fit engine 9, divider 1
        u_cap_drv's
mac     between u_cap_rfl and u_pmat, from the        2x3   6       multiply-accumulate 4,
        drive band to the core's top                                fit engine 2
west    from the core's west edge to table 0          2x2   4       drive path 3, capture 1
east    from table 1 to the core's east edge          2x2   4       drive path 1, capture 1,
                                                                    core registers 1, APB 1
======  ============================================  ====  ======  ===========================

=================  =====  =====  =====  =====  =====  =====  ==========
cell               drive  fit    mac    west   east   total  area (um2)
=================  =====  =====  =====  =====  =====  =====  ==========
sg13g2_nand2_1     28     20     12     8      8      76     551.6
sg13g2_nor2_1      28     20     12     8      8      76     551.6
sg13g2_inv_1       28     20     12     8      8      76     413.7
sg13g2_mux2_1      14     10     6      4      4      38     689.5
sg13g2_buf_2       14     10     6      4      4      38     344.7
sg13g2_dfrbpq_1    14     10     6      4      4      38     1,861.6
sg13g2_tielo       42     30     18     12     12     114    827.4
all                168    120    72     48     48     456    5,240.0
=================  =====  =====  =====  =====  =====  =====  ==========

The set takes 0.24% of the core. Each cell is named
spare_<region>_<group>_<cell>, with groups numbered from 00 in each region, row
by row from the south-west, and the cell one of nand0, nand1, nor0, nor1, inv0,
inv1, mux, buf, flop, tie0, tie1 and tie2. ``get_cells spare_*`` finds the whole
set and ``get_cells spare_fit_03_*`` one group.

The spares are added in the routed repair stage, after the repair: the fill is
taken out, the spares are placed and locked, the ties are connected, the fill is
put back and the tie nets are routed incrementally, so no placed cell moves.
Every spare cell and tie net is held (dont_touch). The repair gives area back
only while setup stands well above its margin, and spares added at placement,
after the clock tree or before the detailed route moved the slack enough that it
gave none back (53.2 to 53.4% of the core). The clock tree and the scan chains
are built before the spares, so neither takes a spare flop. The routed check
checks/spares.tcl counts the spares by region and cell against the table above,
and fails on a missing cell, an input off its tie net, a connected output, a tie
over the fanout limit or feeding a cell that is not a spare, and a cell that is
not fixed. The layout spares_broken.def of the routed cases shows it failing.

A metal-only change uses the spares on the released routed database and moves
no cell. The nearest group is found by query, the inputs that the fix needs
are taken off their tie and joined with the spare's output to the functional
nets, and a spare flop gets CLK from the nearest clock-tree leaf of its clock
(each leaf has room for one more pin), RESET_B from its unit's synchronized
reset and D from its function. The router's detailed route moves neighbouring
wires when it routes a net again, so the touched nets are routed alone in a
scratch session with every other net held as special wiring, and their wiring
is spliced into the patched DEF (section Capture status after a test, the
first such change). Sign-off judges the patch against the release with the
frozen check keeping the base layers and the clock tree, with no exception,
and checks/spares.tcl takes the change's list of used cells by name and finds
every other spare tied and open.

Power grid
----------

=========  ===================================  ========  ========  ==========
layer      use                                  width     pitch     nets
=========  ===================================  ========  ========  ==========
Metal1     rails on every row                   0.44 um   3.78 um   VDD, VSS
Metal5     straps over the rails, east to west  2.0 um    75.6 um   VDD, VSS
Metal5     straps over macros                   2.0 um    15.12 um  VDD, VSS
TopMetal1  straps, block pins, north to south   2.2 um    75.6 um   VDD, VSS
=========  ===================================  ========  ========  ==========

The pitch is that of one net. The TopMetal1 straps of VDD and VSS alternate
37.8 um apart. The rails join every TopMetal1 strap of their net through a via
stack (Via1 to Via4 of five cuts, TopVia1 of two). The standard-cell Metal5
straps lie over the rails of two neighbouring rows, VDD over one and VSS over the
other, in every twentieth pair of rows. Each joins its rail through further via
stacks midway between the TopMetal1 straps of its net and joins TopMetal1 at
every crossing of its own net, so Metal5 and TopMetal1 form a mesh that carries
current east to west without the chip's straps. The grid generator joins no
parallel layers and would not place the rail stacks under a strap, so the flow
draws these straps after it. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run
upright on Metal4, so the Metal5 straps of each macro cross them, and join them
below and the TopMetal1 straps above. VDDARRAY! is tied to VDD. TopMetal1 straps
are the block's supply pins, and TopMetal2 is left to the chip. The floorplan
stage fails unless every supply pin of every instance is connected and both nets
pass the grid's connectivity check.

Currents
~~~~~~~~

The supply is 1.2 V, and the static drop may be 3% (36 mV) on each rail from the
chip's pads to the cells. The block keeps 1% (12 mV) from its TopMetal1 straps
to its cells, and the chip gets 2% (24 mV) from its pads to the block's straps.

The workload of run 008 draws 30.7 mW (25.6 mA). The peak is taken as the
vectorless power with every net and input switching in half of the cycles
(``make power-peak``), 115 mW (96 mA) at the typical corner (run 008). This is an upper
bound, since no workload keeps half of the nets switching in every cycle. At the
peak the standard cells draw about 75 mA over 1.61 mm2 of rows, 47 nA/um2, and
the macros the rest. The current-density limits are those of the kit's
technology LEF (DCCURRENTDENSITY AVERAGE).

========================  ===============================  ==========  =========  ========
element                   load at the peak                 current     limit      drop
========================  ===============================  ==========  =========  ========
Metal1 rail               75.6 um of two half rows         14 uA       0.44 mA    0.04 mV
rail via stack            one rail segment                 14 uA       2.0 mA     0.24 mV
TopMetal1 strap           one of 41 for each net           2.4 mA      33 mA      0.04 mV
TopMetal1 strap, 150 um   VSS fed at two heights           0.7 mA      33 mA      0.75 mV
Metal5 strap              current between TopMetal1        < 0.5 mA    4.0 mA     n/a
========================  ===============================  ==========  =========  ========

The rail stack is 18 ohm (four via levels of five 20 ohm cuts, and TopVia1 of
two 4 ohm cuts), so it carries most of the block's own drop. A TopMetal1 strap
fed every 100 um, as the chip's straps every 50 um give each net, drops
0.04 mV between feeds. With chip straps every 150 um, VSS is fed at only two
heights and each strap carries the current of up to 219 um of its length to the
nearest feed, which gives 0.75 mV at the peak. Every element stays under 10% of
its current limit, and the estimated drop at the peak is about 1.1 mV at the
sparser feed, a tenth of the block's share. The straps are sized for routing,
not for current: Metal5 straps of 2.0 um every 75.6 um hold back about 14 of 180
Metal5 tracks in each 75.6 um of height (8%).

The static drop is judged at sign-off at the workload's power with ideal
supplies where the chip's straps cross the block's, at 50 um and at 150 um
(``signoff run signoff/tenino_dpd.toml -D feed=sparse``). The integration notes
give the results and the feed that the chip must provide.

Release 2.0: clock gating
-------------------------

Release 2.0 is release 1.3's function built again from RTL, with the register
banks that load rarely behind clock gates of their own and without their hold
logic. It recovers cell area and the clock power of idle registers at the same
clock, pins and outline, so that it drops into release 1.3's place in the chip.
The register map and the interface are release 1.3's. The testbench is release
1.3's with six follow-on tests added, which check the gated banks at the ports
(Testbench, below).

Gating rules
~~~~~~~~~~~~

A bank is a set of registers of one clock domain that load under one enable. A
bank of at least 8 bits that loads in fewer than half of the sustained
workload's cycles gets its own gate and loses its hold path, so that the gate's
enable alone keeps its value. Smaller or busier banks keep their hold logic.
The drive path's pipeline loads in every cycle and stays on the free clock.

* Every gate is an instance of dpd_clock_gate, named u_cg_BANK inside its unit.
  No new instance name contains u_cg_fit or u_cg_mbist, because the self-test's
  fault bench finds those two gates by name.
* The enable takes every load, every synchronous clear (mbist_clear on the
  capture status, for example) and every other write of the bank, and the
  domain's reset (!core_rst_n or !apb_rst_n). A register behind a gate that is
  shut while the reset is already low at power-up would otherwise never see a
  clock edge in simulation and keep its power-up value.
* The bridge words without a reset (bridge_addr, bridge_write and bridge_wdata
  on the pclk side, bridge_rdata and bridge_err on the clk_core side) take no
  reset term. Their enables are low during reset, so a reset of one side never
  changes a word that the other side may be sampling.
* The test enable is scan_en alone, as on the four gates of release 1.3.
  test_mode only selects the raw resets, and the bench runs traffic in test
  mode with scan_en low.
* A gate in a unit that already runs on a gated clock (the fit engine, the
  capture unit and the self-test) takes clk_core and folds the unit gate's
  enable into its own, so that no gate stands behind another. The first layout
  of a cascaded form put every clk_core register at 1.65 to 2.16 ns, because the
  tree builder balances every sink to the deepest branch (12 levels against 9).
  The APB side's gates stay behind u_cg_apb on pclk.
* u_cg_capture, u_cg_fit, u_cg_apb and u_cg_mbist keep their names and
  enables.

Banks
~~~~~

The loading is counted on the workload of release 1.3 (run record 020) over
233,032 clk_core and 101,323 pclk cycles. Rows that name several gates have one
gate for each word or tap. All enables below also take the domain's reset,
except where the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 30 12

   * - unit
     - gates
     - registers (bits)
     - enable
     - loading
   * - u_regs
     - u_cg_access
     - addr, write, wdata (39)
     - request taken in IDLE
     - 5.5%
   * - u_regs
     - u_cg_timer
     - timer (10)
     - EXEC or RB_REQ
     - 6.6%
   * - u_regs
     - u_cg_cap_rb, u_cg_tbl_rb
     - capture and table read-back address and buffer (11, 10)
     - memory read of that range in EXEC
     - 0.1%, 0.9%
   * - u_regs
     - u_cg_answer
     - bridge_rdata, bridge_err (33), no reset
     - finish, low in reset
     - 5.5%
   * - u_regs
     - u_cg_lambda, u_cg_gnorm, u_cg_cap_start, u_cg_fb_delay
     - lambda, gnorm, cap_start, fb_delay (24, 24, 16, 8)
     - register write of that address
     - 0.0%
   * - u_regs
     - u_cg_coef_write
     - coef_index, coef_part, coef_wdata (29)
     - COEF write
     - 0.0%
   * - u_apb
     - u_cg_prdata
     - prdata (32)
     - local answer or bridge return
     - 12.7%
   * - u_apb
     - u_cg_request
     - bridge_addr, bridge_write, bridge_wdata (39), no reset
     - start_bridge, low in reset
     - 12.7%
   * - u_capture
     - u_cg_window
     - drv_first, fb_first (33)
     - arm
     - 0.0%
   * - u_capture
     - u_cg_count, u_cg_drv_next, u_cg_fb_next
     - count (17), drive and feedback write addresses (9, 9)
     - capture running, and its own window
     - 0.9%, 0.5%, 0.5%
   * - u_fit
     - u_cg_update, u_cg_settings, u_cg_linv
     - update and sample counters (18), lambda_q and gnorm_q (48), linv (24)
     - fit start, update end, or the reciprocal's result
     - 0.2%, 0.0%, 0.0%
   * - u_fit
     - u_cg_drive_word, u_cg_fwd_word, u_cg_p_word
     - capture and matrix read words (32, 32, 64)
     - the read's data cycle
     - 0.2%, 0.4%, 20.4%
   * - u_fit
     - g_u, g_pi, g_h, g_w (u_cg_*_i, u_cg_*_q for each of 6 words), g_a (u_cg_a, u_cg_a2 for each tap), u_cg_e_i, u_cg_e_q, u_cg_ep_i, u_cg_ep_q, u_cg_q
     - one 24-bit word each (57 gates)
     - the MAC result for that word, and for w a COEF write
     - 0.2% each
   * - u_fit
     - u_cg_write, u_cg_p_hold, u_cg_p_next, u_cg_p_prev
     - matrix write address and data (70), pivot and neighbour words (32, 16, 32)
     - matrix write or the result for that word
     - 4.6%, 3.3%, 0.4%, 0.4%
   * - u_fit
     - g_fifo (u_cg_fifo_word for each slot)
     - refill FIFO words (2 x 64)
     - push into that slot
     - 0.2%
   * - u_fit.u_divider
     - u_cg_divisor, u_cg_division
     - divisor (24), remainder, quotient, steps and busy (55)
     - start, and start or busy
     - 0.2%, 5.5%
   * - u_mbist
     - u_cg_trail
     - trail (14)
     - not held, or clear
     - 0.0% (every cycle of a test)

That gives 88 gates over 2,300 bits, the 90 banks that qualify in record 020
with banks of equal enable under one gate. The MAC's stages (77.6%), the fill
and acknowledge counters of the refill (76%, because they clear in every cycle
outside a refill) and every bank under 8 bits keep their hold logic.

Enable timing
~~~~~~~~~~~~~

The gate sits upstream of its bank in the tree, so its enable has the period
less the uncertainty (0.26 ns), less the insertion from the gate's clock pin to
its registers (about 0.3 to 0.5 ns for the gate and one level of leaf buffers)
and less the gate's setup (0.1 to 0.3 ns at the slow corner): about 7.6 ns
against 8.4 ns for a register. Every enable but those of u_apb and of
u_capture's counters comes from registers through a few gates. Each gate is
placed beside its bank, and the clock stage stops if an enable has less than
the hand-off margin of 0.10 ns at the slow corner after the tree.

Clock tree
~~~~~~~~~~

The tree is built from RTL with the new gates as sinks of clk_core. Leaves take
at most six sinks, so that every leaf has room for a macro's two clock pins
under the fanout limit of 8. Both A_CLK and A_BIST_CLK of each macro are taken
off the net before the tree is built and joined together to the nearest leaf of
the macro's own clock (clk_core, or the fit clock for u_pmat) that has at most
six other sinks. The tree is then evened out with the macros on it. The
insertion of every clk_core register must stay within release 1.3's 1.06 to
1.49 ns at the slow corner, measured on the routed layout with the kit's views
and 12% more wire capacitance.

Each gate is moved to the middle of the registers that it clocks before the
tree is built. The tree's skew is bounded at 150 ps rather than release 1.1's
50 ps. At 50 ps the tree builder pads every free branch to the deepest gated
one (a gate reached at 0.96 ns, then a root buffer and a leaf buffer of its
own), and clk_core arrived at 1.23 to 1.67 ns. At 150 ps the tree has nine
levels and its arrivals spread over 0.35 ns, 30 ps under release 1.3's
earliest, so the root buffer is one size smaller (sg13g2_buf_8), which moves
every clk_core sink about 80 ps later (run record 022).

Reset pins that synthesis puts behind a pair of inverters, where the core reset
also feeds the gates' enables, are moved back onto the reset tree's root before
the tree is built, so that the tree reaches every register.

Area and power
~~~~~~~~~~~~~~

The baseline is release 1.3's sources through the base flow in release 1.3's
die (run record 019): 699,812 um2 of cells (53.4%) and 29.847 mW at the
workload. Gating the qualifying banks removes about 38,264 um2 of hold logic
and costs a gate (30.84 um2) and about one clock buffer (23.59 um2) a bank,
which leaves about 33,366 um2. The gated registers' clock pins, their clock
wires and their hold logic draw about 7.48 mW less while their gates are shut
(run record 020). The goals keep half of the area estimate and 60% of the power
estimate: at most 683,100 um2 of cells and 25.36 mW. Utilization must be 53% or
less, so that what is recovered stays in the slot as room for later changes.

Proof
~~~~~

The testbench cannot show that a gate's enable holds every condition under
which its bank changes, since an enable term missing from a gate can pass it.
Release 2.0's RTL is therefore proved against release 1.3's, with registers
matched by name. Each gated bank's enable must equal release 1.3's condition
for leaving the hold path, with the reset, and every next-state function must
be equal. The proof holds scan_en low, because the scan path is not in the RTL.
An unproved point is a listed miss, and release 1.3 stays the hand-off while
one stands.

The layout's netlists are proved equal to the RTL by a chain. The placed
netlist is proved against the RTL, and the final netlist against the placed
one, with both resets named and held for four cycles and with scan_en and
test_mode held low. The registers keep their names from placement to the final
netlist, so the second proof needs no search for a register relation, while the
clock tree, hold buffers and timing repair change only the logic between them.
A final netlist with one cell's function changed must be refused.

Testbench
~~~~~~~~~

Seven tests are added to release 1.3's testbench, each after the tests of one
existing plusarg set, because a bench may have no more than 12 runs. A
follow-on test is named by ``+then=NAME``, starts from both resets asserted
together, and relies on no memory contents. The first six also pass on release
1.3's RTL, because the function at the ports is the same.

=================  =================  ============================================================
test               after              checks
=================  =================  ============================================================
prdata_hold        apb                apb_prdata changes only with apb_pready or presetn
core_reset_read    core_reset         a read that rst_core_n cuts off returns pslverr and zero data
request_reset      apb_reset          a write that presetn meets lands whole or not at all
fit_settings       commands           LAMBDA and GNORM written during a fit leave its result
fit_readback       fit_extremes       buffer and matrix reads during a fit leave its result
mbist_record       tail               MBIST_FAILURE names the first read that test_mode spoils
abandoned_read     conflicts          release 2.1: the first write after presetn takes 8 pclk
                                      cycles behind a table read that presetn abandoned, and a
                                      read kept through presetn ends within RB_TIMEOUT + 40
                                      clk_core cycles
=================  =================  ============================================================

The seventh test, abandoned_read, comes with release 2.1 and fails on release
2.0's RTL, where the write takes 424 to 427 pclk cycles and the kept read ends
about 2,000 clk_core cycles after presetn.

Release 2.1: abandoned reads and the self-test's hold margin
------------------------------------------------------------

Release 2.1 is release 2.0's design, and at TAPS = 3 the derivative's, with one
change in the bridge. A memory read waits in state RB_REQ for a cycle in which
its memory is free, for up to 1024 clk_core cycles. When presetn takes the
request away before the answer, the read now ends at the next cycle with its
answer withheld, as a read that times out does. Before, it waited out the rest
of its time-out, so the first access after presetn could wait up to 427 pclk
cycles, and a read that the master kept through the reset ended a second
time-out later. RB_REQ is the only state of the sequencer that waits on
anything but its own request. The minimum reset lengths of section Clocks and
resets therefore hold for every handshake.

The layout is a new run of release 2.0's flow, in release 2.0's slot for
tenino_dpd and in the derivative's outline for tenino_dpd_t3, with two
settings:

* The global-route repair keeps the 0.1 ns hold margin on the self-test inputs
  as well as on the functional ones (extra hold uncertainty on A_BIST_CLK as
  on A_CLK), as the clock stage already does. The macros' views time every
  A_BIST input from A_BIST_CLK, so before this the repair gave them the 0.03 ns
  of ordinary logic.
* tenino_dpd's tree is built from buffers alone. On release 2.1's netlist the
  tree builder otherwise used inverter pairs, ten levels deep, and clk_core
  arrived up to 1.65 ns, past release 1.3's window of 1.06 to 1.49 ns.

Every SRAM input pin of both ports must hold at least 0.1 ns at the fast
corner, read on the hand-off's timing netlist and fast parasitics with the
function-mode constraints. The hand-off read-back must give at least +0.10 ns
of setup and no negative hold, at the slow and at the fast corner, in both
modes.

Three-tap derivative
--------------------

tenino_dpd_t3 is release 2.0's design at TAPS = 3, hardened as a block of its
own for another chip. It serves a klystron with two samples of memory, which two
taps cannot correct. It holds a third gain table on its own macro, seven macros
in all, in an outline of its own that the core-size rule derives at 53%. Its
clocks, modes, ports, pin edges, port budgets, corners, margins and checks are
release 2.0's, and so is every function outside this section. The top module
and the cell are named tenino_dpd_t3, so that both blocks can stand in one
library. The sources are release 2.0's assembled sources with
``t3/rtl.patch``, and the testbench is release 2.0's with ``t3/tb.patch``.

Parameters
~~~~~~~~~~

=====================  ============  ============
quantity               two taps      three taps
=====================  ============  ============
TAPS                   2             3
K coefficients         6             9
NW matrix words        21            45
NU updates             256           255
ID                     0x5444_0201   0x5444_0301
gain tables            2             3
gated register banks   88            114
=====================  ============  ============

The registers that depend on TAPS are listed in the interface specification,
section Three-tap derivative. The planned size is 44,100 logic cells and seven
macros, from the first synthesis of the derivative's RTL (run record 028). The
plan's first figure, 48,000, came from release 1.1's RTL at three taps, before
release 2.0 dropped the hold logic of its gated banks.

Fit and refill
~~~~~~~~~~~~~~

The phase table of section Cycle budget at K = 9:

==========================================  ===========  ============
phase                                       K = 6        K = 9
==========================================  ===========  ============
basis of the TAPS samples, 9 a tap           18           27
pi = P u                                     144          324
denominator                                  12           18
prediction error                             24           36
q and e'                                      3            3
h                                            12           18
w update                                     24           36
P update, K(K-1)/2 off-diagonal x 6,         108          243
K diagonal x 3
total                                        345          705
==========================================  ===========  ============

255 updates take 179,775 cycles and the refill of three tables 3,084, so fit
and refill take 182,859 cycles by the table. The bound is the requirement's
100,000 at two taps scaled by (9/6)^2, 225,000 cycles. The divider's result is
needed 27 cycles after it starts and is ready in 39, as at K = 6.

Memories
~~~~~~~~

=====  ================  ==================================  ========  ========
index  memory            instance                            words     FAIL bit
=====  ================  ==================================  ========  ========
0      drive buffer      u_capture.u_cap_drv.u_macro         512 x 32  8
1      forward buffer    u_capture.u_cap_fwd.u_macro         512 x 32  9
2      reflected buffer  u_capture.u_cap_rfl.u_macro         512 x 32  10
3      table of tap 0    u_drive.g_tap[0].u_table.u_macro    256 x 64  11
4      table of tap 1    u_drive.g_tap[1].u_table.u_macro    256 x 64  12
5      matrix            u_fit.u_pmat.u_macro                64 x 64   13
6      table of tap 2    u_drive.g_tap[2].u_table.u_macro    256 x 64  14
=====  ================  ==================================  ========  ========

Indices 0 to 5 keep their meaning. The self-test covers the seven memories in
10,248 cycles, since the 512-word buffers set the count. Tap 2's table flags a
failing read on the same edge as the other tables, one edge before the matrix,
so its flag lets the record's trail step on as theirs do. When the matrix and
tap 2's table flag on the same edge, the lower index, 5, is recorded with the
matrix's own read, and the trail holds for it. A stuck-at-0 at tap 2's table,
word 0, bit 0 reads MBIST_STATUS 0x0000_4002 and MBIST_FAILURE 0x0001_C400.
MBIST_FAILURE keeps its layout, since index 6 fits its three bits.

Outline
~~~~~~~

The core-size rule of section Core size, applied to the synthesized netlist of
the derivative (1_floorplan.log of the first full pass, run record 030):

=================================  ==========================
quantity                           value
=================================  ==========================
netlist cell area                  659,146 um2
flops                              5,864
macro inputs that switch           881
planned cell area                  865,800 um2
macro area                         569,190 um2
die                                3,356.64 x 839.16 um
                                   (2,816,758 um2)
core                               3,336.48 x 816.48 um
planned utilization                52.7%
=================================  ==========================

The edges keep tenino_dpd's assignment: drive in on the west edge, drive out on
the east, the feedback pins on the north edge through their channel, and the
clock, test and APB pins on the south edge.

Macro rows
~~~~~~~~~~

The north row is release 2.0's, longer: u_cap_fwd, the feedback channel,
u_cap_rfl, u_pmat and u_cap_drv from west to east, with the spare width in the
two gaps. The south row holds, from west to east, the input stages, the three
tables in tap order two halos (40 um) apart, the clock channel, and the output
stages and APB block. A channel at the middle of the edge would leave two tables
on one side, which need about 1,660 um with their halos, nearly the whole half
core. The tables and the channel are centred in the core, so that the input
stages and the east block each get 421.92 um.

================  ==================  ====================
object            x from, um          x to, um
================  ==================  ====================
table of tap 0    432.00              1,216.48
table of tap 1    1,256.16            2,040.64
table of tap 2    2,080.32            2,864.80
clock channel     2,864.80            2,924.00
================  ==================  ====================

clk_core enters at 2,894.40 um, the middle of the clock channel, with rst_core_n
and the test pins beside it. The APB pins stand at the middle of the east
block, with pclk and presetn at their east end.

Stage budgets
~~~~~~~~~~~~~

The delay line runs from table to table. x(n-1) and u(n-1) are registered at
tap 1's table from the S2 register, across the input stages and tap 0's table,
and x(n-2) and u(n-2) at tap 2's table from tap 1's delay registers. The S8
sum stands in the middle third of tap 1's table, above its products, so that
tap 0's and tap 2's products each travel about one table width. S9 stays at its
pins on the east edge. The lengths are the longest Manhattan distances between
the scripted sites of the two register groups, from slices.csv of run record
031, at 0.5 ns a millimetre.

==========  ===========================================  ========  ========
stage       path                                         length    wire
==========  ===========================================  ========  ========
S1          s0 (west edge) to s1                         0.30 mm   0.15 ns
S2          s1 to s2                                     0.29 mm   0.14 ns
S3          s2 to the tap 0 registers over its table     1.26 mm   0.63 ns
S3          s2 to tap 1's delay registers                1.78 mm   0.89 ns
S3          tap 1's to tap 2's delay registers           0.96 mm   0.48 ns
S4          table outputs to s4_entry, s4_slope          0.02 mm   0.01 ns
S8          tap 0's or tap 2's s7 to s8                  1.46 mm   0.73 ns
S8          tap 1's s7 to s8                             0.60 mm   0.30 ns
S9          s8 to drv_out at the east edge               2.15 mm   1.08 ns
==========  ===========================================  ========  ========

The S8 sum adds three products instead of two, one more level of carry-save
addition, and S9 only rounds and saturates. The APB slave's handshake and
response registers (state, pready, pslverr, bridge_req) are fixed at its pins,
because the bridge otherwise draws them about 370 um towards the core, away
from the pclk root where the tree builder leaves their clock gate u_cg_apb.

Clock tree
~~~~~~~~~~

The clock stage is release 2.0's: leaves of at most six sinks, both clock pins
of each macro on one leaf with room, each gate moved beside its bank before the
tree, and a skew bound of 150 ps. Each gate is also held there while the tree
is built, because the tree builder otherwise moves gates towards its tree, up
to 390 um off their banks. The root buffer is the one that the tree builder
chooses, since the derivative has no earlier release's window to meet. The
self-test's enable register bist_on, which drives A_BIST_EN of all seven
macros, is fixed beside the rest of its bank between the tables of taps 1 and
2. Left to placement, it stands at the macros' centre 1.5 mm away, and its
gate's branch then becomes the deepest of the tree and sets every arrival.
From clk_core's pin, the farthest sink lies 2.88 mm along the core against
1.51 mm in release 2.0, so the tree's latest arrival is allowed release 2.0's
1.49 ns plus 0.5 ns a millimetre for the 1.37 mm more, rounded down to 2.10 ns.
The earliest is bounded at 0.50 ns, below which a sink would hang under the
root's first levels. The registers at the drive-in, drive-out and feedback
ports must stand within 2% of the period of the clock's mean arrival, as in
release 2.0.

==================================  ==================
target                              value
==================================  ==================
insertion, every clk_core register  0.50 to 2.10 ns
and macro clock pin, slow corner
skew bound of the tree builder      150 ps
port registers from the mean        at most 0.17 ns
==================================  ==================

Test, resets, spares and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight scan chains stay, seven on clk_core of about 810 flops and one on pclk.
The core's reset tree has about 5,700 sinks, so it keeps five levels and the
bound of six cells in series (section Reset distribution). The spare groups are
release 1.1's plan, placed by region over the new outline. The grid keeps its
layers, widths and pitch over the new outline. Synthesis keeps the reset
synchronizers' outputs as written, because at this size it otherwise rebuilds
their test bypass muxes behind inverters, where the reset trees cannot start.

Verification
~~~~~~~~~~~~

The case generator takes TAPS and an output folder. Its klystron has a second
memory coefficient, 0.05 at -60 degrees beside the first, 0.1 at -30 degrees,
which is zero unless TAPS is 3. At TAPS = 2 the generator writes the locked
case files byte for byte. At TAPS = 3 it writes ``tests/cases/t3/``, and the
testbench reads that folder at three taps. ``t3/tb.patch`` changes only
named lines: the module's name from ``DPD_TOP``, which only ``t3/design.json``
sets, the case folder and the fit bound by TAPS, the fit time-outs at twice the
bound, and the self-test's status mask and memory count. The patched testbench
passes on the derivative's RTL and on release 2.0's. The fault bench covers
seven memories, nine of its 63 faults in tap 2's table. The gating proof and
the gate-enable mutants run on the derivative, and so do the four-state reset
check, scan shift, the equivalence chain to the final netlist and every layout
check of release 2.0.
