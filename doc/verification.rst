Verification
============

Tenorite-CPF is judged by the sign-off command, which runs the testbench on
the RTL and on both netlists, measures coverage and mutants, proves
equivalence, times every mode at both corners and checks the layout and the
decks. A few short checks of our own cover what it does not: the scan chains
are traced and shifted in simulation, both resets are released from an
unknown state and from a register request left in the port at power-up, and
the SLVT share is counted. Outline, utilization, pin sides, macro
orientation, keep-outs and routing layers are held by the floorplan check
(``make check``).

``make own-checks`` runs our checks on one layout, prints one PASS or FAIL
line with its figure for each, and fails when any of them fails. A check that
can't run (a missing file, a crash, a time-out of 600 s or a missing verdict
line) is a FAIL. The layout is chosen with these variables:

==================  ===============================  ======================================
Variable            Default                          Use
==================  ===============================  ======================================
``CHECKS_NETLIST``  ``build/flow/layout/place.v``    scan chains, scan shift, netlist reset
``CHECKS_DEF``      ``build/flow/layout/place.def``  SLVT share
``STITCH_LOG``      ``build/flow/logs/cts.log``      stitched chain lengths and end flops
                    ``place.log`` on ``place.v``
``RESET_X_RTL``     the RTL that design.json lists   RTL reset
==================  ===============================  ======================================

Each check also has a target of its own (``check-scan-chains``,
``check-scan-shift``, ``check-reset-x``, ``check-reset-x-netlist``,
``check-powerup-request`` and ``check-slvt``). Runs and logs go to
``build/checks``. On the placed design of commit b35277d the five checks
other than ``powerup_request`` took 16 s together on two cores;
``powerup_request`` runs on the RTL in about 3 s.

``make signoff`` runs the same six checks, those on a layout on the final
netlist and DEF (with ``STITCH_LOG`` on the clock-tree log, since the chains
are stitched again by clock leaf there), and the floorplan checks on the
floorplan, placed and final DEF; the figures of each complete run stand in
its record in ``runs/``. The figures below are those of release run 33 of
release 1.4.

==================  ======  ==================================================================
Check               Result  Figure in release run 33
==================  ======  ==================================================================
scan_chains         PASS    lengths 2303 (chains 0 to 5), 2297, 87, all inverting;
                            16,202 of 16,202 flops
scan_shift          PASS    2,054 bits through 16,202 flops, none wrong
reset_x_rtl         PASS    1508 clk and 186 cfg_clk samples, no unknown output, 21 reads right
reset_x_netlist     PASS    the same on the final netlist
powerup_request     PASS    19 power-ups and 6 core resets under a request, 250 reads right (RTL)
slvt_share          PASS    3.3% (3,208 of 97,853 standard cells)
==================  ======  ==================================================================

Scan chains
-----------

The stitch step prints the length and the first and last flop of each chain.
``scripts/scan_chains.py`` traces every chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``, through the buffers and inverters that
repair may add, and compares it with that log. It fails when a chain breaks,
branches, loops or reaches another output, when its length or end flops
differ from the stitched ones, when its links hold an odd number of
inverters, and when a scan flop is on no chain or on two.

The shift test (``tests/scan/scan_shift_tb.sv``) simulates the netlist in
four states with ``test_mode`` and ``scan_en`` high, from an unknown start.
Chains 0 to 6 are shifted on ``clk`` while ``cfg_clk`` is held, and then
chain 7 on ``cfg_clk`` while ``clk`` is held. Each chain takes 256 random
bits beyond its stitched length, and each bit must appear at ``scan_out[k]``
after exactly that many shifts. Every SDFH flop has only a QN output, so a
chain of odd length inverts its data and the expected bit is inverted. An
output that changes while its clock is held also fails the test.

The cell models are written by Yosys (``read_liberty``) from the SS Liberty
of both Vts into ``build/checks/cells.v``. The clock gate has no function
there and takes the testbench's model, and tap, fill and decap cells get
empty models from ``tests/cells``. The simulator built and ran the placed
netlist of commit b35277d in about 12 s. A two-state Verilator build of the
same netlist took 13 minutes, most of it in the C++ compiler.

Both parts were seen to fail on copies of the placed netlist of commit
b35277d, whose chains 0 to 5 held 2300 flops:

- Two neighbouring links of chain 3 swapped. The tracer reported chain 3 at
  2299 flops against 2300, with an odd inversion and one flop on no chain.
  The shift test got 140 of 256 bits wrong on chain 3.
- The scan enable of one flop on chain 5 tied low. The tracer passed,
  because the chain is whole, and the shift test got all 256 bits wrong
  (unknown) on chain 5.

