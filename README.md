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
gates of their own and without their hold logic, for 15,816 um2 of cells and
7.65 mW at the workload less than release 1.3. Its outline, pins, pin order and
supply straps are release 1.3's, so its views replace release 1.3's in the chip
without a change there.

![layout of tenino_dpd, release 2.0](runs/023-layout.png)

## Targets and results

Every figure comes from the release run of record 027 (a clean checkout of
b07533d with an empty build folder, `make signoff SIGNOFF_ARGS=--release`,
`signoff/tenino_dpd_gated.toml`), which rebuilt record 023's layout byte for
byte, unless the row names another source. The baseline is release 1.3's
sources through the same base flow in the same die (record 019).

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

Release 2.0 is signed off at a release: record 027 gave SIGNOFF PASS (31
checks) with every project check, and releases 1.1 (534cbc0) and 1.3 (e9f4020)
passed again. Release 1.2 (8deb842) is not signed off at a release: sign-off's
mutants check gives 25 of 30 (`doc/releases.rst`, section Release 1.2), so a
release run of `make signoff` ends with an error after every configuration. The
release run of record 037 (a clean checkout of 85d5104) rebuilt every release's
DEF byte for byte, gave the same verdicts and passed the derivative
tenino_dpd_t3. The block is flat, so flat timing across a hierarchy has nothing
to judge.

| release | open item | record |
| --- | --- | --- |
| 2.0 | The final netlist is proved against the RTL only through the placed netlist. | 026 |
| 2.0 | Mutants at a release pass at the bar, 26 of 30. The four survivors show nothing at the ports or are unreachable at TAPS = 2. | 025 |
| 2.0 | Eight stuck-open gate-enable mutants are reasoned, not proved, to change no port (`gated/mutants/equivalent.tsv`). | 025, 027 |
| 2.0 | The six follow-on tests carry listed weaknesses and sit in six existing runs, because a bench may have at most 12 runs. | 025 |
| 2.0 | The area recovered at layout, 25,574 um2 (3.7%), is under the estimate of 33,366 um2. | 020, 023 |
| 2.0 | Clock skew is bounded at 150 ps instead of 50 ps with the root one size smaller, and arrivals stand 10 ps under the window's top. | 022 |
| 2.0 | The measurement's hold-logic count, loading monitor and power by unit carry listed weaknesses. | 020 |
| 1.2 to 2.0 | The self-test's fault bench reaches inside the design, so it runs as an extra bench that counts for coverage and mutants only outside a release. | 014 |
| 1.1 to 2.0 | The kit's density rules are not run (no metal fill) and the spare flops are on no scan chain. In releases 1.1 to 1.3 the fit engine also gathers in the middle and rst_core_n passes eight repair buffers. | 010 |
| 1.3 | 1,005 of 4,641 clk_core arrivals moved later by at most 6.4 ps, although no clock wire changed. | 017 |
| 1.3 | spare_drive_11 could not be routed, so CAP_GOOD's next state runs 800 um to spare_fit_01 (2.6 ns of setup left). | 017 |
| 1.2, 1.3 | The insertion spread widened from 1.09 to 1.41 ns to 1.06 to 1.49 ns. | 012 |
| 1.2, 1.3 | Setup at the hand-off read-back is +0.10 ns, the margin's own value. | 012 |
| 1.2, 1.3 | Three mutants of the patched RTL survive both benches. | 006, 018 |
| 1.2, 1.3 | The hand-off constraints leave out the A_BIST_EN data checks. | 015 |
| 1.3 | Sign-off's rtl check leaves 532 of 15,174 compare points to random cycles (533 in release 1.2). | |

## Three-tap derivative (tenino_dpd_t3)

tenino_dpd_t3 is release 2.0's design at TAPS = 3 for another chip: a third
gain table on its own macro (seven in all), a klystron with two samples of
memory, and an outline of its own, now a locked goal (`doc/plan.rst` and
`doc/integration.rst`, sections Three-tap derivative). Its RTL is release
2.0's with `t3/rtl.patch` (frozen at 9c5ffeb). It is released from commit
85d5104 and signed off at a release. The figures below come from the release
run of record 037, a clean checkout of 85d5104 with `make signoff
SIGNOFF_ARGS=--release`, whose final DEF (29f394c) is record 034's layout. Its
layout picture, `runs/037-layout.png`, is in record 037 and `doc/releases.rst`.

