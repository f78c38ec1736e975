Run 23: ECO 1, counters cleared by a register write
===================================================

Release 1.3 lets a write clear the four statistics counters (EVENTS, CANDS,
TRK_DROPS and VTX_DROPS). We took it as a functional ECO on the routed 1.2
layout: the released RTL, testbench and scripts stay as they are, the
change lives in ``eco/eco1/`` as an RTL patch and a test patch, and
``flow/eco1.tcl`` edits the 1.2 database after its ECO stage, the layout
that run 21 signed off. Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in
a fresh clone of commit a4de653 (``CPUS=0-11 THREADS=8``), which rebuilt
the 1.2 base and ECO 1 and ran the sign-off of both. It found the new
registers' clock 20 ps late, so the ECO stage was changed once more and
run 24 signed the final ECO (``run24_eco1_signoff``).

The patch
---------

``eco/eco1/rtl.patch`` changes the register block alone:

- a write to 0x0005 + k raises ``count_clear[k]`` in the access cycle;
- the clear opens the counter's clock gate (``count_enable``), since the
  counter takes a clock only through it;
- on that edge the counter loads its own increment, so a clear that meets an
  increment leaves 1;
- the trailer's event number moves to a 16-bit register of its own on the
  EVENTS gate, cleared by the core reset only (review case E1).

``make eco1-source`` copies ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json`` to ``build/eco1/source`` and applies both patches there;
the copy's design file names the copy. The copy's RTL is synthesised again
with the released script (87,472 cells against 87,468), and that netlist is
the configuration's ``files.synth``.

How the cones were taken
------------------------

No tool computes a functional patch. The router's netlist update was tried
first on the 1.2 database: it paired the registers by name but changed all
16,184 of them to the synthesis's non-scan flops, brought 1,098 gates and
rewired 33,665 nets, so it was not used.

``flow/eco_cones.py`` reads both netlists and the cell functions, simulates
18,000 patterns bit-parallel with the register states shared by name, and
compares every register, clock-gate, macro and output input. Conditions that
random patterns seldom meet, such as a write to one address, are replayed
with their own sources kept. It found 196 changed inputs and 16 new ones:

=============================================  =====  =====
Inputs                                         Bits   Kind
=============================================  =====  =====
``u_registers.events``, ``candidates``,        128    D
``track_drops``, ``vertex_drops``
``u_registers.g_count_gate[0..3]``             4      ENA
``u_buffer`` ``cand_data``, ``skid_head``,     64     D, bits 44:29 (trailer event number)
``skid_tail``, ``write_word``
``u_registers.event_number``                   16     D (new)
=============================================  =====  =====

For each one it walks the resynthesised cone and stops at any net whose
function an old net already carries (262 nets reused, 14 through one new
inverter). The resynthesis had folded the clear into each counter's adder,
so a copy of the whole cone would have taken 480 cells. Where one gate on
the old input net does the same (an AND with the inverted clear for most
counter bits), that gate is taken instead: 101 inputs went that way. It
copied 287 cells (16 flops, 29 inverters, 242 gates) and checks the patched
netlist against the resynthesis at every input with a fresh seed and four
times the patterns. The check was seen to fail on a patch with one
connection dropped and on one with a gate's input swapped.

The ECO stage
-------------

``flow/eco1.tcl`` runs in about a minute (65 s in run 23):

#. locks every start cell and records places and net pins;
#. sources the patch, gives the 16 new registers scan flops with the scan
   enable of the nearest scan flop and stitches them into the nearest chain
   link (chain 0, now 2,316 flops), and hangs them, five at most within
   8 um, on copies of their neighbours' clock leaf buffer (five copies);
#. gives the patch's loads on 13 start nets a buffer of their own, so that
   the reset and address decode nets keep their delay;
