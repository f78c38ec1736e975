Run 14: SIGNOFF PASS from one clean make signoff
================================================

Run 14 is ``make signoff`` in a fresh clone of commit 60eecb1 with an empty
``build/``, on cores 0 to 9 (``CPUS=0-9 THREADS=8 SIGNOFF_ARGS=--record``).
It rebuilt synthesis, floorplan, placement, scan, clock tree, global and
detailed routing, the final layout, GDS and every hand-off view with its
read-back, compared the feed points with the ``[power]`` table, ran the
sign-off command and the own checks on the final netlist and DEF, and the
floorplan checks on the floorplan, placed and final DEF. It took 36 minutes
17 seconds, of which the sign-off command took 24. No ECO stage ran: the
routed layout had no violation left to mend.

Verdicts
--------

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan_chains: lengths 2300 2300 2300 2300 2300 2300 2297 87, inverted 00000011, 16184 of 16184 scan flops, 0 missing, 0 twice, as stitched
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS reset_x_rtl: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS reset_x_netlist: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS slvt_share: 14.0% (13847 of 99239 standard cells, cap 32%)
    PASS all floorplan checks (floorplan)
    PASS all floorplan checks (place)
    PASS all floorplan checks (final)

``record`` is not applicable in a run with ``--record``, which wrote its
figures to ``runs/signoff.csv``. ``signoff/pending`` is empty.

Figures
-------

Slack by mode and corner (ns; TNS is 0 everywhere):

======================  ========  ========  ========
Slack                   SS        TT        FF
======================  ========  ========  ========
setup, func             0.0322    0.1981    0.2520
hold, func              0.0233    0.0118    0.0055
setup, shift            0.6582    0.7540    0.8083
hold, shift             0.0233    0.0118    0.0055
======================  ========  ========  ========

==================================  ==========================================
Figure                              Run 14
==================================  ==========================================
Static drop                         VDD 0.74% (at a leaf clock buffer at
                                    (96.4, 144.5) um), VSS 0.78% (at bank 0)
Power on the workload at TT         24.0 mW: internal 9.7, switching 5.3,
                                    leakage 1.1, macros 9.9 (of which 8.0
                                    the specification's fixed figure)
Cells                               86,850 synthesized, 99,239 placed
Hold cells                          8,093 (95 on scan links, 7,143 on data
                                    pins)
SLVT share                          14.0% (13,847 of 99,239)
Cell area                           14,875 um2 of standard cells,
                                    1,507 um2 of macros
Signal wire                         485,591 um, 998,300 vias
Clock                               latency 247 ps, skew 70.2 ps, slew
                                    23.9 ps; port-register skew 16.7 ps
                                    (clk, func, SS), 1.0 ps (cfg_clk)
DRC                                 0 judged markers on 85 of 425 windows
LVS                                 7 of 7 (no device extraction on ASAP7)
Routing                             0 opens, shorts or rule violations
Function                            bench 16 of 16, gate-level 24 of 24,
                                    lines 100%, branches 99.7%, mutants 30
                                    of 30 and 20 of 20
==================================  ==========================================

The figures equal those of run 13 (commit b04bd13, which differed only in
the pending rows and a Makefile line) to every printed digit.

What was not run or not judged
------------------------------

- DRC ran on 85 of the die's 425 windows, the command's default draw; the
  other windows were not checked in this run. 180,837 markers in 15 rules
  that stock blocks break too are not judged.
- The command's equivalence check notes that 2,126 of 49,618 compare points
  rest on 20,000 random cycles, not on a proof. The project's own
  ``make equivalence`` proves the placed netlist equal to the RTL with
  ``scan_en`` at 0.
- LVS traced metal and vias to the cells' pins; ASAP7 has no LVS deck, and
  no device was extracted.
- The shift mode was not searched for crossings, and capture mode and fault
  coverage are not checked by any test.
- Power comes from activity without cell delays (no glitch power), and the
  macros' power and every figure touching them rest on typical-only views.
- The checks ``frozen``, ``antenna`` (the kit has no antenna rules),
  ``rebuilt`` and ``levels`` (one level) had nothing to judge.
