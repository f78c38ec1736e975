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

The picture is the routed design of release 1.4, run 32 (drawn by `make
picture`, reduced by `make layout-picture`). The six sector banks stand in
mirrored pairs on the north edge, the candidate buffer at the middle of the
south edge.

## Release 1.4

Release 1.4 is a new layout run of the RTL, from synthesis to the
hand-off views, in place of an ECO on release 1.3. Its RTL carries release
1.3's counter clears (ECO 1's RTL patch, now in `rtl/cpf_reg_block.sv`)
and three repairs:

- Writer slot release. The file loader released an event's writer slot
  when it put the slot's last bank read into its issue register, so under
  a stall a later event's track could be written at the address that the
  held read then loaded, and a candidate was built from a track of another
  event. The release now reaches the writer in the cycle in which that read
  is performed.
- Power-up register request. A request left in the register port's flops
  at power-up was performed after both resets and left a cut register at a
  stale value. The `cfg_rst_n` pin now also passes a synchronizer of its own
  into `clk`, and the core takes no register access while it is low. At
  power-up `cfg_rst_n` must fall no later than `rst_n` rises
  (`doc/interface.rst`, Resets).
- Request-field crossing. The request fields are bounded at 1.5 ns from the
  edge that raises the pending flag, 0.5 ns below the two core cycles in
  which the core takes them, and every reason for the register port's
  crossings states what the RTL does.

A layout run was chosen over a second ECO because the ECO's sign-off could
not decide the equivalence of the resynthesised tolerance multipliers (the
`tool:` row of release 1.3), and because the power-up repair adds a
synchronizer to the clock tree. The released testbench and cases stay as
they are: the bench that the sign-off runs is a copy with the test patches
applied (`make bench-source`, `tests/bench/README.rst`): ECO 1's
counter-clear tests, the writer slot reuse cases that
`tests/bench/slot_release.patch` adds to the `allpass_stall` run, and the
register access in test mode that `tests/bench/test_mode_access.patch`
adds to the `cfg_reset` run. The reset X check now reads every register
back after both resets, and `tests/reset_x/powerup_request_tb.sv` starts
from the power-up state of the repair. `make check-crossing-bounds`,
part of `make check`, compares the register port's crossing bounds with
the handshake's two cycles. Each of these tests fails on the RTL or the
constraints before its repair (`doc/verification.rst`).

ECO 1's layout scripts and RTL patch (`flow/eco1.mk`, `flow/eco1.tcl`,
`flow/eco_cones.py`, `flow/eco_picture.tcl`, `eco/eco1/rtl.patch` and
`signoff/tenorite_cpf_eco1.toml`) are no longer built; they stay in the tree
outside the build and CI, and run at commit d9b71e4. Its test patch
`eco/eco1/tests.patch` is still applied to the bench copy.

