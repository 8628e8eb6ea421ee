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

Release 2.1 is the hand-off. It is release 2.0's design, with the rarely
loaded register banks behind 88 clock gates, and one change in the APB bridge:
a memory read that presetn abandoned now ends at once, so the first access
after the reset waits for no earlier request (`doc/plan.rst`, section
Release 2.1). It was laid out again from RTL in release 2.0's slot, which is
release 1.3's, so its outline, pins, pin order and supply straps are those of
the views that the chip already takes.

![layout of tenino_dpd, release 2.1](runs/038-layout.png)

## Targets and results

Every figure comes from the release run of record 039 (a clean checkout of
9290a87 with an empty build folder, `make bridge-signoff SIGNOFF_ARGS=--release`,
`signoff/tenino_dpd_bridge.toml`), which rebuilt record 038's layout byte for
byte, unless the row names another source.

| target | required | measured (release 2.1) | status |
| --- | --- | --- | --- |
| clk_core at the slow corner, 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns) | setup +0.422 ns | met |
| hold at the slow and fast corners | >= 0 | +0.079 ns (fast corner) | met |
| function | release 2.0's bench with the abandoned-read test added, with the fault bench | 12 of 12 runs and 6 memories, on the RTL and both netlists; fit 90,433 cycles, self-test 10,248, latency 9 | met |
| abandoned read | the first access after presetn as without it; a kept read within one time-out | 8 pclk cycles; 1,044 to 1,046 clk_core cycles, on the RTL and both netlists (release 2.0's RTL: 424 to 427 and 2,003 to 2,005, record 038) | met |
| proof against release 1.3 with the same change | every gated bank's enable against its hold condition, every next state equal | `PASS gated-proof: 299 registers, 88 gated banks proved` | met |
| final netlist against the RTL by the equivalence checker | proved | by a chain: the placed netlist against the RTL and the final netlist against the placed one, both EQUIVALENT; a swapped cell is refused | met |
| cell area | goal <= 683,100 um2 | 657,058 um2 (release 2.0 674,238) | met |
| power at the workload | goal <= 25.36 mW | 21.97 mW (release 2.0 22.19) | met |
| utilization by the project's script | <= 53% | 51.4% | met |
| outline, pins, pin order | release 2.0's, frozen against its final DEF | pass | met |
| clk_core insertion, every register and macro pin | within 1.06 to 1.49 ns at the slow corner | 1.061 to 1.479 ns | met |
| clock leaves | <= 8 sinks; each macro's A_CLK and A_BIST_CLK on one leaf with <= 6 others | 875 leaves, all six macros | met |
| gates | beside their bank, enable with the hand-off margin | 92 gates pass | met |
| bit slices, scan, spares, reset tree | <= 2 um; 8 chains shift; release 1.1's spare set; 6 cells in series | 0.00 um; 8 chains; 456 spares; 6 | met |
| hold at every SRAM input, both ports, fast corner, hand-off views | >= 0.10 ns | 716 pins, worst +0.168 ns (`runs/038-sram-hold-tenino_dpd.txt`) | met |
| hand-off read-back on the kit's Liberty, func | setup >= +0.10 ns, hold >= 0, each corner | slow +0.130 / +0.228 ns, fast +1.605 / +0.058 ns | met |
| hand-off read-back, shift | as func | slow +4.323 / +0.228 ns, fast +7.875 / +0.058 ns | met |
| gate-enable mutants | each caught by the design's bench | 203 of 211; 8 listed as changing no port | met, 8 reasoned |
| mutants at a release | >= 85% by the design's own bench | 26 of 30 (86.7%); control 20 of 20 | met |
| DRC, LVS, static drop | as release 2.0 | pass; drop 0.05% | met |
| hand-off views | release 2.0's names, pins, LEF pin shapes and straps | written again by the release run, with the read-back judging | met |

## What is closed and what is open

Release 2.1 is signed off at a release for both tops: record 039 gave SIGNOFF
PASS for `signoff/tenino_dpd_bridge.toml` (31 checks) and
`signoff/tenino_dpd_t3_bridge.toml` (31 checks), with every project check of
release 2.0 and of the derivative and their failing cases. Release 2.0
(b07533d) and the derivative's first release (85d5104) stay signed off (records
027 and 037), and keep a read that presetn abandoned for up to its time-out.
Releases 1.1 (534cbc0) and 1.3 (e9f4020) are signed off. Release 1.2 (8deb842)
is not signed off at a release: sign-off's mutants check gives 25 of 30, again
in record 039 (`doc/releases.rst`, section Release 1.2, and its `tool:` row in
`signoff/pending`), so a release run of `make signoff` ends with an error. The
release run of record 039 ran release 2.1's two configurations only, and
rebuilt release 2.0's and the derivative's first layouts, which their frozen
checks read, to the recorded final DEFs (94245f9 and 29f394c); releases 1.1 to
1.3 were last rebuilt and judged in record 037. No ECO or metal change was made
for release 2.1, whose layouts are new runs. The block is flat, so flat timing
across a hierarchy has nothing to judge.

