Tenorite-CPF integration notes
==============================

Tenorite-CPF is handed to the chip as a hard block, an L-shaped ASAP7 layout
with its abstract, netlist, parasitics, constraints and timing models. These
notes give what the chip team needs to place it, feed it, time it and test
it. Figures come from sign-off run 21, ``make signoff`` in a fresh clone
of commit 1556bc9 (release 1.2), and from the views that its
``make handoff`` wrote. Release 1.3, below, is an ECO on that layout, with
its figures from sign-off run 28, release run 29 and record run 30, and its
port timing from runs 28 and 29.

Release 1.3
-----------

Release 1.3 is ECO 1 on the 1.2 layout. For integration it changes the
register map and nothing at the pins. Release 1.3 is commit 6c70832,
with release run 29; it carries ECO 1 as revised in run 28, and replaces a
first cut of release 1.3 (commit 288ee10, release run 25), which is not to
be integrated. Where the two differ, both are given below.

- The four statistics counters (0x0005 to 0x0008) are cleared by a write of
  any data, mode RWC in ``doc/interface.rst``. Software written for 1.2 that
  writes to these addresses, a register sweep for instance, now clears the
  counters. The trailer's event number still counts from the core reset.
- Ports, pins, pin order and outline are those of 1.2, and so are the
  placement and the clock tree but for the cells that the ECO names: the
  sign-off's frozen check of runs 23 to 25, 28 and 29 compared them with the
  1.2 layout. The revision hangs two of its new registers on a 1.2 clock
  leaf and the others on three new leaf buffers, where the first cut added
  five. The ECO adds no strap to the power grid.
- In test mode, the new logic of the first cut takes the core reset from
  the reset synchronizer, not from ``rst_n`` as the RTL does; release 1.3
  takes it from ``rst_n``. The functional mode is the same in both.
- The constraints are 1.2's files, unchanged. The hand-off views of 1.3
  (``make handoff`` writes both releases, 1.3's under
  ``build/eco1/flow/final``) are regenerated from the ECO's layout and read
  back as before.
- Setup slack at the ports moved by more than 2 ps only at the outputs
  that the core reset's nets reach, which the patch loads. The table gives
  the sign-off's worst slack in ps by port group in ``func`` at SS, for 1.2
  from release run 25's build, for the first cut from release run 25 and
  for release 1.3 from run 28 (``make port-timing`` on each configuration;
  release run 29's build gave every figure again to the digit),
  with the same port delays. The revision's ECO stage took the cells of the
  reset's output paths to SLVT after its loads had slowed them, so those
  outputs gained slack. At FF no group of the revision moved by more than
  5.5 ps of setup (``cand_out``) or 0.1 ps of hold. The hand-off
  constraints agree with the sign-off within 0.1 ps on both; the
  flow and the timing models do not within 1 ps (Clocks and port timing,
  below).

  ==========  ==========  ============  ==========  ==========  =========  ==========
  Group       Setup 1.2   Setup, first  Setup 1.3   Change      Hold 1.2   Hold
                          cut (run 25)  (run 28)    (run 28)               (run 28)
  ==========  ==========  ============  ==========  ==========  =========  ==========
  trk_in           140.6         141.2       140.0        -0.6       43.9        43.5
  trk_ready        172.8         165.0       189.2       +16.4      220.9       221.4
  vtx_in           315.4         316.0       314.8        -0.6       33.7        33.2
  vtx_ready        314.9         307.1       332.3       +17.4      129.1       129.6
  cand_ready       172.6         173.6       171.0        -1.6       40.2        39.6
  cand_out          74.0          62.2       106.1       +32.1       79.8        80.4
  reg_in          4008.8        4008.8      4008.8        +0.0       39.4        39.4
  reg_out         4078.9        4078.8      4078.9        +0.0       87.0        87.0
  scan_in          219.7         220.2       219.1        -0.6       34.2        33.8
  scan_out         170.1         169.3       170.4        +0.3       79.3        79.3
  resets           671.9         672.5       671.3        -0.6       none        none
  ==========  ==========  ============  ==========  ==========  =========  ==========

- The sign-off's port budgets and its skew at port registers pass on 1.3 in
  runs 23, 24 and 25 (the first cut), and in runs 28, 29 and 30 (release
  1.3).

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
from the bumps to the cells, at the workload's power (21.8 mW at TT in
sign-off run 21). This is the block's share of the chip's budget, because
the drop from the package to the bumps adds to it, and the chip must keep
its own share within the rest. Sign-off run 21 measured 0.71% on VDD and
0.78% on VSS.

