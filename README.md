# Tenorite-CPF

Tenorite-CPF is the photon conversion-pair finder of a Level-1 track trigger
ASIC. Each of the nine instances takes one phi nonant: every 450 core cycles
it receives an event of up to 96 tracks in six phi sectors and up to eight
primary vertices, tests every opposite-charge track pair of a sector for two
touching transverse circles, solves the conversion point with a three-step
Newton reciprocal square root, points the photon back to the beamline,
matches it against the vertices and sends a 46-bit candidate word for each
conversion, followed by a trailer per event. It is one flat ASAP7 block with
seven register-file macros, closed at 1.0 GHz at SS (0.63 V, 100 C) in an
L-shaped outline whose north-east quarter belongs to the vertex finder.

![Routed layout](runs/layout.png)

The picture is the routed design of the first cut of release 1.3, run 24
(drawn by `make picture`, reduced by `make layout-picture`); release 1.3 as
released in run 29 differs from it only in a few hundred small cells along
the south edge (`runs/eco1_layout.png`). The six sector banks
stand in mirrored pairs on the north edge, the candidate buffer at the
middle of the south edge.

## Release 1.3: ECO 1

Release 1.3 lets a write of any data clear each statistics counter
(EVENTS, CANDS, TRK_DROPS and VTX_DROPS at 0x0005 to 0x0008), so that run
control can zero them between runs while traffic flows. It was taken as a
functional ECO on the routed 1.2 layout: the released RTL, testbench and
scripts stay as they are, the RTL and test patches stand in `eco/eco1/`,
and `flow/eco1.tcl` edits the 1.2 database after its ECO stage with the
changed cones, which `flow/eco_cones.py` takes from a resynthesis of the
patched copy. The trailer's event number moved to a register of its own,
so a clear does not renumber the trailers (review case E1 in
`doc/design_review.rst`).

Release 1.3 is commit 6c70832, with release run 29
(`runs/run29_release.rst`). It carries ECO 1 as revised in run 28 (commits
2420f4b and 8d39877). It replaces a first cut of release 1.3, commit
288ee10 with release run 25, which had two faults that the revision mends
(`runs/run28_eco1_revision.rst`):

- Clock skew. The first cut hung five new leaf buffers on the net that
  the counters' clock gate drives, which made every register under that
  gate up to 12 ps later at SS; the sign-off's skew figure read 36.0 ps,
  above the 35 ps of the target, where our tree check read 34.4 ps. The
  new registers now take their leaves from their legal places, joining a
  start leaf where one is near (two of them) and taking three new leaf
  buffers for the rest, and the skew is 30.8 ps by both, as in 1.2. The
  ECO's configuration now holds the 35 ps as a goal.
- Test mode. The first cut's new logic takes the core reset from the
  reset synchronizer, where the RTL takes the reset pin in test mode. The
  cone script held `test_mode` low, where the two look alike; our
  equivalence tool found the difference with `test_mode` free (run 28).
  The functional mode is not affected. The cones are now joined with
  `test_mode` free.

