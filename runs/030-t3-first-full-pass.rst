Derivative tenino_dpd_t3: first full pass
=========================================

Run: ``make t3-final`` at eight threads, the layout of record 029 through scan,
the clock stage, routing, the routed repair and the GDS merge, then
``signoff run signoff/tenino_dpd_t3.toml``, whole and in both modes (func and
shift), and the project's own checks of the routed layout. Scripts as in commit
9c5ffeb, except that ``flow/t3/slices.tcl`` did not yet fix the APB registers
or narrow the S8 band, and the clock stage swapped the root that the tree
builder had built (sg13g2_buf_16) for sg13g2_buf_8, as release 2.0 does.
Sign-off took 42 minutes, and its design rule deck finished last, at 2,520 s.

Sign-off
--------

::

  SIGNOFF FAIL tenino_dpd_t3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tenino_dpd_t3: run once with --record, and commit it
  figures: bench_latency_cycles=9 bench_fit_cycles=1.8295e+05 bench_mbist_cycles=10248 synth_cells=45403
           die_area_um2=2.8168e+06 cell_area_um2=8.6978e+05 power_mw=27.576 setup_slack_ns=0.25888 hold_slack_ns=0.059941

Every check but record passed at the first full pass: bench (12 runs under the
40 s bar), coverage, mutants, gatesim, equiv, rtl, timing in both modes, clocks,
the grid and static drop, DRC, LVS and antennas. The record check only asks for
the run to be recorded, which the next pass does with ``--record``. The rtl
check left 716 of 18,897 compare points to 20,000 random cycles, all of them in
the product stages of the drive path (``u_drive.g_tap[0].s5_gain_i[10]`` and
the like), as release 2.0's check does for its own products.

==============================  ===============  ====================
figure                          release 2.0      tenino_dpd_t3
                                (record 023)     (first full pass)
==============================  ===============  ====================
setup slack, slow corner        +0.331 ns        +0.259 ns
hold slack                      +0.062 ns        +0.060 ns
cell area (um2)                 674,238          869,780
power at the workload           22.19 mW         27.58 mW
fit and refill                  90,433 cycles    182,951 cycles
global route, total overflow    188              19
==============================  ===============  ====================

Project checks
--------------

Bit slices (1,898 registers on their sites), utilization (52.8% by the routed
check, 50.2% placed), the floorplan and scan settings, port clocks, both reset
trees in both modes, the spare cells, scan shift through all eight chains with
its three bad cases, the macro clocks (1,128 leaves) and the insertion window
(1.506 to 2.006 ns, within 0.50 to 2.10 ns) passed. One failed::

  FAIL clock_gates: u_cg_apb.u_cell lies 374.6 um from its bank's centroid, over 100.0

u_cg_apb clocks the five registers of the APB slave's handshake (state,
pready, pslverr, bridge_req) and the gates of the bridge words and read data.
Placement put the five registers at x = 2,340 um, drawn by the bridge towards
the core, while the tree builder leaves the gate beside the pclk root at
x = 2,704 um, next to the two gates below it. In release 2.0 the same registers
stood beside the root. The next pass fixes the five registers at the APB pins,
where the slave's port registers belong.

What was not run
----------------

The equivalence chain, the gating proof, the gate-enable mutants, the four-state
reset check on the netlists, the fault bench on the netlists and the hand-off
views were not run on this layout. They ran on the next pass (record 031).
