Power
=====

The block is fed from the chip's bumps through vertical straps on M9. Wide
M8 straps carry the current sideways, vertical M7 straps take it down, and
via stacks from M7 reach the follow-pin rails on M1 and M2 in every row. The
block's supply pins are its M9 straps. Signals never use M8 or M9, and they
share M7 with the narrow M7 straps.

Grid
----

=======  ==========  ==============================  ===========================
Layer    Width (um)  Pitch of one net (um)           Purpose
=======  ==========  ==============================  ===========================
M9       0.62        2.7, VSS 1.35 um from VDD       vertical straps, block pins
M8       1.6         5.4, VSS 2.7 um from VDD        horizontal mesh
M7       0.416       2.7, under the M9 straps        vertical straps, stack tops
M2, M1   0.018       0.54 (rails alternate every     follow-pin rails
                     0.27 um row)
=======  ==========  ==============================  ===========================

- Over each macro a grid of its own crosses every M4 supply bar with M5
  straps (0.12 um every 1.08 um) and ties them to M6 straps (0.288 um every
  3.072 um), which meet the core's M7 straps. Before it, a bank's bars
  reached the grid only where an M7 strap happened to cross them.
- Every M2 rail meets an M7 strap of its net every 2.7 um, and a stack from
  M2 to M7 stands at each crossing, so a cell is at most 1.35 um of rail from
  a stack. The macros' M4 supply bars reach the M7 straps by stacks too.
- Widths follow the deck. M7 allows a vertical wire at most 0.64 um wide and
  the grid generator takes only its listed M7 widths, of which 0.416 um holds
  four cuts a row. Four cuts leave M3 to M6 pads that are no even multiple of
  their layer's minimum width, which M5.W.3 forbids (five cuts, at 0.56 and
  0.6 um M9 straps stacked straight to the rails, left 20,189 such markers).
  The M9 straps are 0.62 um for the same reason, where they crossed M4 bars.
- The M8 mesh is what keeps the drop down. With M9 straps alone and thin M8
  ties, the drop was 12.3% on VDD and 16.4% on VSS (sign-off run 10),
  because current between two bump columns had only the rails to flow in.
  With 1.0 um M8 straps every 2.7 um it fell to 3.8% and 4.3%; the
  1.6 um straps of today carry the north band and the north-west corner,
  beyond the last bump row, sideways to the bumps.
- Via arrays use a cut pitch of 0.114 um, which keeps the V6 to V8 arrays
  within their spacing.
- The platform gives M8 and M9 no resistance. The flow sets them to the
  extraction rules' 8.4e-3 and 8.9e-3 ohm, so that a drop analysis in the
  flow can run.

Bump sites
----------

Until the chip fixes its bump map, we assume one VDD and one VSS site every
50 um on the M9 straps, over the L only:

- rows of sites lie 25 um, 75 um and 125 um above the south edge,
- along a row the sites alternate between VDD and VSS every 25 um, starting
  with VDD 25 um from the west edge, so each net has one site every 50 um in
  both directions,
- a site counts only where it lies inside the L, so the notch gets none.

A bump pad of 16 um covers six M9 straps of its own net, because those are
2.7 um apart. The drop analysis is therefore fed at one point on each of the
net's straps under the pad, at the site's height, and not at a single point.

``make bumps`` reads the routed DEF's M9 straps and prints these points as
the ``[power]`` sources of the sign-off configuration. It fails when a site
has no strap of its net under it. On the current outline (242.2 x 161.5 um)
this gives 12 VDD sites and 10 VSS sites, fed at 72 and 60 points.

Drop
----

The sign-off command's static analysis at the workload's power, with the
specification's 1.2 mW for each bank and 0.8 mW for the candidate buffer,
gives 0.71% on VDD (5.00 mV) and 0.78% on VSS (5.49 mV) in sign-off run 21,
against the limit of 3%. The worst points are the banks on the north edge,
above the last bump row.

Workload power
--------------

