Third complete sign-off run
===========================

Run 10 is the complete sign-off of the layout with 0.6 um M9 straps, the
listed register-port crossings and the bench that leaves ``scan_out`` alone
(commit 79e5ff9 and the strap change of the following commit). It took 31
minutes with six jobs and recorded its figures in ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 26 checks passed, two failed:

::

    FAIL  ir     drop/VDD: 12.314 % (at most 3), 86.2 mV at g_bank[5].u_bank.u_macro
                 drop/VSS: 16.382 % (at most 3), 115 mV at g_bank[0].u_bank.u_macro
    FAIL  drc    rule/M5.W.3: 20189 of 'M5 horizontal width may not be an even
                 integer multiple of its minimum width'

IR drop. At 81.2 mW on the workload (TT, 0.7 V) the block draws about
2.9 W/mm2 over the L. The M9 straps are vertical, and the only horizontal
metal above the rails is an M8 tie of 0.08 um every 10.8 um, so current
from a bump column reaches the cells between columns mostly through the
0.018 um rails. The worst points lie in the north-west corner and at the
banks on the north edge, farthest from the bump rows at 25, 75 and 125 um.
We tried M8 straps of 0.3 um on rails of their own net, every 2.7 um. The
grid generator then stopped (``PDN-0179: Unable to repair all channels``),
so that grid was not built. The item stays open.

DRC. The count did not move from run 9, so the 0.6 um strap still holds five
cuts a row and a 0.48 um M5 pad. The via array needs its M4 enclosure inside
the strap too, which takes 0.616 um for six cuts. Run 11 tries 0.62 um.

Everything else passed: design, bench, gatesim on both netlists (three
random starts and all ones), coverage (100% of lines, 99.7% of branches),
mutants (30 of 30, 20 of 20), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, lvs, corners, parasitics, slack
(setup +35.9 ps at SS, hold +4.6 ps at FF, TNS 0 everywhere), clocks,
electrical, sdc, constrained, exceptions and goals.

Slack by mode and corner (ns; TNS is 0 everywhere, since no path fails):

======================  ========  ========  ========
Slack                   SS        TT        FF
======================  ========  ========  ========
setup, func             0.0359    0.2609    0.3112
hold, func              0.0146    0.0100    0.0046
output setup, func      0.1104    0.2089    0.2642
output hold, func       0.0913    0.0613    0.0424
setup, shift            0.6407    0.7416    0.7978
hold, shift             0.0146    0.0100    0.0046
======================  ========  ========  ========

Other figures: power 81.2 mW on the workload at TT (internal 61.4,
switching 10.7, leakage 1.1, clock 8.6), 102,459 placed cells, 463,046 um
of signal wire, skew at port registers 9.5 ps on clk and 1.1 ps on
cfg_clk, clock slew 23.7 ps, 0 router markers, LVS 7 of 7.