Clocks and port timing
----------------------

===========  ========  =======  ====================  ====================  =============
Clock        Function  Shift    Insertion at SS (ps)  Insertion at FF (ps)  Pin cap at SS
===========  ========  =======  ====================  ====================  =============
``clk``      1.0 GHz   100 MHz  201 to 246            119 to 151            10.3 fF
``cfg_clk``  125 MHz   100 MHz  54 to 58              33 to 36              2.4 fF
===========  ========  =======  ====================  ====================  =============

``clk`` and ``cfg_clk`` are asynchronous in the functional mode (``func``). In
shift the tester drives one 100 MHz clock into both ports. The insertion
delays are the earliest and latest register clock arrivals of the timing
models at zero input slew, derates included. Without the derates the tree
reaches the ``clk`` pins at 240 to 271 ps at SS (mean 255 ps) and at 135 to
161 ps at FF (mean 147 ps), the macros' clock pins included, which stand
at 253 to 262 ps and 144 to 154 ps behind their clock gates
(``make tree-checks``, run 21). The skew over all ``clk`` pins is thus
30.8 ps at SS and 26.3 ps at FF, equal to the sign-off's figure over the
flops. In sign-off run 21 the registers on port paths were clocked within
14.7 ps of their clock's mean arrival, against 5% of the period.

Each clock gate with more than one register stands in the middle of its
registers, and the tree balances the branch behind it against the free
leaves. The 14 macro clock gates are leaves of the same tree with a leaf
buffer's drive. Hold was repaired to a 13 ps margin on the extracted
layout, which the sign-off read as +10.6 ps at FF in both modes. The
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
clock arrives at 231.0 to 267.4 ps (``clk``) and 59.4 to 69.6 ps
(``cfg_clk``), at FF at 133.2 to 155.4 ps and 35.4 to 41.0 ps. The late
arrival is added to every input's maximum delay and taken off every
output's maximum delay, and the early arrival is used for both minimum
delays, as the sign-off's timer does with a reference pin.

Resets
------

Both resets are asynchronous at the pin, pass a two-flop synchronizer and
then act synchronously. They can be asserted in any order, separately or
together.

- ``rst_n`` must stay low for at least 8 ``clk`` cycles, ``cfg_rst_n`` for at
  least 4 ``cfg_clk`` cycles (32 ns).
- After a core reset alone, both sources must restart at an event boundary
  and the consumer must discard any partial event.
- The path from each reset pin to its synchronizer's first stage is bounded
  to 1 ns beyond the pin's budget by ``set_max_delay``, with no hold check.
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
0-5    ``clk``       2300    no
6      ``clk``       2297    yes
7      ``cfg_clk``   87      yes
=====  ============  ======  ========

The chains hold all 16,184 flops. Every scan flop has a QN output only, so
each flop inverts, and a bit sent into a chain of odd length (6 and 7)
appears inverted at ``scan_out`` after exactly that chain's length in shifts.
The lengths were traced in the final netlist by ``scripts/scan_chains.py``
against the stitch log.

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
                                    fakeregfiles as their LEF abstracts        equal to the die, 171 standard-cell
                                                                               masters and 26 vias resolved, the two
                                                                               fakeregfiles empty
``tenorite_cpf.lef``                abstract of the L                          OpenROAD ``read_lef``: size equals the
                                                                               box, nothing in the notch, 240 pins
                                                                               as the DEF's ports, every signal pin
                                                                               on the outline, VDD and VSS on M9
``tenorite_cpf.v``                  netlist without fill and tap cells         OpenSTA link: 96,708 instances, equal
                                                                               to the DEF's non-physical components
