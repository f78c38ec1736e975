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

The picture is the routed design of sign-off run 15 (drawn by `make picture`,
reduced by `make layout-picture`). The six sector banks stand in mirrored
pairs on the north edge, the candidate buffer at the middle of the south
edge.

## Targets and results

Figures come from sign-off run 15, `make signoff` in a fresh clone of commit
ca61606, unless a row names another source. Run records are in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +31.6 ps, TNS 0 | sign-off run 15 |
| Hold at FF | 10 ps uncertainty | hold slack +5.4 ps in `func` and `shift` | sign-off run 15 |
| Register clock, scan shift | 125 MHz, 100 MHz | met in `func` and `shift` at SS, TT and FF | sign-off run 15 |
| Port budgets | tracks 400 ps, vertices 350 ps, candidates 500 ps, register port 3.6 ns | met; skew at port registers 18.0 ps (clk, SS) | sign-off run 15 |
| Worst-case event | at most 300 cycles | 239 cycles (`bench_event_cycles`) | sign-off run 15, bench `workload` |
| Cells | about 51,000 planned, ceiling 102,000 | 86,850 synthesized, 98,951 placed | sign-off run 15 |
| Outline | L, 1.5:1 box, NE quarter removed | 242.244 x 161.480 um box (39,118 um2), frozen | sign-off run 15 |
| Utilization over the L | 54% at the start | 53.8% at the floorplan, 57.5% routed (cells and macros without fill or taps, over the core L) | floorplan checks, run 15 |
| SLVT share | at most 32% of cells | 13.6% (13,500 of 98,951) | own check, run 15 |
| Layers | signals M2 to M7 | signals on M2 to M7; power on the M1 and M2 rails, the M7 straps, a macro grid on M5 and M6, and the M8 and M9 mesh; 0 opens, shorts or rule violations | sign-off run 15 |
| Static IR drop | at most 3% per rail | VDD 0.75%, VSS 0.78% | sign-off run 15 |
| DRC | no class beyond a stock block's | pass (85 of 425 windows) | sign-off run 15 |
| LVS | pins and ports on their nets | pass | sign-off run 15 |
| Power (workload, TT) | reported | 24.0 mW | sign-off run 15 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off run 15 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off run 15 |

Figures that touch the register-file macros rest on their typical-only
views and are estimates, and so are power and IR drop, where the macros
count only as the specification's 1.2 mW and 0.8 mW.

## Status

The block is **signed off**: sign-off run 15, one `make signoff` from a
fresh clone of commit ca61606 on the committed files alone, ends with
SIGNOFF PASS (29 checks passed; `frozen`, `antenna`, `rebuilt`, `levels` and
`record` had nothing to judge), and every own check passes on the final
netlist and DEF. `signoff/pending` is empty.

Closed: function (bench, gate-level simulation on both netlists, coverage,
mutants), logic (size, equivalence, RTL match, structure, crossings), timing
in both modes at every corner with extracted parasitics, placement, grid,
routing, static IR drop, power, DRC, LVS, the throughput goal and the hand-off
views (`make handoff`, each read back by its consumer). The own checks
(floorplan targets on the floorplan, placed and final DEF, scan chains and
shift through every chain, X after reset on RTL and netlist, SLVT share) pass
on the final layout. The sign-off command's `clocks` check judges the skew at
port registers, so no own script does. The block is flat, so the command's
timing is its flat timing.

The static drop, open in run 12 at 3.8% and 4.3%, was closed by clock gates
on the macro ports, a macro grid over the banks, wider M8 straps and stage
clock gates in the lanes and the pointing unit, which took the workload power
from 81.2 to 24.0 mW (`runs/run13_closure.rst`). Stitching the scan chains
by clock leaf took the hold cells on scan links from 8,098 to about 100.
Run 14 was the first SIGNOFF PASS from a clean `make signoff`; run 15 gave
the macros' clock gates a leaf buffer's drive, since the first ones clocked
the banks with a 308 ps slew (`runs/run15_make_signoff.rst`).

Open or not checked, as listed in `runs/run15_make_signoff.rst` and the
integration notes: hold slack at FF is thin (+5.4 ps), and hold inside a
block can read a few picoseconds worse in flat chip timing; DRC ran on 85 of
the 425 windows that the command draws; the command's equivalence check rests
2,129 of 49,618 compare points on random cycles (our own `make equivalence`
proves the placed netlist); capture mode and fault coverage are not tested;
the bump map is an assumption; the macros have typical-only views and no
layout.

**RTL freeze.** The RTL was frozen at commit 5295fbd ("Shorter lane and
pointing pipelines"). One change came after it, with its reason from the drop
report: the stage clock gates of the lanes and the pointing unit and the
macro-port clock gates (commits 0b6f0d8 and 06156e7), which kept the bench,
coverage, mutants, equivalence and `bench_event_cycles` as they were.

## Release 1.0

Release 1.0 is commit 2238930: the design of commit ca61606 with its notes
and records. Its figures come from sign-off run 15 (commit ca61606), which
gave SIGNOFF PASS. The release run, run 16, was `make signoff` with
`SIGNOFF_ARGS=--release` in a fresh clone of commit 2238930: SIGNOFF PASS
under the release bars (30 checks passed, the record check's 18 figures
within 2% of run 15's), every own check passing, and every figure equal to
this README's (`runs/run16_release.rst`). `make handoff` writes the views under
`build/flow/final/`: the GDS merged with the cell layouts, the LEF abstract
of the L, the scan-inserted netlist without fill and taps, SDC for `func` and
`shift` at SS and FF, SPEF at SS and FF, and Liberty timing models for both
modes at SS and FF. `doc/integration.rst` is the integration note for the
chip team.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, power and verification notes, design review |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the two register-file macros with their LEF pins |
| `model/` | bit-exact reference model, case generator and its self-check |
| `tb/`, `tests/` | top-level testbench, generated cases, lane unit test, scan and reset checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and hand-off scripts |
| `scripts/` | own checks: floorplan targets, scan chains, SLVT share |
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
| `make test` | model self-check, then `signoff run --only lock,design,bench,coverage,mutants` (the test command of CI) |
| `make place check` | synthesis, floorplan, scan swap and stitch, global placement, and the flow and floorplan checks |
| `make equivalence` | proves the placed, scan-stitched netlist equal to the RTL (shift held off) |
| `make early` | early sign-off of the constraints and taps on the placed design |
| `make route` | clock tree with scan chains by clock leaf, global and detailed routing |
| `make handoff` | final layout, GDS and every hand-off view under `build/flow/final/`, each read back by its consumer (also `make final`, `make views`) |
| `make own-checks` | scan chains and shift, X after reset, SLVT share |
| `make signoff` | rebuilds every stage and view from the committed files, compares the feed points with the `[power]` table, runs the sign-off command and the own checks on the final netlist and DEF and the floorplan checks; prints each verdict and exits non-zero on any failure (`SIGNOFF_ARGS` passes options to the command) |

`build/` holds every result and is not committed. `.ci/run` installs what it
needs and runs the landing checks (`make test`, placement, the flow and
floorplan checks, equivalence and the early sign-off); with an empty `HOME`
it took 11 min 42 s on five cores and 14 min 20 s on three. Set `CPUS` and `THREADS` to pin a run's
cores (default `0-3` and 4). A complete `make signoff` took 36 minutes on
ten to twelve cores (34 to 38 minutes in runs 14 to 16).
