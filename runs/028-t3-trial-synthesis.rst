Derivative tenino_dpd_t3: trial synthesis at TAPS = 3
=====================================================

Run: ``make t3-synth`` (within ``make t3-final``) at eight threads, on release
2.0's assembled sources with ``t3/rtl.patch`` as committed in 9c5ffeb, the
netlist of the first full pass (record 030). The RTL has not changed since.

=======================  ============  =============  ==============
quantity                 release 2.0   tenino_dpd_t3  plan
=======================  ============  =============  ==============
logic cells              33,474        44,123         about 48,000
buffers                  944           1,278
total cells              34,420        45,403
registers                4,691 (4)     5,746
clock gates              92            118
macros                   6             7              7
area with macros (um2)   n/a           1,228,114
setup at the synthesis   met           met, 0.05 ns
estimate                               to spare
=======================  ============  =============  ==============

(4) the registers of release 2.0's final netlist (record 026).

The latest path at the synthesis estimate runs inside tap 0's product stage,
from ``u_drive.g_tap[0].s5_gain_q[2]`` to ``s6_qq[34]``, as at two taps. The
three-tap sum at S8 is not among the twenty worst paths.

The count stands 8% under the plan's 48,000, which came from the trial
synthesis of release 1.1's RTL at three taps (record 001, 48,032 logic cells).
Release 2.0 dropped the hold logic of 88 banks, and the same ratio taken at two
taps (33,474 against 36,616, 0.914) gives 43,900 at three. The specification's
planned size is therefore corrected to 44,100 logic cells. The locked size
setting of 96,000 cells is left as it is, and sign-off's size check passes with
44,123 of them.

Synthesis first rebuilt the reset synchronizers' test bypass muxes behind
inverters (an inverter on ``u_rst_core.stage2`` into the mux and an inverted
output), where the placement's reset-tree script finds no mux on the
synchronizer's output and stops ("0 bypass muxes on u_rst_core.stage2, one
expected"). Keeping the instances as written did not keep the mux either. The
derivative's build therefore keeps the two synchronizer output nets
(``SYNTH_KEEP``), and both muxes come out as sg13g2_mux2_1 on ``stage2``. The
releases' builds give no such list, and release 1.1's netlist was checked to
come out byte for byte as before the change.
