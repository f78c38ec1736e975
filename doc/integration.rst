Tenorite-CPF integration notes
==============================

Tenorite-CPF is handed to the chip as a hard block, an L-shaped ASAP7 layout
with its abstract, netlist, parasitics, constraints and timing models. These
notes give what the chip team needs to place it, feed it, time it and test
it. Figures come from sign-off run 32 of release 1.4 and from the views
that its ``make handoff`` wrote.

Release 1.4
-----------

Release 1.4 is a new layout of the RTL, from synthesis on. For integration
it differs from release 1.2, the last full layout, as follows.

- The four statistics counters (0x0005 to 0x0008) are cleared by a write of
  any data, mode RWC in ``doc/interface.rst``, as in release 1.3. Software
  written for 1.2 that writes to these addresses, a register sweep for
  instance, clears the counters. The trailer's event number counts from the
  core reset.
- At power-up ``cfg_rst_n`` must fall no later than ``rst_n`` rises. The
  core takes no register access while ``cfg_rst_n`` is low, so a request
  that the port's flops hold at power-up is never performed.
- ``cfg_rst_n`` also enters ``clk`` through a synchronizer of its own. Its
  path to that synchronizer's first stage is bounded like the other reset
  paths, and the timing models carry its arcs against ``clk`` (Views,
  below).
- The request fields of the register port are bounded at 1.5 ns to the
  ``clk`` registers that take them, where 1.2 had 2 ns.
- Ports, pins, pin order, outline, macro placement and the power grid are
  those of 1.2; the pin table below was generated again from the routed DEF
  and is the same. Placement, clock tree and routing are new, so every
  timing figure below is the new layout's.

Outline
-------

The die is the six-corner polygon of the routed DEF. With the origin at the
south-west corner, its corners are (0, 0), (0, 161.480), (121.122, 161.480),
(121.122, 80.740), (242.244, 80.740) and (242.244, 0) um. The notch, from
x = 121.122 to 242.244 um and y = 80.740 to 161.480 um, belongs to the vertex
finder. The core is the same L, 1.08 um inside the die on every edge. All
figures here hold for the block placed in R0.

The LEF abstract gives the bounding box as ``SIZE 242.244 BY 161.48`` and
obstructs M1 to M9, the layers the block draws on, with two rectangles that
cover the L only, from (0, 0) to (242.244, 80.74) and from (0, 80.74) to
(121.122, 161.48). No obstruction or pin lies in the notch, and Pad stays
free over the whole block.

The abstract has no ``OVERLAP`` obstruction. LEF 5.8 describes a
non-rectangular outline with rectangles on a layer of ``TYPE OVERLAP``, but
the kit's technology LEF defines no such layer, and OpenROAD's reader then
warns (ODB-0176) and drops the macro's whole obstruction list. A tool that
reads only ``SIZE`` sees the box, so the vertex finder must be placed into
the notch as a fixed instance that overlaps the block's box. The L can be
taken from the obstructions or from the DEF's ``DIEAREA``.

The router writes the abstract as a rectangle that obstructs every layer,
the notch and Pad included. ``flow/abstract.py`` keeps its pins and supply
straps as they were routed and redraws the obstructions from the die
polygon.

Pins
----

The 238 signal pins stand on every eighth track, 0.384 um apart. They lie on
M4 on the west edge (0.084 x 0.024 um), and on M5 on the south edge (0.024 x
0.084 um) and on the notch's horizontal edge at y = 80.740 um (0.024 x
0.2 um). The table gives the pin centres along each edge, x from the west on
horizontal edges and y from the south on the west edge. It is generated from
the routed DEF by ``python3 flow/pin_table.py build/flow/final/tenorite_cpf.def``.

