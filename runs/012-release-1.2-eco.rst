Release 1.2 layout change: memory self-test on release 1.1's routed database
============================================================================

Runs: ``make mbist-eco mbist-final mbist-gds mbist-picture mbist-frozen
mbist-checks mbist-handoff reset-x-mbist reset-x-mbist-cases THREADS=8`` and
``signoff run signoff/tenino_dpd_mbist.toml --record`` on the layout of the
flow at commit 0ec9ae2, which the release run rebuilt (run record 013). The change starts
from release 1.1's ``build/tenino_dpd/5_final.odb`` and writes
``build/mbist/layout``. The change itself takes under two minutes at eight
threads, the hand-off and the project's checks three more, and the whole
sign-off of the change 29 minutes. Picture: ``012-layout.png`` (cells of the
change in red, 1 um a pixel).

Recoverable area first
----------------------

``make mbist-recoverable`` times release 1.1 on the kit's Liberty with the
extraction rules scaled by 1.12 (setup) and 0.88 (hold), downsizes cells one
drive step at a time and removes repair buffers while every changed cell keeps
0.3 ns above the margin of +0.10 ns and a fifth of its load limit in hand,
then routes and times again. On the database alone, before the change was
built, it gave back 11,420 um2 (2,773 cells downsized, 419 buffers removed)
with setup +0.139 ns and hold +0.073 ns after routing, against +0.181 ns and
+0.072 ns before, and no slew, capacitance or fanout violation::

  recover_area: 2773 cells resized, 419 buffers removed, 419 nets to route again, 5097 to join to new pins, 11419.8 um2 recovered
  recoverable: 11420 um2 at +0.10 ns

An earlier version of the step, without the load headroom, gave 6,002 um2 by
downsizing alone at +0.167 ns. No cell moved. The change needs about half of that, so it
downsizes only, to a target of 6,500 um2, and removes no buffer.

Decisions
---------

Each row is a run of the change, in order. Setup and hold are the kit's
Liberty on the scaled extraction, as the flow times them.

==============================  ===========  ========  =======  =================================================
run                             utilization  setup     hold     finding and fix
==============================  ===========  ========  =======  =================================================
repair on the whole block       53.42%       -0.513    -0.006   placement estimates on every net: 1,185 buffers,
                                                                many on release 1.1's nets, and the tap 0 product
                                                                path lost 0.9 ns; repair then held to the new
                                                                cells and nets, and routed first
recovery before extraction      53.08%       -1.445             the timer had no wires, so downsizing took whole
                                                                paths (u_fit.delay_line[3][8] to u_fit.u_mac.op_a
                                                                [23], inv_8 to inv_4 to inv_2); extraction before
                                                                recovery
recovery to 5,000 um2           53.04%       -0.228    0.059    u_regs.state[1] to u_regs.bridge_rdata[7] lost
                                                                1.56 ns: two nand2_2 downsized, then the gate of
                                                                the edit; the logic ahead of every edited
                                                                register (1,210 cells) keeps its sizes
recovery to 6,500 um2           52.95%       +0.129    0.035    sign-off: 13 antenna nets, 70 cells moved by
                                                                repair's legalization, rebuffer2199 (buf_2 to
                                                                buf_1) 301 fF against 300; cells of release 1.1
                                                                locked, antenna repair after routing, recovery
                                                                keeps a fifth of each load limit
locked cells, antenna repair    52.95%       +0.103    0.063    whole sign-off SIGNOFF PASS, but the project's
                                                                reset check failed: 8 cells in series and 2.38 ns,
                                                                because repair buffered the new reset nets and
                                                                downsized a leaf; new reset and clock cells and
                                                                nets held, leaves of buf_4
reset and clock held            52.95%       +0.124    0.063    reset tree 6 cells, 1.99 ns; but the hand-off's
                                                                clock spread 1.14 to 1.85 ns: the controller's
                                                                gate drove two levels of buf_4 from the root;
                                                                the fit clock's tree ends in inverters, so the
                                                                falling-edge register is found by its name
gate, one strong buffer, root   52.94%       +0.11     0.05     spread 0.80 to 1.47 ns: the controller now came
                                                                0.3 ns early; from a third-level net it came in
                                                                time, but that net's reroute made its whole
                                                                subtree late (1.10 to 1.58 ns)
delay cell ahead of the gate    52.94%       +0.104    0.040    spread 1.06 to 1.49 ns, release 1.1 1.09 to
                                                                1.41 ns; sign-off: test_mode, rerouted to the
                                                                controller, broke the antenna rule (ratio 304);
                                                                antenna repair with release 1.1's margin and
                                                                held nets freed for that step