The shift test runs without delays, so hold on shift paths is left to the
timing of the shift mode. Capture (``scan_en`` low in test mode) and fault
coverage are not checked. The expected lengths come from the stitch log, so a
netlist from another run than the log fails.

Reset from an unknown state
---------------------------

``tests/reset_x/reset_x_tb.sv`` starts with every register unknown and holds
``rst_n`` low for 8 ``clk`` cycles and ``cfg_rst_n`` for 4 ``cfg_clk``
cycles, the minimum lengths of Tenorite-CPF interface, section Resets. Both
start at time zero. It then reads every register of the map and compares
it with its reset value, sends an empty event (one track word with
``trk_sector`` = 7 and ``trk_eoe``, one vertex word with ``vtx_z`` = -2048
and ``vtx_last``), and writes and reads ``SCRATCH``. Last, it raises a write
of 0x1234 to ``TANG_TOL`` as both pins fall together, lowers ``reg_req``
before the port leaves reset, and reads every register again: the write
reaches the core in reset and must not be performed after it (Tenorite-CPF
interface, sections Resets and Collisions).
From the release of each pin on, the testbench checks these outputs:

- ``trk_ready``, ``vtx_ready`` and ``cand_valid`` are known in every ``clk``
  cycle, and ``cand_data`` is known whenever ``cand_valid`` is high,
- ``reg_ack`` is known in every ``cfg_clk`` cycle, high only for a request,
  and ``reg_rdata`` is known whenever ``reg_ack`` is high for a read.

The test also fails on a read that is unknown or differs from the value
expected, and unless a candidate word and all 21 reads have completed within
4,000 ``clk`` cycles. It runs on the RTL (``reset_x_rtl``) and on the
netlist with the cell models above (``reset_x_netlist``). The synthesized
netlist passed as well. With the check started at time zero, the placed
netlist showed all three stream outputs unknown, as expected before the
synchronizer has filled, so the netlist does start from X.

It was seen to fail on a copy of the RTL in which ``cfg_rst_n`` no longer
clears ``reg_ack`` in ``cpf_reg_port``. ``reg_ack`` was unknown from the
first ``cfg_clk`` cycle after reset on (497 samples), and no read completed.
The RTL of commit 00f765b performed a request left in the port's flops once
the core reset ended. On a synthesis of it the netlist run read ``CTRL``,
``TANG_TOL``, ``Z_WINDOW``, ``MISS_MAX`` and ``SCRATCH`` partly unknown after
the first release, and both runs read 0x1234 from ``TANG_TOL`` after the
write. The first read-back cannot fail on the RTL: the unknown pending flag
never takes the RTL's ``if`` to the write.

The test releases both resets together, from one start and once more under
a write. Resets alone, in mid-traffic and from random states are covered by
the testbench's reset runs. Of the outputs only ``reg_rdata`` and ``reg_ack``
are checked for their values, and ``scan_out`` is not watched. What counts as
unknown follows the simulator's four-state rules, which can be optimistic on
the RTL's ``if`` and ``case`` and pessimistic on a netlist.

Power-up register request
-------------------------