#. sweeps the 105 start cells that drive nothing once the patch's cones
   drive their loads (``make eco1-removed`` lists them; each line of the
   stage's log names the net that no longer has a load);
#. buffers the clear's fanout, places the new cells next to their start
   places with the fillers taken out only where they need room (never in
   the fillers' halo rows), and routes the nets whose pins changed;
#. repairs hold to 13 ps with start cells kept, releasing only nets whose
   endpoint the edit took below the margin, and gives the LVT cells of the
   paths through new cells that miss 25 ps of setup their SLVT twins (same
   outline and pins);
#. refills, checks that no start cell moved, and writes the database, DEF
   and the views of 1.3 through the released recipes.

============================  =========================================================
Change                        Count
============================  =========================================================
Cells added, fill aside       327 (116 AND2, 43 INV, 42 AO32, 23 BUF,
                              18 OA211, 16 AO332, 16 SDFH, 14 AND3, 39 others)
Start cells removed           105 (42 AO32, 16 AO332, 15 AND3, 11 OA211 and 21 others),
                              all dead once the patch drives their loads
Start cells moved             0
Start cells resized           48, LVT to SLVT on the counter paths
Nets rerouted                 790 in run 23 by the sign-off's count (run 24
                              gives the final figure)
============================  =========================================================

What failed and how it was fixed
--------------------------------

- The first layout put new cells in the fillers' rows in a macro halo, and
  the fill's gate-pitch check stopped the stage. Blockages now cover those
  rows until the repair is done.
- Setup fell to -157 ps at SS: each counter bit's AND gate sat half way to
  the clear's decode, whose net reaches every bit. New cells now start at the
  mean place of their small nets, and the clear's fanout is buffered before
  placement.
- Hold fell to 1.7 ps at ``u_registers.events[15]/SI``, because the new
  registers loaded the counters' clock leaf, and the repair could not touch
  the start net. Nets whose endpoint the edit took below the margin are now
  released for repair.
- Setup stayed at 6 ps on ``events[31]``: the clear's gate sits in series
  with the counters' carry chain, among the longest paths of 1.2. LVT to
  SLVT swaps on those paths brought it back above 25 ps.
- A first sign-off of the ECO failed on the frozen placement (the removed
  cells were not listed) and on clock slew, 79 ps against 60 at the new
  registers on their neighbours' leaves. The configuration now lists the
  removed cells, and the new registers have a leaf of their own.
- The patch's loads on the core reset's net cost the ready and candidate
  outputs 19 to 20 ps at SS; behind their own buffers they cost 7 to 10 ps.
- The equivalence check leaves 98 registers undecided: ``tol_high_6`` and
  ``tol_low_6`` of both lanes, the products of the four tolerance
  multipliers. The resynthesis builds 252 of its 257 operators as the
  released synthesis did, but builds these four anew. Telling the synthesis
  to follow the released run's choices gave a byte-identical netlist, so the
  proof still compares two multiplier architectures. The row stands in
  ``signoff/pending``. The rtl check proves the ECO netlist against the
  patched RTL apart from points on random runs, the gate-level bench passes
  on it, and the cone script's check on the final netlist finds no input
  that differs from the resynthesis. Our equivalence tool proves the 1.2
  final netlist equal to its RTL but reports a difference at
  ``cand_data[30]`` on the ECO netlist, on a witness that it marks
  incomplete and that none of these checks reproduces. We have not resolved
  that.
- After run 24 two more attempts at the equivalence were made, neither of
  which changed the flow (the tool notes in ``tools/README.rst`` give the
  commands and messages). The synthesis followed a choices file in which the
  four multipliers' planning figures were put back to the released run's:
  it followed all 257 operators and gave the same netlist as before, so the
  plan is not what differs. The cells are: the cone of one product bit has
  452 cells in the released synthesis and 538 in the resynthesis, over the
  same 46 leaf registers, and each netlist has another latest path, so the
  mapping follows the timing of the whole design. Our equivalence tool,
  run on the ECO netlist against the patched RTL with the released hints,
  with both syntheses' hints, and with the reset named in two modes, ended
  not equivalent on an incomplete witness whose 17 failing points carry the
  same values in both designs, or inconclusive at its 30-minute budget. No
  check has proved the ECO netlist equal to the patched RTL, and the
  pending row stands with these three attempts.

Figures
-------

Run 23 took 138 minutes. The 1.2 base gave SIGNOFF PASS with 29 checks
passed and every figure as recorded in run 21. ECO 1's sign-off ended:

::

    PASS  frozen       7 of 7 items passed, 448 s
    PASS  clocks       16 of 16 items passed, 1238 s
    PASS  rtl          7 of 7 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1460 s
    ERROR equiv        5 of 6 items passed
            error registers: 98 of 16214 registers' next states are undecided: g_lane[0].u_lane.u_tangency.tol_high_6[10], ...
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN tenorite_cpf-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan_chains: lengths 2316 2300 2300 2300 2300 2300 2297 87, 16200 of 16200 scan flops
    PASS slvt_share: 3.9% (3746 of 96917 standard cells, cap 32%)

Its figures for ECO 1 were setup +36.2 ps at SS, hold +10.6 ps at FF,
21.81 mW, 0.78% drop, 321 cells added, 105 removed, none moved and 790 nets
rerouted, but the sign-off's clock skew figure read 51.7 ps, against 30.8
for 1.2, and the new registers' leaf had the largest clock slew (52 ps at
TT). The tree check on the ECO's layout with the sign-off's parasitics
confirmed it:

::

    CLOCK ss all pins 16127 latency min 240.0 mean 255.3 max 290.6 skew 50.6 ps, ... latest u_registers.event_number\[14\]$_DFF_P_/CLK
    FAIL clock_tree_ss: skew 50.6 ps over all clk pins is above 35 ps

One copy of the leaf buffer drove all 16 new registers, spread over 50 um,
and clocked them 20 ps after the rest. The ECO stage now gives them five
copies, each for at most five registers within 8 um, and the tree check
reads 34.4 ps (the latest pin is still a new register, at 274.4 ps against
270.5 for the EVENTS registers). The change took 21 more start cells to
SLVT on the counter paths, 48 in all.

``make signoff``'s own tree check and power table of run 23 did not judge
the ECO's layout. Their nested make calls lost the option that kept the
ECO's layout as it stood, so they placed and routed the resynthesised
netlist afresh in the ECO's folder and measured that. The flow now leaves
that folder's layout rule out by a make variable, which nested calls keep.
The scan, reset, SLVT and floorplan checks had run before and judged the
ECO's netlist and DEF.

Run 24 is the sign-off of the final ECO; its figures are in
``run24_eco1_signoff`` and the README.

Picture
-------

.. image:: eco1_layout.png

The new cells are drawn in the highlight colour along the south edge, where
the register block and the candidate buffer stand (``make eco1-picture``).
