# tenino-dpd

tenino_dpd is the adaptive predistortion linearizer of a pulsed-linac LLRF
controller. It sits between the field-loop controller and the DAC interface of
the klystron drive and applies a two-tap memory polynomial through one gain
table per tap, with nine cycles from the input register to the output register.
During each RF pulse it captures 512 samples of drive, forward and reflected IQ.
Between pulses a fit engine solves for new coefficients by recursive least
squares in indirect-learning form and refills the tables. Control and readback
run over APB on their own clock. The block is hardened flat in IHP SG13G2 at
115 MHz, with six SRAM macros.

![layout of tenino_dpd](runs/layout.png)

## Targets and results

Every figure comes from the release run of commit 534cbc0
(`runs/011-release-1.1.rst`): `make signoff SIGNOFF_ARGS=--release` in a clean
checkout, which ended in SIGNOFF PASS and rebuilt the layout of record 010
(`runs/010-release-1.1-layout.rst`, commit 261a51e) byte for byte, unless the
row names another source. The full-width picture with the drive path's slices by stage
and the units in colour is `runs/010-layout.png`, and the global-route
congestion map `runs/010-congestion.png`.

| target | required | measured | status |
| --- | --- | --- | --- |
| clk_core, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns) | setup slack +0.445 ns | met |
| hold at the slow and fast corners, 50 ps uncertainty | >= 0 | +0.085 ns | met |
| pclk, asynchronous to clk_core | 50 MHz | met in the same run | met |
| scan shift on both clocks | 25 MHz | setup +6.40 ns, hold +0.085 ns | met |
| latency, input port register to output port register | <= 9 cycles, equal for every tap | 9 | met |
| fit and refill at TAPS = 2 | <= 100,000 cycles | 90,433 | met |
| model bit-exact on the sustained workload | every output, coefficient, table and matrix word | workload run passes | met |
| port budgets: drive in 3.9 ns, feedback 4.3 ns, drive out 3.5 ns, APB 10 ns | sign-off sdc and slack | pass | met |
| outline | 4:1, long edges north and south, die at most 2,290,000 um2 | 3,024.00 x 756.00 um (4.00:1), 2,286,144 um2 | met |
| utilization | 53% | 52.8% | met |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | met |
| static IR drop | <= 3% on each rail | 0.063% (0.76 mV) with the chip's straps every 50 um, 0.073% (0.88 mV) with straps every 150 um (`make ir-sparse`) | met |
| bit-slice placement after routing | <= 2 um from the scripted site | 0.00 um (`make routed-checks`) | met |
| reset distribution | the bound of the specification, section Reset distribution | 6 cells in series (bound 6), insertion 1.35 to 1.85 ns at the slow corner (bound 2.05 ns) (`make routed-checks`) | met |
| spare cells | the table of the specification, section Spare cells | 456 cells in 38 groups, inputs tied, outputs open, fixed (`make routed-checks`) | met |
| setup on the kit's own Liberty at the hand-off read-back | +0.10 ns or better | +0.18 ns (`make handoff`) | met |
| DRC and LVS | no marker | 0 DRC markers, LVS clean | met |
| scan chains, resets | 8 chains, no unknown control output after reset | `make scan-shift`, `make reset-x` pass | met |
| cell count | about 29,000 (estimate) | 36,804 logic cells, 47,039 placed | planned size corrected to the measured one |

## What is closed and what is open

The design is signed off and released as 1.1: the release run of commit
534cbc0 gave SIGNOFF PASS with `--release` in both modes at the slow, typical
and fast corners, with `signoff/pending` empty and `tb/` equal to the locked
testbench, and the project's own checks (scan shift, reset, bit-slice,
utilization, port-register clocks, reset trees, spare cells, floorplan and scan
settings, hand-off read-back) pass on the same layout. The whole sign-off of
record 010, which also ran the kit's extra DRC rules, gave SIGNOFF PASS as well.

Still listed:

* The design holds 36,804 logic cells at TAPS = 2, 26% over the first estimate
  of about 29,000. The specification (doc/plan.rst, Size) gives the measured
  size and its reason: only TAPS = 2 gives the six macros and a memory tap
  (`runs/001-trial-taps.rst`).
* Three mutants survive (27 of 30 caught, the bar is 85%); the reasons are in
  `runs/006-signoff-53.rst`.
* The equivalence of the final netlist with the RTL rests partly on random
  simulation: 533 of 14,978 compare points in the interpolation registers were
  not proved, and passed 20,000 random cycles.
* The kit's density rules were not run, because the block carries no metal
  fill; fill is left to the chip (`doc/integration.rst`).
* The fit engine's logic still gathers in the middle of the block under the
  matrix SRAM, and the west third stays sparse. Three north-row orders by data
  flow and lower placement densities each lengthened the wire and none lowered
  the congestion consistently (`runs/010-release-1.1-layout.rst`).
* rst_core_n reaches its synchronizer through eight repair buffers (1.25 ns at
  the slow corner), which the shift-mode bound allows for; the reset trees set
  no lower bound on insertion, and removal is left to sign-off (+0.33 ns).
