Carry-save drive path, tried and not taken
==========================================

Runs: ``make place`` in a scratch build, on the committed drive path and on a
restructured one, after the reset tree fix.

The restructured drive path formed Booth partial products reduced to carry-save
form at S1 and S6, added them at S2 and S7 with explicit prefix adders, built
the S5 interpolation from rows and a tree, and duplicated the fraction and the
Booth digits to halve their fanout. Synthesis otherwise turned the written
adders back into ripple adders, so the prefix terms had to be kept.

=========================  ===========  =============
figure                     committed    restructured
=========================  ===========  =============
placed setup WNS           +0.10 ns     +0.27 ns
worst drive-path stage     S6 +0.10 ns  S6 +1.04 ns
cells after synthesis      38,326       43,775
registers                  4,534        5,016
area with macros           1,014,177    1,097,990
=========================  ===========  =============

Decision
--------

Not taken. The committed drive path closes the routed layout at sign-off with
0.21 ns of setup slack (record 003), and the restructure costs 14% more cells
on a design that already stands 26% over the planned count. The restructured
files are kept out of the repository. Should a later change take the drive
path's margin away, this is the first remedy.
