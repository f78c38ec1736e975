Run 27: make signoff with ECO 1's own equivalence check
=======================================================

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
5ba24e4, with an empty ``build/`` (``CPUS=0-11 THREADS=8``): the first
``make signoff`` that runs ``make eco1-equivalence``. It rebuilt the 1.2
base and ECO 1 and every view of both from the committed files, read each
view back, and ran the sign-off command, the own checks, the floorplan
checks, the tree checks and the power table on both, and then ECO 1's own
equivalence check. It took 168 minutes and ended with make's exit status 0;
no line of its output starts with FAIL.

::

    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; ...
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

    OPEN  equiv        5 of 6 items passed, 2357 s
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  frozen       7 of 7 items passed, 563 s
    SIGNOFF OPEN tenorite_cpf-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan_shift: 8 chains, 2147 bits through 16200 flops, none wrong
    PASS slvt_share: 3.9% (3768 of 96923 standard cells, cap 32%)
    PASS clock_tree_ss: skew 34.4 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5550 hold cells, scan_link 457, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; ...
    PASS power table: 96930 cells, 13.81 mW, unattributed 0.00 mW (0.0%)

The 1.2 base gave SIGNOFF PASS and ECO 1 gave SIGNOFF OPEN on its
equivalence item alone, the ``tool:`` row. Both steps of ECO 1's own
equivalence check proved their netlists equal: the resynthesis against the
patched RTL, and ECO 1's final netlist against the resynthesis, register by
register over 33,920 points. The second step took 247 s and 2.6 GB here,
against 1,703 s and 7.2 GB in run 26 on the same two netlists (byte for byte
the same files); we have not found why. The record that ``--record`` wrote,
``runs/signoff.csv``, came out the same as the committed one, so every
figure of the README stands.

This was not a release run: release 1.3 stays commit 288ee10 with its
release run 25, and ECO 1 is still not signed off.
