Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every finding below was accepted and the
specification carries its fix. The last column names the testbench run
(``+test=NAME``), model test or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Blanking the output outside the pulse gate cut each tap's memory tail.
       At TAPS = 2, a pulse that ends on a sample of 0.5 with a tap-1 gain of
       (-0.0625, 0.03125) needs (-1024, 512) at the next output, and blanking
       gave 0.
     - serious
     - No blanking. Every output is the full sum. Tap m skips its table read
       only when its own delayed sample is zero, and only then may the refill
       write its table.
     - ``+test=tail`` (pulse ends and non-zero samples outside the gate
       against the model), ``+test=workload`` (refill on zero drive within
       the cycle goal)
   * - R2
     - Rounding the interpolated gain to Q2.14 before the product. Entry
       0x2000, slope 0x0001 and x = (0x8094, 0), so u = 0xFDB1 and frac 177,
       give -16311 with the exact gain and -16312 with the rounded one.
     - serious
     - The gain is carried exactly (Q2.22 in 24 bits), the products are
       16 x 24, and the output is rounded once.
     - ``+test=drive`` (small slopes and rounding ties against the model),
       model test of the example
   * - R3
     - The tables are undefined after reset. With rst_core_n released alone
       while valid and gate stay high, the first sample met an unwritten table
       or an initialization on the single port. Unity in every table also
       made the output x(n) + x(n-1).
     - serious
     - Reset gains of 1 for tap 0 and 0 for the others, selected by a loaded
       flag per tap until the first refill of that table. The path is the
       identity from the first sample.
     - ``+test=core_reset`` (rst_core_n alone mid-pulse at its minimum
       length, output equal to input from the first sample); gate-level runs
       of signoff from random memory contents
   * - R4
     - At TAPS = 3 the first update needed samples -1 and -2 of the window.
     - minor
     - Updates at n = TAPS - 1 + 2k up to 511: 256 at TAPS = 1 and 2, 255 at
       TAPS = 3.
     - model test of every basis index at TAPS = 1, 2 and 3
   * - R5
     - With q taken as the plain reciprocal, the scalar case lambda = 0.99,
       P = 1, u = 1 gave P' = 0.5076, not the RLS value 0.5025.
     - minor
     - r = 1/(lambda + Re(u^H pi)), q = r/lambda, h = q pi, e' = r e*,
       P = P/lambda - h pi^H.
     - model test against a floating-point RLS on the same capture
   * - R6
     - The SRAM input hold is 1.03 to 1.08 ns at the slow corner on A_DIN and
       A_BM, which needed more delay cells than planned.
     - minor
     - Hold budget of 1.1 ns. The bit masks are tied high, since every write
       is a full word, which leaves about 360 driven pins.
     - hold cell count after the clock tree in runs/, and sign-off hold at
       both corners
   * - R7
     - Tap 0's products were 2.0 to 2.3 mm from a sum at the east end, more
       than one stage's wire budget.
     - minor
     - The sum stands between the tables and the output stage at the east
       edge, and each stage has a wire budget from its distance.
     - placed timing at the slow corner of the S7 to S8, S8 to S9 and S2 to
       delay-register paths in runs/
   * - R8
     - The three-multiply complex product needs a 25-bit operand and a second
       accumulator, which one 24-bit multiply-accumulate lacks.
     - minor
     - Dropped. Four real products for each complex one, 345 cycles an update
       at K = 6.
     - the fit_cycles figure of ``+test=workload`` against 100,000

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan's update w += pi r e* fits the prediction w^H u, but the refill
       wrote w itself into the tables. With one coefficient, target d = j and
       large P, w converges to -j, so a needed +20 degree correction would
       have been applied as -20 degrees.
     - serious
     - The error is e = d - w^H u, and the refill writes the conjugate
       coefficients, g = conj(w1) + conj(w3) r + conj(w5) r^2.
     - model test of a known complex gain in the closed loop (phase within
       1 degree after the fit), ``+test=workload`` against the model
   * - S2
     - Non-zero drive between pulses leaves no free table cycle, so the refill
       never ends and an APB table read holds apb_pready low without limit.
     - serious
     - The interface requires zero or invalid drive while the gate is low and
       flags a violation in STATUS.GATE_LEAK. A memory read that finds no free
       cycle in 1024 clk_core cycles ends with apb_pslverr.
     - ``+test=conflicts`` (a table read and a refill blocked by non-zero
       drive with the gate low, the read ending with apb_pslverr after 1024
       cycles)
   * - S3
     - An asynchronous reset of one side could change a handshake data word
       while the other side samples it.
     - serious
     - The handshake data registers have no reset, and only the request and
       acknowledge flags are reset. The minimum reset length lets an
       interrupted handshake settle, and a new transfer starts only with the
       acknowledge low.
     - ``+test=apb_reset``, ``+test=reset_sweep`` (each reset at every cycle
       of a register write and a read)
   * - S4
     - The plan did not say what fb_valid low does inside the capture window,
       so a gap either shifted the feedback against the drive or stored an
       invalid sample, and the fit used it.
     - minor
     - The windows are counted in cycles. fb_valid low anywhere in the
       feedback window sets STATUS.CAP_FB_GAP, and the fit refuses the
       capture.
     - ``+test=commands``

