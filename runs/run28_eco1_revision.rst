Run 28: ECO 1 revised, its clock leaves and its reset in test mode
===================================================================

Run 28 is the record of ECO 1 as revised after release 1.3, in commits
2420f4b and 8d39877. It is ``make eco1-signoff SIGNOFF_ARGS=--record``
(``CPUS=0-11 THREADS=8``) on the build of run 27, a fresh clone of commit
5ba24e4, in a clone of commit 8d39877: the make targets redid the ECO's
cones, its stage, its views, its sign-off with ``--record``, and its own,
floorplan, tree and power-table checks and its own equivalence check. The
1.2 base was not built or signed again; no file that it builds from has
changed since run 27 signed it. The ECO's stage itself ran before, on
cores 0 to 7 at eight threads, and make took it as it stood. This is not a
release run and not a run from a fresh clone.

Why
---

Three findings led to it.

- The sign-off's own clock skew of ECO 1 was 36.0 ps (runs 24 and 25),
  above the 35 ps of the target, where our tree check read 34.4 ps. The
  timer's clock paths on run 27's layout at SS show the cause. The five new
  leaf buffers hung on the net that the counters' clock gate drives through
  its root buffer (``clknet_0__016617_``), and took that net from 24.4 to
  33.0 fF. The slew at its leaves rose from 36.5 to 46.6 ps, so every start
  register under that gate came later: ``events[27]`` from 259.6 to 264.8 ps
  and ``events[7]``, at the far end of the net, from 258.7 to 270.5 ps.
  The new registers of one leaf came 4 ps later still, at 274.4 ps,
  because the ECO grouped them by x alone and its copy drove registers
  12 um apart in y.
- The issues page asks to try each ``tool:`` row again. The sign-off's
  equivalence check on run 27's build (``--only equiv``, 1,936 s) left the
  same 98 registers undecided, and the row stands.
- We ran our equivalence tool's netlist job of ``make eco1-equivalence`` on
  run 27's build with ``test_mode`` free instead of held low, as ``make
  equivalence`` proves the released netlist. It found the netlists not
  equal in 27 s, with 66 points of the register block that differ (the
  counters' clock-gate enables and next states), and named as the suspect
  ``u_core_reset.u_sync.stage2`` (net ``_015996_``), which the resynthesis
  has as another net (the tool's lines stand in ``tools/README.rst``). The
  RTL hands the reset pin to the flops in test mode
  (``cpf_reset_sync``: ``reset_n = test_mode ? reset_pin_n : synced_n``).
  The ECO's cone script held ``test_mode`` low, where the synchronizer's
  output and the muxed reset look alike, and joined the new logic to the
  first. In the functional mode the two are equal, which is what run 26
  proved; in test mode the new logic of release 1.3 (commit 288ee10) takes
  its reset from the synchronizer, not from the tester. This is probably
  what the earlier report of a difference at ``cand_data[30]`` with
  ``test_mode`` free showed; we did not run that older job again.

What changed
------------

- The new registers get their clock leaves after the edit is placed, from
  their legal places: groups of at most eight within 8 um in x and in y,
  each joining a start leaf of the same gate that has a pin within 10 um if
  that leaf then drives at most 12 registers, else taking a leaf buffer of
  its own at its mean place (``flow/eco1.tcl``, part 2 of the clock).
- The cones are joined to the layout's nets with only ``scan_en`` held, and
  the cone options enter the patch's stamp, so that changing them takes the
  cones again (they did not, at first).
- Our own ECO equivalence check leaves ``test_mode`` free.
- The VT swap also takes start paths that the edit's loads took under its
  25 ps margin: the patch's loads on the core reset's buffer tree took
  ``cand_valid`` from 63 to 19 ps in the stage's own timer, and the swap
  stopped there as on a start path. It skips the block's ports, which had
  stopped the stage with an error.
- The ECO's configuration lists five more dead start gates (AND3 gates of
  the old reset terms) and has a goal of at most 35 ps of clock skew.

Trials
------

Each trial redid the ECO's stage on run 27's build (under two minutes) and
was judged at its final DEF; none of them was a full sign-off.

========  ==========================================  ===============================================
Trial     Change                                      Result
========  ==========================================  ===============================================
1         clock leaves from legal places              tree check 30.8 ps; sign-off ``--only frozen,slack,clocks``: skew 30.8 ps, setup +36.6 ps, hold +10.6 ps, frozen passed with start leaves joined
2         cones with ``test_mode`` free               no change: the options were not in the stamp
3         the same, with the stamp                    stage stopped in the VT swap at a port
4         the swap skips ports                        ``cand_valid`` 19.2 ps in the stage's timer, the swap stopped there
5         the swap takes degraded start paths         stage's timer back at its start figure, +30.4 ps; ``cand_out`` 94.5 ps
========  ==========================================  ===============================================

Results
-------

The ECO's stage of trial 5 took 1 min 45 s on eight threads. It placed
the patch's 16 registers in three groups on leaf buffers of their own (one,
eight and five registers) and two on the start leaf ``clknet_leaf_5``, and
took 33 start cells to SLVT (21 on ``event_number[15]``'s path, 6 on
``cand_valid``'s, the rest on the counters' carry chains). Run 28 then
took 106 minutes, from 23:01 to 00:48 UTC, 29 of them for the second step
of our own equivalence check; ``make`` ended with exit 0 and an empty
failures file. The sign-off of ECO 1 ended:

