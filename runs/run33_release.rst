Run 33: release run of release 1.4
==================================

Run 33 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit fca4684, with an empty ``build/`` (``CPUS=6-13 THREADS=8``). It
rebuilt every stage and hand-off view from the committed files, read each
view back, built the bench copy with its three test patches, ran the
sign-off command under the release bars, and then the own checks, the
floorplan checks at the floorplan, placed and final stages, the tree checks
and the power table. It took 98 minutes (02:56 to 04:34 UTC on 2026-12-26)
and ended with make's exit status 0; 94 lines of its output start with PASS
and none with FAIL.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS powerup_request: seed 1, 19 power-ups (1 at time zero, 6 together, 6 port later, 6 port first) and 6 core resets under a request, 250 reads right
    PASS scan_chains: lengths 2303 2303 2303 2303 2303 2303 2297 87, 16202 of 16202 scan flops
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 28.6 ps over 16129 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 6192 hold cells, scan_link 480, register_data 5296, port 0, macro_pin 285, gate_enable 0, logic 126, mixed 5; 5942 chain ends, 3 untimed under func (196 s)
    PASS power table: 97860 cells, 14.00 mW, unattributed 0.00 mW (0.0%)

Every figure of the sign-off equals run 32's (setup +22.3 ps, hold
+10.7 ps, 22.0 mW, 87,639 cells at synthesis), the record check found all
18 recorded figures within its tolerance, and the final DEF and netlist are
byte for byte those of run 32's build. The mutation check caught 30 of 30
and 20 of 20 mutants, and coverage was 100% of lines and branches.

DRC draws
---------

The release run's DRC ran on its default 85 of the 425 windows. On run 32's
build, whose final DEF is the same, four more draws (``signoff run
signoff/tenorite_cpf.toml --only drc --seed 1`` to ``4``, each on three
cores in 37 to 44 minutes) passed, each on 85 windows. A scratch count that
places each window file by the box of its vias gives 239 of the L's 329
windows covered by run 32's draw and these four; the script was not kept.
The other 90 windows of the L have not been checked on this layout.

Not run here: ``make port-timing``, which fails at 1 ps by design (its
figures are run 32's, in the integration notes), and CI, which passed
separately on commits fca4684 (17 min 54 s) and 0317239 (15 min 13 s),
each on seven cores with an empty ``HOME``. The crossing-bound check came
after this run's commit and runs in ``make check``, not in ``make
signoff``.