===============  ======  =================  =====  =========  =======  ===========
Port             Dir     Edge               Layer  From (um)  To (um)  Bit 0 first
===============  ======  =================  =====  =========  =======  ===========
reg_ack          output  south              M5     3.996
reg_addr[15:0]   input   south              M5     4.380      10.140   yes
reg_rdata[31:0]  output  south              M5     10.524     22.428   yes
reg_req          input   south              M5     22.812
reg_wdata[31:0]  input   south              M5     23.196     35.100   yes
reg_write        input   south              M5     35.484
cfg_clk          input   south              M5     35.868
cfg_rst_n        input   south              M5     36.252
test_mode        input   south              M5     43.980
scan_en          input   south              M5     44.364
scan_in[7:0]     input   south              M5     44.748     47.436   yes
scan_out[7:0]    output  south              M5     47.820     50.508   yes
rst_n            input   south              M5     120.348
clk              input   south              M5     120.732
cand_data[45:0]  output  south              M5     123.132    140.412  yes
cand_ready       input   south              M5     140.796
cand_valid       output  south              M5     141.180
trk_data[63:0]   input   west               M4     107.676    131.868  yes
trk_eoe          input   west               M4     132.252
trk_ready        output  west               M4     132.636
trk_sector[2:0]  input   west               M4     133.020    133.788  yes
trk_valid        input   west               M4     134.172
vtx_last         input   notch, horizontal  M5     123.180
vtx_ready        output  notch, horizontal  M5     123.564
vtx_valid        input   notch, horizontal  M5     123.948
vtx_z[11:0]      input   notch, horizontal  M5     124.332    128.556  yes
===============  ======  =================  =====  =========  =======  ===========

The function of each port is given in Tenorite-CPF interface, section Ports,
and the register map in its section Register port.

Supply
------

The block's supply pins are its M9 straps, ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``). They are 0.62 um wide, one of each net every
2.7 um, with each VSS strap 1.35 um west of a VDD strap. The first VDD strap
is centred at x = 3.78 um. They run from y = 1.071 um to 160.389 um in the
west half and end at 80.24 um below the notch, which gives 88 VDD and 89 VSS
shapes in the abstract. The chip connects its bumps or its own grid to them
from above.

The drop analysis assumes one VDD and one VSS bump site every 50 um over the
L only, as derived in *Power grid and bump sites*, section Bump sites. The
sites stand in rows 25, 75 and 125 um above the south edge and alternate
between VDD and VSS every 25 um, from a VDD site 25 um from the west edge.
That gives 12 VDD and 10 VSS sites, each feeding the straps of its net under
a 16 um pad.
A different bump map changes the drop.

The specification allows a static drop of 3% on each rail inside the block,
from the bumps to the cells, at the workload's power (22.0 mW at TT in
sign-off run 32). This is the block's share of the chip's budget, because
the drop from the package to the bumps adds to it, and the chip must keep
its own share within the rest. Sign-off run 32 measured 0.74% on VDD and
0.78% on VSS.

Clocks and port timing
----------------------

===========  ========  =======  ====================  ====================  =============
Clock        Function  Shift    Insertion at SS (ps)  Insertion at FF (ps)  Pin cap at SS
===========  ========  =======  ====================  ====================  =============
``clk``      1.0 GHz   100 MHz  218 to 257            128 to 155            11.0 fF
``cfg_clk``  125 MHz   100 MHz  53 to 58              33 to 35              2.9 fF
===========  ========  =======  ====================  ====================  =============

``clk`` and ``cfg_clk`` are asynchronous in the functional mode (``func``). In
shift the tester drives one 100 MHz clock into both ports. The insertion
delays are the earliest and latest register clock arrivals of the timing
models at zero input slew, derates included. Without the derates the tree
reaches the ``clk`` pins at 254 to 283 ps at SS (mean 266 ps) and at 145 to
165 ps at FF (mean 154 ps), the macros' clock pins included, which stand
at 261 to 270 ps and 152 to 159 ps behind their clock gates
(``make tree-checks``, run 32). The skew over all ``clk`` pins is thus
28.6 ps at SS and 19.5 ps at FF. In sign-off run 32 the registers on port
paths were clocked within 10.9 ps of their clock's mean arrival, against 5%
of the period.

Each clock gate with more than one register stands in the middle of its
registers, and the tree balances the branch behind it against the free
leaves. The 14 macro clock gates are leaves of the same tree with a leaf
buffer's drive. Hold was repaired to a 13 ps margin on the extracted
layout, which the sign-off read as +10.7 ps at FF in both modes. The
margin is the sign-off's 10 ps and 3 ps for the sign-off's extraction, which
reads register hold up to 2.8 ps worse than the router's. That
leaves room for the few picoseconds by which hold inside a block can read
worse in the chip's flat timing.

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock must reach the block's port registers and its own at the
same time. Each budget is the time that the chip may take on its side of the
period.