``tests/reset_x/powerup_request_tb.sv`` puts an unacknowledged write of
0x1234 to ``TANG_TOL`` into the port's flops by hierarchical name, so it runs
on the RTL only. In the first trial both pins are low from time zero and
every other register is unknown. Each later trial deposits the write again,
with random values in the pending flag's and the core reset's synchronizers
(the port's reset synchronizer holds 1, the worst case), and then holds the
pins low for their minimum lengths in one of three orders: both falling
together, ``cfg_rst_n`` falling up to 8 ns after ``rst_n`` (once exactly as
``rst_n`` rises), and ``cfg_rst_n`` falling first, up to 48 ns before
``rst_n``. Every register must then read its reset value, and ``reg_ack``
must stay low from the third ``cfg_clk`` edge of the port reset on.

A fourth kind of trial resets the core alone under a request: a write to
``TANG_TOL`` is raised less than 3 ns before ``rst_n`` falls, so it reaches
the core in reset, and ``rst_n`` is held low for 8 to 16 ns. ``reg_ack`` must
stay low while ``rst_n`` is low, the write must be performed after the
reset, and ``CTRL``, ``MISS_MAX`` and ``SCRATCH``, written before it, must
read their reset values.

Before each trial both clocks skip a random part of a period, so the phase
of the pins against each clock and of the clocks against each other changes
from trial to trial. Clock edges fall on odd picoseconds and pin changes on
even ones, so no pin moves at an edge. ``POWERUP_SEED`` (default 1) seeds the
draw; each run makes six trials of each kind.

On the RTL of commit 00f765b the test failed with 10 of 250 reads wrong
(seed 1): ``TANG_TOL`` read 0x1234 after the power-up at time zero, after
five of the six trials of both pins together and after four of the six of
``cfg_rst_n`` later. A trial passes there when the random synchronizers let
the core take the write before its reset, which then clears it; with
``cfg_rst_n`` first, the port mostly drops the write before the core reset
ends. The mended RTL passed with seeds 1 to 8. A copy of the mended RTL
whose core takes a request during its reset failed every core reset trial,
``TANG_TOL`` reading 64 where the write was expected.

SLVT share
----------

``scripts/check_vt_mix.tcl`` counts the standard cells in the DEF's
COMPONENTS section and fails when more than the specification's 32% are
SLVT (masters ending in ``_SL``). Tap, fill and decap cells and the macros
are left out. It also fails when the number of components it reads differs
from the number that the section declares.

On the placed DEF of commit b35277d it was seen to fail with the cap
lowered to 10% (10.6%, FAIL), and on a copy of that DEF in which every
``INVx1`` and ``FAx1`` was made SLVT (40.8%). The share is one of cells, not
of area or leakage.

Port register skew
------------------

We have no script for the clock skew at the registers on port paths. The
sign-off command's ``clocks`` check judges it at every corner, against 5% of
the period or 30 ps of the mean arrival on ASAP7.

Bench test patches
------------------

The released bench and cases are locked, so the tests added since reach
the sign-off's bench as patches to a copy (``make bench-source``), which
``tests/bench/README.rst`` describes. The sign-off allows twelve bench runs
and the released bench has twelve, so each patch extends a run:
``slot_release.patch`` the ``allpass_stall`` run with the writer slot
reuse cases, and ``test_mode_access.patch`` the ``cfg_reset`` run with the
register access in test mode. On the RTL before the slot release's repair
the ``allpass_stall`` run failed on the first directed case's candidate,
and with the test-mode bypass of ``u_access_reset`` stuck at the
synchronized pin the ``cfg_reset`` run failed on a ``SCRATCH`` read; the
twelve released runs passed on both.

Crossing bounds
---------------

``make check-crossing-bounds`` (part of ``make check``) reads the register
port's two held-group bounds from the constraints and compares each with
the two cycles of the capturing clock in which the handshake takes the
group. Each must leave at least 0.5 ns for the clock skew between the
flag's first synchronizer stage and the registers that take the group. On
the constraints of release 1.3 it failed (request fields bounded at
2000 ps of 2000 ps, 0 ps left); it reads the figures from the SDC text, not
from a timed layout, and fails when a bound or a period is missing.

ECO 1 equivalence
-----------------

Release 1.4 lays out the RTL that carries ECO 1's change, so the sign-off
proves the final netlist against its own synthesis and the RTL as for every
full layout. ECO 1's own two-step check (``make eco1-equivalence``), which
stood in for the sign-off's undecided item on the ECO of release 1.3, is no
longer built. It runs at commit d9b71e4, and run 26's record describes it.

Mutants
-------

The sign-off mutation check once left two mutants alive, and both gaps were
closed by tests, with no change to the RTL. The rerun with the default draw
caught 30 of 30 mutants over all modules and 20 of 20 in control logic.

==================  ========  =================================================  =============
Mutant              Line      Change                                             Caught by
==================  ========  =================================================  =============
lane 1 tangency     138       bit 8 of ``d2_sum - s_outer_6`` stuck at 1         ``test=cuts``
register port       48        ``!reg_req`` stuck at 1 in the ``reg_ack`` logic   ``test=regs``
==================  ========  =================================================  =============

The ``cuts`` run now also runs the ``tangency`` case. It contains 38 pairs
whose margin ``|D2 - S^2| - 2 S tol`` is exactly 0, -1 or +1, or lies in one
of 16 ranges 64 wide between -512 and +511, each on both signs of
``D2 - S^2``. The ``regs`` run holds ``reg_req`` for 0 to 6 ``cfg_clk``
cycles after ``reg_ack`` rises, and the monitor requires ``reg_ack`` to stay
high until ``reg_req`` falls.

The boundary pairs are found by a search in the case generator. Two small
circles are placed tangent at the beamline, the negative track is moved out
or in by the tolerance, and its phi0 is then turned until the margin hits
its target. The pairs are spread over all six sectors of four events, with
fillers that never pass with each other, so both lanes receive some of
them. On a copy of the RTL with the bit-8 fault in lane 0 alone, and on one
with it in lane 1 alone, the ``cuts`` run failed.

The register port monitor now also requires ``reg_ack`` to fall within 6
``cfg_clk`` cycles of ``reg_req`` falling, in every run. With that limit
set to 0 it failed in the ``regs``, ``basic`` and ``cfg_reset`` runs. Only
the ``regs`` run holds ``reg_req`` after the acknowledge, because the timing
of the register writes in the other runs is left as it was.