::

    PASS  frozen       7 of 7 items passed, 537 s
            note: clock_tree: frozen.except allows 19 changes
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 1611 s
    OPEN  equiv        5 of 6 items passed, 2319 s
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tenorite_cpf-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    PASS slvt_share: 3.9% (3753 of 96917 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 30.8 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS clock_tree_ff: skew 26.3 ps over 16127 clk pins, macros' 14 included
    PASS hold_cells: 5551 hold cells, scan_link 458, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; ...
    PASS power table: 96924 cells, 13.81 mW, unattributed 0.00 mW (0.0%)

Every other group passed as in run 24, with the scan chain and scan shift,
reset-X, feed-point and floorplan checks. Our own equivalence check, with
``test_mode`` free, passed both steps with a proof whose certificate the tool's own checker
accepted: the resynthesis against the patched RTL, in about a minute, and
the final netlist against the resynthesis, register by register with only
``scan_en`` held, in 1,729 s on eight threads (the verdict lines stand in
``tools/README.rst``).

=========================================  ==============  ============  ==============  ===============
Figure                                     1.2 (run 21)    1.3 target    1.3 (run 24)    Run 28
=========================================  ==============  ============  ==============  ===============
Cells added, fill aside                    none            at most 400   327             326
Start cells moved                          none            0             0               0
Start cells removed                        none            dead only     105             110
Start cells resized (LVT to SLVT)          none                          48              33
Nets rerouted                              none            about 1,000   798             800
Setup slack at SS (ps)                     +37.3           at least +25  +36.1           +36.7
Hold slack at FF, func and shift (ps)      +10.6           at least +10  +10.6           +10.6
Clock skew, all clk pins, tree check (ps)  30.8            at most 35    34.4            30.8
Clock skew, sign-off's figure (ps)         30.8                          36.0            30.8
Power on the workload at TT (mW)           21.80           at most 22.0  21.81           21.81
Static drop, worst rail (%)                0.78                          0.78            0.78
SLVT share                                 3.8%            at most 32%   3.9%            3.9%
Hold cells                                 5,548                         5,550           5,551
Coverage, lines and branches               100%, 99.7%     90%           100%, 99.7%     100%, 99.7%
Mutants                                    30/30, 20/20                  30/30, 20/20    30/30, 20/20
Bench event cycles                         239             at most 300   239             239
Sign-off's equivalence                     proved                        98 undecided    98 undecided
=========================================  ==============  ============  ==============  ===============

The registers under the counters' clock gate now reach 259.0 to 267.8 ps
at SS by the tree check (run 24: up to 274.4 ps), and the latest pin of
the block is again a lane register of 1.2, at 270.9 ps. ``make
port-timing`` on the ECO's configuration gave the port slack in the
integration notes (section Release 1.3): the outputs behind the core reset
gained 16.4 to 32.1 ps of setup slack at SS against 1.2, since their cells
went to SLVT, and it ends with FAIL on the flow's and the models' spread,
as for 1.2 (the pending row of release 1.2).

``runs/signoff.csv`` holds run 28's figures for ECO 1: cell area 14,746.1
um2, 21.8058 mW, setup 0.036652 ns, wire length 489,903 um; the others are
as in run 24. ``runs/eco1_layout.png`` is drawn from run 28's layout by
``make eco1-picture`` (326 new cells between (26.8, 1.1) and (179.5, 18.1)
um). After run 28, only the wording of the reason of the configuration's
``[frozen]`` exceptions changed (its leaves are no longer counted).

CI (``.ci/run``, empty ``HOME``, ``CPUS=12-14 THREADS=3``) passed on commit
8d39877 in a fresh clone in 23 min 25 s, beside run 28.

Not run
-------

No release run was made of the revised ECO, and no ``make signoff`` from a
fresh clone: release 1.3 stays commit 288ee10 with release run 25, whose
ECO takes its reset in test mode from the synchronizer and has 36.0 ps of
skew by the sign-off's figure. The older job of our equivalence tool
against the patched RTL was not run again.