Memory self-test review
-----------------------

The plan of the memory self-test for release 1.2 was reviewed with the
requirements, the base plan, the released specification and the kit's SRAM
views, before any design work began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - No room for the comparison behind the 512 x 32 buffers. A_DOUT comes
       6.38 to 6.69 ns after A_CLK at the slow corner, which leaves about
       1.3 ns to a flop beside the macro.
     - serious
     - The buffers and the matrix are compared one cycle later from their
       read registers. The tables are compared at their pins.
     - sign-off setup of the layout change at the slow corner, with the worst
       path through each comparison reported, and the read-back on the kit's
       Liberty at +0.10 ns or better
   * - M2
     - The A_BIST_EN window was measured from the wrong reference. A minimum
       delay from the clock source includes the launch register's clock
       latency (1.28 ns) and is always met, while at the macro A_BIST_EN
       arrives 0.2 to 0.6 ns after A_CLK, inside the 0.85 ns hold of A_ADDR
       and the 1.05 ns hold of A_BIST_DIN.
     - serious
     - A_BIST_EN is launched on the falling edge and held by a data check
       against each macro's A_CLK. The loaded flags clear two cycles before
       it rises, and no operation is issued in the two cycles after it rises
       or before it falls.
     - the data checks in the sign-off of the layout change at both corners,
       and the testbench run that starts the test while non-zero drive flows
       (the drive path bit-exact through the switch)
   * - M3
     - Utilization over 53%, and area recovery against the frozen placement.
       Already 66 new scan flops take 4,191 um2, more than the 4,170 um2 of
       room.
     - serious
     - The recoverable area is measured on release 1.1's database at
       +0.10 ns before the change is built. Recovery is a scripted step, and
       every cell that it removes is listed among the frozen check's
       exceptions.
     - the project's utilization check on the layout change (at most 53%),
       the frozen check and the read-back on the kit's Liberty
   * - M4
     - A_BIST_CLK takes the macro's clock leaf over the fanout limit. The
       leaf carries eight pins, and A_BIST_CLK makes nine.
     - serious
     - One flop is first moved to a neighbouring leaf with room.
     - the fanout check in the sign-off of the layout change, and the
       project's port-register and skew figures
   * - M5
     - A new clk_core flop was stitched into the pclk chain.
     - minor
     - Each new flop joins the nearest chain of its own clock, and the
       falling-edge register heads its chain.
     - the scan-shift simulation through every chain of the layout change,
       and the project's scan check that no chain mixes clocks

The runs named there gave, on the layout of release 1.2 (run record 012):
M1, the worst setup into a compare flop +0.11 ns (tables, at the pins),
+1.59 ns (buffers) and +2.79 ns (matrix) on the kit's Liberty, and the
read-back +0.10 ns. M2, the data checks of A_BIST_EN +0.79 ns (setup, slow)
and +0.41 ns (hold, fast), and the drive path bit-exact through the switch in
the bench's drive_flow run. Sign-off's timer takes those checks on the intended
edges by itself; the multicycle paths in the constraints act only in the
router's timer, which without them checks setup against the rising edge before
the launch (run record 015). M3, utilization 52.94%, the frozen check passing
with the 655 freed ties as its only exceptions, and no buffer removed. M4, the
four macro leaves that held eight pins each gave one flop to a neighbouring
leaf, and the fanout check passes. M5, the scan check finds eight chains, each
in one clock, and the scan-shift simulation passes through all of them.

Metal-only change review
------------------------