===================================  ===========  ==================  ===================
Ports                                Clock        Budget, function    Budget, shift
===================================  ===========  ==================  ===================
``trk_*``                            ``clk``      400 ps              400 ps
``vtx_*``                            ``clk``      350 ps              350 ps
``cand_*``                           ``clk``      500 ps              500 ps
``reg_*``                            ``cfg_clk``  3.6 ns              3.6 ns
``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``      500 ps              5 ns
``scan_in[7]``, ``scan_out[7]``      ``cfg_clk``  500 ps              5 ns
``rst_n``, ``test_mode``,            ``clk``      500 ps              5 ns
``scan_en``
``cfg_rst_n``                        ``cfg_clk``  500 ps              5 ns
===================================  ===========  ==================  ===================

Every minimum delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_L``
and every output carries 4 fF.

The hand-off constraints resolve the budgets into numbers. They count them
from the clock arrival at the sign-off's own reference register, the one
nearest the mean arrival, found on the sign-off's extraction one corner a
session, so each mode has one file for each corner. At SS that register's
clock arrives at 239.8 to 280.5 ps (``clk``) and 59.6 to 69.7 ps
(``cfg_clk``), at FF at 140.0 to 160.8 ps and 35.6 to 41.2 ps. The late
arrival is added to every input's maximum delay and taken off every
output's maximum delay, and the early arrival is used for both minimum
delays, as the sign-off's timer does with a reference pin.

Resets
------

Both resets are asynchronous at the pin, pass a two-flop synchronizer and
then act synchronously. They can be asserted in any order, separately or
together, except at power-up, where ``cfg_rst_n`` must fall no later than
``rst_n`` rises.

- ``rst_n`` must stay low for at least 8 ``clk`` cycles, ``cfg_rst_n`` for at
  least 4 ``cfg_clk`` cycles (32 ns).
- After a core reset alone, both sources must restart at an event boundary
  and the consumer must discard any partial event.
- The path from each reset pin to the first stage of each of its
  synchronizers (``rst_n`` to one on ``clk``, ``cfg_rst_n`` to one on
  ``cfg_clk`` and one on ``clk``) is bounded to 1 ns beyond the pin's budget
  by ``set_max_delay``, with no hold check.
- With ``test_mode`` high the synchronizers pass the pins straight through,
  so the tester controls reset.

What each reset clears is given in Tenorite-CPF interface, section Resets.

Test
----

In the functional mode ``test_mode`` and ``scan_en`` must be held low. In
test, ``test_mode`` is held high throughout, and ``scan_en`` high selects the scan
path of every flop and enables every clock gate. Data on ``scan_in[k]`` is
taken at the rising clock edge, and ``scan_out[k]`` follows the last flop of
chain k, in shift and outside it.

=====  ============  ======  ========
Chain  Clock         Flops   Inverted
=====  ============  ======  ========
0-5    ``clk``       2303    yes
6      ``clk``       2297    yes
7      ``cfg_clk``   87      yes
=====  ============  ======  ========

The chains hold all 16,202 flops. Every scan flop has a QN output only, so
each flop inverts. Every chain is of odd length, so a bit sent into any
chain appears inverted at ``scan_out`` after exactly that chain's length in
shifts. The lengths and the polarity were traced in the final netlist of
release run 33 by ``scripts/scan_chains.py`` against the stitch log, and
the shift test of the same run found every chain inverting at that length.

The shift test simulates chains 0 to 6 on ``clk`` with ``cfg_clk`` held, and
then chain 7 on ``cfg_clk`` with ``clk`` held. The shift mode's timing
treats both clock ports as one 100 MHz clock. Capture (``scan_en`` low with
``test_mode`` high) and fault coverage are not checked.

Views
-----

``make handoff`` (also ``make final`` and ``make views``) writes the views
under ``build/flow/final`` from the routed database. Each recipe reads its
view back with the tool that consumes it and fails with a FAIL line when the
read fails or finds the view wrong. The read-back scripts are
``flow/readback_*``.

==================================  =========================================  ========================================
View                                Contents                                   Read-back and result
==================================  =========================================  ========================================
``tenorite_cpf.gds``                layout merged with the cell layouts,       KLayout: one top cell, bounding box
                                    fakeregfiles as their LEF abstracts        equal to the die, 169 standard-cell
                                                                               masters and 26 vias resolved, the two
                                                                               fakeregfiles empty