| Figure | 1.3 (runs 28 and 29) | 1.4 (runs 32 and 33) |
|---|---|---|
| Sign-off | SIGNOFF FAIL under the release bars on the undecided equivalence item (`tool:`) | SIGNOFF PASS under the release bars, 30 checks passed (run 33) |
| Setup slack at SS | +36.7 ps | +22.3 ps |
| Hold slack at FF, `func` and `shift` | +10.6 ps | +10.7 ps |
| Clock skew over all `clk` pins at SS, macros included | 30.8 ps | 28.6 ps |
| Workload power at TT | 21.81 mW | 22.00 mW |
| Cells at synthesis and in the final netlist | 87,465 and 96,924 | 87,639 and 97,860 |
| Hold cells | 5,551 | 6,192 |
| SLVT share | 3.9% | 3.3% |
| Static IR drop, worst rail | 0.78% | 0.78% (VSS; VDD 0.74%) |
| Coverage, lines and branches | 100% and 99.7% | 100% and 100% |
| Mutants | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (run 32's draw with the test patches) |
| `bench_event_cycles` | 239 | 239 |
| Ports, pins and outline | as 1.2 | as 1.2 (pin table regenerated, the same) |

The setup slack fell by 14.4 ps. Its worst paths run from the core reset's
synchronizer to the EVENTS counter's clock-gate enable and to the cut
registers, through three hold cells that the hold repair put on the
counters' shared enable net; the specification's limit is met, but the
+25 ps that releases 1.1 to 1.3 set themselves is not. The workload power
rose by 0.19 mW, to the 22.0 mW of release 1.3's target. The timing models
now carry `cfg_rst_n` arcs against `clk` as well, which the chip must cut
as asynchronous (`doc/integration.rst`).

## Targets and results

These are the targets of the specification and the figures of release
1.4. Figures come from sign-off run 32, `make signoff` with `--record` on
the stage inputs of commit 9d2189a, unless a row names another source;
release run 33, a fresh clone of commit fca4684, gave every one of them
again with the same final DEF. Run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +22.3 ps, TNS 0 | sign-off run 32 |
| Hold at FF | 10 ps uncertainty | hold slack +10.7 ps in `func` and `shift` | sign-off run 32 |
| Register clock, scan shift | 125 MHz, 100 MHz | met in `func` and `shift` at SS, TT and FF | sign-off run 32 |
| Port budgets | tracks 400 ps, vertices 350 ps, candidates 500 ps, register port 3.6 ns | met; skew at port registers 10.9 ps | sign-off run 32 |
| Worst-case event | at most 300 cycles | 239 cycles (`bench_event_cycles`) | sign-off run 32, bench `workload` |
| Cells | about 51,000 planned, ceiling 102,000 | 87,639 synthesized, 97,853 placed | sign-off run 32 |
| Outline | L, 1.5:1 box, NE quarter removed | 242.244 x 161.480 um box (39,118 um2), frozen | sign-off run 32 |
| Utilization over the L | 54% at the start | 54.0% at the floorplan, 57.9% routed (cells, taps and macros without fill, over the core L) | floorplan check and final DEF, run 32 |
| SLVT share | at most 32% of cells | 3.3% (3,208 of 97,853) | own check, run 32 |
| Layers | signals M2 to M7 | signals on M2 to M7; power on the M1 and M2 rails, the M7 straps, a macro grid on M5 and M6, and the M8 and M9 mesh; 0 opens, shorts or rule violations | sign-off run 32 |
| Static IR drop | at most 3% per rail | VDD 0.74%, VSS 0.78% | sign-off run 32 |
| DRC | no class beyond a stock block's | pass on five draws of 85 of 425 windows, which cover 239 of the L's 329; no gate-pitch fault at the fill step | sign-off run 32 and four more draws |
| LVS | pins and ports on their nets | pass | sign-off run 32 |
| Power (workload, TT) | reported | 22.0 mW (14.0 mW without the macros' fixed 8.0 mW) | sign-off run 32 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | `make function`, run 32 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make function`, run 32 |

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

Release 1.4 is **signed off**. Release run 33, `make signoff` with
`SIGNOFF_ARGS=--release` in a fresh clone of commit fca4684 on the
committed files alone, ends with SIGNOFF PASS under the release bars (30
checks passed, the record check's 18 figures among them; `frozen`,
`antenna`, `rebuilt` and `levels` had nothing to judge), and every own,
floorplan, tree and power-table check passes on the final netlist and DEF
(`runs/run33_release.rst`). Run 32, the `--record` run of the same stage
inputs, gave the same verdict and figures (`runs/run32_layout_run.rst`).

Release 1.3 (ECO 1) was never signed off, because the sign-off's
equivalence check could not decide its resynthesised multipliers; release
1.4 replaces it (Release 1.3, below). Release 1.2 was signed off in run 21.
`signoff/pending` holds one missed target of release 1.1 (hold cells) and
one of release 1.2 (port agreement) as the project's own rows, and no
sign-off item.

Closed: function (bench, gate-level simulation on both netlists, coverage,
mutants), logic (size, equivalence, RTL match, structure, crossings), timing
in both modes at every corner with extracted parasitics, placement, grid,
routing, static IR drop, power, DRC, LVS, the throughput goal and the hand-off
views (`make handoff`, each read back by its consumer). The own checks
(floorplan targets on the floorplan, placed and final DEF, scan chains and
shift through every chain, X and register values after reset on RTL and
netlist, the power-up register request on the RTL, SLVT share, the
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

Open or not checked, as listed in `runs/run20_power.rst`, the run record
of release 1.4 and the integration notes:

- The hold-cell count (6,192 against release 1.1's 4,000) is still missed.
- The flow (up to 9.7 ps) and the timing models (up to 8.0 ps) do not agree
  with the sign-off at the ports within release 1.2's 1 ps; the hand-off
  constraints do (0.1 ps). The models also carry `cfg_rst_n` arcs against
  `clk`, to the new access synchronizer, which a wrapper with the hand-off
  port delays alone reads as a 138.8 ps hold miss at SS, because the block's
  exceptions do not pass into a Liberty model. `make port-timing` prints
  the four side by side and fails at 1 ps, so `make signoff` does not run it.
- The setup slack, +22.3 ps, meets the specification but not the +25 ps
  that releases 1.1 to 1.3 set themselves; release 1.4 sets no margin of
  its own.
- DRC ran on 85 of the 425 windows that the command draws (the fill step
  checks the gate-pitch fault over the whole die). 96 of the 425 lie in
  the notch, outside the L-shaped die, and hold no layout. Four more draws
  (`--only drc --seed 1` to `4`, on run 32's build, whose final DEF the
  release run repeated) passed; the five cover 239 of the L's 329 windows
  by a scratch count, not kept, that places each window file by the box of
  its vias, so 90 windows of the L are unchecked on this layout. The draws
  of release 1.3 were made on its own layout and say nothing of release
  1.4's.
- The command's RTL check rests 2,149 of 49,672 compare points on random
  cycles (our own `make equivalence` proves the placed netlist).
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
Release 1.3 carried one change as an ECO patch: a register write clears
each statistics counter, because run control must zero them between runs
while traffic flows, and the trailer's event number moved to a register of
its own. Release 1.4 takes that patch into the RTL and adds the two repairs
of the writer slot's release and the power-up register request, each with a
test that fails before it.

## Release 1.3

Release 1.3 is commit 6c70832, with release run 29 (`runs/run29_release.rst`).
It was ECO 1 on the routed 1.2 layout: a write of any data clears each
statistics counter, and the trailer's event number counts in a register of
its own (review case E1 in `doc/design_review.rst`). The RTL and test
patches stood in `eco/eco1/`, and `flow/eco1.tcl` edited the 1.2 database
with the changed cones of a resynthesis. It replaced a first cut (commit
288ee10, release run 25), whose new logic took the core reset from the
synchronizer in test mode and whose skew read 36.0 ps (`runs/run28_eco1_revision.rst`).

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

Release 1.3 met every target above but the sign-off's equivalence check,
which left the 98 registers of the four tolerance multipliers undecided
against the resynthesis, also when its last step ran by hand with no time
limit (run 31). Its sign-off therefore ended with SIGNOFF FAIL under the
release bars (run 29) and SIGNOFF OPEN otherwise (run 30), with that item
as a `tool:` row, and our own equivalence check proving the ECO in its
place (runs 26 and 28). Release 1.3 was never signed off, and release 1.4
replaces it. On its layout, 35 draws of the sign-off's DRC covered 311 of
the L's 329 windows (`runs/run29_release.rst`).

## Release 1.2

Release 1.2 is commit a46d90a: the design of commit 1556bc9 with its notes
and records, and it still builds from that commit. Its figures come from sign-off run 21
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
| `tb/`, `tests/` | top-level testbench, generated cases, bench test patches, lane unit test, scan and reset checks |
| `eco/` | the RTL and test patches of ECO 1; its test patch is applied to the bench copy |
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
| `make test` | model self-check, then `signoff run --only lock,design,bench,coverage,mutants` on the bench copy; the test command of CI |
| `make bench-source` | the bench copy under `build/bench/source`: the released RTL, bench and cases with the test patches applied, and its design file |
| `make place check` | synthesis, floorplan, scan swap and stitch, global placement, and the flow, floorplan and crossing-bound checks |
| `make equivalence` | proves the placed, scan-stitched netlist equal to the RTL (shift held off) |
| `make early` | early sign-off of the constraints and taps on the placed design |
| `make route` | clock tree with scan chains by clock leaf, global and detailed routing |
| `make eco` | the last hold repair on the routed layout, then the fill with its gate-pitch check |
| `make handoff` | final layout, GDS and every hand-off view under `build/flow/final/`, each read back by its consumer (also `make final`, `make views`) |
| `make own-checks` | scan chains and shift, X and register values after reset, a register request left in the port at power-up (RTL), SLVT share |
| `make tree-checks` | clock latency by branch and skew over every `clk` pin at SS and FF (at most 35 ps at SS), hold cells by the pin class they end on |
| `make power-table` | workload power at TT by unit and by cell class from the sign-off's instance table and the final netlist; fails above 2% unattributed (`POWER_TABLE_BEFORE="TABLE NETLIST"` compares two runs) |
| `make port-timing` | worst slack by port group, mode and corner in the flow, the timing models, the hand-off constraints and a sign-off run (`PORT_SIGNOFF`), side by side; fails beyond `PORT_TOLERANCE` (1 ps) |
| `make signoff` | rebuilds every stage and view from the committed files, compares the feed points with the `[power]` table, runs the sign-off command, the own checks on the final netlist and DEF, the floorplan checks, the tree checks and the power table; prints each verdict and exits non-zero on any failure (`SIGNOFF_ARGS` passes options to the command) |

`build/` holds every result and is not committed. `.ci/run` installs what it
needs and runs the landing checks (`make test`, placement, the flow and
floorplan checks, equivalence and the early sign-off); with an empty `HOME`
it took 18 min 33 s on three cores at commit be42de1, 18 min 46 s at
commit 9380aa1, 14 min 48 s at commit 1556bc9 and 19 min 47 s at commit
a4de653, which added ECO 1's patched bench. On seven cores it took 17 min
54 s at commit fca4684 and 15 min 13 s at commit 0317239, which added the
crossing-bound check (release 1.4). Set `CPUS` and
`THREADS` to pin a run's cores (default `0-3` and 4). A complete
`make signoff` took 50 minutes on twelve cores in run 21 (about 16 for the
flow and views, 26 for the sign-off command, the rest for the own checks)
and 58 minutes in run 18, and 98 minutes on eight cores from an empty
`build/` in release run 33 (release 1.4).
