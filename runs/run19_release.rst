Run 19: release 1.1
===================

Run 19 is the release run: ``make signoff`` with ``SIGNOFF_ARGS=--release``
in a fresh clone of commit 9380aa1, the release commit, with an empty
``build/`` (``CPUS=0-11 THREADS=8``). It rebuilt every stage and hand-off
view from the committed files, read each view back, compared the feed
points, ran the sign-off command under its release bars, the own checks and
the tree checks. It took 48 minutes 58 seconds and ended with exit status 0;
no line of its output starts with FAIL (88 PASS lines).

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS slvt_share: 15.2% (14810 of 97241 standard cells, cap 32%)
    PASS all floorplan checks (floorplan), (place), (final)
    PASS clock_tree_ss: skew 27.2 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS clock_tree_ff: skew 22.4 ps over 16111 clk pins, macros' 14 included
    PASS hold_cells: 6288 hold cells, scan_link 492, register_data 5540, port 0, macro_pin 222, gate_enable 0, logic 32, mixed 2; 5964 chain ends, 0 untimed under func

The report's ``release`` flag is set. The ``record`` check compared the
run's main figures with ``runs/signoff.csv`` (written by run 18) and found
all 18 within 2%. The two rows of ``signoff/pending`` are the project's own
(release 1.1's missed targets) and left nothing open under the release bars.

Against the README
------------------

=================================  ================  ================
Figure                             README (run 18)   Run 19
=================================  ================  ================
Setup slack at SS (ps)             +29.9             +29.9
Hold slack at FF (ps)              +10.6             +10.6
Clock skew over all clk pins (ps)  27.2              27.2
Static drop, VDD / VSS (%)         0.71 / 0.78       0.71 / 0.78
Power on the workload (mW)         24.2              24.2
Cells, synthesized / placed        86,850 / 97,241   86,850 / 97,241
Hold cells                         6,288             6,288
SLVT share                         15.2%             15.2%
=================================  ================  ================

Every figure equals run 18's, as the flow is deterministic at a fixed
thread count and the release commit changed only notes and records. What
run 19 did not run or judge is what run 18's record lists.