final                           52.94%       +0.104    0.039    every check passes
==============================  ===========  ========  =======  =================================================

Before and after
----------------

=====================================  ===============  ===============
figure                                 release 1.1      release 1.2
=====================================  ===============  ===============
cells of the change                    --               1,080 added, 655 ties removed, 2,358 resized, none moved, 7,624 nets routed again
standard-cell area                     687,289 um2      690,054 um2
utilization (limit 53%)                52.81%           52.94%
setup, sign-off                        +0.445 ns        +0.189 ns
hold, sign-off                         +0.085 ns        +0.063 ns
setup on the kit's Liberty, read-back  +0.18 ns         +0.10 ns
clock insertion, slow, min to max      1.09 to 1.41 ns  1.06 to 1.49 ns
scan chains (shifts)                   7 x 636, 82      636, 636, 653, 662, 656, 637, 636, 82
reset tree u_rst_core, slow func       1.35 to 1.85 ns  up to 1.99 ns (bound 2.05), 6 cells in series
wire length                            3.189 m          3.39 m
power at the workload                  29.74 mW         29.8 mW
=====================================  ===============  ===============

Area of the change (``report_state`` lines of the change's log)::

  mbist: start: cells 687289 um2, utilization 52.811%
  mbist: 1210 cells ahead of edited registers keep their sizes
  recover_area: 2358 cells resized, 0 buffers removed, 0 nets to route again, 4430 to join to new pins, 6506.4 um2 recovered
  mbist: recovered: cells 680783 um2, utilization 52.515%
  mbist: 655 ties freed
  mbist: edited: cells 686642 um2, utilization 52.781%
  mbist: placed: cells 687050 um2, utilization 52.800%
  mbist: repaired: cells 689637 um2, utilization 52.917%
  mbist: routed: cells 690054 um2, utilization 52.936%

Worst paths through the new logic, kit's Liberty, scaled extraction::

  table compare (slow setup)   u_drive.g_tap[0].u_table.u_compare.mismatch  +0.10 ns
  buffer compare (slow setup)  u_capture.u_cap_rfl.u_compare.mismatch       +1.60 ns
  matrix compare (slow setup)  u_fit.u_pmat.u_compare.mismatch              +2.69 ns
  controller (slow setup)      u_mbist.bist_men_matrix                      +0.42 ns
  bridge answer (slow setup)   u_regs.bridge_rdata[7]                       +0.31 ns
  A_BIST_EN data check setup   u_capture.u_cap_drv.u_macro/A_BIST_EN        +0.83 ns
  A_BIST_EN data check hold    u_drive.g_tap[0].u_table.u_macro/A_BIST_EN   +0.41 ns (fast)
  BIST pins hold               u_fit.u_pmat.u_macro/A_BIST_DIN[39]          +0.28 ns (slow)
                               u_fit.u_pmat.u_macro/A_BIST_MEN              +0.04 ns (fast)

The project's checks on the change's layout::

  PASS chains: 8 chains of 636, 636, 653, 663, 656, 637, 636, 82 flops, each in one clock, and 38 spare flops off the chains
  PASS reset_tree: u_rst_core.stage2: 4485 sinks through 652 buffers, 6 cells in series
  PASS spares: 456 spare cells in 5 regions as planned, every input tied, every output open, all fixed
  PASS scan-shift: chains of 636, 636, 653, 662, 656, 637, 636 and 82 flops shift in their listed order
  read back: build/mbist/layout/handoff/tenino_dpd_func.sdc applies cleanly on the timing netlist and its parasitics
  PASS reset-x-mbist: no output unknown and every self-test pin low from the resets on, 300 clk_core cycles after release

Chain 3 holds the falling-edge register of A_BIST_EN at its head, which takes
scan_in half a cycle ahead of the first rising-edge flop and so adds no shift:
663 flops, 662 shifts.

Not closed here
---------------

* The hand-off constraints are written from constraints/func.sdc alone, so
  the chip's views do not carry the A_BIST_EN data checks of the change's own
  constraints; they are inside the block and judged by its sign-off.
* The fast-corner hold on A_BIST_MEN of the matrix keeps only 0.04 ns, and the
  table compare's setup 0.10 ns on the kit's Liberty.
* Release 1.1's own clock sinks moved by up to 0.08 ns at the slow corner,
  because the root net and the leaves that the change joined were routed
  again; the clock tree's spread grew from 1.09 to 1.41 ns to 1.06 to
  1.49 ns.
* The figures of the first rows come from runs of the change that the later
  fixes replaced; their databases are not kept.
