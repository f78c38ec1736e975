Run 15: macro clock gates at a leaf's drive, SIGNOFF PASS from make signoff
===========================================================================

Run 14 passed sign-off, but reading its clock latencies for the integration
notes showed the macros' clock pins late and slow. The clock path to bank 5,
from the timing model constraints at SS (OpenSTA, ``report_checks
-format full_clock_expanded`` on the run-14 views)::

    15   36.3   68.9   43.5 1197.6 ^ clkbuf_4_0__f_clk/Y (BUFx8_ASAP7_75t_L)
     1   25.2  308.5  147.2 1344.7 ^ g_bank[5].u_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
               231.4    2.1 1346.8 ^ g_bank[5].u_bank.u_macro/rclk (fakeregfile_64x64)

The RTL's clock gate wrapper instantiates ``ICGx1``. Hung in place of a leaf
buffer after the tree, it drove one 25 fF macro clock pin with a 308 ps
slew and 147 ps of delay, so the banks were clocked at 404 to 413 ps while
the flops' mean is 247 ps. The sign-off's clock slew check reads flop clock
pins only, and the macros' timing views are typical only, so nothing failed;
but a clock edge that slow on an estimated view is no margin to hand off.

Fix (commit ca61606): the clock tree stage gives each of the 14 macro clock
gates a leaf buffer's drive (``ICGx5``) when it hangs it on the tree. The
RTL is unchanged.

=====================================  ==============  ==============
Figure (SS, from the views)            Run 14          Run 15
=====================================  ==============  ==============
Gate delay to bank 5's rclk (ps)       147.2           64.5
Slew at the gate output (ps)           308.5           69.5
Banks' rclk arrival (ps)               404 to 413      312 to 323
Candidate buffer's rclk arrival (ps)   375             282
=====================================  ==============  ==============

Run 15 is ``make signoff`` in a fresh clone of commit ca61606 with an empty
``build/`` (``CPUS=0-11 THREADS=8 SIGNOFF_ARGS=--record``). It took 34
minutes 32 seconds and wrote ``runs/signoff.csv``.

Verdicts
--------

::

    PASS feed_points: 72 VDD and 60 VSS points from the DEF, as in [power] of signoff/tenorite_cpf.toml
    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan_chains: lengths 2300 2300 2300 2300 2300 2300 2297 87, inverted 00000011, 16184 of 16184 scan flops, 0 missing, 0 twice, as stitched
    PASS scan_shift: 8 chains, 2051 bits through 16184 flops, none wrong
    PASS reset_x_rtl: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS reset_x_netlist: 244 clk and 28 cfg_clk samples after reset, no unknown output, 1 word(s) and 2 reads known
    PASS slvt_share: 13.6% (13500 of 98951 standard cells, cap 32%)
    PASS all floorplan checks (floorplan)
    PASS all floorplan checks (place)
    PASS all floorplan checks (final)

Every hand-off view was read back in its recipe (netlist, LEF, GDS, both
SPEF files, four SDC files, four timing models read by OpenSTA and by
Yosys), each with a PASS line. ``signoff/pending`` is empty. No ECO stage
ran: the routed layout had no violation left to mend.

Figures
-------

Slack by mode and corner (ns; TNS is 0 everywhere):

======================  ========  ========  ========
Slack                   SS        TT        FF
======================  ========  ========  ========
setup, func             0.0316    0.1949    0.2520
hold, func              0.0244    0.0123    0.0054
setup, shift            0.6550    0.7519    0.8051
hold, shift             0.0244    0.0123    0.0054
======================  ========  ========  ========

==================================  ==========================================
Figure                              Run 15
==================================  ==========================================
Static drop                         VDD 0.75% (5.22 mV, at a cell at
                                    (96.5, 144.5) um), VSS 0.78% (5.47 mV,
                                    at bank 0)
Drop at the bank pins               VDD 0.48 to 0.71%, VSS 0.39 to 0.78%
Power on the workload at TT         24.0 mW: internal 9.7, switching 5.3,
                                    leakage 1.1, macros 9.9 (of which 8.0
                                    the specification's fixed figure)
Cells                               86,850 synthesized, 98,951 placed
Hold cells                          8,006 (104 on scan links, 7,163 on data
                                    pins)
SLVT share                          13.6% (13,500 of 98,951)
Cell area                           14,857 um2 of standard cells,
                                    1,507 um2 of macros
Signal wire                         483,200 um, 996,800 vias
Clock                               latency 247 ps, skew 70.7 ps, slew
                                    23.8 ps; port-register skew 18.0 ps
                                    (clk, func, SS), 1.0 ps (cfg_clk),
                                    51.0 ps in shift (limit 500)
DRC                                 0 judged markers on 85 of 425 windows
LVS                                 7 of 7 (no device extraction on ASAP7)
Routing                             0 opens, shorts or rule violations;
                                    the router's 30 notch markers as before
Function                            bench 16 of 16, gate-level 24 of 24,
                                    lines 100%, branches 99.7%, mutants 30
                                    of 30 and 20 of 20
==================================  ==========================================

Against run 14 the figures moved by less than 1%: setup 32.2 to 31.6 ps,
hold 5.5 to 5.4 ps, wire 485,591 to 483,200 um, 288 fewer cells.

What was not run or not judged
------------------------------

- DRC ran on 85 of the die's 425 windows, the command's default draw.
  181,377 markers in 16 rules that stock blocks break too are not judged;
  against run 14 the one new class is 11 ``GATE.S.1`` markers at one spot
  (x = 106.6, y = 130.7 to 131.0 um), where a ``FILLERxp5`` abuts a
  ``TIEHIx1``.
- The command's equivalence check notes that 2,129 of 49,618 compare points
  rest on 20,000 random cycles, not on a proof. The project's own
  ``make equivalence`` proves the placed netlist equal to the RTL with
  ``scan_en`` at 0.
- LVS traced metal and vias to the cells' pins; ASAP7 has no LVS deck.
- The shift mode was not searched for crossings; capture mode and fault
  coverage are not checked by any test.
- Power comes from activity without cell delays (no glitch power), and the
  macros' power and every figure touching them rest on typical-only views.
- The checks ``frozen``, ``antenna`` (the kit has no antenna rules),
  ``rebuilt``, ``levels`` (one level) and ``record`` (a run with
  ``--record``) had nothing to judge.
- The hold-cell counts come from following each hold cell's output in the
  final netlist to the pin that it ends on, with a one-off script that is
  not kept.
