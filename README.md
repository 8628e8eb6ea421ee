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

Release 2.0 is the hand-off. It is release 1.3's function built again from RTL
in release 1.3's slot, with the rarely loaded register banks behind 88 clock
gates of their own and without their hold logic: 25,574 um2 of cells and
7.66 mW at the workload less than a build of release 1.3's sources through the
same flow, and 15,816 um2 and 7.65 mW less than release 1.3. Its outline, pins,
pin order and supply straps are release 1.3's, so its views replace release
1.3's in the chip without a change there.

Before it, release 1.2 added a memory built-in self-test of the six SRAMs, started and
read over APB, made as a change on release 1.1's routed database. Release 1.3
cleared STATUS.CAP_GOOD when a self-test's START is accepted, so that a FIT is
refused until a new capture has been made, as a metal-only change: three spare
cells that release 1.1 placed are wired in on release 1.2's routed database,
and no cell is added, removed, moved or resized.

![layout of tenino_dpd, release 2.0](runs/023-layout.png)

## Targets and results

Every figure comes from the release run of record 027
(`runs/027-release-2.0.rst`, `signoff/tenino_dpd_gated.toml`, a clean
checkout of commit b07533d with `make signoff SIGNOFF_ARGS=--release`), which
rebuilt record 023's layout byte for byte, unless the row names another
source. The baseline is release 1.3's sources through the same base flow in
the same die (record 019).

| target | required | measured (release 2.0) | status |
| --- | --- | --- | --- |
| clk_core at the slow corner, 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns) | setup +0.331 ns | met |
| hold at the slow and fast corners | >= 0 | +0.062 ns | met |
| function | release 1.3's: release 1.3's bench with six follow-on tests added (record 025), with the fault bench | 12 of 12 runs and 6 memories, on the RTL and both netlists; fit 90,433 cycles, self-test 10,248, latency 9; the same 12 runs pass on release 1.3's RTL | met |
| proof against release 1.3 | every gated bank's enable against its hold condition with reset, every next state equal | `PASS gated-proof: 299 registers, 88 gated banks proved` | met |
| final netlist against the RTL by the equivalence checker | proved | by a chain: the placed netlist against the RTL and the final netlist against the placed one, both EQUIVALENT; a swapped cell is refused (record 026) | met |
| cell area | goal <= 683,100 um2 (half the estimate of record 020) | 674,238 um2 (baseline 699,812, release 1.3 690,054) | met |
| power at the workload | goal <= 25.36 mW (60% of the estimate) | 22.19 mW (baseline 29.85) | met |
| utilization by the project's script | <= 53% | 52.2% | met |
| outline, pins, pin order | release 1.3's, frozen against its final DEF | pass | met |
| clk_core insertion, every register and macro pin | within 1.06 to 1.49 ns at the slow corner | 1.10 to 1.48 ns (record 023; the check passes in record 027) | met |
| clock leaves | <= 8 sinks; each macro's A_CLK and A_BIST_CLK on one leaf with <= 6 others | 872 leaves, all six macros | met |
| gates | beside their bank, enable with the hand-off margin | 92 gates pass (`make gated-layout-checks`) | met |
| bit slices, scan, spares, reset tree | <= 2 um; 8 chains shift; release 1.1's spare set; 6 cells in series | 0.00 um; 8 chains; 456 spares; 6 | met |
| setup on the kit's Liberty at the hand-off read-back | >= +0.10 ns | +0.17 ns (hold +0.19 ns) | met |
| gate-enable mutants | each caught by the design's bench | 203 of 211; 8 listed as changing no port (records 025, 027) | met, 8 reasoned |
| mutants at a release | 26 of 30 by the design's own bench | 26 of 30; control 20 of 20 | met |
| DRC, LVS, IR drop | as release 1.3 | pass | met |
| hand-off views | release 1.3's names, pins, LEF pin shapes and straps | `make handoff`: the same 242 pins and shapes in the LEF | met |

