Power grid and bump sites
=========================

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

The sign-off command's static analysis at the workload's power (81.2 mW at
TT, with 1.2 mW for each bank and 0.8 mW for the candidate buffer) gives
3.8% on VDD and 4.3% on VSS with the mesh, against the limit of 3%. The
worst points are the banks on the north edge, 21 um above the last bump
row, and bank 0 in the north-west corner, 40 um from the nearest VSS bump
column. Both stay open in the pending list. Wider M8 straps over the north
band are the next step.
