Run 16: release 1.0
===================

Run 16 is the release run: ``make signoff`` with ``SIGNOFF_ARGS=--release``
in a fresh clone of commit 2238930, the release commit, with an empty
``build/`` (``CPUS=0-11 THREADS=8``). It rebuilt every stage and hand-off
view from the committed files, read each view back, compared the feed
points, ran the sign-off command under its release bars and the own checks.
It took 38 minutes 4 seconds and ended with exit status 0; no line of its
output starts with FAIL (85 PASS lines).

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tenorite_cpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS scan_chains: lengths 2300 2300 2300 2300 2300 2300 2297 87, inverted 00000011, 16184 of 16184 scan flops, 0 missing, 0 twice, as stitched
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS reset_x_rtl: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS reset_x_netlist: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS slvt_share: 13.6% (13500 of 98951 standard cells, cap 32%)
    PASS all floorplan checks (floorplan)
    PASS all floorplan checks (place)
    PASS all floorplan checks (final)

The report's ``release`` flag is set. The ``record`` check compared the
run's main figures with ``runs/signoff.csv`` (written by run 15) and found
all 18 within 2%.

Against the README
------------------

=================================  ================  ================
Figure                             README (run 15)   Run 16
=================================  ================  ================
Setup slack at SS (ps)             +31.6             +31.6
Hold slack at FF (ps)              +5.4              +5.4
Static drop, VDD / VSS (%)         0.75 / 0.78       0.75 / 0.78
Power on the workload (mW)         24.0              24.0
Cells, synthesized / placed        86,850 / 98,951   86,850 / 98,951
SLVT share                         13.6%             13.6%
Signal wire (um)                   483,200           483,200
=================================  ================  ================

Every figure equals run 15's, as the flow is deterministic at a fixed
thread count and the release commit changed only notes and records. What
run 16 did not run or judge is what run 15's record lists (DRC on 85 of 425
windows, the command's equivalence resting 2,129 compare points on random
cycles, no LVS deck, no capture-mode or fault-coverage test, typical-only
macro views).
