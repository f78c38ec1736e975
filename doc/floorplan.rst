Floorplan and layout flow
=========================

The block is an L: a 1.5:1 bounding box whose north-east quarter belongs to
the vertex finder. The die is a six-corner polygon, which the router and
OpenROAD both accept, so rows, taps, the power grid and the pins follow the L
directly and no blockage stands in for the missing quarter. The core is the
same L, 1.08 um (four rows) inside the die on every edge.

Outline
-------

We size the outline from the synthesized netlist at the start of the floorplan
step, counting every flop at its scan twin's area (SDFHx1 is 0.3645 um2
against 0.2916 um2 for DFFHQNx1), because the swap follows the floorplan.

- The core L of a box W x H with W = 1.5 H and margin m has the area
  (W - 2m)(H/2 - 2m) + (W/2 - 2m) H/2, close to 1.125 H^2.
- H is raised in steps of 0.54 um (two rows, so the notch corner lies on a
  row boundary) until cells and macros fill 54% of that area. W is rounded
  to 0.108 um (four sites).
- A frozen outline is passed to the step as ``DIE_SIZE="W H"`` and then
  replaces the computed one.

The outline was frozen at RTL freeze on the netlist of the shorter lane and
pointing pipelines. Its figures rest on the typical-only macro views and are
estimates.

=============================  =================
Quantity                       Value
=============================  =================
Standard cells (synthesis)     86,934
Cell area, flops as SDFH       13,798 um2
Macro area (seven)             1,507 um2
Bounding box                   242.244 x 161.480 um
Core L                         28,471 um2
Starting utilization           53.8%
Utilization after routing      57.3%  (run 18)
=============================  =================

The box is well above the planned 190 x 127 um, since the netlist holds
about 1.7 times the planned 51,000 cells (the specification, section Sizes).
The first RTL, with 31-stage lanes, had given a box of 273.0 x 182.0 um.
The frozen size is passed to the floorplan as ``DIE_SIZE``.

Macros
------

The six sector banks (``fakeregfile_64x64``, 8.36 x 28 um) stand along the
north edge of the north-west quadrant in three pairs. Their pins lie on the
west edge in R0, so the west bank of each pair is mirrored (MY) and both pin
edges face a shared channel. Each pair is centred in a third of the quadrant.

We size the channel for what has to stand in it:

- each bank has 78 driven inputs (64 write data, two addresses of 6 bits and
  two enables; the write mask is tied), and each may need about five hold
  buffers, so a pair needs about 780 buffers or 68 um2,
- the pair's share of the read multiplexer and the write-data fan-out adds
  about 40 um2,
- a 10.8 um channel beside a 28 um bank holds 302 um2, or 163 um2 of cells at
  54%, which leaves room for repair,
- 142 signal pins on a 28 um edge use a quarter of its 583 M4 tracks.

A soft placement blockage of the channel's width and 5.4 um depth keeps the
placer out of each channel's south mouth, where all of its wires leave.
Rows are cut 1.08 um around every macro.

The router reaches the macros' M4 pins only along M4 tracks (0.012 um plus a
multiple of 0.048 um). Each macro is therefore lowered from its intended
place until its pins lie on those tracks, by less than 0.048 um. The macros
need no row grid, since the rows beside them are cut.

The candidate buffer (``fakeregfile_32x46``) sits 6 um east of the middle of
the south edge, in R0, so that its pins face the merge, the pointing unit and
the output register in the middle.

Pins
----

Pins stand on every eighth track, 0.384 um apart.

==============================  ===========================================  =====
Ports                           Place                                        Layer
==============================  ===========================================  =====
``trk_*``                       west edge, centred at three quarters of H    M4
``vtx_*``                       notch's horizontal edge, from 2 um east of   M5
                                the corner
``reg_*``, ``cfg_clk``,         south edge, from 4 um                        M5
``cfg_rst_n``
``test_mode``, ``scan_*``       south edge, from 44 um                       M5
``rst_n``, ``clk``              south edge, middle                           M5
``cand_*``                      south edge, from 2 um east of the middle     M5
==============================  ===========================================  =====

Power grid
----------

Cells are fed by M1 and M2 follow-pin rails, vertical M7 straps with a via
stack at every rail crossing, a horizontal M8 mesh and vertical M9 straps,
which are the block's supply pins. Signals use M2 to M7 and share M7 with the
narrow straps there. The widths, pitches and the drop they give are derived
in *Power grid and bump sites*.

- M9 straps are 0.62 um wide, one of each net every 2.7 um, with VSS 1.35 um
  from VDD. The M7 straps (0.416 um, same pitch) run under them.
- The M8 straps are 1.6 um wide, one of each net every 5.4 um. They carry the
  current of the north band and the north-west corner sideways to the bumps.
- Every M2 rail reaches each M7 strap of its net that crosses it by a stack.
- The macros' supply pins are M4 bars across their width. A macro grid
  crosses every bar with M5 straps (0.12 um every 1.08 um) and joins them to
  M6 straps (0.288 um every 3.072 um), which meet the core's M7 straps.
- Stacks and via arrays use a cut pitch of 0.114 um, which keeps the V6 to V8
  arrays within their spacing.
- M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm per
  square), which the platform leaves out.

Scan
----

Every DFFHQN flop is replaced by the SDFH of the same drive after the power
grid, keeping its name, with its scan enable on ``scan_en``. After a first
global placement the flops are stitched by location:

