Power grid and bump sites
=========================

The block is fed from the chip's bumps through straps on M9, which carry the
current across the L. M8 ties the M9 straps together sideways, and via stacks
take the supply down to follow-pin rails on M1 and M2 in every row. The
block's supply pins are its M9 straps. Signals never use M8 or M9.

Grid
----

=======  ==========  =============================  ===========================
Layer    Width (um)  Pitch of one net (um)          Purpose
=======  ==========  =============================  ===========================
M9       0.56        2.7, VSS 1.35 um from VDD      vertical straps, block pins
M8       0.08        10.8, VSS 2.7 um from VDD      horizontal ties between M9
                                                    straps
M2, M1   0.018       0.54 (rails alternate every    follow-pin rails
                     0.27 um row)
=======  ==========  =============================  ===========================

- Every M2 rail meets a strap of its net on M9 every 2.7 um, and the stack
  from M2 to M9 stands at each of these crossings. A cell is therefore at
  most 1.35 um of rail from a stack, so the thin rails carry their current
  only a short way.
- Each stack leaves a pad on M7 as wide as the M9 strap above it, and M7
  allows a vertical wire at most 0.64 um wide. The straps are therefore
  0.56 um wide, two of each net in every 5.4 um, which keeps the metal of
  one 1.2 um strap. The first full sign-off found 5,338 markers of that rule
  with 1.2 um straps.
- The pitch of 2.7 um lies well below the narrowest macro's width (6.08 um
  for the candidate buffer), so straps of both nets cross every macro and
  reach its M4 supply bars by stacks.
- The M8 ties run parallel to the rails. A tie over a rail would collide
  with the stacks of the rails beside it, so each tie lies midway between two
  rails (0.405 um above a row boundary, plus multiples of 10.8 um). With its
  0.08 um width this leaves 0.095 um between its V8 cuts and those of the
  stacks, above the 0.057 um that the rules ask for.
- Via arrays between M8 and M9, and the stacks from M2 and M4, use a cut pitch
  of 0.114 um, which keeps the V6 to V8 arrays within their spacing.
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

A bump pad of 16 um covers six straps of its own net, because those are
2.7 um apart. The drop analysis is therefore fed at one point on each of the
net's straps under the pad, at the site's height, and not at a single point.

``make bumps`` reads the routed DEF's M9 straps and prints these points as
the ``[power]`` sources of the sign-off configuration. It fails when a site
has no strap of its net under it. On the current outline (242.2 x 161.5 um)
this gives 12 VDD sites and 10 VSS sites, fed at 72 and 60 points.

Not yet checked
---------------

The static drop check has not been run on this grid. Its limit is 3% per
rail (18.9 mV at 0.63 V), at the workload's power with 1.2 mW for each
sector bank and 0.8 mW for the candidate buffer.
