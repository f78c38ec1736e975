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

The picture is the routed design of run 7 (drawn by `make picture`, reduced
by `make layout-picture`). The six sector banks stand in mirrored pairs on
the north edge, the candidate buffer at the middle of the south edge.

## Targets and results

Figures come from commit @FIGCOMMIT@ unless a row names another run.

@TABLE@

## Status

@STATUS@

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, floorplan, power, verification notes and the design review |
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
| `make eqcheck` | proves the synthesized netlist equal to the RTL |
| `make early` | early sign-off of the constraints and taps on the placed design |
| `make final` | clock tree, routing, GDS and hand-off views under `build/flow/final/` |
| `make own-checks` | scan chains and shift, X after reset, SLVT share |
| `make signoff` | the complete sign-off run |

`build/` holds every result and is not committed. `.ci/run` installs what it
needs and runs the landing checks.
