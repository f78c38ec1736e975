Straps, power mesh and the last complete sign-off
=================================================

Runs 11 and 12 close the DRC markers of the power stacks and bring the
static drop from 12.3% and 16.4% down to 3.8% and 4.3%. Two experiments on
the same netlist, in build folders of their own, decided each step.

DRC
---

Run 10 left 20,189 markers of ``M5.W.3`` at 0.6 um M9 straps. The stack's
via array needs its M4 enclosure inside the strap, so a 0.6 um strap still
held five cuts a row and a 0.48 um M5 pad. Run 11, with 0.62 um straps and
six cuts, had no marker of that rule (its only DRC failure was the pending
row that no longer matched anything).

Drop
----

At 81.2 mW on the workload the worst points sat at the banks on the north
edge and in the north-west corner, farthest from the bump rows and columns.
The grid had no wide horizontal metal above the rails. We tried two ways to
add it:

- M8 straps of 0.3 um on rails of their own net. The grid generator stopped
  with ``PDN-0179: Unable to repair all channels``, because the stacks of
  the rails below now ended in M8. Not built.
- A mesh: vertical M7 straps of 0.416 um (four cuts a row) take the rails'
  stacks and the macros' M4 bars, 1.0 um M8 straps run sideways every
  2.7 um, and the 0.62 um M9 straps carry the bumps. It routed with the same
  30 notch markers of the router (none at sign-off), setup +26.6 ps at SS
  and hold +5.0 ps at FF in the flow's own timing. Sign-off's drop fell to
  3.8% (VDD) and 4.3% (VSS), and its DRC found no marker. Run 12 builds it
  in the main flow.

A further experiment widened the M8 straps to 1.6 um at the same pitch. The
drop fell to 3.26% and 3.34%, still over the limit, at the same two banks::

    fail drop/VDD: 3.2593 % (at most 3), 22.8 mV at g_bank[5].u_bank.u_macro (109.75, 146.208)
    fail drop/VSS: 3.339 % (at most 3), 23.4 mV at g_bank[0].u_bank.u_macro (11.308, 146.208)

Its DRC, timing and routing were not checked, so it was not taken into the
flow. The macros' own supply path (M4 bars reached by stacks from M7 at a
few crossings) now decides the worst point, so denser stacks over the
banks and wider M8 over the north band are the next steps.

==================================  ========  ========  ========  ========
Figure                              Run 10    Run 11    Mesh      M8 1.6
==================================  ========  ========  ========  ========
Drop, VDD (%)                       12.3      12.0      3.8       3.26
Drop, VSS (%)                       16.4      16.1      4.3       3.34
M5.W.3 markers                      20,189    0         0         n/a
==================================  ========  ========  ========  ========

Run 12
------

Run 12 is the complete sign-off of the mesh in the main flow (commit
bb00940), with six jobs in 27 minutes. Verdict: SIGNOFF OPEN, 27 checks
passed, and only the drop stays open, on its pending rows (3.8% and 4.3%).
DRC passed on the 85 windows that the command drew.

Slack by mode and corner (ns; TNS is 0 everywhere):

======================  ========  ========  ========
Slack                   SS        TT        FF
======================  ========  ========  ========
setup, func             0.0334    0.2595    0.3100
hold, func              0.0165    0.0102    0.0050
output setup, func      0.1037    0.2047    0.2623
output hold, func       0.0905    0.0608    0.0421
setup, shift            0.6339    0.7364    0.7939
hold, shift             0.0165    0.0102    0.0050
======================  ========  ========  ========

Other figures: power 81.2 mW on the workload at TT (leakage 1.09 mW),
102,427 placed cells, 453,192 um of signal wire, clock latency 259 ps,
skew 29 ps, skew at port registers 9.9 ps on clk and 0.8 ps on cfg_clk,
clock slew 23.9 ps, LVS 7 of 7, 0 router markers, gate-level simulation
24 of 24, mutants 30 of 30 and 20 of 20.