``tenorite_cpf.lef``                abstract of the L                          OpenROAD ``read_lef``: size equals the
                                                                               box, nothing in the notch, 240 pins
                                                                               as the DEF's ports, every signal pin
                                                                               on the outline, VDD and VSS on M9
``tenorite_cpf.v``                  netlist without fill and tap cells         OpenSTA link: 97,860 instances, equal
                                                                               to the DEF's non-physical components
``tenorite_cpf_ss.spef``,           parasitics at SS and FF, from the          OpenSTA: every loaded net annotated,
``tenorite_cpf_ff.spef``            sign-off's extraction                      107,517 of 107,689 driven nets
                                                                               (99.84%)
``tenorite_cpf_func_ss.sdc`` and    constraints by mode and corner             OpenSTA with netlist and SPEF:
three more (``func``, ``shift`` at                                             ``check_setup`` clean, no warning
``ss``, ``ff``)
``tenorite_cpf_func_ss.lib`` and    timing models by mode and corner           OpenSTA ``read_liberty``: all 240 ports
three more                                                                     as pins, and timed in a wrapper with
                                                                               the hand-off port delays; Yosys
                                                                               ``read_liberty -lib``
==================================  =========================================  ========================================

The netlist leaves out the physical-only cells of the DEF, the masters that
the cell LEFs class as ``CORE SPACER`` or ``CORE WELLTAP``:

==========================  =========
Master                      Instances
==========================  =========
``FILLER_ASAP7_75t_L``      375,404
``FILLER_ASAP7_75t_SL``     7,942
``FILLERxp5_ASAP7_75t_L``   29,329
``FILLERxp5_ASAP7_75t_SL``  818
``TAPCELL_ASAP7_75t_L``     4,343
Total                       417,836
==========================  =========

The tie cells (438 ``TIEHIx1`` and 22 ``TIELOx1``) stay in the netlist.
The DEF holds no decap cells. The fill step adds 32 rows of fillers alone in
the halo bands below and above the macros and beyond the notch's edge, so
that no row edge beside them is open; the rows are named ``FILL_ROW_*``.

Read back with their netlist and SPEF, the hand-off constraints time the
block as follows (run 32).

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      22.3            20.9
func   FF      307.8           10.7
shift  SS      636.0           20.9
shift  FF      796.6           10.7
=====  ======  ==============  =============

These equal sign-off run 32, whose SPEF the views carry. At the ports, the
hand-off constraints give the sign-off's slack within 0.1 ps for every port
group in both modes at SS and FF. The timing models, timed in a wrapper that
applies the constraints' port delays, drivers and 5% derates, read as
follows beside the sign-off (``func``, ps; ``make port-timing``):

==========  =========  =========  =========  =========
Ports       Setup SS   Setup SS   Hold FF    Hold FF
            model      sign-off   model      sign-off
==========  =========  =========  =========  =========
trk_in      227.0      232.6      11.7       13.7
trk_ready   317.6      319.8      91.5       89.9
vtx_in      259.6      258.3      12.2       14.2
vtx_ready   252.0      254.7      60.1       58.5
cand_ready  158.3      156.6      12.3       14.4
cand_out    283.1      285.3      37.2       35.5
reg_in      4009.1     4009.1     13.2       13.4
reg_out     4177.9     4178.4     40.6       40.4
scan_in     262.3      260.6      10.9       12.8
scan_out    164.7      167.2      70.2       68.4
==========  =========  =========  =========  =========

In ``func`` the models are within 5.6 ps of the sign-off, and where they
differ on hold at the inputs they read less slack. In shift they read up to
46 ps less setup slack at the inputs, where the slack is above 9 ns. The
chip must apply the 5% derates to the models' arcs, because their
clock-to-output arcs carry none.

``cfg_rst_n`` has setup and hold arcs against ``clk`` as well as against
``cfg_clk``, because it reaches a synchronizer on each clock. The block's
own constraints bound both paths and check no hold there, but a Liberty
model carries no exception, so a wrapper that applies only the hand-off
port delays times the ``clk`` arcs as a crossing from ``cfg_clk`` and reads
346.0 ps of setup and -138.8 ps of hold at SS in ``func``. The chip must
treat ``cfg_rst_n`` as asynchronous to ``clk``, with the same bound to the
block's pin as for ``rst_n``.

