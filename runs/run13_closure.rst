Closure: static drop, power at its source and scan links by clock leaf
======================================================================

Run 12 (commit bb00940) ended SIGNOFF OPEN with the static drop as the only
open check. Run 13 is the complete sign-off of commit b04bd13, which holds
every fix below; it took 28 minutes with six jobs on cores 0 to 11.

Failing lines of run 12
-----------------------

::

    fail drop/VDD: 3.8 % (at most 3), at g_bank[5].u_bank.u_macro, north edge
    fail drop/VSS: 4.3 % (at most 3), at g_bank[0].u_bank.u_macro, north-west corner

Both stood on pending rows. To have the run-12 figures beside the new ones,
commit bb00940 was built again in a build folder of its own and its power
and drop checks were run there (``signoff run --only power,ir``). That
rebuild gave the same 81.157 mW, 3.84% and 4.31%, and 102,427 cells, so the
"before" columns below come from it.

Diagnosis
---------

The drop map put the worst points on the banks' own pins, and the power by
unit (``scripts/power_by_unit.py`` on the power check's instance table)
showed where the current came from:

- **Power at its source.** Of the 73.2 mW in the instance table, the seven
  macros' Liberty views took 38.6 mW, nearly all internal power on their
  clock pins. Each macro's read and write clocks toggled on every cycle,
  while a bank port is used on about 3% of them. The two lanes took
  7.4 mW and 7.3 mW, because every lane and pointing stage was clocked on
  every cycle without a stall, while at the 450-cycle cadence a lane holds
  a pair on under half of them.
- **Macro supply path.** A bank's M4 supply bars reached the grid only
  where an M7 strap happened to cross them, through a single M4-to-M7
  stack. The banks obstruct M1 to M4 only.
- **North band and north-west corner.** Both lie beyond the last bump row
  (125 um) and, for VSS, 40 um from a bump column; only the M8 straps
  carry current there sideways.

Fixes
-----

All went into one run, checked at sign-off with DRC, routing and timing:

1. Each macro port is clocked through a clock gate of its own (read gate
   enabled by the read, write gate by the write), with ``scan_en`` as its
   test enable. The gates come off ``clk`` before the tree and are hung on
   the input net of the nearest leaf buffer after it (commits 0b6f0d8,
   d2ecb1d).
2. A macro grid: M5 straps of 0.12 um every 1.08 um cross every M4 bar, M6
   straps of 0.288 um every 3.072 um tie them to the core's M7 straps; the
   M8 straps are 1.6 um wide at the same 5.4 um pitch (commit 61dbb46).
3. Each lane and pointing stage's data registers load only when the stage
   that feeds them holds a pair, an end marker, a candidate or a trailer
   and the block is not stalled; valid and marker bits stay on the
   ungated stall clock (commit 06156e7). The bench (16 of 16),
   coverage (100% lines, 99.7% branches), mutants (30 of 30, 20 of 20),
   equivalence and ``bench_event_cycles`` (239) are unchanged.
4. The scan chains are stitched again by clock leaf once the tree stands
   (commit 5694f4d), which section Hold below covers.

An experiment with fixes 1 and 2 alone (on the earlier lane RTL, build
folder of its own, ``--only power,ir,drc,routing``) gave 43.8 mW, 1.03% on
VDD and 0.89% on VSS, DRC and routing passing: the macros' Liberty power
fell from 38.57 to 1.93 mW.

Drop and power
--------------

=====================================  ==============  ==============
Figure                                 Run 12          Run 13
                                       (bb00940)       (b04bd13)
=====================================  ==============  ==============
Drop, VDD (%)                          3.84            0.74
Drop, VSS (%)                          4.31            0.78
Worst VDD point                        bank 5          leaf buffer at
                                                       (96.4, 144.5)
Worst VSS point                        bank 0          bank 0
Power on the workload at TT (mW)       81.2            24.0
=====================================  ==============  ==============

Drop at the bank pins (worst pin of each macro, % of 0.7 V, read from the
IR check's voltage tables):

======  ============  ============  ============  ============
Macro   VDD, run 12   VDD, run 13   VSS, run 12   VSS, run 13
======  ============  ============  ============  ============
bank 0  2.64          0.48          4.31          0.78
bank 1  2.55          0.48          3.74          0.65
bank 2  2.86          0.53          2.77          0.46
bank 3  2.70          0.51          2.85          0.48
bank 4  3.28          0.61          2.76          0.42
bank 5  3.84          0.71          2.60          0.39
buffer  2.12          0.20          2.49          0.23
======  ============  ============  ============  ============

Workload power by unit at TT (mW), from ``scripts/power_by_unit.py``. The
table holds the cells and the macros' Liberty power; the sign-off adds the
specification's 1.2 mW for each bank and 0.8 mW for the candidate buffer
(8.0 mW) on top.

=======================================  ========  ========
Unit                                     Run 12    Run 13
=======================================  ========  ========
Macros (Liberty view)                    38.57     1.93
Clock tree                               8.34      2.94
Unnamed logic (flattened, repair, hold)  7.84      4.82
Lane 0                                   7.44      2.17
Lane 1                                   7.31      2.01
Pointing unit                            1.50      0.11
Sector writer                            0.45      0.46
Track file                               0.33      0.32
Register block                           0.30      0.30
Vertex table                             0.27      0.27
Loader                                   0.25      0.25
Candidate merge                          0.22      0.09
Other units                              0.34      0.37
Total of the table                       73.16     16.04
With the macros' fixed power             81.2      24.0
=======================================  ========  ========

Hold
----

Run 12 had 11,033 hold cells, 8,098 of them on scan links (cells whose path
ends at a scan flop's SI pin), because the chains were stitched by location
before the tree and neighbours hung on different leaves. Run 13 stitches
them again leaf by leaf after the tree, and 95 hold cells stay on scan
links. The lane stage gates bring hold cells of their own: the stage-delay
registers (``u_track_fields``, ``u_centre_ride``, ``u_radius_ride`` and the
like) pass a word from one stage's gate to the next with no logic between,
and the tree balances gated branches only coarsely (clock skew 70.2 ps
against 29 ps in run 12), so 7,143 hold cells sit on D pins against 2,219.
The uncertainty and derates are unchanged.

=====================================  ==============  ==============
Figure                                 Run 12          Run 13
=====================================  ==============  ==============
Hold cells in the final layout         11,033          8,093
  on scan links (SI)                   8,098           95
  on data pins (D)                     2,219           7,143
Placed cells                           102,427         99,239
SLVT share                             11.9%           14.0%
Hold slack at FF, func (ps)            +5.0            +5.5
Hold slack at FF, shift (ps)           +5.0            +5.5
Setup slack at SS, func (ps)           +33.4           +32.2
Clock skew (ps)                        29.2            70.2
Port-register skew, clk, SS (ps)       9.9             16.7
=====================================  ==============  ==============

The hold cell counts come from the final netlists, by following each hold
cell's output to the pin that it ends on (a one-off script, not kept).

Verdict of run 13
-----------------

::

    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row tenorite_cpf:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row tenorite_cpf:ir:drop/VSS: remove the row
    FAIL  record       16 of 18 items passed
            fail power_mw: 24.042, recorded as 81.157 (within 1.62)
            fail wire_length_um: 4.8559e+05, recorded as 4.5319e+05 (within 9.06e+03)
    SIGNOFF FAIL tenorite_cpf (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels

Both failures are bookkeeping: the drop passes (0.74% and 0.78%), so the two
pending rows went (commit 60eecb1), and the recorded figures were taken
from run 12. Run 14, ``make signoff`` from a fresh clone, records the new
figures. Every other check passed, the crossings check too, with chain 7
now starting on the port reset's first synchronizer stage.

Slack by mode and corner (ns; TNS is 0 everywhere):

======================  ========  ========  ========
Slack                   SS        TT        FF
======================  ========  ========  ========
setup, func             0.0322    0.1981    0.2520
hold, func              0.0233    0.0118    0.0055
setup, shift            0.6582    0.7540    0.8083
hold, shift             0.0233    0.0118    0.0055
======================  ========  ========  ========

No ECO stage was needed: the routed layout had no hold, slew or DRC
violation at sign-off. The router's 30 markers on the notch's edge are the
known ones that sign-off's routing check does not see (0 router
violations).
