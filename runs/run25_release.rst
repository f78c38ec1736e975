Run 25: release run of 1.3
==========================

Run 25 is release 1.3's release run: ``make signoff`` with
``SIGNOFF_ARGS=--release`` in a fresh clone of commit 288ee10, the release
commit, with an empty ``build/`` (``CPUS=0-11 THREADS=8``). It rebuilt the
1.2 base and ECO 1 and every stage and hand-off view of both from the
committed files, read each view back, applied the RTL and test patches to a
copy, ran the sign-off command under its release bars on both
configurations, and the own checks, tree checks and power table on both.
It took 152 minutes and ended with make's exit status 2: the 1.2 base
gave SIGNOFF PASS, and ECO 1 gave SIGNOFF FAIL on its equivalence check
alone. 165 lines of its output start with PASS; the only line that starts
with FAIL is make's note that ECO 1's sign-off failed.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS slvt_share: 3.8% (3696 of 96701 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5277 chain ends, 0 untimed under func (204 s)
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

    ERROR equiv        5 of 6 items passed, 2508 s
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  frozen       7 of 7 items passed, 615 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tenorite_cpf-eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
    PASS scan_shift: 8 chains, 2147 bits through 16200 flops, none wrong
    PASS slvt_share: 3.9% (3768 of 96923 standard cells, cap 32%)
    PASS all floorplan checks (final)
    PASS clock_tree_ss: skew 34.4 ps over 16127 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5550 hold cells, scan_link 457, register_data 4834, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5279 chain ends, 0 untimed under func (150 s)
    PASS power table: 96930 cells, 13.81 mW, unattributed 0.00 mW (0.0%)
    FAIL sign-off: eco1_signoff_run

Both reports carry the ``release`` flag. Under the release bars a row of
``signoff/pending`` leaves nothing open: ECO 1's equivalence item, which
runs 23 and 24 gave as open with its pending row, now fails the
configuration, with the same 98 registers of the four tolerance multipliers
undecided and the same pending text. Every other check of ECO 1 passed,
the frozen check among them. The record check compared each
configuration's 18 main figures with ``runs/signoff.csv`` of commit 288ee10
(the 1.2 base's from run 23, ECO 1's from run 24) and found all within
their tolerance. Release 1.3 is therefore not signed off by this run; the
1.2 base is, again.

Port timing
-----------

``make port-timing``, which ``make signoff`` does not run, was run
afterwards on this build for both configurations, ECO 1's as::

    make FLOW_BUILD=build/eco1/flow SYNTH_OUT=build/eco1/synth/tenorite_cpf.v \
         CHECKS_DIR=build/eco1/checks SIGNOFF_OUT=build/signoff/eco1 \
         SIGNOFF_CONFIG=signoff/tenorite_cpf_eco1.toml LAYOUT_GIVEN=1 \
         PORT_SIGNOFF=build/signoff/eco1/full port-timing

Both end with FAIL, as
they do by design, because the flow and the timing models differ from the
sign-off by more than 1 ps (86 of 88 figures in both; the pending row of
release 1.2). The hand-off constraints agree with the sign-off within
0.1 ps on both. The sign-off's port slack by group, 1.3 against 1.2 on the
same build, is in the integration notes (section Release 1.3): in ``func``
at SS the outputs that the core reset reaches lost 7.8 ps (``trk_ready``,
``vtx_ready``) and 11.8 ps (``cand_out``) of setup slack; no other group
moved by more than 2.3 ps.

CI
--

``.ci/run`` ran in another fresh clone of commit 288ee10 at the same time,
with an empty ``HOME`` on three other cores (``CPUS=12-14 THREADS=3``). It
passed in 24 minutes 22 seconds, above the 20 minutes aimed at; it shared
the machine with this run.

Against the README
------------------

=========================================  ================  ================
Figure                                     README (run 24)   Run 25
=========================================  ================  ================
ECO 1: cells added, fill aside             327               327
ECO 1: start cells removed / moved         105 / 0           105 / 0
ECO 1: start cells resized                 48                48
ECO 1: nets rerouted                       798               798
Setup slack at SS (ps)                     +36.1             +36.1
Hold slack at FF (ps)                      +10.6             +10.6
Clock skew, tree check / sign-off (ps)     34.4 / 36.0       34.4 / 36.0
Static drop, worst rail (%)                0.78              0.78
Power on the workload (mW)                 21.81             21.81
The design's own power (mW)                13.81             13.81
SLVT share                                 3.9%              3.9%
Hold cells                                 5,550             5,550
Coverage, lines / branches                 100% / 99.7%      100% / 99.7%
Mutants                                    30/30, 20/20      30/30, 20/20
Bench event cycles                         239               239
Equivalence                                98 undecided      98 undecided
=========================================  ================  ================

The 1.2 base's figures equal run 21's, as recorded: setup +37.3 ps, hold
+10.6 ps, skew 30.8 ps, 21.80 mW (13.80 mW own), drop 0.78%, 87,461
cells synthesized and 96,701 placed, 5,548 hold cells, SLVT share 3.8%.
