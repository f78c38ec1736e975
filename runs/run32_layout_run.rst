Run 32: release 1.4, a new layout run with three repairs
========================================================

Release 1.3 carried three faults that needed changes to the RTL or the
constraints of the laid-out design. We took them together in one layout
run of the RTL, from synthesis on, in place of a second ECO: an ECO's
sign-off could not decide the equivalence of the resynthesised tolerance
multipliers (run 31), and the second repair adds a synchronizer to the
clock tree. ECO 1's RTL patch went into ``rtl/cpf_reg_block.sv`` first
(commit 00f765b), so that each repair's test could be seen to fail on the
RTL before it.

Causes and repairs
------------------

- Writer slot release (``rtl/cpf_file_loader.sv``). The loader released an
  event's writer slot at the edge at which it put the slot's last bank read
  into its issue register. When the stall rose in the next cycle, the read
  waited there, the writer reopened the slot, and a word of the event four
  later was written at the address that the held read then loaded. The
  release is now held with the read and reaches the writer in the cycle in
  which the read is performed (``slot_release = release_held && !stall``);
  without a stall its timing is unchanged, and ``bench_event_cycles`` stays
  at 239.
- Power-up register request (``rtl/cpf_reg_block.sv``,
  ``rtl/tenorite_cpf.sv``). The core took an access whenever it was out of
  reset, so a pending flag left set at power-up was performed between the
  end of the core reset and the port reset's clearing of the flag. The
  ``cfg_rst_n`` pin now passes a reset synchronizer of its own into ``clk``
  (``u_access_reset``), and the access waits while it is low. The gate
  closes two ``clk`` edges after the pin falls and opens two after it
  rises, by which time the port reset has cleared the flag and the cleared
  flag has crossed, if the pin was low for its 4 ``cfg_clk`` cycles. It
  needs one order at power-up, which the interface now states:
  ``cfg_rst_n`` must fall no later than ``rst_n`` rises.
- Request-field crossing (``constraints/interfaces.sdc``, the crossing
  reasons in ``signoff/tenorite_cpf.common.toml``). The fields load on the
  same ``cfg_clk`` edge that raises the pending flag, and the core takes
  them two ``clk`` cycles after the flag's first synchronizer stage does, so
  the 2 ns bound left no margin for skew. The bound is now 1.5 ns, and the
  comments and reasons of both crossings say what the RTL does.

Tests
-----

Each test fails on the RTL before its repair and passes after it.

- ``tests/bench/slot_release.patch`` extends the bench's ``allpass_stall``
  run with four directed cases of the faulty pattern (back-pressure, a vertex
  list of 48 to 64 words and a source that runs ahead), each under every
  phase of a ``cand_ready`` held low and then high one cycle in seven, and a
  120-event random mix; the bench allows no thirteenth run. On commit
  00f765b's loader the run failed (``BENCH FAIL: event 2 differs from the
  expected output``, an unexpected candidate ``1000078c0000`` in place of
  ``100008a80c00``), and 27 of the 28 directed sub-runs fail on their own.
  The twelve released runs pass on that RTL, so the released bench missed
  the fault. Vertex lists of 40 words or fewer never showed it with this
  bench's timing.
- The reset X check now reads all ten registers after both resets and again
  after both resets under a write. On commit 00f765b it failed on the RTL
  (``TANG_TOL (0x0002) reads 00001234, expected 00000040``) and on a
  synthesis of that RTL (``TANG_TOL`` read ``0000xxxx``).
- ``tests/reset_x/powerup_request_tb.sv`` puts the power-up state into the
  port's flops and applies both resets at their minimum lengths in the three
  orders that the interface allows, and a core reset alone under a request.
  On commit 00f765b 10 of its 250 reads were wrong; on the repair all pass.
