Derivative tenino_dpd_t3: sign-off at a release on record 031's layout
======================================================================

Run: ``signoff run signoff/tenino_dpd_t3.toml --release -j 6`` into a folder
of its own, on record 031's final DEF (50a7249), the derivative's RTL and bench
as committed at ff9c68c (the die goal of at most 2,817,000 um2 just brought in
from the lock). The run took 18 minutes beside clock-stage trials and two
simulator jobs (load 8 to 10 on 15 cores). Its purpose was to learn what fails
at a release before closure work was planned.

::

  PASS  bench        16 of 16 items passed, 106 s
  PASS  drc          3 of 3 items passed, 808 s
  PASS  mutants      2 of 2 items passed, 1078 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS tenino_dpd_t3: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  ===========================  ==============
figure                      value                        bar
==========================  ===========================  ==============
die area                    2,816,758 um2                at most 2,817,000
bench simulation, 12 runs   24.3 s                       40 s
mutants, design's bench     26 of 30 (86.7%)             at least 85%
control mutants             20 of 20                     at least 70%
fit and refill              182,951 cycles               at most 225,000
self-test                   10,248 cycles                at most 10,500
setup, hold (routed)        +0.269 / +0.065 ns           at least 0
==========================  ===========================  ==============

At a release the mutants check counts the design's own bench alone. Four
mutants survive:

==========  =========================================================  ==========================
survivor    change                                                     seen before
==========  =========================================================  ==========================
8           ``~|odd_bits`` stuck at 0 in the matrix's compare          release 2.0 (record 025)
10          ``sel_status`` stuck at 1 in the self-test's clock enable  release 2.0 (record 025)
15          ``~write`` stuck at 1 in the 64x64 model's read            release 2.0 (record 025)
34          ``u_fit.delay_line[83]`` stuck at 1                        new at three taps
==========  =========================================================  ==========================

The first three are release 2.0's listed survivors, which no port test can
reach. Survivor 34 is drawn only at three taps and is read in record 036.
The count passes with one mutant to spare.

The bench's 24.3 s is the sign-off command's own figure for the twelve runs.
Record 031 timed them at 38 to 39 s on a loaded machine, so the figure moves
with load, and the bench's time is taken up at its cause in record 035.

Nothing failed, so closure is planned on the project's own checks that failed
in record 031: insertion and the clock gates (record 034).