The plan of release 1.3, which clears CAP_GOOD at an accepted self-test START
as a metal-only change with the spare cells, was reviewed with the
requirements, the three plans and the released project before any design work
began.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Two checks of release 1.2's testbench expect CAP_GOOD to survive a
       START. The refusals run accepts a START and an ABORT after a good
       capture and then starts a FIT, which is now refused. The memory-reads
       run expects STATUS during the test to equal STATUS before START apart
       from LOADED.
     - serious
     - Release 1.3's testbench patch makes a capture between the ABORT and
       the FIT, and expects CAP_GOOD low during the test. The run record
       names both checks.
     - every run of the patched bench on the patched RTL and on the final
       netlist, and the same two runs of release 1.2's bench on release 1.2
   * - C2
     - Paths other than the new legs change, and the setup margin at the
       hand-off read-back is the required +0.10 ns. The enable logic of the
       capture gate passes through the spares, mbist_clear carries new load,
       and the router's detailed route moves neighbouring wires and clock
       trunks.
     - serious
     - The three changed path groups are read at the slow corner before
       sign-off. Every untouched net is held by routing the touched nets
       alone with the others made special, and the DEFs are compared net by
       net.
     - the stage's report of the three groups, the net-by-net DEF
       comparison, sign-off's slack check and the read-back at +0.10 ns or
       better
   * - C3
     - A short capture before the test leaves CAP_SHORT high over zeroed
       buffers, so the statement that all three flags read low after a test
       is false.
     - minor
     - CAP_SHORT and CAP_FB_GAP still describe the capture made before the
       test, and the tests include this case.
     - the short capture followed by a self-test in the patched bench
   * - C4
     - The specification must change, but the plan allowed new files only,
       and the bench is written from the specification.
     - minor
     - The documents are brought to release 1.3 and name release 1.2's
       behaviour where it differs. Only the RTL, bench and constraint changes
       are kept to new files.
     - the interface specification's START row and the bench checks written
       from it
   * - C5
     - The spare count assumed three used cells. A spare buffer on a long leg
       would leave 452 unused spares, and a check expecting 453 fails on a
       correct layout.
     - minor
     - The spare check takes the change's list of used cells by name and
       expects every other spare tied and open.
     - the spare check on the change's layout, with its bad cases

