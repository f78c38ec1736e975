M8 ties and the first full route
================================

Netlist of commit 5295fbd, runs 4 and 5.

Run 4 was the first detailed route to finish. Signal routing closed, but the
router left 6,086 markers, nearly all on VDD in the power grid:

==========================  =====  =====
Marker                      Run 4  Run 5
==========================  =====  =====
V8 cut spacing, VDD         5,137  0
M8 metal spacing, VDD       919    0
M5 at the notch (vtx pins)  30     30
==========================  =====  =====

The M8 ties were meant to lie midway between two rails, but at an offset of
0.365 um their centres were 0.040 um low. The V8 cuts under a tie then came
0.055 um from the V8 cut of the stack on the rail below (the rule asks for
0.057 um), and the tie's M8 came too close to that stack's M8 landing. At an
offset of 0.405 um the tie is centred between the rails and 0.095 um clear
of both stacks.

Run 4 also stopped at the fill step, since a gap beside an SLVT cell accepts
only an SLVT filler. The fill now lists the LVT and SLVT fillers.

The 30 markers left are the 15 vertex pins on the notch's horizontal edge,
each with an end-of-line and a short marker on M5 against the notch, which
the router treats as an obstruction. Sign-off's routing check passed them in
run 5 (6 of 6 items).

========================  ======  ======
Routed, extracted         Run 4   Run 5
========================  ======  ======
Stage reached             route   final
Setup WNS SS (ps)         n/a     +11.7
Hold WNS FF (ps)          n/a     +1.3
Router markers            6,086   30
Detailed route (s)        14      14
========================  ======  ======