Figures of release 1.3 come from run 28, ECO 1's sign-off with
`--record` and its own checks on the build of run 27 (a fresh clone of
commit 5ba24e4) in a clone of commit 8d39877; release run 29 rebuilt both
configurations from an empty `build/` in a fresh clone of commit 6c70832
and gave every figure of the last column again, with the same final DEF,
and run 30, `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
f084916 (the same stage inputs), wrote `runs/signoff.csv` again unchanged.
Figures of the first cut come from sign-off run 24, which release run 25
repeated (`runs/run24_eco1_signoff.rst`, `runs/run25_release.rst`).

| Figure | 1.2 (run 21) | 1.3 target | 1.3 first cut (run 24) | 1.3 (runs 28 and 29) |
|---|---|---|---|---|
| Cells added by the ECO, fill aside | none | at most 400, counted by class | 327: 116 AND2, 43 INV, 42 AO32, 23 BUF, 18 OA211, 16 AO332, 16 scan flops, 14 AND3, 39 others; met | 326: 111 AND2, 43 INV, 42 AO32, 21 BUF, 20 OA211, 17 AND3, 16 AO332, 16 scan flops, 40 others; met |
| Start cells moved | none | 0 | 0, met | 0, met |
| Start cells removed | none | only cells that the patch makes dead, each named | 105, each named with the net that lost its load (`make eco1-removed`, the `[frozen]` table); met | 110, named the same way; met |
| Start cells resized (LVT to SLVT) | none | | 48 | 33 |
| Nets rerouted | none | recorded, aim at most 1,000 | 798, met | 800, met |
| Setup slack at SS | +37.3 ps | at least +25 ps | +36.1 ps, met | +36.7 ps, met |
| Hold slack at FF, `func` and `shift` | +10.6 ps | at least +10 ps | +10.6 ps, met | +10.6 ps, met |
| Clock skew over all `clk` pins, macros included | 30.8 ps | at most 35 ps | 34.4 ps by the tree check; the sign-off's figure, without the macros, 36.0 ps: missed by the sign-off's figure | 30.8 ps by the tree check and by the sign-off's figure; met |
| Workload power at TT | 21.80 mW | at most 22.0 mW | 21.81 mW, met | 21.81 mW, met |
| Ports, pins and the timing models' arcs at the ports | as 1.2 | unchanged pins; models regenerated, port slack by group against 1.2 | pins unchanged (frozen check); models regenerated and read back; the outputs that the core reset reaches have 7.8 to 11.8 ps less setup slack at SS by the sign-off (release run 25) | pins unchanged; models regenerated and read back; those outputs have 16.4 to 32.1 ps more setup slack at SS, no other group moved by more than 1.6 ps (`doc/integration.rst`; run 29's port timing the same to the digit) |
| Everything else that 1.2 passes | pass | pass | pass but equivalence: DRC, LVS, drop 0.78%, SLVT share 3.9%, coverage 100%/99.7%, mutants 30/30 and 20/20, `bench_event_cycles` 239, rtl check, own, tree and power-table checks; the sign-off's equivalence leaves 98 registers undecided (pending row, `tool:`), our own check proves them with `test_mode` held low (run 26) | the same, with 5,551 hold cells; the sign-off's equivalence leaves the same 98 registers undecided; our own check proves the resynthesis equal to the patched RTL and the final netlist equal to the resynthesis with `test_mode` free (runs 28 and 29) |

ECO 1 passes every target above but the sign-off's equivalence check,
which leaves the 98 registers of the four tolerance multipliers undecided,
so its sign-off ends with SIGNOFF OPEN (SIGNOFF FAIL under the release
bars) and release 1.3 is not signed off (see Status). The pending row
starts with `tool:`: the sign-off's own last step, run by hand to its end
with no time limit, left 85 of them undecided after 3 h 40 min (run 31,
`runs/run31_equivalence_by_hand.rst`), the synthesis redraws the multipliers on any change of
the logic, and our own equivalence check (`make eco1-equivalence`, which
`make signoff` runs) proves what the item claims
(`runs/run26_eco1_equivalence.rst`). Run 28 tried the sign-off's check
again on run 27's build, and release run 29 on a fresh clone's build of
the revision, as the row asks: the same 98 registers stay undecided.
`runs/eco1_layout.png` shows where the revision's new cells went, along
the south edge with the register block and the candidate buffer.

Release run 29, `make signoff` with `SIGNOFF_ARGS=--release` in a fresh
clone of commit 6c70832 (183 minutes on twelve cores): the 1.2 base gave
SIGNOFF PASS under the release bars (30 checks passed, its 18 record
figures within tolerance of run 21's), and ECO 1 gave SIGNOFF FAIL on its
equivalence check alone, since under those bars a pending row leaves
nothing open (29 checks passed, the frozen, goal and record checks among
them). Every own, tree and power-table check passed on both, our own
equivalence check of ECO 1 passed both steps with `test_mode` free, and
every figure of ECO 1 equals the last column above. Release run 25 gave
the first cut the same verdicts. Run 30, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit f084916, whose stage
inputs are release 1.3's (188 minutes on twelve cores), gave SIGNOFF PASS
for the 1.2 base and SIGNOFF OPEN for ECO 1 on the `tool:` row alone, with
every own, tree and power-table check and our own equivalence check
passing, both final DEFs byte for byte run 29's and `runs/signoff.csv`
written again unchanged (`runs/run30_make_signoff.rst`); run 27 had made
the same run on the first cut.
CI (`.ci/run`, empty `HOME`) passed on commit f084916, release 1.3 with
documents added, in 12 min 52 s on twelve cores after run 30, and on
commit ce1eb8d (documents and the pending row's reason changed since) in
13 min 5 s.

## Targets and results

These are the targets of the specification and the figures of the 1.2
layout, on which release 1.3 is an ECO. Figures come from sign-off run 21,
`make signoff` in a fresh clone of commit 1556bc9 (release 1.2), unless a
row names another source; run 23 rebuilt the 1.2 base from release 1.3's
commit and recorded every one of its figures again unchanged. Run records are
in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +37.3 ps, TNS 0 | sign-off run 21 |
| Hold at FF | 10 ps uncertainty | hold slack +10.6 ps in `func` and `shift` | sign-off run 21 |
| Register clock, scan shift | 125 MHz, 100 MHz | met in `func` and `shift` at SS, TT and FF | sign-off run 21 |
| Port budgets | tracks 400 ps, vertices 350 ps, candidates 500 ps, register port 3.6 ns | met; skew at port registers 14.7 ps | sign-off run 21 |
| Worst-case event | at most 300 cycles | 239 cycles (`bench_event_cycles`) | sign-off run 21, bench `workload` |
| Cells | about 51,000 planned, ceiling 102,000 | 87,461 synthesized, 96,701 placed | sign-off run 21 |
| Outline | L, 1.5:1 box, NE quarter removed | 242.244 x 161.480 um box (39,118 um2), frozen | sign-off run 21 |
| Utilization over the L | 54% at the start | 53.9% at the floorplan, 56.9% routed (cells, taps and macros without fill, over the core L) | floorplan checks, run 21 |
| SLVT share | at most 32% of cells | 3.8% (3,696 of 96,701) | own check, run 21 |
| Layers | signals M2 to M7 | signals on M2 to M7; power on the M1 and M2 rails, the M7 straps, a macro grid on M5 and M6, and the M8 and M9 mesh; 0 opens, shorts or rule violations | sign-off run 21 |
| Static IR drop | at most 3% per rail | VDD 0.71%, VSS 0.78% | sign-off run 21 |
| DRC | no class beyond a stock block's | pass (85 of 425 windows), no `GATE.S.1` marker | sign-off run 21 |
| LVS | pins and ports on their nets | pass | sign-off run 21 |
| Power (workload, TT) | reported | 21.8 mW (13.8 mW without the macros' fixed 8.0 mW; by unit and class in `doc/power.rst`) | sign-off run 21 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off run 21 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off run 21 |

Figures that touch the register-file macros rest on their typical-only
views and are estimates, and so are power and IR drop, where the macros
count only as the specification's 1.2 mW and 0.8 mW.

Release 1.2 recovered workload power at its causes, against release 1.1
(run 18), with the power table of `make power-table` as the measure.

| Figure | 1.1 (run 18) | 1.2 target | 1.2 (run 21) |
|---|---|---|---|
| Workload power at TT (the sign-off's `power`) | 24.16 mW | at most 22.5 mW | 21.80 mW, met |
| The design's own power (without the macros' fixed 8.0 mW) | 16.16 mW | at most 14.5 mW | 13.80 mW, met |
| Unattributed power | 4.79 mW of unnamed logic | at most 2% of the design's own | 0.00 mW, met |
| Placed cells | 97,241 | at most 97,241 | 96,701, met |
| Setup slack at SS | +29.9 ps | at least +25 ps | +37.3 ps, met |
| Hold slack at FF, `func` and `shift` | +10.6 ps | at least +10 ps | +10.6 ps, met |
| Clock skew over all `clk` pins at SS, macros included | 27.2 ps | at most 35 ps | 30.8 ps, met |
| Flow, models and sign-off at the ports | 2 to 55 ps apart | within 1 ps | hand-off constraints 0.1 ps, models 5.0 ps, flow 13.5 ps; missed (pending) |
| Everything else that 1.1 passes | pass | pass | pass |

Two thirds of the saving came from clock gates on register groups that ran
on the free clock while they held (writer, vertex lists, event snapshot,
statistics counters and loader counts, -1.34 mW with the leakage recovery),
and one third from lane stage 8, which now takes a clock only behind pairs
that pass the tangency test (-1.02 mW). The ECO stage swaps SLVT cells with
30 ps of setup in hand to LVT (SLVT share 15.2 to 3.8%). The hand-off
constraints now count the port budgets from the sign-off's own reference
register on the sign-off's extraction and match it within 0.1 ps; the
router's extraction and timer keep the flow up to 13.5 ps apart at the
ports and its model writer keeps the models up to 5.0 ps apart, which three
attempts did not close. `runs/run20_power.rst` gives the trials and the
figures by unit and class.

Release 1.1 had targets of its own, against release 1.0 (run 15). The skew
is measured over every `clk` clock pin, the macros' included, by
`make tree-checks`; the hold cells are counted there too.

| Figure | 1.0 (run 15) | 1.1 target | 1.1 (run 18) |
|---|---|---|---|
| Clock skew over all `clk` pins at SS | 98.9 ps (70.7 ps over the flops by the sign-off; macros 38 to 77 ps late) | at most 35 ps | 27.2 ps (26.9 ps by the sign-off), met |
| Hold slack at FF, `func` and `shift` | +5.4 ps | at least +10 ps | +10.6 ps, met |
| Hold cells | 8,006 | at most 4,000 | 6,288, missed (pending) |
| Setup slack at SS | +31.6 ps | at least +25 ps | +29.9 ps, met |
| Workload power at TT | 24.04 mW | at most 24.0 mW | 24.16 mW, missed (pending) |
| Everything else that 1.0 passes | pass | pass | pass |

The hold-cell count gave way to the hold margin: at 1.0's 5 ps margin the
same tree needed about 4,700 cells, and copies of the clock gates at their
registers met the count but took the power to 26.5 to 31.0 mW. Power rose by
0.12 mW through 184 more clock buffers and more SLVT cells from setup repair
with 20 ps in hand. Both stood in `signoff/pending` with their causes, and
`runs/run17_clock_tree.rst` gives every trial and the figures by unit.
Release 1.2 meets the power row (21.80 mW), which has left the pending list;
the hold-cell row stays (5,548 cells in run 21).

## Status

Release 1.3 is **not signed off**: in runs 23, 24, 28 and 30 the sign-off of
ECO 1 ends with SIGNOFF OPEN, and in the release runs 25 (the first cut)
and 29 (release 1.3, commit 6c70832) with SIGNOFF FAIL, because its
equivalence check leaves the 98 registers of the four tolerance
multipliers undecided against the resynthesis (the
pending row `tenorite_cpf-eco1:equiv:registers`); every other check of
ECO 1, its own, tree and power-table checks, and its targets above pass.
The row starts with `tool:`: the sign-off's own last step, run by hand to
its end with no time limit, left 85 of those registers undecided at its
conflict limits after 3 h 40 min (run 31), the synthesis redraws the multipliers
on any change of the logic, and our own equivalence check, which stands in
for the item, proves the ECO's final netlist equal to the resynthesis and
the resynthesis equal to the patched RTL (run 26 with `test_mode` held low
on the first cut, runs 28, 29 and 30 with it free on the revision).
The 1.2 base, on which it is an ECO, is signed off, as below, and runs 23,
25, 27, 29 and 30 gave it SIGNOFF PASS again.

The block is **signed off** at release 1.2: sign-off run 21, one
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 1556bc9 on
the committed files alone, ends with SIGNOFF PASS (29 checks passed;
`frozen`, `antenna`, `rebuilt`, `levels` and `record` had nothing to judge),
and every own check passes on the final netlist and DEF. `signoff/pending`
holds one missed target of release 1.1 (hold cells) and one of release 1.2
(port agreement) as the project's own rows, and no sign-off item.

Closed: function (bench, gate-level simulation on both netlists, coverage,
mutants), logic (size, equivalence, RTL match, structure, crossings), timing
in both modes at every corner with extracted parasitics, placement, grid,
routing, static IR drop, power, DRC, LVS, the throughput goal and the hand-off
views (`make handoff`, each read back by its consumer). The own checks
(floorplan targets on the floorplan, placed and final DEF, scan chains and
shift through every chain, X after reset on RTL and netlist, SLVT share, the
clock tree's latency and skew by branch, the hold cells by class and the
power table by unit and class) pass on the final layout. The sign-off command's `clocks` check judges the skew at
port registers, so no own script does. The block is flat, so the command's
timing is its flat timing.

Release 1.1 balanced the clock tree through the clock gates: the macro
gates stay on the tree as leaves, every other gate stands in the middle of
its registers, and hold is repaired to 13 ps on the routed layout in a new
ECO stage. The skew over all `clk` pins fell from 98.9 to 27.2 ps and the
hold slack at FF rose from +5.4 to +10.6 ps. The fill step now closes the
open row edges beside the macros and at the notch with rows of fillers,
which removed the 11 `GATE.S.1` markers of 1.0 (`runs/run17_clock_tree.rst`).
Release 1.2 took the workload power from 24.16 to 21.80 mW with clock gates
on the register groups that held on the free clock, a clock gate on lane
stage 8 behind the tangency test and a leakage recovery in the ECO stage,
and made the hand-off constraints count the port budgets as the sign-off
does (`runs/run20_power.rst`). Earlier, run 13 closed the static drop with clock gates on the macro ports,
a macro grid, wider M8 straps and stage clock gates, which took the workload
power from 81.2 to 24.0 mW (`runs/run13_closure.rst`).

Open or not checked, as listed in `runs/run20_power.rst`,
`runs/run23_eco1.rst` and the integration notes:

- ECO 1's equivalence against its resynthesis is undecided in the
  sign-off on the four tolerance multipliers, which the resynthesis builds
  anew (pending, `tool:`); runs 28, 29 and 30 tried it again with the same
  result. Our own equivalence check proves the ECO's final netlist equal to
  the resynthesis register by register and the resynthesis equal to the
  patched RTL, with `scan_en` held low and `test_mode` free (`make
  eco1-equivalence`, runs 28, 29 and 30 on the revision); it was seen to fail
  on a copy of the netlist with one gate changed (run 26).
- `make signoff SIGNOFF_ARGS=--record` from a fresh clone (run 30) ends
  with SIGNOFF OPEN for ECO 1, not the SIGNOFF PASS that release 1.3 asks
  for, while the `tool:` row above stands. The record it wrote equals the
  committed one: ECO 1's figures first recorded by run 28, the 1.2 base's
  by run 23.
- The first cut of release 1.3 (commit 288ee10) takes the core reset of
  ECO 1's new logic from the reset synchronizer in test mode, where the RTL
  takes the reset pin, and its sign-off's skew figure is 36.0 ps against
  the 35 ps target. Release 1.3 (commit 6c70832) mends both; the first cut
  is not to be integrated.
- Our equivalence tool's direct job, ECO 1's final netlist against the
  patched RTL with `test_mode` free (the job of `make equivalence`), had
  reported a difference at `cand_data[30]` on the first cut, on a witness
  that it marked incomplete; the test-mode reset above probably explains
  it. On the revision the same job, run by hand on run 28's build, ended
  inconclusive after 25 minutes with no difference at a port
  (`tools/README.rst`). It proves nothing; the two steps of `make
  eco1-equivalence` above do.

- The hold-cell count (5,548 against release 1.1's 4,000) is still missed.
- The flow (up to 13.5 ps) and the timing models (up to 5.0 ps) do not agree
  with the sign-off at the ports within release 1.2's 1 ps; the hand-off
  constraints do (0.1 ps). `make port-timing` prints the four side by side
  and fails at 1 ps, so `make signoff` does not run it.
- DRC ran on 85 of the 425 windows that the command draws (the fill step
  checks the gate-pitch fault over the whole die). 96 of the 425 lie in
  the notch, outside the L-shaped die, and hold no layout. On release
  1.3's layout, 34 more draws of the sign-off's DRC
  (`--only drc --seed 1` to `34`, on run 29's build) passed, each on 85
  windows; with run 29's draw they cover 311 of the 329 windows of the L
  (a scratch count by the box of each window's vias, not kept; the 29
  window files with a single edge cell and no via are counted as the
  notch's). The 18 never checked lie along the north edge among the macros
  (10), at the north arm's edge beside the notch (2) and at the east end
  of the south arm (6); `runs/run29_release.rst` names them. The draw
  favours windows with more layout, and the last eight draws added one
  window. Earlier counts here gave 138 unchecked windows, which counted
  the notch, and then 14, which took five single-cell files for windows
  of the L.
- The command's equivalence check rests 2,148 of 49,618 compare points on
  random cycles (our own `make equivalence` proves the placed netlist).
- Capture mode and fault coverage are not tested, the bump map is an
  assumption, and the macros have typical-only views and no layout.
- Release 1.1 named the flow's shift-mode hold repair as blind behind held
  clock gates. That holds for the open timer of the read-backs, not for the
  router's, which clocks every register in shift; the ECO stage now holds
  `scan_en` at the scan flops as the hand-off does.

**RTL freeze.** The RTL was frozen at commit 5295fbd ("Shorter lane and
pointing pipelines"). One change came after it, with its reason from the drop
report: the stage clock gates of the lanes and the pointing unit and the
macro-port clock gates (commits 0b6f0d8 and 06156e7), which kept the bench,
coverage, mutants, equivalence and `bench_event_cycles` as they were.
Release 1.2 added two, each with its reason from the power table and the
same checks kept (100% lines, 99.7% branches, 30 of 30 and 20 of 20
mutants, `bench_event_cycles` 239, equivalence proved): clock gates on the
register groups that ran on the free clock while they held (commit a910b9a,
-1.34 mW with the leakage recovery) and lane stage 8 clocked only behind a
pair that passes the tangency test (commit 28aee5d, -1.02 mW).
Release 1.3 leaves the RTL as frozen and carries one change as an ECO
patch, `eco/eco1/rtl.patch`, with its test patch `eco/eco1/tests.patch`:
a register write clears each statistics counter, because run control must
zero them between runs while traffic flows and only the core reset did, and
the trailer's event number moves to a register of its own so that a clear
leaves the trailers' numbering as it was.

## Release 1.2

Release 1.2 is commit a46d90a: the design of commit 1556bc9 with its notes
and records, and it still builds from release 1.3's commit, whose
`make signoff` rebuilds it first. Its figures come from sign-off run 21
(commit 1556bc9), which gave SIGNOFF PASS; run 23 recorded the same figures
for it in `runs/signoff.csv`. The release run, run 22, was `make signoff` with
`SIGNOFF_ARGS=--release` in a fresh clone of commit a46d90a: SIGNOFF PASS
under the release bars (30 checks passed, the record check's 18 figures
within 2% of run 21's), every own, tree and power-table check passing, and
every figure equal to this README's (`runs/run22_release.rst`).
`doc/power.rst` gives the power by unit and class, and
`doc/integration.rst` 1.2's views and port timing. CI (`.ci/run`, empty
`HOME`) passed on commit 1556bc9, which has the same design files.

## Release 1.1

Release 1.1 is commit 9380aa1: the design of commit dc92ee1 with its notes
and records, and it still builds from that commit. Its figures come from
sign-off run 18 (commit dc92ee1), which gave SIGNOFF PASS, and
`runs/signoff.csv` of that commit is that run's. The release run,
run 19, was `make signoff` with `SIGNOFF_ARGS=--release` in a fresh clone of
commit 9380aa1: SIGNOFF PASS under the release bars (30 checks passed, the
record check's 18 figures within 2% of run 18's), every own and tree check
passing, and every figure equal to this README's (`runs/run19_release.rst`). `make handoff` writes the same views as in 1.0, from the
ECO stage's layout. `doc/integration.rst` gives 1.1's insertion delays,
skew and hold margin.

## Release 1.0

Release 1.0 is commit 2238930: the design of commit ca61606 with its notes
and records, and it still builds from that commit. Its figures come from
sign-off run 15 (commit ca61606), which gave SIGNOFF PASS. The release run,
run 16, was `make signoff` with `SIGNOFF_ARGS=--release` in a fresh clone of
commit 2238930: SIGNOFF PASS under the release bars, every own check passing,
and every figure equal to that README's (`runs/run16_release.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, power and verification notes, design review |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the two register-file macros with their LEF pins |
| `model/` | bit-exact reference model, case generator and its self-check |
| `tb/`, `tests/` | top-level testbench, generated cases, lane unit test, scan and reset checks |
| `eco/` | the RTL and test patches of each ECO, applied by make to a copy under `build/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and hand-off scripts |
| `scripts/` | own checks: floorplan targets, scan chains, SLVT share, clock tree, hold cells, power table and port timing |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table, run records, trial synthesis and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The flow needs the tools listed with their versions in `tools/README.rst`
(synthesis, layout, simulation and equivalence, and the open tools OpenROAD,
OpenSTA, KLayout and Yosys), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 and the installed sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the
block off.

| Command | What it does |
|---|---|
| `make test` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, then ECO 1's patched bench (`make eco1-bench`: `signoff run` of `signoff/tenorite_cpf_eco1.toml --only design,bench`); the test command of CI |
| `make place check` | synthesis, floorplan, scan swap and stitch, global placement, and the flow and floorplan checks |
| `make equivalence` | proves the placed, scan-stitched netlist equal to the RTL (shift held off) |
| `make early` | early sign-off of the constraints and taps on the placed design |
| `make route` | clock tree with scan chains by clock leaf, global and detailed routing |
| `make eco` | the last hold repair on the routed layout, then the fill with its gate-pitch check |
| `make handoff` | final layout, GDS and every hand-off view under `build/flow/final/` (1.2) and `build/eco1/flow/final/` (1.3), each read back by its consumer (also `make final`, `make views` for 1.2 alone) |
| `make own-checks` | scan chains and shift, X and register values after reset, a register request left in the port at power-up (RTL), SLVT share |
| `make tree-checks` | clock latency by branch and skew over every `clk` pin at SS and FF (at most 35 ps at SS), hold cells by the pin class they end on |
| `make power-table` | workload power at TT by unit and by cell class from the sign-off's instance table and the final netlist; fails above 2% unattributed (`POWER_TABLE_BEFORE="TABLE NETLIST"` compares two runs) |
| `make port-timing` | worst slack by port group, mode and corner in the flow, the timing models, the hand-off constraints and a sign-off run (`PORT_SIGNOFF`), side by side; fails beyond `PORT_TOLERANCE` (1 ps) |
| `make eco1-equivalence` | ECO 1: proves the resynthesis equal to the patched RTL (`make eco1-synth-equivalence`, about a minute), then the ECO's final netlist equal to the resynthesis register by register (28 minutes on eight threads, 7.2 GB), standing in for the sign-off's undecided equivalence item |
| `make eco1-source`, `eco1-synth`, `eco1-layout` | ECO 1: applies both patches to a copy under `build/eco1/source`, resynthesises the copy, and runs the ECO stage on the 1.2 layout after its ECO stage (`make eco1-removed` prints the start cells that it removed, `make eco1-picture` draws the new cells) |
| `make signoff` | rebuilds every stage and view from the committed files, compares the feed points with the `[power]` table, runs the sign-off command, the own checks on the final netlist and DEF, the floorplan checks, the tree checks and the power table, for the 1.2 base and then for ECO 1, and ECO 1's own equivalence check; prints each verdict and exits non-zero on any failure (`SIGNOFF_ARGS` passes options to the command) |

`build/` holds every result and is not committed. `.ci/run` installs what it
needs and runs the landing checks (`make test`, placement, the flow and
floorplan checks, equivalence and the early sign-off); with an empty `HOME`
it took 18 min 33 s on three cores at commit be42de1, 18 min 46 s at
commit 9380aa1, 14 min 48 s at commit 1556bc9 and 19 min 47 s at commit
a4de653, which added ECO 1's patched bench. Set `CPUS` and
`THREADS` to pin a run's cores (default `0-3` and 4). A complete
`make signoff` took 50 minutes on twelve cores in run 21 (about 16 for the
flow and views, 26 for the sign-off command, the rest for the own checks)
and 58 minutes in run 18; with ECO 1 and its own equivalence check it took
168 minutes in run 27.
