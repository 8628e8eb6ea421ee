Closure at a 4:1 die with a Metal5 grid
=======================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 7d013df, then
``make ir-sparse``, ``make handoff``, ``make power-peak`` and ``make pictures``
on the same layout. The whole
sign-off took 25 minutes, 21 of them in DRC, and wrote runs/signoff.csv.

::

  PASS scan-shift: chains of 636, 636, 636, 636, 636, 636, 636 and 82 flops shift in their listed order
  PASS bitslice: 1286 drive path registers, worst 0.00 um (none off its site), at most 2.0 um
  PASS utilization: 52.5% of the core (at most 53%): cells 680182 um2, macros 476010 um2, core 2202776 um2, 47541 routed nets
  PASS port_clocks: port registers of every interface within the window of their clock's mean
  PASS  slack        39 of 39 items passed, 65 s
  PASS  ir           2 of 2 items passed, 300 s
  PASS  drc          3 of 3 items passed
  goals die_area_um2: 2.2861e+06 (at most 2.29e+06)
  ir drop/VDD: 0.067083 % (at most 3), 0.805 mV at clkbuf_1_0_0_clk_core (1438.8, 165.812)
  ir drop/VSS: 0.062833 % (at most 3), 0.754 mV at _50243_ (1729.56, 313.37)
  setup/func/slow_1p08V_125C: 0.23852 ns, u_fit.delay_line[3][10]$_DFF_PP0_/Q to u_fit.u_mac.op_a[11]$_DFFE_PP0P_/D
  hold/func/fast_1p32V_m40C: 0.076273 ns, fb_fwd_i[9] to u_capture.fwd_i[9]$_DFF_PP0_/D
  SIGNOFF PASS tenino_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With the chip's straps every 150 um (``make ir-sparse``)::

  ir drop/VDD: 0.076917 % (at most 3), 0.923 mV at clkbuf_1_0_0_clk_core (1438.8, 165.812)
  ir drop/VSS: 0.07775 % (at most 3), 0.933 mV at _43280_ (1059.59, 661.763)

Outline
-------

The floorplan now derives the die at 4:1 on the row and site grids and puts the
core inside it, in place of making the core 4:1 and adding margins. The die is
200 rows high and 3,024.00 um wide, 3,856 um2 under the die-area goal of
2,290,000 um2. One more row would give 2,303,400 um2, over the
goal, so the die has no room to grow and the routed cell area must stay within
the core at 53%.

Power grid
----------

Metal5 straps 2 um wide now lie over the rails of two rows in every twenty, VDD
and VSS, 75.6 um apart, joined to their rails by via stacks midway between the
TopMetal1 straps and to TopMetal1 at each crossing. The grid generator refused
the first form, Metal5 straps in the core grid: it joins no parallel layers,
and a strap over a rail blocked that rail's stack to TopMetal1, so every rail
under a strap was left unconnected (PDN-0179, "Unable to repair all channels").
flow/lib/power.tcl draws the straps and stacks after the generator. Its first
version put a stack in the middle of the short strap segments of the feedback
and clock channels, on top of the existing stack under a TopMetal1 strap, and
the router reported 148 cut shorts and cut spacing faults. Such segments now get
a stack of their own only where no TopMetal1 strap of their net crosses them,
and the route stage stops on any violation that the router leaves.

The straps take 5.9% of the Metal5 resource of the global router. Its report
after repair, which counts tracks over the adjusted capacity, rose from 34 to
146 tracks (all within the raw capacity), most of the rise on Metal3 in the
centre of the core, where the fit engine and the drive path's products meet
(runs/008-congestion.png). Detailed routing ended with no violation.

The derivation in the specification (section Power grid) gives the currents
at the workload and at a vectorless peak of 115 mW: every element stays under
10% of its current-density limit, and the block keeps 1% of the 3% budget.

Timing
------

Three causes were found and fixed on the way:

* Sign-off failed port_buffers on rst_core_n: a repair had removed the port's
  buffer and split its net. The nets between the ports and their buffers are
  now held.
* The first layout at 4:1 failed setup by 0.12 ns on a fit engine path (a
  nand4_1 driving 50 fF) that the global-route estimate had met. A routed
  repair stage (eco) on extracted wires now follows the route. Its extraction is
  nominal, where sign-off's slow corner reads 12% more capacitance, which cost
  the worst path 0.27 ns, so it keeps 0.35 ns in hand.
* The kit's standard-cell Liberty (release 0.1.4) is slower on the drive path
  than the platform's copy (release 0.1.3) that sign-off reads. A layout signed
  at +0.174 ns read -0.12 ns on the kit's views. The flow now times and repairs
  with the kit's views. The extra repair then took the routed design to 53.03%
  of the core, so the global-route repair aims at 0.05 ns again and the routed
  repair gives area back on paths above its margin (52.5%).

Before and after
----------------

=====================================  ==================  ==================
figure                                 006                 008
=====================================  ==================  ==================
die                                    2,974.56 x          3,024.00 x
                                       767.34 um (3.88:1)  756.00 um (4.00:1)
die area                               2,282,500 um2       2,286,144 um2
utilization                            52.7%               52.5%
standard-cell area                     683,760 um2         680,182 um2
placed cells                           47,240              47,100
setup slack, worst of all corners      +0.111 ns           +0.239 ns
hold slack, worst of all corners       +0.080 ns           +0.076 ns
shift mode setup, slow corner          +1.95 ns            +1.39 ns
setup on the kit's Liberty (hand-off)  +0.06 ns (1)        +0.02 ns
clk_core insertion, slow corner        1.55 ns             1.48 ns
Metal5 over the standard cells         none                2 um every 75.6 um
static drop, chip straps every 50 um   0.068% (0.82 mV)    0.067% (0.81 mV)
static drop, chip straps every 150 um  0.083% (0.99 mV)    0.078% (0.93 mV)
power at the workload                  30.7 mW             30.7 mW
wire length                            3.16 m              3.22 m
global route over adjusted capacity    34 tracks           146 tracks
router and DRC violations              0                   0
=====================================  ==================  ==================

(1) Read back on the layout of record 006, with a hand-off SPEF that then
    carried 11% more resistance and capacitance.

The drop of record 006 at 150 um was judged for this record (008) on record
006's layout, with its own feed points and power. The clk_core insertion is
sign-off's mean arrival, with the driving cell on the clock port.

Not checked or still weak
-------------------------

* The reset distribution from each synchronizer is a chain of about forty
  slew buffers in series across the core (6.6 ns from u_rst_core to the east
  end). Recovery is met by 1.0 ns, but a buffer tree would be shorter. It was
  seen in this run and not changed.
* Setup on the kit's Liberty with sign-off's capacitance spread is only
  +0.02 ns. Sign-off reads the platform's copy and passes at +0.239 ns.
* The congestion map is the open OpenROAD's global route of the tree stage with
  the route stage's layer adjustments, not the router's own.
* The kit's density rules were not run: the GDS holds no metal fill.
