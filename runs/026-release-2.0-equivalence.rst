Release 2.0: the final netlist proved by a chain
================================================

Run: the equivalence checker on release 2.0's layout as rebuilt at commit
2e93a9a (final DEF 94245f9, record 023's), first with the old
``gated-equiv-final`` (the final netlist against the RTL), then with diagnostic
jobs in a scratch folder, then with ``make gated-equiv-final`` of commit b07533d.
Every job ran with eight threads or four, as the table says, and a budget of
900 s.

What the checker failed to relate
---------------------------------

The final netlist against the RTL ended as in record 023::

  diagnosis: registers without partner (no port rests on them): candidate spare_drive_00_flop, candidate spare_drive_01_flop, candidate spare_drive_02_flop, candidate spare_drive_03_flop and 34 more
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 724 s; no-proof no relation between the registers was found

Not one register was related, although the same job relates all of them in
the placed netlist. The final netlist differs from the placed one as follows
(instances of the two DEFs, compared by name):

===========================================  ==========  ==============
difference                                   cells       first stage
===========================================  ==========  ==============
clock buffers, on clk_core and the gated     1,094       clock tree
branches
hold buffers                                 1,117       clock tree (741)
                                                         and routed repair
buffers made delay cells                     79          routed repair
cells of the routed repair's remapping       3,606       routed repair
(replacing 3,231 synthesized cells)
cells resized (93 flip-flops)                1,642       clock tree and
                                                         routed repair
spare cells (38 flip-flops)                  456         routed repair
filler cells                                 85,741      routed repair
registers of the design                      4,691       unchanged names
===========================================  ==========  ==============

Jobs that followed, each against the RTL unless named:

=====================================================  =======  ===========================================
candidate and job                                      threads  result
=====================================================  =======  ===========================================
final netlist, job of record 023                       8        no relation at 724 s
final netlist, ``unread: spare``                       8        refused: the key needs ``golden_x: free``,
                                                                and then every register reset and plain
                                                                controls, which the bridge words and the
                                                                test_mode reset select are not
final netlist without its 456 unused spare cells       4        no relation at 671 s
clock-tree netlist (3_cts), no remap, no spares        4        no relation at 689 s
clock-tree netlist without its 741 hold buffers        4        no relation at 777 s
placed netlist, the job with test_mode held low        8        EQUIVALENT in 11 s
final netlist against the placed netlist, same job     4        EQUIVALENT in 10 s
the same without the unused spare cells                8        EQUIVALENT in 10 s
=====================================================  =======  ===========================================

The spare flip-flops that the diagnosis names are not the cause: without them
the search still finds no relation. The clock-tree netlist, which has neither
spares nor the routed repair's remapping, fails the same way, and so does that
netlist with its hold buffers taken out again by a script (each buffer's loads
joined to its input). What the checker cannot follow from the RTL is therefore
the clock stage itself: the tree's 1,094 buffers, through which every gated
register's clock pin now hangs from its gate, the gates moved beside their
banks and the macros' clock pins joined to a leaf. Between two netlists of the same layout the
registers keep their names, and the checker relates all 4,691 at once.

The chain
---------

``make gated-equiv-final`` now runs three steps. The job
(``tools/equiv_gated.yaml``) names both resets, held for four cycles, and holds
scan_en and test_mode low; the second proof uses it unchanged but for its two
inputs, which are the netlists written from the two DEFs::

  gated-equiv          placed netlist against the RTL
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the run starts from a reset ...

  gated-equiv-chain    final netlist against the placed netlist
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 6; instances dropped: 0 in the golden, 85741 in the candidate
  PASS equiv-netlists: build/gated/layout/5_final.def equivalent to build/gated/layout/2_place.def

  gated-equiv-chain-case    the final netlist with _30124_ swapped from sg13g2_nand2_1 to sg13g2_nor2_1
  diagnosis: suspect: _30124_ (sg13g2_nor2_1) net _00403_, should be the golden's _00403_; a change here can mend all
  Verdict: NOT-EQUIVALENT (exit 1)
  pass equiv-netlists: build/gated/layout/5_final.def with _30124_ sg13g2_nor2_1 refused as different

The second proof compared 68 outputs and 1,310 macro pins, and related the
4,691 registers of the placed netlist to the final netlist's 4,729, whose 38
more are the unused spare flip-flops, which drive nothing. The 85,741
dropped instances are the filler cells, which have no function. The checker
took 11 s on the placed proof and 12 s on the chain's, about 20 s each with the
netlists written.

The two proofs together relate the final netlist to the RTL with the
resets applied, scan_en and test_mode low and glitches on clocks and resets
not looked for (``control_rule: off``), as the placed proof did alone before.
The row release-2.0:final-netlist-equivalence was removed from
``signoff/pending``. CI keeps the placed proof; the chain needs the routed
layout and runs in ``make signoff``.

Not done: the chain does not replace a direct proof of the final netlist
against the RTL, which stays undecided with this checker, and the clock tree
was not judged by the equivalence checker (sign-off's clock checks and the
gate-level runs of the bench on the final netlist judge it).
