Derivative tenino_dpd_t3: first placement
=========================================

Run: ``make t3-final`` at eight threads, the placement stage, on the netlist of
record 028 and the floorplan that ``flow/t3/floorplan.tcl`` derives by the
core-size rule. Scripts as in commit 9c5ffeb, except that ``flow/t3/slices.tcl``
did not yet fix the APB registers or narrow the S8 band (record 030). The
placement stage is release 2.0's (``flow/tenino_dpd/place.tcl``) with the
derivative's bit slices: 1,898 drive path and capture read registers fixed.

Timing is read at the slow corner with scan flops, clock gates, 5% OCV and the
0.26 ns setup uncertainty, on placement parasitics with ideal clocks::

  worst slack max 0.130
  tns max 0.000
  Startpoint: u_drive.g_tap[1].s6_qq[0]$_DFF_PN0_
  Endpoint: u_drive.g_tap[1].s7_prod_i[40]$_DFF_PN0_
                            0.13   slack (MET)
  Startpoint: u_drive.g_tap[0].s5_i[2]$_DFF_PN0_
  Endpoint: u_drive.g_tap[0].s6_ii[36]$_DFF_PN0_
                            0.15   slack (MET)

==============================  ===============  ===============
figure                          release 2.0      tenino_dpd_t3
==============================  ===============  ===============
worst setup slack               +0.137 ns        +0.130 ns
total negative slack            0                0
cell area at placement (um2)    618,467          799,169
estimated congestion, total     63               8
==============================  ===============  ===============

The worst paths are the products of S6 and S7 over the tables, the deepest
logic of the drive path, as at two taps. The long hops of the derivative (S2 to
tap 1's delay registers, 1.78 mm, and S8 and S9) carry little logic and do not
appear among the twenty worst endpoints. The placed timing is met, so well
within the 5% of the period that the plan allows, and the RTL patch needed no
change for timing. Hold is not judged at this stage, where the clocks are
ideal.

The picture of the placement (``build/t3/layout/2_place.png``) shows the logic
gathered over the three tables and under u_pmat, with the west and east ends of
the core, about 420 um each beside the tables, nearly empty: the input stages
in three columns at the west end, and the APB block and the output registers
at the east.
