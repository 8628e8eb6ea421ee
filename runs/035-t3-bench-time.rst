Derivative tenino_dpd_t3: where the design bench's time goes
=============================================================

The sign-off command runs the design bench's twelve runs in Verilator on one
thread and allows 40 s of simulation for all of them. Record 031 timed them at
38 to 39 s on a loaded machine. Records 033 and 034's sign-off runs gave 24.3
and 23.0 s. The twelve runs were measured again, run by run and phase by phase,
with instruction counts (which do not move with load) and wall times taken with
the old and the new bench alternating run by run, so that both saw the same
load.

Where the time goes
-------------------

The work follows the simulated clk_core cycles, about 60,000 instructions a
cycle in every run, 3,126,958 cycles in all.

====================================  ==================  ====================================
share of the cycles                   cycles              content
====================================  ==================  ====================================
twelve fits at K = 9                  2,197,003 (70%)     about 183,000 cycles each, ended by
                                                          the fit engine's own status
six full read-backs of a fit          194,220 (6%)        1,644 APB reads each
eight complete self-tests             82,296 (3%)         10,248 cycles each
every other phase                     653,439 (21%)       refills, captures, segments, resets
====================================  ==================  ====================================

No fixed wait of the bench is long (about 14,000 cycles over all runs), and the
waits on the fit, the refill and the self-test already poll the design's status.
By profile, the kit's clock-gate and SRAM models and the simulator's evaluation
loop take about three quarters of each cycle, the RTL a tenth, and the bench's
own models and printing 2.5%.

The one waste was in the simulator's scheduler. It resumes a process blocked in
``wait (condition)`` at every evaluation step until the condition holds, and the
bench had such waits around every APB transfer and for whole runs: the random
run of 28,896 cycles resumed bench processes 833,728 times. An event control
resumes a process only when its variable changes.

Change
------

Seven waits that can last many cycles became loops on an event control with
the same condition (``t3/tb.patch``, lines of the patched
``tb/tenino_dpd_tb.sv``). Waits of a few cycles stay as written.

==========  =========================================  ===============================================
lines       wait                                       held for
==========  =========================================  ===============================================
484, 995    stimulus idle                              whole random streams and 1,536-line segments
548, 549    comment                                    says why long waits are event controls
550         APB caller, transfer done                  every APB transfer, most of the fit polls
586         APB master, request pending                every idle bus cycle
2777        self-test process, named test done         the whole named test
3220        follow-on process, test and self-test      the whole run
3296, 3297  main sequence, test, self-test, follow-on  the whole run
==========  =========================================  ===============================================

Each loop tests the same condition and resumes in the same time step as the wait
that it replaces. The logs before and after agree line for line in all twelve
runs on the derivative's RTL and on release 2.0's (fit cycles, self-test
windows, poll counts, reset-sweep counts), and a hash of every change on every
port of the design, with its time, is the same before and after in all twelve.

Results
-------

=======================================================  ==========  ========  =======
measurement                                              load        before    after
=======================================================  ==========  ========  =======
instructions, twelve runs (10^9)                         any         201.2     182.7
wall time, interleaved, mean of two rounds               3.6 to 4.8  23.5 s    21.1 s
wall time, interleaved, another sign-off running         10.9-14.6   23.1 s    20.6 s
sign-off's design and bench checks, another sign-off     9.2 to 7.2  23.0 s    20.6 s
sign-off's design and bench checks, idle machine         1.8 to 3.2  25.0 s    22.0 s
=======================================================  ==========  ========  =======

The aim was 30 s or less beside a sign-off run, and the bench took 20.6 s there.
The 38 to 39 s of record 031 could not be brought about again at any load seen
here. Scaled by the 9% cut, it would be about 35 s, so a machine that loaded
would still pass, by less. About 70% of the work is the twelve fits and most of
each cycle is the design's own models, so a larger cut needs fewer fit cycles,
which the bench's tests need.

The patched bench passes all twelve runs in the project's simulator on the
derivative's RTL and on release 2.0's (``make t3-bench``,
``make t3-bench-release-2.0``). That simulator does not resume waits in this
way, and its times did not change (25.5 and 14.6 s, compile included). It now
warns twice, not once, that ``tests_done`` is used ahead of its declaration at
line 2777.
