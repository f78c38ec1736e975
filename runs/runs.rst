Runs
====

Each row is one run of the layout flow. Runs P1 and P2 stopped at global
placement, with ``CPUS=0-3 THREADS=4``; their slack is at SS before the
clock tree, with scan flops, clock gates, OCV and uncertainty in. Runs 1 to 7
went on from the placed design with ``CPUS=8-13 THREADS=6``. The trial synthesis has a record of its own. Slack is from the flow's own timing at the last
stage reached (extracted after routing, global routes before), setup at SS
and hold at FF, in ps. Overflow counts global routing edges above their full
capacity. Area counts cells, taps and macros without fill, and its share is
over the L (28,471 um2).

====  ============  ==========  ======  =====  =====  ========  =======  ===============
Run   Netlist       Stage       WNS     TNS    Hold   Overflow  Markers  Area (um2, %)
====  ============  ==========  ======  =====  =====  ========  =======  ===============
P1    bf0c3a2 (1)   place       +42.0   0      -7.9   n/a       n/a      18,088 (54.0)
P2    bf0c3a2 (1)   place       +30.2   0      -5.8   n/a       n/a      18,088 (54.0)
1     5295fbd       cts         +27.3   0      +10.0  n/a       n/a      16,941 (59.5)
2     5295fbd       cts         +32.7   0      +5.1   n/a       n/a      16,695 (58.6)
3     5295fbd       route,      +12.6   0      +6.7   0         n/a      16,615 (58.4)
                    stopped
4     5295fbd       route,      +14.7   0      +6.9   0         6,086    16,637 (58.4)
                    stopped
5     5295fbd       final       +11.7   0      +1.3   0         30       16,637 (58.4)
6     95ecd6a       route       +13.8   0      +4.8   0         32       16,568 (58.2)
7     95ecd6a       final       +17.3   0      +4.9   0         30       16,679 (58.6)
13    06156e7 (2)   final       +23.9   0      +5.7   0         30       16,508 (58.0)
15    ca61606 (2)   final       +23.3   0      +5.2   0         30       16,490 (57.9)
18    dc92ee1 (3)   final       +19.8   0      +12.9  0         30       16,429 (57.7)
21    1556bc9 (4)   final       +30.4   0      +12.3  0         30       16,191 (56.9)
23    a4de653 (5)   ECO 1       +27.1   0      +12.3  0         30       16,213 (57.0)
24    c81a083 (5)   ECO 1       +30.4   0      +12.3  0         30       16,215 (57.0)
32    9d2189a (6)   final       +17.4   0      +12.3  0         30       16,487 (57.9)
====  ============  ==========  ======  =====  =====  ========  =======  ===============

- (1) The netlist of the first RTL, with 31-stage lanes (105,465 cells at
  synthesis, 26,153 flops). Its outline was 273.0 x 182.0 um, and its
  area share is over that L (36,290 um2).
- (2) The netlist with the macro-port clock gates and the lane and pointing
  stage gates (86,850 cells at synthesis); run 13 also has the macro grid,
  the 1.6 um M8 straps and the scan chains stitched by clock leaf. Its
  flow took 1 min 41 s to the detailed route and 2 min 49 s for the views
  on eight threads (``CPUS=0-7 THREADS=8``).
- (3) The same netlist, with the clock gates moved to their registers and
  kept on the tree, the hold margins of release 1.1 and the ECO stage; its
  trial layouts are in ``run17_clock_tree``. Hold is after the ECO stage.
- (4) The netlist with the clock gates on the free-clock register groups
  and lane stage 8 gated by the tangency test (87,461 cells at synthesis),
  the leakage recovery and the ECO stage's scenes by mode and corner; its
  trials are in ``run20_power``.
- (5) ECO 1 on run 21's layout: the changed cones of the resynthesised
  patched RTL (87,465 cells at synthesis) with 105 dead start cells removed
  and none moved (``run23_eco1``). Slack and area are the ECO stage's.
- (6) Release 1.4: the RTL with ECO 1's change and the repairs of the
  writer slot's release and the power-up register request (87,639 cells at
  synthesis), laid out anew with the 1.5 ns bound of the request fields
  (``run32_layout_run``).
- Runs P1 and P2: the first timing-driven placements on the L outline with
  the banks as mirrored pairs. P2 stitched the eight chains after a first
  placement. Both were within the 50 ps allowance before the tree, so the
  flow went on to the clock tree with the shorter pipelines.
