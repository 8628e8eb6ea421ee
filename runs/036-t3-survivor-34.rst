Derivative tenino_dpd_t3: survivor 34 of the mutants at a release
==================================================================

At a release the sign-off command counts the design's bench alone, and in
records 033 and 037 it caught 26 of 30 mutants. Three survivors are release
2.0's. Survivor 34 is drawn only at three taps::

  34,all,survived,,build/t3/rtl/dpd_fit_engine.sv:470: u_fit.delay_line[83] stuck at 1

The bit
-------

The sign-off command flattens ``step_t delay_line [4]`` (21 bits a stage) with
stage 0 at the top, so bit 83 is stage 0's valid flag, the copy of
``emit_valid``. Its mutated netlist applies the stuck value at the bit's only
reader, the input of stage 1's flag. From the third clock edge of the fit unit
after reset, ``issued.valid`` stays high, and the MAC takes an operation in
every cycle in which the engine issues none.

What it changes
---------------

Outside a fit, and in the fit's INIT, DRAIN and refill gaps, the stale step
fields decode to an operation that starts an accumulation with no destination
and never ends it. It changes the MAC's pipeline and accumulator but gives no
result. Inside a fit, at three taps, the basis schedule uses all 28 steps, so
the only gap is step 3 of the prologue. There the stale fields end an
accumulation into ``q_reg``, 406 cycles before the first real write of
``q_reg``, and ``q_reg`` is read only in PH_H, after that write.

The twelve bench runs, each with the clean RTL and the mutant side by side
on the same stimulus showed the pins and the fit engine's outputs never parting.
Inside, each fit gave one extra result, ``q_reg`` differed for 406 cycles and
the accumulator for tens of thousands. A one-cycle pulse on scan_en opens every
bank gate and the pins then part, but the same pulse spoils the clean design's
fit, and the functional mode holds scan_en low (the interface specification and
the sign-off configuration's ``[[inserted]]``). No bench test can therefore
catch the mutant, and none was added.

Proof
-----

``make t3-survivor-proof`` (``t3/mutants/survivor34``, about 90 s on one
thread) proves five lemmas on the clean engine with the mutant's issue path,
MAC and q beside it, and refutes two broken forms::

  pass mac_lemma          PASS   expected PASS    4 s
  pass chain              PASS   expected PASS    1 s
  pass stale              PASS   expected PASS    5 s
  pass extra              PASS   expected PASS    1 s
  pass data               PASS   expected PASS    2 s
  pass mac_lemma_broken   FAIL   expected FAIL    0 s
  pass extra_broken       FAIL   expected FAIL   69 s
  PASS t3-survivor-proof: the five lemmas of mutant 34 proved, both broken forms refuted

Weaknesses: the lemmas are joined by reasoning from the code, not by a tool
(each consumer of the MAC's result is enabled by its own destination, and the
engine's outputs read nothing that the mutant changes); the MAC lemma replaces
each partial product by its two operands side by side; the matrix macro's read
word is left free; and the proof covers TAPS = 3 only. The equivalence checker,
run on the fit unit with and without the mutation, related no register within
600 s (exit 2, no answer). The model builder used a cell after removing it, which
failed one model in the first run in the project; it was fixed before the
figures above. The sign-off command still counts the mutant as a survivor, and
its count passes with one to spare.
