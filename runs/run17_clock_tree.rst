Runs 17 and 18: a clock tree balanced through the clock gates (release 1.1)
===========================================================================

Release 1.0 signed off with a clock skew of 70.7 ps, 8,006 hold cells and
+5.4 ps of hold slack at FF. We measured the 1.0 layout first, with the two
reports that ``make signoff`` now runs on the final layout
(``scripts/clock_tree_report.tcl`` and ``scripts/hold_cells.tcl``,
``make tree-checks``). The clock report takes the derates off and gives the
tree's own insertion delay, by the branch that each clock pin hangs on::

    CLOCK ss free branches 1 pins 1244 latency min 242.1 mean 252.7 max 305.4 ps
    CLOCK ss gate branches 45 pins 3540 latency min 238.6 mean 255.3 max 268.0 ps
    CLOCK ss stage branches 83 pins 11313 latency min 229.1 mean 249.1 max 271.7 ps
    CLOCK ss macro branches 14 pins 14 latency min 288.7 mean 317.7 max 328.0 ps
    CLOCK ss all pins 16111 latency min 229.1 mean 250.8 max 328.0 skew 98.9 ps

Over all ``clk`` pins, macros included, the skew was 98.9 ps at SS and
63.8 ps at FF. Three things made it:

- The 14 macro clock gates were taken off ``clk`` before the tree and hung on
  the input nets of the leaf buffers nearest the macros after it. Eight of
  them landed on one net, which slowed that leaf's flops to 305 ps, and the
  gates clocked the macros 38 to 77 ps after the flops' mean.
- The stage gates sat where their enable logic had pulled them in placement,
  and the tree builder balanced the branches behind them against the free
  leaves only coarsely (229 to 272 ps).
- Hold repair at a 5 ps margin padded every end that met narrowly. Of the
  8,006 hold cells, 7,157 ended on register data pins, 568 on macro pins and
  101 on scan links, with a mean launch-to-capture skew of 23 ps on the
  data pins.

A typical stage-to-stage hold path (trial layout, OpenSTA at FF) shows what a
cell makes up for: the two registers' clock paths part at the root, so the
timer takes 10 ps of uncertainty and the 5% derates over some 100 ps of
unshared tree, against a clock-to-output of about 35 ps::

    launch  g_stage[9].q[38]   clock 134.5 ps (early), QN 167.4, D 184.2 behind one HB1xp67
    capture g_stage[10].q[38]  clock 156.7 ps (late), uncertainty 10.0, pessimism -3.8, hold 5.9
    slack 15.5 ps with the cell, about 4 ps without it

Trials
------

Each trial ran the layout flow from the 1.0 placement (``CPUS=0-3`` or
``4-7``, ``THREADS=4``), then the views, the clock report and a count of the
hold cells. Setup and hold are the flow's own figures on its extraction at
SS and FF (sign-off read setup about 8 ps better in 1.0). Power is the
sign-off command's ``--only power`` on the trial's final layout.

=====  ===================================================  ========  =====  ======  =====  =======
Trial  Change against the one before (or 1.0)               Skew SS   Hold   Setup   Hold   Power
                                                            (ps)      cells  SS      FF     (mW)