| release | open item | record |
| --- | --- | --- |
| 2.1 | clk_core's arrivals stand 1 ps above the bottom of release 1.3's window and 11 ps under its top. | 038 |
| 2.1 | The abandoned-read test meets each read at one point of its life and reads table 0 only, and its bounds hold at the nominal clocks. | 038 |
| 2.0, 2.1 | The final netlist is proved against the RTL only through the placed netlist. | 026 |
| 2.0, 2.1 | Mutants at a release pass at the bar, 26 of 30. The four survivors show nothing at the ports or are unreachable at TAPS = 2. | 025, 038 |
| 2.0, 2.1 | Eight stuck-open gate-enable mutants are reasoned, not proved, to change no port (`gated/mutants/equivalent.tsv`). | 025, 038 |
| 2.0, 2.1 | The follow-on tests carry listed weaknesses and sit in existing runs, because a bench may have at most 12 runs. | 025, 038 |
| 2.0, 2.1 | The routed repair aims at 0.03 ns of hold at every end, so it can take an SRAM input below the 0.1 ns margin. Release 2.0's layout has A_MEN of table 0 at +0.074 ns and A_BIST_ADDR[2] of the reflected buffer at +0.097 ns at the fast corner. | 038 |
| 2.0 | A memory read that presetn abandoned holds the bridge for up to 1024 clk_core cycles. | 038 |
| 2.0 | The area recovered at layout, 25,574 um2 (3.7%), is under the estimate of 33,366 um2. | 020, 023 |
| 2.0 | Clock skew is bounded at 150 ps instead of 50 ps with the root one size smaller, and arrivals stand 10 ps under the window's top. | 022 |
| 2.0 | The measurement's hold-logic count, loading monitor and power by unit carry listed weaknesses. | 020 |
| 1.2 to 2.1 | The self-test's fault bench reaches inside the design, so it runs as an extra bench that counts for coverage and mutants only outside a release. | 014 |
| 1.1 to 2.1 | The kit's density rules are not run (no metal fill) and the spare flops are on no scan chain. In releases 1.1 to 1.3 the fit engine also gathers in the middle and rst_core_n passes eight repair buffers. | 010 |
| 1.3 | 1,005 of 4,641 clk_core arrivals moved later by at most 6.4 ps, although no clock wire changed. | 017 |
| 1.3 | spare_drive_11 could not be routed, so CAP_GOOD's next state runs 800 um to spare_fit_01 (2.6 ns of setup left at the slow corner). | 017 |
| 1.2, 1.3 | The insertion spread widened from 1.09 to 1.41 ns to 1.06 to 1.49 ns. | 012 |
| 1.2, 1.3 | Setup at the hand-off read-back is +0.10 ns at the slow corner, the margin's own value. | 012 |
| 1.2, 1.3 | Three mutants of the patched RTL survive both benches. | 006, 018 |
| 1.2, 1.3 | The hand-off constraints leave out the A_BIST_EN data checks. | 015 |
| 1.3, 2.1 | Sign-off's rtl check leaves 532 of 15,174 compare points to random cycles (533 in release 1.2). | 038 |

## Three-tap derivative (tenino_dpd_t3)

tenino_dpd_t3 is the design at TAPS = 3 for another chip: a third gain table
on its own macro (seven in all), a klystron with two samples of memory, and an
outline of its own, a locked goal (`doc/plan.rst` and `doc/integration.rst`,
sections Three-tap derivative). Its release 2.1 is release 2.1's RTL with
`t3/rtl.patch`, laid out again in its first release's outline and pins. The
figures below come from the release run of record 039, a clean checkout of
fdbb02c with `make bridge-t3-signoff SIGNOFF_ARGS=--release`
(`signoff/tenino_dpd_t3_bridge.toml`). Its layout picture is
`runs/038-layout-t3.png`.

