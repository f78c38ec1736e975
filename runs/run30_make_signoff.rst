Run 30: make signoff with --record on release 1.3
=================================================

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
f084916, with an empty ``build/`` (``CPUS=0-11 THREADS=8``). Commit f084916
differs from the release commit 6c70832 only in the README, the integration
notes, the run records, the tool notes and the wording of one pending
row's reason; no input of a stage changed. It is the record run of release
1.3 as revised in run 28, which had not been made from a fresh clone
before: run 27 was that of the first cut, and run 28 recorded the revision
on run 27's build.

It rebuilt the 1.2 base and ECO 1 and every stage and hand-off view of
both from the committed files, read each view back, applied the RTL and
test patches to a copy, ran the sign-off command with ``--record`` on both
configurations, and then the own checks, tree checks, power tables and our
own equivalence check of ECO 1. It took 188 minutes (06:28 to 09:37 UTC on
2026-12-25) and ended with make's exit status 0. 163 lines of its output
start with PASS and none with FAIL.

::

    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5277 chain ends, 0 untimed under func (245 s)
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

    OPEN  equiv        5 of 6 items passed, 2625 s
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  frozen       7 of 7 items passed, 758 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN tenorite_cpf-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan_chains: lengths 2316 2300 2300 2300 2300 2300 2297 87, 16200 of 16200 scan flops
    PASS clock_tree_ss: skew 30.8 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5551 hold cells, scan_link 458, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5280 chain ends, 0 untimed under func (231 s)
    PASS power table: 96924 cells, 13.81 mW, unattributed 0.00 mW (0.0%)

Verdicts
--------

- The 1.2 base: SIGNOFF PASS, 29 checks passed. Under ``--record`` the
  record check has nothing to judge, as in runs 21 and 27.
- ECO 1: SIGNOFF OPEN on its equivalence item alone, the ``tool:`` row of
  ``signoff/pending``. The sign-off's check left the same 98 registers of the
  four tolerance multipliers undecided, after 2,625 s. This is the third try
  of that check on the revision (runs 28, 29 and 30); the row
  stands. All 28 other checks passed,
  among them frozen (7 of 7) and the nine goals (the 35 ps clock skew among
  them).
- Every own, floorplan, tree and power-table check passed on both
  configurations.
- Our own equivalence check of ECO 1 (``make eco1-equivalence``) passed both
  steps with ``scan_en`` held low and ``test_mode`` free: the resynthesis
  against the patched RTL, and the final netlist against the resynthesis
  register by register (the second step in 28 minutes). The tool's verdict
  lines are the same words as in run 28 (``tools/README.rst``).

Release 1.3 is therefore still not signed off: the ``--record`` run that
the issue asks for gives SIGNOFF PASS for the 1.2 base and SIGNOFF OPEN, not
PASS, for ECO 1.

Figures
-------

The record that ``--record`` wrote, ``runs/signoff.csv``, came out byte for
byte the same as the committed one, so every figure of the README stands:
for ECO 1, setup slack +36.7 ps at SS, hold slack +10.6 ps at FF, clock skew
30.8 ps, workload power 21.81 mW, 326 cells added, 110 removed, 0 moved, 33
resized and 800 nets rerouted, static drop 0.78%; for the 1.2 base the
figures of run 21. Both final DEFs are byte for byte those of release run
29, whose build from commit 6c70832 was kept. ECO 1's final GDS differs from
run 29's in 1,194 bytes, all in the date fields of the 199 library and
structure header records (a scratch comparison record by record); its
size and every other record are the same.

What this does not show
-----------------------

- It is a ``--record`` run, not a release run: release run 29 stands as the
  release run of release 1.3.
- ``make port-timing`` was not run (it fails at 1 ps by design; run 29's
  port timing stands).
- The sign-off's DRC ran on the same 85 of the die's windows as in run 29,
  since the seed was the default; the extra draws on run 29's build are in
  ``run29_release``.