``tenorite_cpf_ss.spef``,           parasitics at SS and FF, from the          OpenSTA: every loaded net annotated,
``tenorite_cpf_ff.spef``            sign-off's extraction                      106,392 of 106,561 driven nets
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
``FILLER_ASAP7_75t_L``      380,371
``FILLER_ASAP7_75t_SL``     8,356
``FILLERxp5_ASAP7_75t_L``   27,397
``FILLERxp5_ASAP7_75t_SL``  948
``TAPCELL_ASAP7_75t_L``     4,343
Total                       421,415
==========================  =========

The tie cells (438 ``TIEHIx1`` and 22 ``TIELOx1``) stay in the netlist.
The DEF holds no decap cells. The fill step adds 32 rows of fillers alone in
the halo bands below and above the macros and beyond the notch's edge, so
that no row edge beside them is open; the rows are named ``FILL_ROW_*``.

Read back with their netlist and SPEF, the hand-off constraints time the
block as follows (run 21).

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ps)  Hold WNS (ps)
=====  ======  ==============  =============
func   SS      37.3            27.3
func   FF      266.9           10.6
shift  SS      671.9           27.3
shift  FF      809.4           10.6
=====  ======  ==============  =============

These equal sign-off run 21, whose SPEF the views carry. At the ports, the
hand-off constraints give the sign-off's slack within 0.1 ps for every port
group in both modes at SS and FF. The timing models, timed in a wrapper that
applies the constraints' port delays, drivers and 5% derates, read as
follows beside the sign-off (``func``, ps; ``make port-timing``):

==========  =========  =========  =========  =========
Ports       Setup SS   Setup SS   Hold FF    Hold FF
            model      sign-off   model      sign-off
==========  =========  =========  =========  =========
trk_in      141.8      140.6      10.4       12.2
trk_ready   170.5      172.8      112.7      111.4
vtx_in      316.7      315.4      9.6        13.6
vtx_ready   312.6      314.9      62.6       61.2
cand_ready  170.3      172.6      12.8       14.6
cand_out    71.8       74.0       36.9       35.5
reg_in      4008.7     4008.8     12.1       12.3
reg_out     4078.7     4078.9     40.8       40.7
scan_in     221.3      219.7      17.2       18.5
scan_out    167.4      170.1      36.1       36.0
==========  =========  =========  =========  =========

The models are within 5 ps of the sign-off, and where they differ on hold
at the inputs they read less slack. The chip must apply the 5% derates to
the models' arcs, because their clock-to-output arcs carry none.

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
shift with either form (33,092 hold endpoints at FF), and it reads shift
hold at FF as +12.3 ps where the sign-off reads +10.6 ps, because of the
two extractions.

The SPEF has no entry for 169 full-adder outputs that drive nothing (165
``CON`` and 4 ``SN`` pins of ``FAx1_ASAP7_75t_L``). Every net with a load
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

These stand as of sign-off run 21 (commit 1556bc9), which signed the block
off at release 1.2. The pending list holds one target of release 1.1 that
is still missed (hold cells, 5,548 against 4,000) and one of release 1.2
(flow, models and sign-off within 1 ps at the ports: the hand-off
constraints meet it, the models are up to 5.0 ps apart and the flow up to
13.5 ps). Neither is a limit of the specification. The rest are not
failures of the sign-off but limits of what it shows.

- The bump map is an assumption until the chip fixes it, and the drop
  figures rest on it.
- The fakeregfiles have typical-only timing and no layout. The GDS holds
  them as empty cells, so the chip's DRC and LVS need the real macros.
- The macros' clock timing rests on typical-only views.
- The sign-off's DRC ran on 85 of the die's 425 windows, its default draw.
  Its equivalence check rests 2,148 of 49,618 compare points on random
  cycles; the project's own equivalence proof covers the placed netlist.
- The timing models leave out exceptions with ``-through`` or ``-to``. The
  arcs of ``rst_n`` and ``cfg_rst_n`` are therefore ordinary setup and hold
  checks against their clocks, tighter than the constraints' bound to the
  synchronizers with no hold check.
- The timing models' clock-to-output arcs carry no derates, so the chip
  applies the 5% derates to the models as the hand-off constraints do.
- The abstract has no ``OVERLAP`` layer (see Outline), and its pins carry no
  antenna values, since the kit's LEF has no antenna rules.
- The shift constraints hold ``scan_en`` at the flops and not at the port,
  unlike the sign-off's shift mode.
- Capture and fault coverage are not checked.