- flops are grouped by the clock port that reaches them through clock gates,
- the ``clk`` flops are put in serpentine order over bands of 5.4 um and cut
  into chains 0 to 6, the first six of one length (one seventh of the
  ``clk`` flops, rounded up) and chain 6 of the rest, and the ``cfg_clk``
  flops form chain 7,
- a chain that would end on a synchronizer's first stage swaps its last two
  flops,
- each chain's last flop drives the port buffer of its ``scan_out`` bit in
  place of the tie cell.

The scan flops have QN only, so every chain inverts at each flop. The design
is then placed again from scratch, timing driven. Once the clock trees stand,
the chains are stitched again by clock leaf (see Clock tree): the stitch by
location only serves placement and the equivalence proof on the placed
netlist.

Clock tree
----------

``make cts`` starts from the placed design and times two corners from here
on: SS with the LVT and SLVT libraries, and FF with the same flavours. The
macros' single typical view serves both.

- Port buffers go on every port. Case analysis holds ``scan_en`` and
  ``test_mode``, so their port buffers are inserted by hand and their nets
  are buffered by a repair that includes constant ports. ``scan_en`` then
  reaches every flop and clock gate through a buffer tree.
- Each macro port is clocked through a clock gate of its own, opened only
  when the port is used. The gates' clock pins are taken off ``clk`` before
  the tree is built, because the tree builder would otherwise give them a
  tree of their own, clocked well before their flops. After the tree, each
  gate is driven from the input net of the leaf buffer nearest to its macro,
  so it takes the place of a leaf buffer at the flops' depth, and it is
  given a leaf buffer's drive (``ICGx5`` in place of the RTL's ``ICGx1``,
  which drove the clock pin with a 308 ps slew). A macro's two
  clock pins (25 fF each) would load a leaf like a hundred flops.
- One tree is built for ``clk`` from its pin at the middle of the south edge
  and one for ``cfg_clk``, in LVT buffers, with skew bounded at 30 ps. Clock
  wires are estimated with the M5 values, and they are routed on M4 to M7.
- The scan chains are then stitched again by clock leaf. A walk goes down
  each tree from its port through buffers and clock gates, nearest branch
  first, and lists the flops of each leaf net in nearest-neighbour order;
  the ``clk`` list is cut into chains 0 to 6 as at placement and the
  ``cfg_clk`` list forms chain 7. Most links then join two flops on one leaf
  net, and consecutive leaves share their clock path down to a common
  parent. A synchronizer's first stage never ends a chain: the last other
  flop moves behind it. Buffers left without a load by the old links are removed.
- The constraints are then read again with the tree built, which propagates
  the clocks and moves the port delays to the mean clock arrival at the
  registers.
- Setup is repaired at both corners, and hold with a 5 ps margin. Hold
  repair may use the HB delay cells, which the platform otherwise bars
  together with the other sub-unit cells. The shift constraints are then
  loaded for a second hold repair, because only they time the reset pins
  straight into the flops.

Before the stitch by clock leaf, most hold cells sat on scan links, because
neighbours in a chain stitched by location hang on different leaves; the
record of run 13 gives the counts before and after.

Routing
-------

``make global_route`` routes on M2 to M7 with a capacity reduction of 25% on
every layer, then repairs design rules, setup and hold on the global routes
in both modes as after the tree. We judge overflow and slack there before the
detailed route starts. ``make route`` then routes in detail with a fixed seed
and a time limit of 40 minutes, checks antennas (the kit's LEF has no
antenna rules), fills every gap in the rows with LVT or SLVT fillers, and
connects the supplies. The database and DEF are written before extraction,
which drops the router's patches.

Hand-off views
--------------

``make handoff`` (the same target as ``make final`` and ``make views``)
writes every view under ``build/flow/final`` from the routed database and
copies nothing into the repository. Each recipe reads its view back with the
tool that consumes it and fails when that read fails. *Tenorite-CPF
integration notes* lists the views, their read-backs and the corners they
were made at. ``make picture`` draws the routed layout into
``build/flow/final/tenorite_cpf.png``.

Checks
------

``make check`` runs two scripts in OpenROAD on the DEF files. The first fails
on a constraint that matches nothing, an unconstrained endpoint, an illegal
macro and an open supply pin. The second holds the layout to the floorplan:
the L outline, utilization of the starting floorplan within 1.5 points of
54%, the utilization of each quadrant after placement, macros inside the L
with their orientations and channels, row keep-outs and channel blockages,
pin edges by prefix, routing layers and the eight scan chains.
``make signoff`` runs the second script on the final DEF as well
(``FLOORPLAN_STAGES='floorplan place final'``), where fill, taps and decaps
are left out of the quadrant figures and the signal wires are read from the
DEF's NETS section. That wire check was seen to fail on a copy of the final
DEF with one M2 segment moved to M8 (``FAIL routing_layers ... above M7:
_000002_ on M8``).

The unconstrained-endpoint gate of the first script was seen to fail once on
constraints without ``vtx_ready``'s output delays (``CHECK FAIL endpoints:
Warning: There is 1 output port missing set_output_delay``). The sign-off
configuration keeps that demonstration as a ``[[fault]]`` entry with the
patch ``tests/faults/unconstrained_output.patch``, so the sign-off's
``faults`` check repeats it on every complete run.

Only the functional mode is checked for unconstrained endpoints. In shift
mode ``scan_en`` holds every clock gate open, and the timer then passes no
clock edge through them, so the gated flops read as unclocked there.
