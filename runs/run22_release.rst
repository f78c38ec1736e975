Run 22: release 1.2
===================

Run 22 is the release run: ``make signoff`` with ``SIGNOFF_ARGS=--release``
in a fresh clone of commit a46d90a, the release commit, with an empty
``build/`` (``CPUS=0-11 THREADS=8``). It rebuilt every stage and hand-off
view from the committed files, read each view back, compared the feed
points, ran the sign-off command under its release bars, the own checks,
the tree checks and the power table. It took 46 minutes and ended with
exit status 0; no line of its output starts with FAIL (93 PASS lines).

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS slvt_share: 3.8% (3696 of 96701 standard cells, cap 32%)
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS clock_tree_ff: skew 26.3 ps over 16111 clk pins, macros' 14 included
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, gate_enable 0, logic 27, mixed 0; 5277 chain ends, 0 untimed under func
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

The report's ``release`` flag is set. The ``record`` check compared the
run's main figures with ``runs/signoff.csv`` (written by run 21) and found
all 18 within 2%. The two rows of ``signoff/pending`` are the project's own
(the hold cells of release 1.1 and the port agreement of release 1.2) and
left nothing open under the release bars. ``make port-timing`` is not part
of ``make signoff`` and was not run here; its figures are run 21's.

Against the README
------------------

=================================  ================  ================
Figure                             README (run 21)   Run 22
=================================  ================  ================
Setup slack at SS (ps)             +37.3             +37.3
Hold slack at FF (ps)              +10.6             +10.6
Clock skew over all clk pins (ps)  30.8              30.8
Static drop, VDD / VSS (%)         0.71 / 0.78       0.71 / 0.78
Power on the workload (mW)         21.8              21.8
The design's own power (mW)        13.80             13.80
Cells, synthesized / placed        87,461 / 96,701   87,461 / 96,701
SLVT share                         3.8%              3.8%
Hold cells                         5,548             5,548
Bench event cycles                 239               239
=================================  ================  ================