| target | required | measured (tenino_dpd_t3) | status |
| --- | --- | --- | --- |
| sign-off at a release, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| die (locked goal) | <= 2,817,000 um2 | 3,356.64 x 839.16 um, 2,816,758 um2 | met |
| cells | plan 44,100 logic cells | 44,123 logic cells, 45,403 from synthesis, 56,972 placed | met |
| clk_core, slow corner | 8.695 ns | setup +0.250 ns, hold +0.056 ns (fast corner) | met |
| fit and refill | <= 225,000 cycles | 182,951 cycles | met |
| latency, self-test | 9 cycles; <= 10,500 cycles | 9 cycles; 10,248 cycles | met |
| utilization by the project's script | <= 53% | 52.4% | met |
| clk_core insertion, slow corner | 0.50 to 2.10 ns | 1.531 to 1.980 ns | met |
| clock gates beside their banks | <= 100 um or the bank's spread | 118 gates, each within its limit | met |
| bit slices | every drive-path register on its site | 1,904 registers, worst 0.00 um | met |
| static drop, straps every 50 um | <= 3% | 0.06% (VDD 0.71 mV, VSS 0.74 mV) | met |
| mutants, design's bench alone | >= 85% | 26 of 30 (86.7%); control 20 of 20 | met |
| hand-off read-back, kit's Liberty | >= +0.10 ns | func setup +0.15 ns, hold +0.23 ns | met |
| power at the workload (estimate) | none | 27.6 mW | |

Every project check of release 2.0 passes on it with its failing cases
(record 037). What stays open (mutants with one to spare, the bench's time, the
same-edge case, random compare points, an undecided equivalence case and the
insertion window) is listed in `doc/releases.rst`, section Three-tap derivative.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts
platform in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 with pytest and NumPy,
Yosys and ABC, the installed sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools of `tools/README.rst`.

| command | use |
| --- | --- |
| `make ci` | the test command, which CI calls |
| `make signoff` | every release from a clean checkout to GDS, through the routed repair stage (eco), which also places the spare cells, with sign-off and the project's layout checks |
| `SIGNOFF_ARGS=--release`, `SIGNOFF_ARGS=--record` | judge the release bars, or renew `runs/signoff.csv` |
| `make handoff`, `make handoff-cases`, `make pin-table`, `make t3-pin-table` | the views for the chip's top level (`doc/integration.rst`), their checks failing on broken copies, and `doc/pins.rst` and `doc/pins_t3.rst` from the abstracts |
| `make pictures` | the full-width layout and the congestion map |
| `make ir-sparse`, `make power-peak`, `make liberty-arcs` | the static drop with the chip's straps every 150 um, the vectorless power for the grid, and the worst read-back paths on the kit's standard-cell Liberty and on sign-off's copy |

`make ci` runs the model tests, the lock, design and bench checks of releases
1.1 to 2.0, whose sources are locked, and for the derivative the lock, design,
bench and mutants checks, its layout through global placement with the placed
netlist's equivalence, the early sign-off and the floorplan and scan checks.
The releases' other checks run in `make signoff` (`doc/releases.rst`). CI
passed in 9 minutes 1 second at four threads in a clean clone of fbdcb84 with
an empty HOME. A configuration is signed off only when `signoff` gives SIGNOFF
PASS for it.

## Documents

* `doc/plan.rst`: the specification, with formats, pipeline, fit, floorplan, budgets and power grid
* `doc/interface.rst`: ports, registers, commands, conflicts and resets
* `doc/integration.rst`: notes for the chip's top level
* `doc/pins.rst`, `doc/pins_t3.rst`: the pin tables of tenino_dpd and tenino_dpd_t3, generated from their abstracts
* `doc/design_review.rst`: the review cases and the runs that cover them
* `doc/releases.rst`: releases 1.0 to 2.0 and the derivative, their changes, targets and rebuilds, and the open items in full
* `runs/runs.rst`: the table of runs, beside a record of each run that decided something
* `tools/README.rst`: the tools, their versions and which runs each step