- The sign-off's mutation check left one mutant alive on this RTL:
  ``u_access_reset``'s test-mode bypass stuck at the synchronized pin. The
  bench never ran test mode. ``tests/bench/test_mode_access.patch`` extends
  the ``cfg_reset`` run with sixteen ``SCRATCH`` writes in test mode, each
  with ``cfg_rst_n`` lowered just before or just after the edge at which the
  core takes the write. With that mutant applied by hand in a scratch copy
  the run failed (``SCRATCH reads 6d03fd2e, expected 92fc02d1, cfg_rst_n
  fell 0.30 ns before the write's access edge``) and all twelve earlier runs
  passed. The same mutant on ``u_port_reset`` is not caught by it; it was
  not in the sign-off's draw.

The run
-------

``make synth floorplan place cts global_route route eco handoff`` on the
stage inputs of commit 9d2189a (``CPUS=0-7 THREADS=8``) took 25 minutes,
and ``make signoff SIGNOFF_ARGS=--record`` on that build 61 minutes
(00:45 to 01:46 UTC on 2026-12-26), with the checks of commit 4c1d87a.

::

    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS clock_tree_ss: skew 28.6 ps over 16129 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 6192 hold cells, scan_link 480, register_data 5296, port 0, macro_pin 285, gate_enable 0, logic 126, mixed 5; 5942 chain ends, 3 untimed under func (206 s)
    PASS power table: 97860 cells, 14.00 mW, unattributed 0.00 mW (0.0%)
    PASS powerup_request: seed 1, 19 power-ups (1 at time zero, 6 together, 6 port later, 6 port first) and 6 core resets under a request, 250 reads right
    FAIL scan_chains: lengths 2303 488 2303 2303 2303 2303 2297 87, 14387 of 16202 scan flops: chain 1 breaks after u_merge.output_payload\[188\]$_DFF_P_

The floorplan check of the placed DEF failed, and with it ``make
signoff``. The placement's repair had buffered the scan link after
``u_merge.output_payload[188]`` with a ``CKINVDCx20``, which the check's
trace did not pass, while the netlist tracer, which does, and the shift
test passed on the final netlist. Commit 2be1aa3 lets the trace pass clock
inverters; on the same build the floorplan checks then passed at the
floorplan, placed and final stages, and a copy of the placed DEF with that
link's ``SI`` pin cut still failed at the same flop. ``make equivalence``
proved the placed netlist equal to the RTL.

==========================================  ===================  =============
Figure                                      1.3 (runs 28, 29)    1.4 (run 32)
==========================================  ===================  =============
Sign-off                                    FAIL (release bars)  PASS
Setup slack at SS (ps)                      +36.7                +22.3
Hold slack at FF, both modes (ps)           +10.6                +10.7
Clock skew, all clk pins at SS (ps)         30.8                 28.6
Workload power at TT (mW)                   21.81                22.00
Cells, synthesized                          87,465               87,639
Cells, placed                               96,924               97,853
Hold cells                                  5,551                6,192
SLVT share (%)                              3.9                  3.3
Static drop, worst rail (%)                 0.78                 0.78
Mutants, all and control                    30/30, 20/20         30/30, 20/20
==========================================  ===================  =============

The worst setup paths now run from the core reset's synchronizer to the
EVENTS counter's clock-gate enable (+22.3 ps) and to the cut registers
(+23.1 ps). Three hold cells (240 ps) sit on the counters' shared enable
net, which the hold repair buffered at its driver, so they also delay the
enable. The specification's limit is met; the +25 ps that releases 1.1 to
1.3 set themselves is not, and we made no further run for it.

``make port-timing`` shows a new gap: the timing models carry ``cfg_rst_n``
arcs against ``clk``, to the new synchronizer, with no exception, and a
wrapper with the hand-off port delays alone reads them at -138.8 ps of hold
at SS. The integration notes tell the chip to treat the pin as
asynchronous to ``clk``.

The sign-off's mutation check left 29 of 30 mutants caught, with the
test-mode bypass of ``u_access_reset`` alive (Tests, above). With the three
test patches, ``make function`` (the lock, design, bench, coverage and
mutation checks) passed: 30 of 30 and 20 of 20 mutants, 100% of lines and of
branches; the test-mode branch of the reset synchronizers, the one branch
left uncovered before, is now covered.

Not checked: the sign-off's DRC ran on its default 85 of 425 windows; no
further draws were made on this layout. Capture mode and fault coverage are
not tested.
