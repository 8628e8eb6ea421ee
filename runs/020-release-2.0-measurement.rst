Release 2.0 measurement
=======================

Run: ``make gated-measure`` at commit 1e75526, on release 1.3's assembled
sources, the baseline's synthesized netlist and the baseline's sign-off power
(record 019). No RTL had been changed.

Method
------

Registers come from the open synthesis tool's elaboration of release 1.3's
sources, where each hold path becomes a flip-flop enable, so that the bits of
one clock domain with one enable form a bank. Arrays indexed by a variable
keep their hold path as a mux tree, which the script reads back into an
enable. Each bank's load condition as written in the RTL stands beside it in
``gated/measure/enables.csv``.

Hold logic is the area of the cells that lie only in a flop's own loop from Q
back to D in the baseline's synthesized netlist. Counters, accumulators and
state machines, whose loop is their datapath, are charged one mux2 a bit
(18.1 um2).

Loading is counted on the workload run (``+test=workload``) of release 1.3's
bench. The run is repeated on a netlist written with every enable and gated
clock as a named net, beside a monitor module that counts each bank's enable
at each edge of its root clock. That run must print the same figures and
verdict as the run on the RTL, and the monitor also checks that every bank
holds its value whenever its enable is low (no miss in 233,032 cycles; a
monitor with one hold check forced found 514). The window is the whole run,
as for sign-off's power: 233,032 clk_core and 101,323 pclk cycles. The
existing gates were open for these shares of their clock's cycles: u_cg_fit
77.7%, u_cg_apb 98.0%, u_cg_capture 1.0% and u_cg_mbist 0.01%.

Power by unit adds each instance of sign-off's table to its unit by name, and
the unnamed synthesized and tree cells to the unit that they drive. The group
sums equal sign-off's own figures.

Registers and banks
-------------------

==========  ======  =============  ==========  ===========  ==========  =============  ===========
unit        bits    register um2   with hold   every cycle  hold um2    banks gated    bits gated
==========  ======  =============  ==========  ===========  ==========  =============  ===========
u_fit       2,558   125,357        2,364       194          41,659      73 of 100      1,931
u_drive     1,304   63,923         2           1,302        24          0 of 1         0
u_capture   361     17,685         77          284          1,282       4 of 13        68
u_regs      233     11,414         192         41           3,003       10 of 28       161
u_apb       80      3,919          76          4            1,201       2 of 6         71
u_mbist     59      2,890          35          24           530         1 of 13        9
u_rst_*     4       196            0           4            0           0              0
total       4,599   225,385        2,746       1,853        47,698      90 of 161      2,240
==========  ======  =============  ==========  ===========  ==========  =============  ===========

The widest banks, with their loading on the workload::

  | u_fit.u_mac.pp_base +7      | u_cg_fit     | 149 | 77.58% | 2415 | no  |
  | u_fit.u_mac.op_preload +7   | u_cg_fit     | 123 | 77.58% | 3166 | no  |
  | u_fit.u_mac.acc +3          | u_cg_fit     |  72 | 77.58% | 1282 | no  |
  | u_fit.fifo_word[0]          | u_cg_fit     |  64 |  0.22% | 1077 | yes |
  | u_fit.p_word                | u_cg_fit     |  64 | 20.43% | 1043 | yes |
  | u_fit.write_data            | u_cg_fit     |  64 |  4.63% | 1155 | yes |
  | u_fit.lambda_q +1           | u_cg_fit     |  48 |  0.00% |  759 | yes |
  | u_apb.bridge_wdata +2       | u_cg_apb     |  39 | 12.73% |  625 | yes |
  | u_capture.fb_first +1       | u_cg_capture |  33 |  0.00% |  524 | yes |
  | u_apb.prdata                | u_cg_apb     |  32 | 12.74% |  522 | yes |

The drive path (1,302 bits) and the fit engine's MAC loads every cycle that
their clocks run, so they stay as they are. ``build/gated/measure/banks.csv``
has all 171 rows.

Power by unit
-------------

==========  =========  =========  =======  =======  =======
unit        clock mW   registers  logic    macros   total
==========  =========  =========  =======  =======  =======
u_fit       3.48       9.08       3.32     0.92     16.80
u_drive     2.61       6.44       0.19     0.31     9.55
u_regs      0.55       1.09       0.04     0        1.68
u_capture   0.46       0.76       0.01     0.20     1.43
u_apb       0.12       0.16       0.02     0        0.30
others      0.08       0.01       0.00     0        0.09
total       7.30       17.54      3.57     1.43     29.85
==========  =========  =========  =======  =======  =======

Estimate
--------

Gating the 90 qualifying banks removes 38,264 um2 of hold logic. A gate
(sg13g2_slgcp_1, 30.84 um2) and one clock buffer (sg13g2_buf_8, 23.59 um2) a
bank cost 4,899 um2, which leaves 33,366 um2, or 4.8% of the baseline's routed
cell area of 699,812 um2.

Power falls by the gated registers' clock pins while their gate is shut
(6.780 mW, from sign-off's energy of an idle register, 33.0 fJ for
sg13g2_sdfrbpq_1), their clock wires counted as pin capacitance only
(0.808 mW) and their hold logic (0.018 mW), less the gates and buffers
(0.126 mW): 7.480 mW, or 25.1% of 29.847 mW.

Both estimates lie above the floor (3% of cell area, 10% of power), so the
release goes on. The goals in ``signoff/tenino_dpd_gated.toml`` keep half of
the area estimate and 60% of the power estimate. Half of the area, because
the hold-logic count includes data logic that synthesis merged into the same
cells and the flow's repair moves the routed cell area by up to 1% from run to
run. 60% of the power, because the gated branches' own buffers and wires are
counted as one buffer a gate:

==============  ===========  ==========  ===========
figure          baseline     estimate    goal
==============  ===========  ==========  ===========
cell_area_um2   699,812      666,446     683,100
power_mw        29.847       22.367      25.36
==============  ===========  ==========  ===========

Weaknesses
----------

* The hold-logic method runs high where data logic shares the loop's cells.
* The enable table is taken from the RTL's text and not compared by a script
  with the extracted conditions. The monitor shows only that no bank changes
  with its enable low, not that each enable is tight.
* Instances without a unit's name (10.9 mW) are given to units by fanout.
* The measured netlist is shown equal to the RTL by the bench's identical
  output, not by proof.
* Most qualifying banks (73) sit behind u_cg_fit, which is open 77.7% of the
  cycles, so their gates take the fit clock or fold its enable in.
* Two registers hold in practice but have their hold merged into other logic,
  so they count as loading every cycle: u_regs.bridge_rdata (32 bits) and
  u_mbist's background toggle.

The scripts' own cases (``make gated-measure-cases``) pass two good inputs and
refuse a power table whose parts do not add up, an instance missing from the
layout, figures that differ from the RTL run, a hold miss and a missing bank
count.
