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

The picture is the routed design of run 12 (drawn by `make picture`, reduced
by `make layout-picture`). The six sector banks stand in mirrored pairs on
the north edge, the candidate buffer at the middle of the south edge.

## Targets and results

Figures come from the layout of commit bb00940 (sign-off run 12) unless a row names another run. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup slack +33.4 ps, TNS 0 | sign-off run 12 |
| Hold at FF | 10 ps uncertainty | hold slack +5.0 ps | sign-off run 12 |
| Register clock, scan shift | 125 MHz, 100 MHz | met in `func` and `shift` at SS, TT and FF | sign-off run 12 |
| Port budgets | tracks 400 ps, vertices 350 ps, candidates 500 ps, register port 3.6 ns | met; skew at port registers 9.9 ps (clk) | sign-off run 12 |
| Worst-case event | at most 300 cycles | 239 cycles (`bench_event_cycles`) | bench `workload` |
| Cells | about 51,000 planned, ceiling 102,000 | 86,927 synthesized, 102,427 placed | sign-off run 12 |
| Outline | L, 1.5:1 box, NE quarter removed | 242.244 x 161.480 um box, frozen | floorplan |
| Utilization over the L | 54% at the start | 53.8% at the floorplan, 58.6% routed | runs table, run 7 |
| SLVT share | at most 32% of cells | 11.9% (12,215 of 102,427) | own check, run 12 |
| Signal layers | M2 to M7, power on M8 and M9 | met, 0 router markers, 0 opens or shorts | sign-off run 12 |
| Static IR drop | at most 3% per rail | VDD 3.8%, VSS 4.3% (open) | sign-off run 12 |
| DRC | no class beyond a stock block's | pass | sign-off run 12 |
| LVS | pins and ports on their nets | pass | sign-off run 12 |
| Power (workload, TT) | reported | 81.2 mW | sign-off run 12 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | sign-off run 12 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off run 12 |

Figures that touch the register-file macros rest on their typical-only
views and are estimates, and so are power and IR drop, where the macros
count only as the specification's 1.2 mW and 0.8 mW.

## Status

The block is **not signed off**. The last complete sign-off run (run 12)
gives SIGNOFF OPEN: 27 checks pass and the static IR drop stays open in
`signoff/pending`, at 3.8% on VDD and 4.3% on VSS against 3%. An M7 and M8
mesh brought it down from 12.3% and 16.4%; the worst points are now the
banks on the north edge and bank 0 in the north-west corner, whose supply
reaches them through a few stacks. Wider M8 straps gave 3.26% and 3.34% in
an experiment that was not taken further (`runs/run11_power_mesh.rst`).

Closed: function (bench, gate-level simulation on both netlists, coverage,
mutants), logic (size, equivalence, RTL match, structure, crossings), timing
in both modes at every corner with extracted parasitics, placement, grid,
routing, power, DRC, LVS and the throughput goal. The own checks (floorplan
targets, scan chains and shift through every chain, X after reset, SLVT
share) pass on the routed design. The sign-off command's `clocks` check
judges the skew at port registers, so no own script does. The block is
flat, so the command's timing is its flat timing.

**RTL freeze.** The RTL is frozen at commit 5295fbd ("Shorter lane and
pointing pipelines"), declared here. The frozen design has 86,927 cells at
synthesis (16,184 registers), an outline of 242.244 x 161.480 um (core L
28,471 um2) and 53.8% utilization over the L at the floorplan with every
flop counted as a scan flop. From now on an RTL change needs a reason from a
report, a review or a failing test.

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

The flow needs the tools listed in `tools/README.rst`, OpenROAD and KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3
and the installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | model self-check, then `signoff run --only lock,design,bench,mutants` (the test command of CI) |
| `make place check` | synthesis, floorplan, scan swap and stitch, global placement, and the flow and floorplan checks |
| `make equivalence` | proves the placed, scan-stitched netlist equal to the RTL (shift held off) |
| `make early` | early sign-off of the constraints and taps on the placed design |
| `make final` | clock tree, routing, GDS and hand-off views under `build/flow/final/` |
| `make own-checks` | scan chains and shift, X after reset, SLVT share |
| `make signoff` | the complete sign-off run |

`build/` holds every result and is not committed. `.ci/run` installs what it
needs and runs the landing checks.