## What is closed and what is open

Release 2.0 is signed off at a release and is the hand-off. In a clean
checkout of commit b07533d with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` (`runs/027-release-2.0.rst`, 1 hour 29 minutes) gave SIGNOFF
PASS for tenino_dpd-gated (31 checks), and rebuilt record 023's layout
byte for byte. Every project check of release 2.0 passed in the same run with
its failing cases: scan shift through every chain, bit slices, utilization,
port-register clocks, reset trees, spare cells, macro clocks, insertion,
gates, the hand-off views and their read-back on the kit's Liberty, the chain
of equivalence proofs to the final netlist, the proof against release 1.3, the
four-state reset check and the fault bench on the RTL and both netlists, and
the gate-enable mutants. The floorplan and scan settings check of the placed
layout runs in CI, where it passed. CI passed in a clean clone of
40d139b in 15 minutes 10 seconds at four threads with an empty HOME,
and in 21 minutes 21 seconds in a clone of b07533d while the release run
shared the machine.

The same run gave SIGNOFF PASS for tenino_dpd (release 1.1, 30 checks) and
tenino_dpd-capture_clear (release 1.3, 31 checks), with their DEFs byte for
byte as in record 024. Release 1.2 (commit 8deb842) is still not signed off at
a release: tenino_dpd-mbist passed 30 checks and failed mutants (25 of 30),
whose `tool:` row in `signoff/pending` stays open (section Release 1.2). `make
signoff` therefore ends with an error, after running all four configurations.

Release 2.0's open items:

* The final netlist is not proved against the RTL directly: the equivalence
  checker finds no register relation once the clock tree is built (record
  026), so the proof goes through the placed netlist, which it proves against
  the RTL, and the final netlist is proved against that.
* Mutants at a release pass at the bar, 26 of 30. Of the four survivors,
  release 1.2's two show nothing at the ports on the kit's fault-free memory
  models and release 1.1's two are unreachable at TAPS = 2 (record 025).
* Eight stuck-open gate-enable mutants change nothing at the ports by the
  reasons in `gated/mutants/equivalent.tsv`, which were reasoned, not proved;
  the proof names each of those banks.
* The six follow-on tests carry the weaknesses listed in record 025, and sit
  in six existing runs, because a bench may have no more than 12 runs.
* The area recovered at layout (25,574 um2 against the baseline, 3.7%) is
  under the estimate of 33,366 um2: the tree and the repairs put back part of
  the 37,600 um2 that synthesis removed.
* The clock tree's skew is bounded at 150 ps instead of 50 ps and its root is
  one size smaller, so that its arrivals fit release 1.3's window; they stand
  10 ps under its top (record 022).
* The measurement's hold-logic count, loading monitor and power by unit carry
  the weaknesses listed in record 020.
* As in releases 1.2 and 1.3, the self-test's fault bench reaches inside the
  design and runs as an extra bench, which counts for mutants only outside a
  release. As in releases 1.1 to 1.3, the kit's density rules are not run (no
  metal fill), and the spare flops are on no scan chain.

Still listed for releases 1.1 to 1.3:

* Release 1.3 moved clock arrivals although no clock wire changed: the new
  legs run beside held wires, whose extracted capacitance grows. 1,005 of 4,641
  clk_core sinks arrive later at the slow corner, by 0.7 ps on average and 6.4
  ps at most, and the hand-off constraints now take their port budgets from
  u_fit.pi_q[4][11] instead of u_fit.ep_i[16] (same budgets). Sign-off setup
  and hold and the read-back are unchanged at their printed precision
  (`runs/017-release-1.3-metal-fix.rst`).
* The nearest spare group by distance, spare_drive_11, could not be routed
  with every other net held (its mux's A0 lies under another net's Metal2
  wire), so the change uses the next, spare_fit_01, and CAP_GOOD's next state
  runs 800 um out to it and back (2.6 ns of setup left).
* The clock tree's spread of insertion delay at the slow corner widened from
  1.09 to 1.41 ns (release 1.1) to 1.06 to 1.49 ns in release 1.2, and is
  unchanged by release 1.3.
* Setup on the kit's Liberty at the hand-off read-back is +0.10 ns, the
  margin's own value, and the table compare's setup keeps 0.11 ns on it.
* Three mutants of the patched RTL survive both benches: the matrix wrapper's
  read enable high during writes, and two in the fit engine that release 1.1
  also left (record 006 gives why no input reaches them; release 1.3's draw
  left two of them).
* The fault-injection bench reaches inside the design through probes bound to
  the kit's cells, so it runs as an extra bench: it counts for coverage and
  mutants but not at a release, and sign-off's gate-level simulation does not
  run it. `make mbist-faults-netlist` and `make capture-clear-faults-netlist`
  run it on the synthesized and on the final netlists, from one start and not
  from sign-off's four.
* The hand-off constraints are written from constraints/func.sdc alone and
  leave out the A_BIST_EN data checks, which sign-off of the block judges
  (`runs/015-bist-enable-constraints.rst`).
* sign-off's rtl check proves all but 532 of 15,174 compare points of release
  1.3 (533 in release 1.2); those rest on 20,000 random cycles.
* The kit's density rules are not run (no metal fill), the fit engine still
  gathers in the middle of the block, rst_core_n reaches its synchronizer
  through eight repair buffers, and the spare flops are on no scan chain, as
  in release 1.1.

tenino_dpd is one flat block, so flat timing across a hierarchy has nothing to
judge.

RTL freeze: release 1.1's `rtl/`, `constraints/` and `tb/` and release 1.2's
`eco/mbist/` patches, modules and constraints are locked. Release 1.3's changes
are the patches in `eco/capture_clear/`, which make applies to copies of
release 1.2's patched sources under `build/capture_clear/`. Release 2.0's are
`gated/rtl.patch` and `gated/tb.patch` on copies of release 1.3's under
`build/gated/`. Its bench is `tb/dpd_tb_pkg.sv` and `tb/tenino_dpd_tb.sv`
with `eco/mbist/tb.patch`, `eco/capture_clear/tb.patch` and `gated/tb.patch`
applied in that order, with the plusarg sets of `gated/design.json` and the
workload files under `tests/cases/`.

## Release 2.0

Release 2.0 is built from release 1.3's assembled sources with
`gated/rtl.patch` on them, in `build/gated/`, through the base flow with its
own clock stage (`flow/gated/cts.tcl`) in release 1.3's die. `make signoff`
builds it after releases 1.1 to 1.3 (`make gated-signoff`: the layout, the
picture, the routed checks, the clock, gate and macro checks with their
failing cases, the hand-off views, the chain of equivalence proofs to the
final netlist with its failing case, the proof against release 1.3 and its
failing case, the four-state reset check and the fault bench on the RTL and
both netlists, and the gate-enable mutants with their cases, then
`signoff/tenino_dpd_gated.toml`), and `make handoff`
writes its views to `build/gated/layout/handoff/` beside release 1.1's. `make
gated-baseline` and `make gated-measure` rebuild the baseline and the
measurement (records 019 and 020).

| change | gain |
| --- | --- |
| 88 gates (dpd_clock_gate) over 2,300 bits of banks that load in under half of the workload's cycles, hold logic removed; enables with every load, clear and the domain's reset, the no-reset bridge words shut in reset, test enable scan_en alone | 15,816 um2 and 7.65 mW less than release 1.3, 25,574 um2 and 7.66 mW less than the baseline; 4,475 fewer synthesized cells |
| the fit engine's, capture unit's and self-test's gates on clk_core with their unit gate's enable folded in (record 022) | no gate behind another; the tree 9 levels instead of 12 |
| clock stage: gates moved to their banks, both macro clock pins on one leaf of at most six others, skew bound 150 ps, root one size smaller | clk_core at 1.10 to 1.48 ns, inside release 1.3's window; both SRAM clock pins on one net (design review G5) |
| proof of the gated RTL against release 1.3's, registers matched by name | each enable equal to the hold condition it replaces, with reset |
| reset tree: inverters on the tree are logic loads, and no reset pin may stand behind one | the check follows the gates' enables, which take the core reset |
| six follow-on tests added to release 1.3's bench (`gated/tb.patch`, `+then=NAME` on six plusarg sets, record 025) | the design's bench alone catches 26 of 30 of sign-off's mutants and 203 of 211 gate-enable mutants; the extra bench is gone |
| final netlist proved through the placed netlist, with the same job (record 026) | the layout's netlists are proved equal to the RTL, where the direct proof finds no register relation |

The base flow changed in three places to take release 1.3's sources (record
019), and releases 1.1 to 1.3 rebuild with the same DEFs.

## Release 1.3, the previous release

Release 1.3 was the hand-off until release 2.0 replaced it in the same slot.
It was released from commit e9f4020 (record 018), and its sources are
unchanged since. In this commit or in a clean checkout of e9f4020,
`make capture-clear-final` rebuilds release 1.1's database, release 1.2's
change on it in `build/mbist/layout/` and release 1.3's on that in
`build/capture_clear/layout/`, byte for byte as in record 018 (DEF d4905ff,
record 027). `make capture-clear-signoff` runs its sign-off configuration and
the project's checks on it, and `make capture-clear-handoff` writes its views to
`build/capture_clear/layout/handoff/` (the same files as listed for release 1.1
below).

| change | gain |
| --- | --- |
| STATUS.CAP_GOOD cleared at an accepted self-test START, FIT refused until a new capture; CAP_SHORT and CAP_FB_GAP kept | software can no longer fit zeroed buffers after a test and read FIT_DONE |
| RTL and testbench as patches on release 1.2's; the two release 1.2 checks that expected CAP_GOOD to survive a START changed, new checks of every START outcome | releases 1.1 and 1.2 still rebuild from their locked sources |
| metal-only: a mux2, a nor2 and an inv of spare_fit_01 wired in; the 8 touched nets routed with every other net held as fixed wiring and spliced into release 1.2's DEF | no cell added, removed, moved or resized; every other net's wiring identical; setup, hold and read-back as release 1.2 |

How the older releases are rebuilt: release 1.2 is the commit 8deb842
(record 016), release 1.1 the commit 534cbc0, and release 1.0 the commit
b233d4a; in a clean checkout of any of them (for example
`git worktree add ../tenino-dpd-1.2 8deb842`), `make signoff
SIGNOFF_ARGS=--release` rebuilds it, as `runs/016-release-1.2.rst`,
`runs/011-release-1.1.rst` and `runs/009-release-1.0.rst` record, and `make
mbist-handoff` or `make handoff` writes its views. In this commit, `make
signoff` also rebuilds releases 1.1 and 1.2 first, in `build/tenino_dpd/` and
`build/mbist/layout/`, from the same scripts.

### Targets of release 1.3

Every figure comes from the whole sign-off of release 1.3's layout, record 017
(`runs/017-release-1.3-metal-fix.rst`, `signoff/tenino_dpd_capture_clear.toml`),
which the release run of record 018 rebuilt byte for byte with the same
figures, unless the row names another source. Release 1.2's figures are those of record
012, which records 014 and 016 rebuilt.

| target | required | measured (release 1.3) | status |
| --- | --- | --- | --- |
| clk_core, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns) | setup slack +0.190 ns (release 1.2: +0.189 ns) | met |
| hold at the slow and fast corners, 50 ps uncertainty | >= 0 | +0.063 ns (unchanged) | met |
| pclk, asynchronous to clk_core | 50 MHz | met in the same run | met |
| scan shift on both clocks | 25 MHz | met in the same run | met |
| latency, input port register to output port register | <= 9 cycles, equal for every tap | 9 | met |
| fit and refill at TAPS = 2 | <= 100,000 cycles | 90,433 | met |
| memory self-test, START to DONE | <= 10,500 clk_core cycles | 10,248 (89.1 us) | met |
| CAP_GOOD after an accepted START | cleared at the same edge as the loaded flags, FIT refused until a new capture | bench runs of release 1.3, and release 1.2's runs fail on its RTL | met |
| cells added, removed, moved, resized by the change | 0 each | 0, 0, 0, 0 (three spares used: spare_fit_01_mux, _nor0, _inv0) | met |
| frozen against release 1.2 | ports, pins, pin order, outline, base layers, clock tree, no exception | pass | met |
| untouched nets and layers | only the touched nets and metal and via layers change | 8 nets of 47,579, Metal1 to Metal5 and Via1 to Via4 (`make capture-clear-compare`) | met |
| model bit-exact on the sustained workload | every output, coefficient, table and matrix word | workload run passes | met |
| port budgets: drive in 3.9 ns, feedback 4.3 ns, drive out 3.5 ns, APB 10 ns | sign-off sdc and slack | pass | met |
| outline | 4:1, long edges north and south, die at most 2,290,000 um2 | 3,024.00 x 756.00 um (4.00:1), 2,286,144 um2, unchanged | met |
| utilization | 53% | 52.94%, unchanged | met |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | met |
| static IR drop | <= 3% on each rail | pass with the chip's straps every 50 um | met |
| bit-slice placement after routing | <= 2 um from the scripted site | 0.00 um (`make capture-clear-checks`) | met |
| reset distribution | the bound of the specification, section Reset distribution | 6 cells in series (bound 6) (`make capture-clear-checks`) | met |
| spare cells | the table of the specification, with the change's used cells | 456 cells, 3 used as listed, every other spare tied and open, all at release 1.2's places (`make capture-clear-checks`) | met |
| setup on the kit's own Liberty at the hand-off read-back | +0.10 ns or better | +0.10 ns, as release 1.2 (`make capture-clear-handoff`) | met |
| DRC and LVS | no marker | 0 DRC markers, LVS clean | met |
| mutants of the patched RTL at a release | 26 of 30 by the design's own bench | 26 of 30 (28 with the fault bench; record 018) | met, see below |
| scan chains, resets | 8 chains, no unknown control output after reset, self-test pins low | `make capture-clear-checks` (scan shift), `make reset-x-capture-clear` pass | met |
| cell count | about 29,000 (estimate) | 36,804 logic cells in release 1.1, 47,477 instances with the self-test, unchanged by release 1.3 | planned size corrected to the measured one |

![layout of tenino_dpd, release 1.3, used spares ringed in red and rerouted wires in yellow](runs/layout.png)

## Release 1.2

Release 1.2 is commit 8deb842 (record 016). Its release run gave SIGNOFF PASS
for release 1.1's configuration and SIGNOFF FAIL for tenino_dpd-mbist, whose
30 other checks passed: mutants at a release counted 25 of 30 by the design's
own bench (bar 26), which stands open in `signoff/pending` as a `tool:` row.
Two survivors show nothing at the ports on the kit's fault-free models
(`'~|odd_bits'` stuck at 0 in the matrix's compare, and `sel_status` stuck at 1
in the self-test's clock-gate enable), the design check keeps the main bench
from reaching inside dut, and the fault bench, which catches both, counts only
outside a release. `make mbist-faults` and `make mbist-faults-cases` stand in
(record 014).

| change | gain |
| --- | --- |
| memory self-test: March C- with checkerboard and solid backgrounds over all six SRAMs at once through their BIST ports, MBIST_CONTROL, MBIST_STATUS and MBIST_FAILURE over APB | production test of every memory in 10,248 cycles, with the first failure's memory, address, element and background |
| RTL and testbench as patches on release 1.1, the new modules synthesized alone and placed by a script on the routed database | release 1.1 still rebuilds byte for byte, and the change keeps every existing cell in place |
| BIST ties freed and 6,506 um2 recovered by downsizing at the kit's +0.10 ns margin (11,420 um2 was recoverable) | utilization 52.94%, under the floorplan's 53% |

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

| item | release 1.1 (run 010) | release 1.2 (run 012) | release 1.3 (run 017) | release 2.0 (run 023) |
| --- | --- | --- | --- | --- |
| die | 3,024.00 x 756.00 um | unchanged | unchanged | unchanged |
| core | 3,003.84 x 733.32 um | unchanged | unchanged | unchanged |
| standard-cell area | 687,289 um2 | 690,054 um2 | unchanged | 674,238 um2 |
| macro area | 476,010 um2 (three 512x32, two 256x64, one 64x64) | unchanged | unchanged | unchanged |
| instances (without fill) | 47,045 | 47,477 | unchanged | 44,625 placed cells |
| wire length | 3.19 m | 3.39 m | 3.40 m (1,880 um more) | 3.15 m |
| power at the workload | 29.7 mW | 29.8 mW | 29.8 mW | 22.2 mW |
| grid | Metal1 rails, Metal5 straps 2 um every 75.6 um, TopMetal1 straps 2.2 um every 75.6 um | unchanged | unchanged | unchanged |

## Building and testing

The test command is `make ci`. It runs the model tests, the sign-off checks
lock, design, bench, coverage and mutants, the four-state reset check, the flow
through placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design and the floorplan and scan checks with
their failing cases, and then for the self-test the sign-off checks lock,
design, bench and mutants of `signoff/tenino_dpd_mbist.toml` on the patched
copy, its four-state reset check and the fault bench on each memory, each with
its failing cases, and the same for release 1.3 with
`signoff/tenino_dpd_capture_clear.toml` on its own patched copy, and for
release 2.0 the sign-off checks lock, design, bench and mutants of
`signoff/tenino_dpd_gated.toml`, its proof against release 1.3, its flow
through placement with the placed netlist's equivalence, the early sign-off of
that placement and the floorplan and scan checks. Release 2.0's four-state
reset check, and the failing cases of it and of the proof, run in `make
signoff` only, to keep CI under 20 minutes at four threads: with the longer
bench it took 15 minutes 10 seconds on its own (release 2.0's bench 40 s and
mutants 226 s of it).

`make signoff` builds every stage from a clean checkout to GDS, with the routed
repair stage (eco) after routing, which also places the spare cells, and runs the whole sign-off and the project's
own layout checks, and then does the same for the self-test change
(`make mbist-signoff`: `mbist-eco`, `mbist-final`, `mbist-gds`,
`mbist-picture`, `mbist-frozen`, `mbist-checks`, `mbist-handoff`,
`reset-x-mbist` and `mbist-faults`, each with its failing cases, and
`mbist-faults-netlist`), and then for release 1.3 (`make capture-clear-signoff`:
the scratch route and splice, `capture-clear-final`, `capture-clear-picture`,
`capture-clear-checks` with the change's used spares, `capture-clear-compare`
of the DEF net by net and the GDS layer by layer against release 1.2 with their
failing cases, `capture-clear-handoff`, `reset-x-capture-clear` and
`capture-clear-faults`, each with its failing cases, and
`capture-clear-faults-netlist`; `make capture-clear-paths` reads the three
changed path groups on release 1.2 for comparison); `make mbist-recoverable` measures the area that release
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
installed sign-off command `signoff`, Yosys and ABC for release 2.0's
measurement and proof, and the synthesis, place-and-route,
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