=====  ===================================================  ========  =====  ======  =====  =======
1.0    as released (run 15)                                 98.9      8,006  +23.3   +5.2   24.04
A      every gate a leaf of the tree (1.0's macro gates)    stopped: the gates drove 250 flops each,
                                                            871 ps of tree skew
B      macro gates kept on clk; the tree builder copies     33.9      6,804  +24.6   -1.3   -
       gates
C      1.0 with the tree evened out after each repair       89.9      8,118  +11.3   +4.7   -
D      macro gates kept on clk, no copies                   34.3      7,104  +26.8   +6.0   -
E      D with a copy of each gate per 24 of its registers   32.3      5,195  +22.4   +6.3   -
F      D with copies by place, 48 registers a group         30.5      4,565  +21.1   +6.0   31.04
       (2,316 copies)
G      F, hold margin 12 ps                                 29.4      5,646  +19.6   +7.9   -
H      F, hold margin 12 ps without padding beyond it       29.7      4,621  +21.5   +4.9   -
I      F, margins 5, 8 and 11 ps at the tree, global        29.4      3,486  +20.1   +10.9  -
       routes and a new ECO stage on the routed layout
K      I with groups of 192 (941 copies)                    31.5      3,064  +27.7   +11.0  28.35
L      I with groups of 128 (1,235 copies)                  33.8      3,523  +19.4   +10.9  -
M      I with groups of 400 (548 copies)                    33.0      2,915  +22.6   +11.1  26.48
N      no copies, each gate moved to the middle of its      30.1      4,747  +13.8   +10.7  24.07
       registers, margins as I
O      N, setup repair keeps 20 ps in hand                  27.2      4,780  +19.8   +10.8  24.14
P      O with power recovery on global routes (the tool     28.2      4,800  +19.8   +10.9  -
       took it back)
Q      O with leaves at a 33% slower slew                   33.5      4,915  +12.1   +11.0  -
=====  ===================================================  ========  =====  ======  =====  =======

Keeping the macro gates on ``clk`` (B, D) did most for the skew: the tree
builder then reaches each macro pin through its gate at the flops' depth
(255 to 264 ps against a flop mean of 260 ps in D). Copies of the gates at
their registers (E to M) met every skew and hold-cell target, because
neighbouring stages then share their clock path down to the last branch, but
every copy's clock pin toggles on each edge behind an always-running tree:
the clock tree's power went from 2.9 mW to 7.9 mW at 48 registers a group
(F) and to 6.2 mW at 192 (K). Without copies (N, O) the power is within
0.1 mW of 1.0's. We took O: the gates stay one per enable, high in the tree
where they stop most of it, and each one stands in the middle of its
registers.

The hold margin is set on the routed layout. Routing took 4 to 7 ps from the
global routes' estimate (H, 12.0 to 4.9 ps), so the tree and global-route
stages repair to 5 and 8 ps and the ECO stage (``flow/eco.tcl``) repairs the
extracted layout to the final margin in both modes, with the changed nets
routed again. ``-hold_missed_only`` leaves out the layout tool's own padding
of ends that already meet the margin, which had put 1,273 cells into shift
mode alone in trial F.

Run 17: first sign-off
----------------------

Run 17 was ``make signoff`` with ``SIGNOFF_ARGS=--record`` in a fresh clone
of commit be42de1 (trial O with an 11 ps ECO margin and the new fill). It
took 48 minutes and ended SIGNOFF FAIL on three checks, all from the fill's
new rows beyond the core's top and bottom edges, whose outer VDD rail reaches
no strap::

    FAIL  grid   fail connected/VDD: 1008 pins and shapes are cut off: FILLER_0_0/VDD, FILLER_591_0/VDD, ...
    FAIL  lvs    fail opens: 1 of 105820 nets open: VDD (FILLER_0_0/VDD on M1 at 1.134 0.810 um does not reach port VDD)
    ERROR ir     error drop/VDD: VDD is not in one piece; see the check grid

It also read +8.3 ps of hold at FF against the flow's +10.8 ps. The worst
ends were the register port's inputs (``reg_wdata`` to
``u_port.request_wdata``), whose budgets count from the clock arrival at
the register nearest the mean, which the sign-off picks for itself. The own
checks failed twice for the checks' own faults: the clock report's verdict
was not found by its make recipe, and the floorplan keep-out check counted
the filler rows beside the macros as rows in the halo.

Commits 16892e2 and dc92ee1 fix these: fill rows go only where a core row
beside them ties their outer rail to the grid (the halo bands and the notch),
the ECO margin is 13 ps, the clock report has a make target for each
corner, and the keep-out check takes the filler rows but fails on any other
cell in them.

Run 18: SIGNOFF PASS
--------------------

