A_BIST_EN data checks in the hand-off constraints: not taken
============================================================

Question: can release 1.2's hand-off constraints (``tenino_dpd_func.sdc``)
carry the A_BIST_EN data checks of ``eco/mbist/mbist.sdc``, which they leave
out (records 012 to 014)?

All runs were made in the clean clone of record 014 (commit 4804197), on the
change's layout that its release run had built, at 8 threads.

What each timer makes of the constraints
----------------------------------------

``eco/mbist/mbist.sdc`` gives each macro two data checks on A_BIST_EN against
its A_CLK (setup 0.97 ns from the rising edge, hold 0 from the falling edge)
and two multicycle paths ending at A_BIST_EN (setup 1, hold -1).

* Sign-off's timer (the func mode's ``sta.log`` of the release run) warns for
  every macro that A_BIST_EN is not a valid endpoint, and its figures count
  ``multicycles=0``: the multicycle paths never applied in sign-off.
  The open timer, run alone on the hand-off timing netlist with the kit's slow
  Liberty and the slow SPEF, and with the data checks and no multicycle path,
  times them on the intended edges unaided: the setup check from the launch at
  the falling edge (4.35 ns) to the next rising edge (8.69 ns), slack
  +0.92 ns, and the hold check against the launching falling edge, slack
  +1.46 ns (u_fit.u_pmat.u_macro, ``report_checks -format full_clock_expanded``).
* The router's timer takes them otherwise. With the multicycle paths taken out
  of ``eco/mbist/mbist.sdc``, the change's stage reported worst setup slack
  -7.12 ns at u_capture.u_cap_drv.u_macro/A_BIST_EN: its setup check went to
  the rising edge before the launch. Its repair then chased that miss and
  left a different layout, with -0.30 ns at the hand-off read-back of
  release 1.1's constraints. So the multicycle paths do act in the router's
  timer, although it warns at the read that no path can end at A_BIST_EN.

Restored with the multicycle paths, the stage rebuilt the release run's
database and DEF byte for byte (the GDS differs only in its time stamp).

The hand-off
------------

Two forms were appended to the hand-off's func constraints, each data check
with a reason above it, and read back by the router's timer on the timing
netlist and SPEF:

* data checks and multicycle paths: the read-back stops on the warnings that
  the multicycle paths match no endpoint;
* data checks alone: the read-back gives worst setup slack -7.12 ns, the same
  false miss as above.

The two timers read the same constraints differently, and a chip's timer may
take either view. The hand-off constraints therefore still leave the data
checks out: they are inside the block, and sign-off of the block judges them
(record 012: +0.79 ns setup at the slow corner and +0.41 ns hold at the
fast corner, as the design review gives for M2). Only the comment above the
constraints in ``eco/mbist/mbist.sdc`` changed, to say this; the script and
the make rule written for the trial were not kept.
