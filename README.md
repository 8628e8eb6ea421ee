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

Release 1.2 adds a memory built-in self-test of the six SRAMs, started and
read over APB, made as a change on release 1.1's routed database.

![layout of tenino_dpd, release 1.2, cells of the self-test in red](runs/layout.png)

## Targets and results

Every figure comes from the whole sign-off of the self-test change's layout,
record 012 (`runs/012-release-1.2-eco.rst`), which ended in SIGNOFF PASS for
tenino_dpd-mbist, unless the row names another source; the release run of
records 014 and 016 rebuilt that layout with the same figures. The figures of the
change are those of `signoff/tenino_dpd_mbist.toml`; run record 012
(`runs/012-release-1.2-eco.rst`) tells how the change was built and what each
of its runs decided.

| target | required | measured (release 1.2) | status |
| --- | --- | --- | --- |
| clk_core, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns) | setup slack +0.189 ns | met |
| hold at the slow and fast corners, 50 ps uncertainty | >= 0 | +0.063 ns | met |
| pclk, asynchronous to clk_core | 50 MHz | met in the same run | met |
| scan shift on both clocks | 25 MHz | met in the same run | met |
| latency, input port register to output port register | <= 9 cycles, equal for every tap | 9 | met |
| fit and refill at TAPS = 2 | <= 100,000 cycles | 90,433 | met |
| memory self-test, START to DONE | <= 10,500 clk_core cycles | 10,248 (89.1 us) | met |
| cells added by the change | <= 1,300 | 1,080 (655 ties removed, 2,358 resized, none moved) | met |
| model bit-exact on the sustained workload | every output, coefficient, table and matrix word | workload run passes | met |
| port budgets: drive in 3.9 ns, feedback 4.3 ns, drive out 3.5 ns, APB 10 ns | sign-off sdc and slack | pass | met |
| outline | 4:1, long edges north and south, die at most 2,290,000 um2 | 3,024.00 x 756.00 um (4.00:1), 2,286,144 um2, unchanged | met |
| utilization | 53% | 52.94% (release 1.1: 52.81%) | met |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | met |
| static IR drop | <= 3% on each rail | 0.062% (0.74 mV) with the chip's straps every 50 um | met |
| bit-slice placement after routing | <= 2 um from the scripted site | 0.00 um (`make mbist-checks`) | met |
| reset distribution | the bound of the specification, section Reset distribution | 6 cells in series (bound 6), insertion up to 1.99 ns at the slow corner (bound 2.05 ns) (`make mbist-checks`) | met |
| spare cells | the table of the specification, section Spare cells | 456 cells in 38 groups, unchanged by the self-test (`make mbist-checks`) | met |
| setup on the kit's own Liberty at the hand-off read-back | +0.10 ns or better | +0.10 ns (`make mbist-handoff`; release 1.1: +0.18 ns) | met |
| frozen against release 1.1 | ports, pins, pin order, outline, placement | no cell moved, 655 freed ties removed, each named | met |
| DRC and LVS | no marker | 0 DRC markers, LVS clean | met |
| mutants of the patched RTL at a release | 26 of 30 by the design's own bench | 25 of 30 (27 with the fault bench; records 014 and 016) | open: `tool:` row in `signoff/pending` |
| scan chains, resets | 8 chains, no unknown control output after reset, self-test pins low | `make mbist-checks` (scan shift), `make reset-x-mbist` pass | met |
| cell count | about 29,000 (estimate) | 36,804 logic cells in release 1.1, 47,477 instances with the self-test | planned size corrected to the measured one |

## What is closed and what is open

Release 1.2 is not signed off at a release. The release run from a clean
checkout of commit 8deb842 (`runs/016-release-1.2.rst`, the same verdicts as
`runs/014-release-1.2.rst` at commit 4804197) gave SIGNOFF PASS for
release 1.1's configuration and SIGNOFF FAIL for tenino_dpd-mbist, whose 30
other checks passed; the only failing check is mutants, which stands open in
`signoff/pending` as a `tool:` row:

* At a release, sign-off counts mutants with the design's own bench alone, and
  its design check keeps that bench from reaching inside dut. That bench
  catches 25 of 30 (bar 26). Two of its survivors show nothing at the ports on
  the kit's fault-free models: `'~|odd_bits'` stuck at 0 in the matrix's
  compare passes a one on an odd bit only where a faulty memory gives one, and
  `sel_status` stuck at 1 in the self-test's clock-gate enable only opens the
  gate on every register access. No test of the main bench can catch them.
* The fault bench, which writes faults into the kit model's array and watches
  the gate through probes bound to the kit's cells, catches both; with it,
  mutants passes outside a release (27 of 30, CI). It stands in at a release as
  the project's own check: `make mbist-faults` runs it on each memory, and
  `make mbist-faults-cases` sees every run fail on a copy with the compare
  blind to odd ones and on one with the gate opened on every access.