Run 18 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` in a fresh clone of
commit dc92ee1 with an empty ``build/`` (``CPUS=0-11 THREADS=8``). It took
58 minutes 11 seconds (13 for the flow and views, 37 for the sign-off
command) and wrote ``runs/signoff.csv``. A first try at commit 16892e2 was
stopped during its sign-off, because the own checks' fixes had to come in
first.

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan_chains: lengths 2300 2300 2300 2300 2300 2300 2297 87, inverted 00000011, 16184 of 16184 scan flops, 0 missing, 0 twice, as stitched
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS reset_x_rtl / reset_x_netlist: 244 clk and 28 cfg_clk samples after reset, no unknown output
    PASS slvt_share: 15.2% (14810 of 97241 standard cells, cap 32%)
    PASS all floorplan checks (floorplan), (place), (final)
    PASS clock_tree_ss: skew 27.2 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS clock_tree_ff: skew 22.4 ps over 16111 clk pins, macros' 14 included
    PASS hold_cells: 6288 hold cells, scan_link 492, register_data 5540, port 0, macro_pin 222, gate_enable 0, logic 32, mixed 2; 5964 chain ends, 0 untimed under func

The fill step's lines::

    FILL 32 rows of fillers added, 0 skipped
    FILL 414451 fillers, 6536 one-site gaps of which 6 at an open row edge, 0 gate pitch faults

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

=========================================  ======================  =====================  =========
Figure                                     1.0 (run 15)            1.1 (run 18)           Target
=========================================  ======================  =====================  =========
Clock skew over all ``clk`` pins at SS,    98.9 ps (flops 76.2,    27.2 ps (flops 27.2;   at most
macros included (own report)               macros 38 to 77 ps      macros 259 to 277 ps,  35 ps
                                           late)                   flop mean 263)         met
Clock skew, sign-off ``clock_skew_ns``     70.7 ps                 26.9 ps
Hold slack at FF, ``func`` and ``shift``   +5.4 ps                 +10.6 ps               met
Hold cells                                 8,006                   6,288                  at most
                                                                                          4,000,
                                                                                          missed
Setup slack at SS                          +31.6 ps                +29.9 ps               met
Workload power at TT                       24.04 mW                24.16 mW               at most
                                                                                          24.0 mW,
                                                                                          missed
=========================================  ======================  =====================  =========

Everything else that 1.0 passed still passes. The hold margin and the count
pulled against each other, and the margin won: at the 5 ps margin of 1.0 the
same tree needed 4,565 to 4,800 cells (trials F, N, O), and the ECO stage's
13 ps took it to 6,288. The cells by the pin that their chain ends on, with
the mean launch-to-capture skew that they make up for (own report, FF)::

    HOLD class scan_link cells 492 ends 489 skew_mean 21.6 skew_max 31.9 slack_min 13.5 ps
    HOLD class register_data cells 5540 ends 5258 skew_mean 21.9 skew_max 31.9 slack_min 13.1 ps
    HOLD class macro_pin cells 222 ends 182 skew_mean 18.8 skew_max 24.1 slack_min 15.4 ps
    HOLD class logic cells 32 ends 31 skew_mean 24.0 skew_max 29.7 slack_min 18.6 ps

Against 1.0 the data-pin cells fell from 7,157 to 5,540 and the macro-pin
cells from 568 to 222; the scan-link cells rose from 101 to 492, since the
margin rose from 5 to 13 ps. What is left is the 10 ps hold uncertainty and
the 5% derates on the unshared part of the tree between stages behind
different gates, against a clock-to-output of about 35 ps. Copies of the
gates at their registers took the count under 4,000 (trials I, K, M), but at
26.5 to 31.0 mW.

Power rose by 0.12 mW. The clock tree has 1,221 buffers against 1,037 and
draws 3.05 mW against 2.94, and setup repair with 20 ps in hand left 15.2%
SLVT cells against 13.6%; the 1,718 fewer hold cells gave back 0.07 mW. By
unit at TT (``scripts/power_by_unit.py``, mW; the table leaves out the
specification's fixed macro power, 8.0 mW in both runs):

=====================  ======  ======
Unit                   1.0     1.1
=====================  ======  ======
unnamed logic          4.81    4.79
clock tree             2.94    3.05
``g_lane[0]``          2.17    2.17
``g_lane[1]``          2.01    2.03
macros (Liberty view)  1.93    1.93
``u_writer``           0.46    0.45
``u_file``             0.32    0.33
other units            1.40    1.41
total of the table     16.04   16.16
=====================  ======  ======

Both missed targets stand in ``signoff/pending`` as the project's own rows,
with their best figures and what limits them.

==================================  ==========================================
Figure                              Run 18
==================================  ==========================================
Static drop                         VDD 0.71% (4.98 mV, at bank 5), VSS
                                    0.78% (5.49 mV, at bank 0)
Cells                               86,850 synthesized, 97,241 placed
SLVT share                          15.2% (14,810 of 97,241)
Cell area                           14,795 um2 of standard cells
Signal wire                         478,387 um, 975,680 vias
Clock                               latency 262 ps, slew 23.5 ps, port
                                    register skew 8.8 ps (clk, func, SS),
                                    0.5 ps (cfg_clk), 14.2 ps in shift
DRC                                 0 judged markers on 85 of 425 windows
Routing                             0 opens, shorts or rule violations
==================================  ==========================================

DRC markers by rule
~~~~~~~~~~~~~~~~~~~

The sign-off's deck ran on the same 85 windows in both runs. ``GATE.S.1``
is gone; the other stock classes moved with the new placement.

====================  ========  ========
Rule                  Run 15    Run 18
====================  ========  ========
V7.M8.AUX.2           55,090    55,078
V6.M7.AUX.2           38,949    38,813
V2.M3.AUX.2           38,607    38,399
V4.M5.AUX.2           19,458    19,414
V5.M6.AUX.2           17,334    16,382
M1.S.2                4,238     4,126
LIG.S.4-5             4,114     3,956
M4.S.5                2,753     2,250
M5.S.5                429       330
M9.S.8                176       176
LIG.LISD.S.7          84        152
V0.S.1                65        80
M4.S.3                42        59
M4.S.4                26        24
GATE.S.1              11        0
GATE.ACTIVE.S.4       1         1
Total                 181,377   179,240
====================  ========  ========

What was not run or not judged
------------------------------

- DRC ran on 85 of the 425 windows. The fill's own check covers the whole
  die for the gate-pitch fault: 6 one-site gaps stand at an open row edge,
  at the core's top and bottom, and none of them between two long gate ends.
- In shift mode the flow's timer passes no rising edge through a clock gate
  whose test enable is held, so the own hold-cell report and the flow's
  shift-mode hold repair see few registers there. The sign-off times shift
  fully and read the same +10.6 ps as in ``func``.
- The timing models' hold at FF reads +8.6 ps against the sign-off's
  +10.6 ps, because their port budgets count from another reference
  register.
- The trials' power figures come from ``--only power`` runs on trial
  layouts, not from whole sign-off runs.
- As in 1.0: the equivalence check rests 2,127 of 49,618 compare points on
  random cycles, capture mode and fault coverage are not tested, the macros
  have typical-only views and no layout, and the SPEF corners share one set
  of RC rules.