* The spare flops are on no scan chain, and the spare groups serve control
  fixes rather than changes to every bit of a word.

tenino_dpd is one flat block, so flat timing across a hierarchy has nothing to
judge.

RTL freeze: the RTL in `rtl/` is frozen at commit ebc7c98, and the testbench in
`tb/` is locked as released. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

## Release 1.1

Release 1.1 is commit 534cbc0, one physical re-spin of the RTL of release 1.0;
later commits change only documents and run records.
In a clean checkout, `make signoff SIGNOFF_ARGS=--release` and then
`make handoff` rebuild it and write the views for the chip's top level to
`build/tenino_dpd/handoff/`:

| view | file |
| --- | --- |
| layout | `tenino_dpd.gds` |
| abstract | `tenino_dpd.lef` (pin table in `doc/pins.rst`) |
| netlist for timing and simulation | `tenino_dpd.timing.v` |
| netlists for LVS | `tenino_dpd.lvs.v`, `tenino_dpd.cdl` |
| parasitics | `tenino_dpd_slow.spef`, `tenino_dpd_fast.spef` |
| timing models | `tenino_dpd_{func,shift}_{slow,fast}.lib` |
| constraints, self-contained | `tenino_dpd_func.sdc`, `tenino_dpd_shift.sdc` |
| clock insertion delays | `tenino_dpd_{func,shift}_{slow,fast}_latency.rpt` |
| checksums | `SHA256SUMS` |

`doc/integration.rst` tells the chip's integrator how to use each view, the
supply feed that the block needs, the clocks, resets, scan, spare cells and
memory test. The pins, the outline and the RTL are those of release 1.0.

What changed against 1.0 (`runs/010-release-1.1-layout.rst`):

| change | gain |
| --- | --- |
| reset trees built by script after placement and held, with a routed check of depth and insertion delay | 6 cells in series from u_rst_core instead of 41; recovery +6.76 ns instead of +1.01 ns; shift-mode setup +6.40 ns instead of +1.39 ns |
| 38 spare groups (456 cells) on a grid, denser over the drive path and the fit engine, with a routed check | fixes in metal alone; 5,240 um2 (0.24% of the core) |
| routed repair on extraction rules scaled to sign-off's capacitance spread, setup on the maximum and hold on the minimum | setup on the kit's Liberty at the hand-off read-back +0.18 ns instead of +0.02 ns |
| capture buffers' read registers fixed under their data pins | sign-off setup +0.445 ns instead of +0.239 ns; 256 gcells without a free track instead of 343 |

Release 1.0 stays buildable from its commit: in a clean checkout of commit
b233d4a (for example `git worktree add ../tenino-dpd-1.0 b233d4a`),
`make signoff SIGNOFF_ARGS=--release` and `make handoff` rebuild it, as
`runs/009-release-1.0.rst` records. Its testbench equals the locked one, and
the rebuild of its release run after release 1.1 gave SIGNOFF PASS again
(`runs/011-release-1.1.rst`).

## Layout

| item | value (run 010) |
| --- | --- |
| die | 3,024.00 x 756.00 um |
| core | 3,003.84 x 733.32 um |
| standard-cell area | 687,289 um2, 5,240 um2 of it spare cells |
| macro area | 476,010 um2 (three 512x32, two 256x64, one 64x64) |
| placed cells | 47,039 |
| wire length | 3.18 m |
| power at the workload | 29.7 mW |
| grid | Metal1 rails, Metal5 straps 2 um every 75.6 um, TopMetal1 straps 2.2 um every 75.6 um |

## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off checks
lock, design, bench, coverage and mutants, the four-state reset check, the flow
through placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design and the floorplan and scan checks with
their failing cases.

`make signoff` builds every stage from a clean checkout to GDS, with the routed
repair stage (eco) after routing, which also places the spare cells, and runs the whole sign-off and the project's
own layout checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and
`SIGNOFF_ARGS=--release` judges the release bars. `make ir-sparse` judges the
static drop with the chip's straps every 150 um. `make handoff` writes the
views for the chip's top level (doc/integration.rst), `make handoff-cases`
shows their checks failing on broken copies, and `make pin-table` writes
doc/pins.rst from the abstract. `make pictures` draws the full-width layout and
the congestion map, `make power-peak` the vectorless power for the grid, and
`make liberty-arcs` times the worst read-back paths on the kit's standard-cell
Liberty and on sign-off's copy.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts
platform in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 with pytest and NumPy, the
installed sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` lists with their
versions.

## Documents

* `doc/plan.rst`: the specification, with formats, pipeline, fit, floorplan,
  budgets and power grid
* `doc/interface.rst`: ports, registers, commands, conflicts and resets
* `doc/design_review.rst`: the review cases and the runs that cover them
* `doc/integration.rst`: notes for the chip's top level, with the pin table
  `doc/pins.rst` generated from the abstract
* `runs/`: the table of runs and a record of each run that decided something