| target | required | measured (tenino_dpd_t3, release 2.1) | status |
| --- | --- | --- | --- |
| sign-off at a release, func and shift | SIGNOFF PASS | SIGNOFF PASS, 31 checks | met |
| die (locked goal) | <= 2,817,000 um2 | 3,356.64 x 839.16 um, 2,816,758 um2 | met |
| outline, pins, pin order | the first release's, frozen against its final DEF | pass | met |
| cells | plan 44,100 logic cells | 44,187 logic cells, 45,283 from synthesis, 57,638 placed | met |
| clk_core, slow corner | 8.695 ns | setup +0.224 ns, hold +0.068 ns (fast corner) | met |
| abandoned read | as tenino_dpd's | 8 pclk cycles; 1,044 to 1,046 clk_core cycles | met |
| fit and refill | <= 225,000 cycles | 182,951 cycles | met |
| latency, self-test | 9 cycles; <= 10,500 cycles | 9 cycles; 10,248 cycles | met |
| utilization by the project's script | <= 53% | 52.8% | met |
| clk_core insertion, slow corner | 0.50 to 2.10 ns | 1.613 to 2.097 ns | met |
| clock gates beside their banks | <= 100 um or the bank's spread | 118 gates, each within its limit | met |
| bit slices | every drive-path register on its site | 1,904 registers, worst 0.00 um | met |
| static drop, straps every 50 um | <= 3% | 0.06% (VDD 0.72 mV, VSS 0.59 mV) | met |
| mutants, design's bench alone | >= 85% | 26 of 30 (86.7%); control 20 of 20 | met |
| hold at every SRAM input, both ports, fast corner, hand-off views | >= 0.10 ns | 867 pins, worst +0.106 ns (`runs/038-sram-hold-tenino_dpd_t3.txt`) | met |
| hand-off read-back on the kit's Liberty, func | setup >= +0.10 ns, hold >= 0, each corner | slow +0.152 / +0.188 ns, fast +1.564 / +0.041 ns | met |
| hand-off read-back, shift | as func | slow +3.147 / +0.188 ns, fast +7.454 / +0.041 ns | met |
| power at the workload (estimate) | none | 27.8 mW | |

Every project check of release 2.0 and of the derivative passes on it with its
failing cases (record 039). What stays open (mutants with one to spare, the
bench's time, the same-edge case, random compare points, an undecided
equivalence case, the insertion window with 3 ps to spare) is listed in
`doc/releases.rst`, section Three-tap derivative.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow scripts
platform in `$FLOW_HOME`, OpenROAD, KLayout, Python 3 with pytest and NumPy,
Yosys and ABC, the installed sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools of `tools/README.rst`.

| command | use |
| --- | --- |
| `make ci` | the test command, which CI calls |
| `make signoff` | every release from a clean checkout to GDS, through the routed repair stage (eco), which also places the spare cells, with sign-off and the project's layout checks |
| `make bridge-signoff`, `make bridge-t3-signoff` | release 2.1 of each top, with its earlier release's layout, every own check and sign-off |
| `make bridge-gated-TARGET`, `make bridge-t3-TARGET` | any target of release 2.0's or the derivative's rules on release 2.1's copy |
| `SIGNOFF_ARGS=--release`, `SIGNOFF_ARGS=--record` | judge the release bars, or renew `runs/signoff.csv` |
| `make handoff`, `make handoff-cases`, `make pin-table`, `make t3-pin-table` | the views for the chip's top level (`doc/integration.rst`), their checks failing on broken copies, and `doc/pins.rst` and `doc/pins_t3.rst` from the abstracts |
| `make pictures` | the full-width layout and the congestion map |
| `make ir-sparse`, `make power-peak`, `make liberty-arcs` | the static drop with the chip's straps every 150 um, the vectorless power for the grid, and the worst read-back paths on the kit's standard-cell Liberty and on sign-off's copy |

`make ci` runs the model tests, the lock, design and bench checks of releases
1.1 to 2.0 and of release 2.1's two tops, and for the derivative's first
release the lock, design, bench and mutants checks, its layout through global
placement with the placed netlist's equivalence, the early sign-off and the
floorplan and scan checks. The releases' other checks run in `make signoff`
(`doc/releases.rst`). CI passed in 10 minutes 19 seconds at four threads in a
clean clone of e231cd3 with an empty HOME (15 minutes 58 seconds for fdbb02c
while two release runs shared the machine). A configuration is signed off only when
`signoff` gives SIGNOFF PASS for it.

## Documents

* `doc/plan.rst`: the specification, with formats, pipeline, fit, floorplan, budgets and power grid
* `doc/interface.rst`: ports, registers, commands, conflicts and resets
* `doc/integration.rst`: notes for the chip's top level
* `doc/pins.rst`, `doc/pins_t3.rst`: the pin tables of tenino_dpd and tenino_dpd_t3, generated from their abstracts
* `doc/design_review.rst`: the review cases and the runs that cover them
* `doc/releases.rst`: releases 1.0 to 2.1 and the derivative, their changes, targets and rebuilds, and the open items in full
* `runs/runs.rst`: the table of runs, beside a record of each run that decided something
* `tools/README.rst`: the tools, their versions and which runs each step