- Run 1: the macros' clock pins on a leaf net put them 300 ps after the
  flops (macro clock pins on the register tree).
- Run 2: a buffer of its own for each macro, LVT port buffers, hold margin
  5 ps.
- Run 3: HB delay cells freed for hold repair (hold cells on scan links). The
  detailed route stopped with 1,066 macro pins off the M4 tracks (macro pins
  off the M4 tracks).
- Run 4: macros on M4 tracks and rows. The route finished with 6,086 markers
  in the grid, and the fill step stopped on a missing SLVT filler (M8 ties
  and the first full route).
- Run 5: M8 ties centred, SLVT fillers. GDS and views written. Sign-off
  failed only the shift mode's reset bound (back-end sign-off of the first
  routed layouts).
- Run 6: new netlist (86,934 cells at synthesis) and the reset bound fixed.
  Macros on M4 tracks without the row grid, two M4 markers at bank 5.
- Run 7: macro edges clear of the rails. GDS and views written, sign-off's
  back-end checks all passed (setup +26.5 ps, hold +4.9 ps, 0 router
  markers).

Wall times of run 7 on six cores:

================================================  ===========
Step                                              Wall time
================================================  ===========
Floorplan to detailed route (``make route``)      1 min 26 s
Views, GDS and picture (``make views picture``)   1 min 33 s
Back-end sign-off, five checks, four jobs         16 min 43 s
================================================  ===========

Of the layout steps, the clock tree stage takes about 50 s, global routing
with its repairs about 25 s, and the detailed route itself 14 s.

The 30 markers of runs 5 and 7 are the vertex pins on the notch's edge,
which the router treats as an obstruction. Sign-off's own routing check finds
none there.

Complete sign-off runs
----------------------

Each of these ran every check of the sign-off command on the routed layout,
with six jobs (runs 14 to 16 with eight, through ``make signoff``). Slack is
sign-off's own, setup at SS and hold at FF, in ps.

====  ========  =======  ======  =====  ================  ===========  =======
Run   Commit    Setup    Hold    Drop   DRC markers       Checks       Verdict
                                 (%)    judged            passed
====  ========  =======  ======  =====  ================  ===========  =======
8     f36b609   +26.5    +4.9    n/a    5,338 (M7.W.2)    19           FAIL
9     cadcff9   +38.9    +5.7    n/a    20,189 (M5.W.3)   23           FAIL
10    79e5ff9   +35.9    +4.6    16.4   20,189 (M5.W.3)   26           FAIL
11    f9c88f1   +37.3    +5.4    16.1   0                 26           FAIL
12    bb00940   +33.4    +5.0    4.3    0                 27           OPEN
13    b04bd13   +32.2    +5.5    0.78   0                 28           FAIL
14    60eecb1   +32.2    +5.5    0.78   0                 29           PASS
15    ca61606   +31.6    +5.4    0.78   0                 29           PASS
16    2238930   +31.6    +5.4    0.78   0                 30           PASS,
                                                                       release
17    be42de1   +29.9    +8.3    n/a    0                 26           FAIL
18    dc92ee1   +29.9    +10.6   0.78   0                 29           PASS
19    9380aa1   +29.9    +10.6   0.78   0                 30           PASS,
                                                                       release
20    28aee5d   +34.7    +10.7   0.78   0                 29           FAIL
                                                                       (record)
21    1556bc9   +37.3    +10.6   0.78   0                 29           PASS
22    a46d90a   +37.3    +10.6   0.78   0                 30           PASS,
                                                                       release
====  ========  =======  ======  =====  ================  ===========  =======

Runs 8 and 9 could not reach the drop analysis (an unreadable final netlist,
then a bench check that the stitched netlist could not meet). The records
``run8_first_full_signoff``, ``run9_second_full_signoff``,
``run10_third_full_signoff`` and ``run11_power_mesh`` give the failing lines
and the fixes. Run 11 used 0.62 um M9 straps on the grid of run 10 (its only
DRC failure was a pending row that no longer matched), and run 12 the M7 and
M8 mesh, whose drop is the only open item.

