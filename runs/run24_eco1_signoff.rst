Run 24: sign-off of the final ECO 1
===================================

Run 24 was meant as release 1.3's release run: ``make signoff`` with
``SIGNOFF_ARGS="--release --record"`` in a fresh clone of commit c81a083,
with an empty ``build/`` (``CPUS=0-11 THREADS=8``). The final ECO, whose new
registers' clock leaves were split after run 23, had no record of its own,
so the run was to write one. It rebuilt the 1.2 base and ECO 1 and every
view of both from the committed files and read them back, and then the
sign-off command refused both configurations after 55 minutes:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

On that build we then ran ECO 1's sign-off with ``--record`` alone, and the
ECO's own checks, floorplan checks, tree checks and power table with the
same make targets that ``make signoff`` runs. The 1.2 base was not signed
again there; run 23 signed it at commit a4de653, and no file that it builds
from has changed since. No release run under ``--release`` was made for
1.3.

::

    PASS  frozen       7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tenorite_cpf-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.common.toml
    PASS scan_chains: lengths 2316 2300 2300 2300 2300 2300 2297 87, 16200 of 16200 scan flops
    PASS scan_shift: 8 chains, 2147 bits through 16200 flops, none wrong
    PASS slvt_share: 3.9% (3768 of 96923 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 34.4 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5550 hold cells, scan_link 457, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0
    PASS power table: 96930 cells, 13.81 mW, unattributed 0.00 mW (0.0%)

=========================================  ==============  ============  ===============
Figure                                     1.2 (run 21)    1.3 target    1.3 (run 24)
=========================================  ==============  ============  ===============
Cells added, fill aside                    none            at most 400   327
Start cells moved                          none            0             0
Start cells removed                        none            dead only     105
Start cells resized (LVT to SLVT)          none                          48
Nets rerouted                              none            about 1,000   798
Setup slack at SS (ps)                     +37.3           at least +25  +36.1
Hold slack at FF, func and shift (ps)      +10.6           at least +10  +10.6
Clock skew, all clk pins, tree check (ps)  30.8            at most 35    34.4
Clock skew, sign-off's figure (ps)         30.8                          36.0
Workload power at TT (mW)                  21.80           at most 22.0  21.81
Static drop, worst rail                    0.78%           at most 3%    0.78%
SLVT share                                 3.8%            at most 32%   3.9%
Hold cells                                 5,548                         5,550
Bench event cycles                         239             at most 300   239
Coverage, lines and branches               100%, 99.7%     90%           100%, 99.7%
Mutants                                    30/30, 20/20                  30/30, 20/20
Equivalence                                proved                        98 undecided
=========================================  ==============  ============  ===============

The sign-off's own skew figure, 36.0 ps, is above the 35 ps of the target,
which the tree check judges and passes at 34.4 ps; for 1.2 the two agreed.
The new registers' leaves are the latest pins in both.

The figures of ECO 1 in ``runs/signoff.csv`` are this run's. The ECO's
sign-off ends with SIGNOFF OPEN, with the equivalence check open as in
run 23 and on the pending list.