Corners and models
~~~~~~~~~~~~~~~~~~

SS is 0.63 V and 100 C, FF 0.77 V and 0 C, each with the LVT and SLVT
libraries. The kit has one set of extraction rules, so the SS and FF SPEF
files carry the same RC, and there is no separate maximum and minimum RC.
Each SPEF was extracted and each model written in a session with only its
own corner loaded, because with both loaded the fast model takes the slow
corner's clock-to-output.

The models are written from the mode's hand-off constraints without
``set_driving_cell``, since a model counts the port's driver into every arc
and the chip adds its own. They contain the insertion delay of both clocks
(``min_clock_tree_path`` and ``max_clock_tree_path``), clock-to-output arcs to
all 90 outputs, and setup and hold for every other input except those that the
mode holds constant (``scan_en`` and ``test_mode`` in ``func``, ``test_mode``
in shift). The two modes differ in ``scan_en``, which has arcs in shift only,
and in the reset pins, which reach the flops directly in shift.

In the shift constraints ``scan_en`` is held at the scan flops' SE pins and
not at the port. OpenSTA passes no clock edge through an ICG whose SE is
held at 1, which left 27,037 endpoints unclocked with the port held. The
clock gates' SE is then timed as a gating check from the port. The flow's
ECO stage holds shift the same way. Its timer clocks every register in
shift with either form, and it reads shift hold at FF as +12.3 ps where
the sign-off reads +10.7 ps, because of the two extractions.

The SPEF has no entry for 172 full-adder outputs that drive nothing (169
``CON`` and 3 ``SN`` pins of ``FAx1_ASAP7_75t_L``). Every net with a load
is annotated.

Typical-only macro views
~~~~~~~~~~~~~~~~~~~~~~~~

The seven fakeregfiles (six ``fakeregfile_64x64`` sector banks and one
``fakeregfile_32x46`` candidate buffer) have a typical Liberty view only,
which serves at SS and FF with a 10% derate, and no layout in the kit. No port
arc passes through them, since every input is registered before it reaches a
macro and every output leaves a register. The models' port arcs and insertion
delays therefore rest on the SS and FF cell libraries alone. The block's
internal timing to and from the macros, its power and drop (1.2 mW for each
bank and 0.8 mW for the candidate buffer) and the macro areas of the GDS rest
on the typical-only views and the abstracts, and are estimates.

Open items
----------

These stand as of sign-off run 32 of release 1.4. The pending list holds
one target of release 1.1 that is still missed (hold cells, 6,192 against
4,000) and one of release 1.2 (flow, models and sign-off within 1 ps at the
ports: the hand-off constraints meet it, the models are up to 5.6 ps apart
in ``func`` and 46 ps in shift, and the flow up to 10.4 ps). Neither is a
limit of the specification. The setup slack, +22.3 ps, is below the +25 ps
that releases 1.1 to 1.3 set themselves. The rest are not
failures of the sign-off but limits of what it shows.

- The bump map is an assumption until the chip fixes it, and the drop
  figures rest on it.
- The fakeregfiles have typical-only timing and no layout. The GDS holds
  them as empty cells, so the chip's DRC and LVS need the real macros.
- The macros' clock timing rests on typical-only views.
- The sign-off's DRC ran on 85 of the die's 425 windows, its default draw.
  Its RTL check rests 2,149 of 49,672 compare points on random cycles; the
  project's own equivalence proof covers the placed netlist.
- The timing models leave out exceptions with ``-through`` or ``-to``. The
  arcs of ``rst_n`` and ``cfg_rst_n`` are therefore ordinary setup and hold
  checks against their clocks, tighter than the constraints' bound to the
  synchronizers with no hold check, and ``cfg_rst_n`` has them against
  both clocks (Views, above).
- The timing models' clock-to-output arcs carry no derates, so the chip
  applies the 5% derates to the models as the hand-off constraints do.
- The abstract has no ``OVERLAP`` layer (see Outline), and its pins carry no
  antenna values, since the kit's LEF has no antenna rules.
- The shift constraints hold ``scan_en`` at the flops and not at the port,
  unlike the sign-off's shift mode.
- Capture and fault coverage are not checked.