Run 13 brought the drop to 0.74% and 0.78% and the workload power from 81.2
to 24.0 mW (macro-port clock gates, a macro grid, 1.6 um M8 straps, lane
and pointing stage gates), and cut the hold cells on scan links from 8,098
to 95 by stitching the chains by clock leaf; it failed only on the two
pending rows that no longer matched and on the figures recorded from run 12
(``run13_closure``). Run 14 is ``make signoff`` from a fresh clone, the
first SIGNOFF PASS (``run14_make_signoff``). Run 15 gave the macros' clock
gates a leaf buffer's drive, since the first ones clocked the banks 160 ps
late with a 308 ps slew, and passed again from a fresh clone
(``run15_make_signoff``). Run 14 and run 15 also wrote the layout flow's
rows 13 and 15 of the first table, since ``make signoff`` rebuilds it.
Run 16 is the release run of 1.0 (``run16_release``): the same figures
under the release bars, with the record check passing.
Runs 17 and 18 are release 1.1's clock tree (``run17_clock_tree``). Run 17
failed grid, LVS and drop on filler rows beyond the core's top and bottom,
whose outer rail reached no strap; run 18 passed with those rows left out,
with a clock skew of 26.9 ps and 6,288 hold cells. Run 19 is the release run of 1.1 (``run19_release``). Run 20 is
``make signoff`` on release 1.2's trial layout, which failed only the
record check on its new power figure, and run 21 is release 1.2's record
run from a fresh clone, at 21.80 mW (``run20_power``). Run 22 is the
release run of 1.2 (``run22_release``).
Run 23 is ``make signoff`` from a fresh clone of release 1.3's first
candidate, which rebuilt release 1.2 unchanged and signed ECO 1 with its
equivalence open; its clock skew of 50.6 ps led to the split leaves of the
final ECO (``run23_eco1``). Run 24 was to be the release run of 1.3; the
sign-off command refuses ``--release`` with ``--record``, so it became the
record of the final ECO on a fresh clone's build (``run24_eco1_signoff``).
Run 25 is the release run of 1.3 under ``--release`` alone: SIGNOFF PASS for
the 1.2 base and SIGNOFF FAIL for ECO 1 on its pending equivalence item,
with every figure as recorded (``run25_release``).
Run 26 is our own equivalence check of ECO 1 on run 25's build, which
proves what the sign-off's equivalence item leaves undecided, so that row
became a ``tool:`` row (``run26_eco1_equivalence``). Run 27 is ``make
signoff`` from a fresh clone with that check in it: SIGNOFF PASS for the
1.2 base, SIGNOFF OPEN for ECO 1 on the ``tool:`` row alone, the own
equivalence check passing and the record unchanged (``run27_make_signoff``).
Run 28 revised ECO 1 after release 1.3: its new registers take their clock
leaves from their legal places, which took the sign-off's skew from 36.0
back to 30.8 ps, and its cones take the core reset that the RTL gives in
test mode, which our equivalence tool had found missing with the test mode
free; it is ECO 1's sign-off with ``--record`` on run 27's build, not a
release run (``run28_eco1_revision``).
Run 29 is the release run of release 1.3 with that revision, ``--release``
in a fresh clone of commit 6c70832: SIGNOFF PASS for the 1.2 base and
SIGNOFF FAIL for ECO 1 on its pending equivalence item alone, with every
figure as recorded in runs 23 and 28 and the same final DEF as run 28
(``run29_release``).
Run 30 is ``make signoff`` with ``--record`` in a fresh clone of commit
f084916, whose stage inputs are those of release 1.3: SIGNOFF PASS for the
1.2 base and SIGNOFF OPEN for ECO 1 on its ``tool:`` row alone, every own
check passing and ``runs/signoff.csv`` written again unchanged
(``run30_make_signoff``).
Run 31 gave the remaining problem of run 30's sign-off equivalence check
to the check's own command line by hand, with no time limit: it ended
after 3 h 40 min with 85 of the 98 registers still undecided at its
conflict limits, so no ``patience`` lets the check decide them
(``run31_equivalence_by_hand``).
Run 32 is release 1.4: a new layout run of the RTL with ECO 1's change and
the repairs of the writer slot's release, the power-up register request
and the request-field crossing's bound, and its ``make signoff`` with
``--record``: SIGNOFF PASS, every own, tree and power-table check passing
once the floorplan check's scan trace passed clock inverters, and the
bench, coverage and mutation checks passing again with the three test
patches (``run32_layout_run``).
Run 33 is the release run of release 1.4, ``--release`` in a fresh clone of
commit fca4684: SIGNOFF PASS with 30 checks, the record check among them,
every own, floorplan, tree and power-table check passing, and the same
final DEF as run 32 (``run33_release``).
