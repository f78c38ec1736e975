Run 29: release run of 1.3 with ECO 1's revision
=================================================

Run 29 is the release run of release 1.3 as revised in run 28: ``make
signoff`` with ``SIGNOFF_ARGS=--release`` in a fresh clone of commit
6c70832, the release commit, with an empty ``build/`` (``CPUS=0-11
THREADS=8``). It rebuilt the 1.2 base and ECO 1 and every stage and
hand-off view of both from the committed files, read each view back,
applied the RTL and test patches to a copy, ran the sign-off command under
its release bars on both configurations, and the own checks, tree checks,
power tables and our own equivalence check of ECO 1. It took 183 minutes
(01:23 to 04:26 UTC on 2026-12-25) and ended with make's exit status 2:
the 1.2 base gave SIGNOFF PASS, and ECO 1 gave SIGNOFF FAIL on its
equivalence check alone. 165 lines of its output start with PASS; the only
line that starts with FAIL is make's note that ECO 1's sign-off failed.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS slvt_share: 3.8% (3696 of 96701 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5277 chain ends, 0 untimed under func (158 s)
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

    ERROR equiv        5 of 6 items passed, 2254 s
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  frozen       7 of 7 items passed, 480 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tenorite_cpf-eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 2147 bits through 16200 flops, none wrong
    PASS slvt_share: 3.9% (3753 of 96917 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 30.8 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5551 hold cells, scan_link 458, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5280 chain ends, 0 untimed under func (193 s)
    PASS power table: 96924 cells, 13.81 mW, unattributed 0.00 mW (0.0%)
    FAIL sign-off: eco1_signoff_run

Both reports carry the ``release`` flag. Under the release bars a row of
``signoff/pending`` leaves nothing open, so ECO 1's equivalence item, which
run 28 gave as open with its ``tool:`` row, fails the configuration: the
same 98 registers of the four tolerance multipliers stay undecided, after
2,254 s. This is the sign-off's check tried again on a fresh clone's build
of the revision, as the pending row asks; the row stands. Every other
check of ECO 1 passed, the frozen check and the nine goals among them (the
35 ps clock skew goal that run 28 added included). The record check
compared each configuration's 18 main figures with ``runs/signoff.csv`` of
commit 6c70832 (the 1.2 base's from run 23, ECO 1's from run 28) and found
all within their tolerance. Release 1.3 is therefore not signed off by
this run; the 1.2 base is, again.

Our own equivalence check of ECO 1 (``make eco1-equivalence``, which
``make signoff`` runs after the ECO's other own checks) passed both steps
with ``scan_en`` held low and ``test_mode`` free: the resynthesis against
the patched RTL, and the final netlist against the resynthesis register by
register in 26 minutes (the tool's verdict lines are in ``tools/README.rst``
for run 28; this run's are the same words).

The ECO stage wrote a final DEF byte for byte the same as run 28's, which
was made on run 27's build with the scripts of commit 8d39877; the GDS
differs from run 28's in its header's date alone (first difference at byte
16). The stage printed the same counts: 326 cells added, 110 removed, 0
moved, 33 resized, 651 nets with changed pins.

Port timing
-----------

``make port-timing``, which ``make signoff`` does not run, was run
afterwards on this build for ECO 1, with the command of run 25 and
``CPUS=12-14 THREADS=3``. It ended with FAIL, as it does by design, because
the flow and the timing models differ from the sign-off by more than 1 ps
(86 of 88 figures; the pending row of release 1.2). Its 44 rows of slack by
mode, corner and port group are the same, to the last digit, as run 28's,
so the port slack table of the integration notes (section Release 1.3)
holds for this release.

More DRC windows
----------------

The sign-off's DRC checks 85 of the die's 425 windows of 10 um, drawn by
its seed. After this run, nine more draws were run on this build, each
``signoff run signoff/tenorite_cpf_eco1.toml --only drc --seed N`` with
its own ``--out``, N from 1 to 9, on three or four cores each. Each
ended ``PASS  drc  3 of 3 items passed`` in 1,731 to 2,183 s, with no
marker outside the rules that stock blocks break too (182,930 to 192,529
of those, in 15 such rules where the release draw met 14; the sign-off
does not judge them). A scratch count of the windows by their centres (not
kept) gives 287 distinct windows over the ten draws.

Seventeen more draws followed on 2026-12-25, seeds 10 to 26, each on
three cores (seeds 10 to 17 one after another beside run 30, 18 to 21 and
then 22 to 26 side by side after it). Each ended ``PASS  drc  3 of 3 items
passed`` in 1,844 to 2,268 s, with 186,083 to 196,408 markers in the 14 or
15 rules that stock blocks break too. 96 of the die's 425 windows lie in
the notch, outside the L-shaped die area of the DEF, and hold no layout,
so the first count's 138 unchecked windows counted those 96.

Eight more draws followed on 2026-12-25, seeds 27 to 34, four side by side
on three cores each. Each ended ``PASS  drc  3 of 3 items passed`` in 2,159
to 2,313 s, with 184,729 to 194,639 markers in the 14 or 15 rules that
stock blocks break too.

A scratch count (not kept) places each of the 2,975 window files of the 35
draws (run 29's and seeds 1 to 34) on a 25 x 17 grid of tiles from the
south-west corner, by the centre of the box of its vias, which the draw
cuts at the window's edge. 29 files hold no via, only one cell at the L's
inner edge, halfway along a tile: (12, 11), (12, 13) to (12, 16) up the
north arm's edge, and (15, 8), (18, 8), (20, 8), (23, 8) and (24, 8) along
the south arm's. The draws of (12, 11), (12, 13), (12, 14), (15, 8), (18, 8)
and (20, 8) that hold vias show what those tiles' windows hold, so we count
these 29 files as windows of the notch beside the edge, not of the L. The 35 draws then
cover 311 of the 329 windows of the L; seeds 27 to 34 added one, (12, 13).
The 18 that no draw took are the tiles (column, row) (0, 16), (1, 16),
(2, 16), (3, 16), (4, 16), (5, 16), (7, 16), (8, 16), (11, 16) and (1, 14)
along the north edge among the macros, (12, 15) and (12, 16) at the north
arm's edge beside the notch, and (23, 7), (23, 8), (24, 4), (24, 6), (24, 7)
and (24, 8) at the east end of the south arm. The draw is not even: in the
same count the 7 windows drawn once hold a median of 8,295 via shapes, the
27 drawn twelve times 23,748, so the windows never drawn are probably among
the sparsest of the L; we have not counted their vias. An earlier count
here gave 315 windows and 14 never drawn after 27 draws: it placed the
files by via 2 alone, and each file with no via by another layer, so five
of the single-cell files were taken for the tiles (12, 13), (12, 15),
(12, 16), (23, 8) and (24, 8).

Against the README
------------------

=========================================  ================  ================
Figure                                     README (run 28)   Run 29
=========================================  ================  ================
ECO 1: cells added, fill aside             326               326
ECO 1: start cells removed / moved         110 / 0           110 / 0
ECO 1: start cells resized                 33                33
ECO 1: nets rerouted                       800               800
Setup slack at SS (ps)                     +36.7             +36.7
Hold slack at FF (ps)                      +10.6             +10.6
Clock skew, tree check / sign-off (ps)     30.8 / 30.8       30.8 / 30.8
Static drop, worst rail (%)                0.78              0.78
Power on the workload (mW)                 21.81             21.81
The design's own power (mW)                13.81             13.81
SLVT share                                 3.9%              3.9%
Hold cells                                 5,551             5,551
Coverage, lines / branches                 100% / 99.7%      100% / 99.7%
Mutants                                    30/30, 20/20      30/30, 20/20
Bench event cycles                         239               239
Equivalence (sign-off)                     98 undecided      98 undecided
Equivalence (own, ``test_mode`` free)      both steps pass   both steps pass
=========================================  ================  ================

The 1.2 base's figures equal run 21's, as recorded: setup +37.3 ps, hold
+10.6 ps, skew 30.8 ps, 21.80 mW (13.80 mW own), drop 0.78%, 87,461
cells synthesized and 96,701 placed, 5,548 hold cells, SLVT share 3.8%.

What was not run
----------------

- ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of the
  revision: run 28 recorded ECO 1's figures with ``--record`` on run 27's
  build, and this run's record check found them within tolerance, but no
  run has recorded both configurations from one fresh clone of the revision.
  It would end with SIGNOFF OPEN for ECO 1 on the ``tool:`` row, not PASS.
- CI (``.ci/run`` with an empty ``HOME``) ran in its own fresh clone of
  commit 8cec508, which adds a tool note to the release commit, after this
  run, on twelve cores (``CPUS=0-11 THREADS=8``): it passed in 13 min 24 s.