The sign-off command runs the workload bench on the final netlist with its
parasitics and reports the power at TT. ``make power-table`` splits it by
unit and by cell class (``scripts/power_table.py``). A cell without a
hierarchical name counts with the registers, clock-gate enables and macro
pins that its output cone reaches first, in proportion where the cone
reaches several units, and a clock buffer or gate counts with the clock pins
below it. The table leaves out the specification's fixed 8.0 mW of the
macros, which the sign-off adds on top.

By unit, in mW at TT for release 1.2 (sign-off run 21), with release 1.1's
total beside it (the 1.1 layout rebuilt from commit 3292edb, equal to run
18). Every cell is attributed; no power is left over.

=====================  ========  =========  =======  ======  ======
Unit                   Internal  Switching  Leakage  1.2     1.1
=====================  ========  =========  =======  ======  ======
``g_lane[0]``          2.754     1.894      0.039    4.688   5.253
``g_lane[1]``          2.516     1.750      0.040    4.306   4.760
``u_file``             0.459     0.313      0.008    0.780   0.772
``u_pointing``         0.198     0.173      0.033    0.405   0.449
``u_loader``           0.218     0.112      0.002    0.332   0.436
``u_registers``        0.204     0.068      0.002    0.274   0.454
``u_scheduler``        0.176     0.062      0.001    0.239   0.211
``u_writer``           0.148     0.076      0.003    0.227   0.718
``u_merge``            0.123     0.073      0.008    0.204   0.229
``g_bank[*]``          0.033     0.108      0.000    0.141   0.125
``u_vertex``           0.076     0.035      0.001    0.112   0.431
``u_buffer``           0.068     0.034      0.001    0.103   0.105
``u_event``            0.020     0.013      0.001    0.034   0.263
other units            0.023     0.005      0.000    0.030   0.028
macros (Liberty view)  1.022     0.006      0.902    1.930   1.929
total                  8.040     4.722      1.042    13.804  16.162
=====================  ========  =========  =======  ======  ======

``g_bank[*]`` holds the logic, gates and clock buffers at the bank macros'
pins, and "other units" the register port and the two reset
synchronizers. By class:

=======================  ========  =========  =======  ======  ======
Class                    Internal  Switching  Leakage  1.2     1.1
=======================  ========  =========  =======  ======  ======
flops                    4.109     0.576      0.047    4.732   6.094
clock gates              0.162     0.096      0.001    0.260   0.294
clock buffers            1.052     1.496      0.005    2.552   3.050
inverters behind flops   0.065     0.369      0.005    0.439   0.457
other inverters          0.071     0.429      0.006    0.506   0.574
hold cells               0.058     0.049      0.002    0.109   0.138
repair and port buffers  0.037     0.244      0.005    0.286   0.369
combinational logic      1.465     1.456      0.068    2.989   3.257
macros (Liberty view)    1.022     0.006      0.902    1.930   1.929
total                    8.040     4.722      1.042    13.804  16.162
=======================  ========  =========  =======  ======  ======

Most of the block's own power is clock: the flops' clock pins, the tree
below the gates and the gates themselves. A flop behind a gate draws
about 0.8 uW while its gate is open and nearly nothing while it is shut, and
one on the free clock draws 1.25 uW. Release 1.2 therefore put clock gates
on the register groups that had run on the free clock while they held
(the sector writer's counts, the event snapshot, the vertex lists, the
statistics counters and the loader's event counts), and gates lane stage 8
behind the pairs that pass the tangency test, as stages 9 to 19 already
were. The lanes' stages 1 to 8 take a clock for every tested pair and are
now the largest share. The register map, its read data and the register
port's request fields stay on the free clock, because they lie on the port's
clock-domain crossing. The ECO stage swaps SLVT cells that keep more than
30 ps of setup slack to LVT. That left 3.8% SLVT cells (15.2% in 1.1)
and took leakage from 1.12 to 1.04 mW, of which 0.90 mW is the macros'
Liberty view.