The runs named there gave, on the layout of release 1.3 (run record 017): C1,
the patched bench passing all 12 runs on the patched RTL and sign-off's
gate-level runs passing on the final netlist, release 1.2's bench passing on
release 1.2, and the patched bench failing four runs on release 1.2's RTL. C2,
the three groups at +1.47 ns (mbist_clear to the gate's enable), +1.13 ns
(mbist_clear to CAP_GOOD's D), +3.46 and +2.59 ns (their own logic) and
+1.89 ns (mbist_clear's sinks) of setup, 8 nets changed of 47,579 and every
other net identical, sign-off setup +0.190 ns and hold +0.063 ns as in release
1.2, and the read-back at +0.10 ns. The new legs still load some held wires
through their neighbouring capacitance and move 1,005 clock sinks by up to
6.4 ps. C3, CAP_SHORT high after a self-test that followed a short capture in
the bench's healthy run. C4, the interface specification's START row with
CAP_GOOD. C5, the spare check passing with the three used cells listed and
failing on a used cell left off the list and on a listed cell left tied.

Release 2.0 review
------------------

The plan of release 2.0, which puts the rarely loaded register banks of release
1.3 behind clock gates of their own, was reviewed with the requirements, the
plans and the released project before any design work began. A plan for a
125 MHz grade had been reviewed before it and withdrawn. Its findings G1, G2
and G4 concern a faster grade only. G3 and G5 apply to any build from RTL in
release 1.3's slot.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The table self-test compare cannot move to the S4 registers, because S4
       holds the reset gains during a test.
     - serious
     - Applies only to a faster grade. Release 2.0 keeps release 1.3's
       compare at the pins and its clock.
     - not applicable at 115 MHz
   * - G2
     - At a 2:5 clock ratio the locked bench loses its exact self-test count
       and its phase sweep.
     - serious
     - Applies only to a faster grade. Release 2.0 runs at 8.695 ns, where the
       bench's searches are placed as for release 1.3.
     - not applicable at 115 MHz
   * - G3
     - Release 1.3 fills its slot at 53% and leaves about 1,400 um2, so a
       change that adds area does not fit.
     - serious
     - Release 2.0 recovers area at the same function and leaves it in the
       slot. Utilization stays at 53% or less in release 1.3's outline.
     - the utilization check on the routed layout and the goal on cell area
   * - G4
     - The self-test controller's path fails at 8 ns on the plan's own
       figures.
     - serious
     - Applies only to a faster grade. At 8.695 ns the path keeps release
       1.3's margin.
     - not applicable at 115 MHz
   * - G5
     - A tree built from RTL separates A_BIST_CLK from A_CLK: the base clock
       stage takes only A_CLK off the net, and the six A_BIST_CLK pins get a
       tree of their own.
     - serious
     - Release 2.0's clock stage takes both pins off before the tree, and
       joins them to one leaf of the macro's clock with at most six other
       sinks.
     - the macro clock check on the routed layout, and its failing case on
       the baseline's layout, where the pins are apart
   * - R1
     - A new gate shut during reset leaves its bank at its power-up value,
       since the core reset synchronizer is low from time 0 and gives no edge.
     - serious
     - Every new enable takes the domain's reset. The bridge words without a
       reset take none, and their enables are low in reset.
     - the proof of each enable with reset, the design bench's reset-value
       checks, and a two-state run of the bench
   * - R2
     - A gate opened by test_mode overwrites its bank during the bench's
       traffic in test mode.
     - serious
     - The test enable is scan_en alone.
     - the design bench's test-mode runs, and the proof with scan_en low
   * - R3
     - The baseline and the die rule start from release 1.3's figures after
       the self-test change's downsizing, and the rule gives a die over the
       locked area that moves every pin.
     - serious
     - The baseline is release 1.3's sources through the base flow in release
       1.3's die. Release 2.0 keeps that outline, pins and straps under a
       frozen table.
     - run record 019, and the frozen check against release 1.3's final DEF
   * - R4
     - The self-test's fault bench finds clock gates by name, and a new gate
       named ``u_cg_fit_...`` gives it a third match.
     - serious
     - No new gate's instance path contains u_cg_fit or u_cg_mbist, and the
       four unit gates keep their names and enables.
     - the fault bench on the RTL and on both netlists
   * - R5
     - Nothing proves the new enables equal to the hold conditions that they
       replace, and release 1.3's bench once missed an enable term.
     - serious
     - Release 2.0's RTL is proved against release 1.3's with registers
       matched by name, and each gate-enable mutant must be caught.
     - ``make gated-proof`` and its failing case, and the gate-enable mutants
   * - R6
     - Leaves of eight have no room for both SRAM clock pins: a leaf of seven
       flops with both pins has nine loads.
     - minor
     - The clock stage clusters at six, and each macro's two pins join a leaf
       with at most six other sinks.
     - the macro clock check, and the tree's leaf count in the clock stage

The runs named there gave, on release 2.0's layout (run records 019 to 023):
G3, utilization 52.2% by the project's check (the baseline 53.4%) and
674,238 um2 of cells against the goal of 683,100 um2. G5, both clock pins of
all six macros on one leaf with room on the routed layout, and the check
failing on the baseline's layout, where they stand on different nets. R1,
the proof of all 88 enables with the reset term and the design bench's
reset-value checks passing; a two-state run of the bench caught a reset term
removed from one word's gate but not from another's, so the proof is the check
that covers it. R2, the design bench's test-mode runs passing with test
enables of scan_en alone. R3, the baseline of record 019 and the frozen check
passing against release 1.3's final DEF. R4, the fault bench passing on the
RTL and both netlists with no new gate named u_cg_fit or u_cg_mbist. R5,
``PASS gated-proof: 299 registers, 88 gated banks proved``, its case with the
synchronous clear taken out of u_cg_trail's enable named, and 203 of 211
gate-enable mutants caught by the design's bench once its six follow-on tests
were added (run record 025), with the 8 that change no port listed with their
reasons. R6, 872 leaves of
at most eight sinks.

Three-tap derivative
--------------------

The plan for tenino_dpd_t3, release 2.0's design at TAPS = 3 with seven macros
in an outline of its own, was reviewed before any work on it. The review
recomputed 705 cycles an update at K = 9, a refill of 3,084 cycles, the
self-test's 10,248 cycles, 45 matrix words and 255 updates, and found that both
macro rows fit the estimated core.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan moved the matrix to index 6 and gave tap 2's table index 5.
       The record's trail hold treats index 5 as the matrix, whose flag comes
       one edge later than a table's, so a stuck-at-0 at tap 2's table, word
       0, bit 0 would be recorded one operation early (0x0001_A3FF instead of
       0x0001_A400). The self-test model and the fault bench knew six
       memories.
     - serious
     - Indices 0 to 5 keep their meaning. Tap 2's table takes index 6 and
       FAIL bit 14, and its flag lets the trail step on as a table's does.
       The self-test model, the fault bench and the status mask follow TAPS.
     - the fault bench on seven memories (memory 6 among its runs), the
       self-test model's tests at TAPS = 3 (``model/test_t3.py``)
   * - T2
     - The bench instantiated tenino_dpd and failed any fit over 100,000
       cycles, while a fit at K = 9 takes about 182,900.
     - serious
     - The bench takes the module's name from ``DPD_TOP``, which only
       ``t3/design.json`` sets, and the fit bound from TAPS (100,000 up to
       two taps, 225,000 at three).
     - ``make t3-bench`` and ``make t3-bench-release-2.0``
   * - T3
     - The drive, tail and reset runs read case folders sized for K = 6, and
       the generator could write no other.
     - serious
     - The generator takes TAPS and an output folder, and the klystron a
       second memory coefficient that defaults to zero. At TAPS = 2 it writes
       the locked case files byte for byte. At TAPS = 3 it writes
       ``tests/cases/t3/`` from a klystron with two samples of memory, and
       the bench chooses its folder by TAPS.
     - the model test that regenerates the locked folders, ``make cases-t3``
   * - T4
     - Kept in tenino_dpd's slot, the derivative's die of about 3,330 x 832 um
       is 76 um higher than the slot, and a 756 um high die would be 3,709 um
       long, which is not 4:1.
     - serious
     - The derivative is for another chip, whose slot its outline sets: 4:1
       at 53% by the core-size rule, with tenino_dpd's edge assignment, from
       about 880 switching macro inputs.
     - the floorplan's outline lines and the floorplan check
   * - T5
     - The twelve runs measured 22.4 s at two taps, with fits half as long as
       at three, against sign-off's 40 s.
     - minor
     - The runs were timed at TAPS = 3 before the bench patch was written.
     - sign-off's bench check
   * - T6
     - The S2 register to tap 1's delay registers is about 1.7 mm, not one
       table width, and a clock channel at the middle of the edge would leave
       two tables on one side.
     - minor
     - The specification places the clock channel east of the three tables
       and derives the stage budgets again.
     - the derivative's stage budgets and its placed timing
   * - T7
     - The plan left out the gating proof and the gate-enable mutants at
       TAPS = 3 (about 114 gates, 26 of them new).
     - minor
     - Both run on the derivative.
     - ``make t3-proof`` and ``make t3-enable-mutants``

The T1 fix says that tap 2's flag joins the table terms of the trail hold. Read
literally, that adds "and not tap 2's flag" to the matrix's hold term, and
then a matrix failure and a tap 2 failure on the same edge would record index
5 with tap 2's read address. Since the lower index is recorded, the RTL leaves
the matrix's term as it was, so that the record keeps the matrix's own read,
and tap 2's flag alone lets the trail step on as the other tables' flags do.
The self-test model does the same. No single fault of the fault bench makes
the matrix and tap 2's table fail on the same edge. The fault bench's run with
``+memory=5 +pair=6`` covers that corner with an idempotent coupling in each
memory, both first read in M5 on consecutive operations, and expects
MBIST_FAILURE 0x0001_AA29, the matrix's own read.

The runs named there gave, on the derivative (run records 028 to 031): T1, the
fault bench passing on seven memories on the RTL and both netlists, nine of
its 63 faults in tap 2's table, and MBIST_FAILURE 0x0001_C400 for the stuck-at-0
at its word 0, bit 0 in the model. T2, the derivative's bench passing all 12
runs on its own RTL and on release 2.0's. T3, the model test that regenerates
the locked folders byte for byte, and 131 model tests passing. T4, the die of
3,356.64 x 839.16 um from the rule, with the floorplan check's outline within
one row of 4:1. T5, the runs at 38 to 39 s of simulation against 40 in the
timing that came first, and sign-off's bench check passing. T6, placed timing
met at +0.130 ns with the long hops carrying little logic. T7,
``PASS gated-proof: 325 registers, 114 gated banks proved`` and 267 of 275
gate-enable mutants caught, the 8 others release 2.0's listed equivalents.

