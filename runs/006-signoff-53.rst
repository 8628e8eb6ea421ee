Whole sign-off at 53% utilization
=================================

Run: ``make gds`` and ``signoff run signoff/tenino_dpd.toml -j 8 --record`` on
commit cb22030, 8 threads, both modes, slow, typical and fast corners, 29
minutes. The run wrote runs/signoff.csv.

::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 1547 s
  figures: bench_latency_cycles=9 bench_fit_cycles=90433 synth_cells=38320
           cell_area_um2=6.8376e+05 wire_length_um=3.162e+06 power_mw=30.652
           setup_slack_ns=0.11086 hold_slack_ns=0.080308
  SIGNOFF PASS tenino_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two changes led here from record 005. The core was sized with a growth
allowance of 12% in place of 18%, which took utilization from 51.3% to 52.7%.
Setup repair at placement no longer swaps pins or clones gates, because with
them the equivalence of the placed netlist with the RTL in CI stayed undecided
after 900 s; without them it is proved in seconds.

=====================================  ==============  ==============
figure                                 005             006
=====================================  ==============  ==============
die                                    3,022.56 x      2,974.56 x
                                       778.68 um       767.34 um
utilization                            51.3%           52.7%
standard-cell area                     688,400 um2     683,760 um2
macro area                             476,010 um2     476,010 um2
setup slack, worst of all corners      +0.208 ns       +0.111 ns
hold slack, worst of all corners       +0.071 ns       +0.080 ns
shift mode setup, slow corner          +2.25 ns        +1.95 ns
clk_core insertion, slow corner        1.49 ns         1.55 ns
port registers from the mean           0.081 ns        0.085 ns
clock-pin slew, typical corner         n/a             131 ps
static drop, worst rail                not judged      0.068% (0.82 mV)
power at the workload                  33.5 mW         30.7 mW
wire length                            3.11 m          3.16 m
router violations                      0               0
DRC markers                            0               0
=====================================  ==============  ==============

The worst setup path is a read of the forward capture buffer into its output
register (u_capture.cap_fwd_rdata[4]), whose 6.38 ns SRAM access leaves
+0.11 ns. The hold repair after the tree and at routing added 794 hold buffers
across both modes, of which 584 delay cells (sg13g2_dlygate*) remain in the
final netlist, most of them on the SRAM inputs.

Figures at the size of record: 36,804 logic cells (38,320 with buffers and
ties), 4,534 registers, 47,240 placed cells, a core of 2,954.40 x 744.66 um and
a die of 2,974.56 x 767.34 um at 4:1 (3.88), which is what 53% utilization of
the frozen RTL gives.

Function checks of the same run: 12 bench runs pass, coverage 100% of lines and
branches (one unreachable default excluded with its reason), mutants 27 of 30
and 20 of 20 in control logic, gate-level runs pass on the synthesized and
final netlists from three random starts and from all ones.

Not caught by any test, with the reason each is believed unreachable at
TAPS = 2:

* mutant 12, rtl/dpd_sram_64x64.sv, the read enable stuck high, so a write also
  reads: both users take the read word at the edge after a read, before a later
  write can change the output pins;
* mutant 17, rtl/dpd_fit_engine.sv, bit 3 of the row counter stuck at 0 on the
  way into the drain phase: the drain is entered only from the end of the
  matrix phase, which has already cleared the row;
* mutant 27, rtl/dpd_fit_engine.sv, a valid bit of the operation delay line
  stuck at 1: at TAPS = 2 every slot of the schedule carries an operation, and
  the idle slots that it would mark issue no result.

The density rules of the kit were not run (the check notes "density was not
checked"), because the block has no metal fill. The flat timing across a
hierarchy has nothing to judge in a flat block.