The same layout passes the whole sign-off without `--release` (record 012,
SIGNOFF PASS for tenino_dpd-mbist, the kit's extra DRC rules included), and the
project's own checks (scan shift through every chain, four-state reset with
the self-test's pins, the fault bench, bit-slice, utilization, port-register
clocks, reset trees, spare cells, floorplan and scan settings, hand-off
read-back on the kit's Liberty) pass on it in the release run. The release run
of commit b43522b (`runs/013-release-1.2.rst`) had also failed size, equiv,
gatesim and record, because `make mbist-signoff` did not build the synthesis
of the patched RTL; that is mended.

`rtl/`, `constraints/` and `tb/` equal the locked release 1.1, and
`signoff/pending` holds the one row above.

Still listed:

* The clock tree's spread of insertion delay at the slow corner widened from
  1.09 to 1.41 ns (release 1.1) to 1.06 to 1.49 ns. The controller's gate sits
  on the tree's root behind a delay cell and lands inside release 1.1's spread,
  but routing the root net and the leaves that took A_BIST_CLK and the compare
  flops again moved release 1.1's own sinks by up to 0.08 ns. Sign-off's skew
  and clock checks pass (`runs/012-release-1.2-eco.rst`).
* Setup on the kit's Liberty at the hand-off read-back is +0.10 ns, the
  margin's own value, and the table compare's setup keeps 0.11 ns on it.
* Three mutants of the patched RTL survive both benches: the matrix wrapper's
  read enable high during writes, and two in the fit engine that release 1.1
  also left (record 006 gives why no input reaches them). At a release, the
  two that only the fault bench catches survive as well (above).
* The fault-injection bench reaches inside the design through probes bound to
  the kit's cells, so it runs as an extra bench: it counts for coverage and
  mutants but not at a release, and sign-off's gate-level simulation does not
  run it. `make mbist-faults-netlist` runs it on the synthesized and on the
  final netlist, from one start and not from sign-off's four.
* The hand-off constraints are written from constraints/func.sdc alone and
  leave out the A_BIST_EN data checks, which sign-off of the block judges.
  Sign-off's timer and the router's read them differently (the router's needs
  multicycle paths that sign-off's rejects, and without them reports -7.12 ns),
  so no form of them reads back cleanly in both (`runs/015-bist-enable-constraints.rst`).
* 533 of 15,174 rtl compare points rest on 20,000 random cycles.
* The kit's density rules are not run (no metal fill), the fit engine still
  gathers in the middle of the block, rst_core_n reaches its synchronizer
  through eight repair buffers, and the spare flops are on no scan chain, as
  in release 1.1.
* CAP_GOOD survives a self-test although the capture buffers then hold zeros,
  so software must capture again before FIT (doc/interface.rst).

tenino_dpd is one flat block, so flat timing across a hierarchy has nothing to
judge.

RTL freeze: release 1.1's `rtl/`, `constraints/` and `tb/` are locked. Release
1.2's changes are the patches and new files in `eco/mbist/`, which make applies
to copies under `build/mbist/`.

## Release 1.2

Release 1.2's candidate is commit 8deb842 (record 016). `make signoff SIGNOFF_ARGS=--release`
in a clean checkout rebuilds release 1.1's database with release 1.1's scripts,
then builds the self-test change on it in `build/mbist/layout/`, runs both
sign-off configurations and the project's checks on both layouts, and
`make mbist-handoff` writes release 1.2's views to
`build/mbist/layout/handoff/` (the same files as listed for release 1.1
below).

| change | gain |
| --- | --- |
| memory self-test: March C- with checkerboard and solid backgrounds over all six SRAMs at once through their BIST ports, MBIST_CONTROL, MBIST_STATUS and MBIST_FAILURE over APB | production test of every memory in 10,248 cycles, with the first failure's memory, address, element and background |
| RTL and testbench as patches on release 1.1, the new modules synthesized alone and placed by a script on the routed database | release 1.1 still rebuilds byte for byte, and the change keeps every existing cell in place |
| BIST ties freed and 6,506 um2 recovered by downsizing at the kit's +0.10 ns margin (11,420 um2 was recoverable) | utilization 52.94%, under the floorplan's 53% |

How the older releases are rebuilt: release 1.1 is the commit 534cbc0, and
release 1.0 the commit b233d4a; in a clean checkout of either (for example
`git worktree add ../tenino-dpd-1.1 534cbc0`), `make signoff
SIGNOFF_ARGS=--release` and `make handoff` rebuild it, as
`runs/011-release-1.1.rst` and `runs/009-release-1.0.rst` record. In this
commit, `make signoff` also rebuilds release 1.1's database first, in
`build/tenino_dpd/`, from the same scripts.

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

| item | release 1.1 (run 010) | release 1.2 (run 012) |
| --- | --- | --- |
| die | 3,024.00 x 756.00 um | unchanged |
| core | 3,003.84 x 733.32 um | unchanged |
| standard-cell area | 687,289 um2 | 690,054 um2 |
| macro area | 476,010 um2 (three 512x32, two 256x64, one 64x64) | unchanged |
| instances (without fill) | 47,045 | 47,477 |
| wire length | 3.19 m | 3.39 m |
| power at the workload | 29.7 mW | 29.8 mW |
| grid | Metal1 rails, Metal5 straps 2 um every 75.6 um, TopMetal1 straps 2.2 um every 75.6 um | unchanged |

## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off checks
lock, design, bench, coverage and mutants, the four-state reset check, the flow
through placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design and the floorplan and scan checks with
their failing cases, and then for the self-test the sign-off checks lock,
design, bench and mutants of `signoff/tenino_dpd_mbist.toml` on the patched
copy, its four-state reset check and the fault bench on each memory, each with
its failing cases.

`make signoff` builds every stage from a clean checkout to GDS, with the routed
repair stage (eco) after routing, which also places the spare cells, and runs the whole sign-off and the project's
own layout checks, and then does the same for the self-test change
(`make mbist-signoff`: `mbist-eco`, `mbist-final`, `mbist-gds`,
`mbist-picture`, `mbist-frozen`, `mbist-checks`, `mbist-handoff`,
`reset-x-mbist` and `mbist-faults`, each with its failing cases, and
`mbist-faults-netlist`); `make mbist-recoverable` measures the area that release
1.1 can give back at the kit's margin; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and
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
