Runs 20 and 21: workload power recovered at its causes (release 1.2)
=====================================================================

Release 1.1 signed off at 24.16 mW of workload power at TT, 8.0 mW of it
the specification's fixed macro power. Its table by unit left 4.79 mW as
"unnamed logic" and 3.05 mW as "clock tree", so no lever could be chosen
from it. We measured first.

Power by unit and class
-----------------------

``scripts/power_table.py`` (``make power-table``, run by ``make signoff``
on the final layout) reads the sign-off's instance table and the final
netlist. A cell without a hierarchical name counts with the registers,
clock-gate enables and macro pins that its output cone reaches first, split
in proportion where the cone reaches several units. A clock buffer or gate
counts with the clock pins below it. Cells are classed as flops, clock
gates, clock buffers, inverters behind flops, other inverters, hold cells,
repair and port buffers, logic, tie cells and macros. It fails above 2% of
unattributed power and on any mismatch between table and netlist (seen to
fail on a cut table, an unknown instance, a dropped row and a cut netlist).

On the 1.1 layout, rebuilt from commit 3292edb (SIGNOFF PASS, 24.162 mW,
equal to run 18), it placed every cell::

    flops                         5.429     0.618     0.048     6.094    16184
    clock buffers                 1.220     1.826     0.005     3.050     1221
    combinational logic           1.589     1.550     0.118     3.257    49281
    macros                        1.022     0.005     0.902     1.929        7
    PASS power table: 97248 cells, 16.16 mW, unattributed 0.00 mW (0.0%)

Two causes stood out:

- 1,244 flops ran on the free clock and drew 1.25 uW each, against 0.1 to
  0.8 uW behind the stage gates. They were the sector writer's counts, the
  event snapshot, the vertex lists, the statistics counters, the register
  map and some loader and scheduler state, all loaded a few times an event.
  With their share of the tree these units drew 2.5 mW.
- Lane stage 8 loaded behind every tested pair, 250 flops a lane at
  0.8 uW each, while stages 9 to 19, behind passing pairs only, drew
  0.03 to 0.1 uW a flop. Few pairs pass the tangency test.

Leakage was 1.12 mW, 0.90 mW of it the macros' Liberty view; the cells'
SLVT share was 15.2%. Hold cells drew 0.14 mW and were no lever for power.

Trials
------

Each trial ran the layout flow from synthesis (``CPUS=0-5`` to ``9-14``,
five or six threads) and the sign-off command's ``--only power`` on its
final layout. Setup and hold are the flow's figures on its own extraction.

=====  ================================================  =======  ======  ======  =====
Trial  Change against the one before (or 1.1)            Power    Setup   Cells   Kept
                                                         (mW)     SS
=====  ================================================  =======  ======  ======  =====
1.1    as released, rebuilt from 3292edb                 24.16    +19.8   97,241  -
S      synthesis infers clock gates (ICGx1, 4 bits and   -        -       -       no
       up)
T1     clock gates on the free-clock register groups     22.82    +29.3   98,379  yes
       (RTL); SLVT cells with 30 ps in hand swapped to
       LVT in the ECO stage
T2     lane stage 8 gated by the test's pass             21.80    +29.4   96,843  yes
T3     BUFx4 as the tree's cluster drivers               21.92    +29.1   98,638  no
=====  ================================================  =======  ======  ======  =====

- S: synthesis gated 390 bits with 65 gates, only registers without a
  reset (the vertex lists, the loader's and scheduler's event state). It
  gives no gate to a register with a synchronous reset, and tied the gates'
  test enable low, which would have needed the scan step to rewire it. The
  clock gates went into the RTL instead.
- T1: the sector writer's counts take a clock per slot, the event snapshot
  per event slot, the vertex lists per list, each statistics counter on its
  own and the loader's event counts at the event's start, each only in reset
  and when it loads. The register map, the read data and the request fields
  stay on the free clock, because they lie on the register port's crossing.
  The leakage recovery swapped about 11,500 SLVT cells to LVT and saved
  0.07 mW, since the logic's SLVT cells leaked only about 0.19 mW by the
  TT tables.
- T2: the compare of the tangency test now feeds stage 8's gate enable. The
  gating check met in the flow and in sign-off run 20.
- T3: cluster drivers of BUFx4 doubled the clock buffers (1,055 to 2,277)
  and added 550 hold cells, for 0.12 mW more.

Figures by unit and class of sign-off run 21, against the 1.1 layout
(``make power-table`` with ``POWER_TABLE_BEFORE``, mW at TT; the cell counts
leave out fill and taps). Trial T1's own table (against 1.1) read writer
-0.47, vertex -0.32, event -0.22, register block -0.19 and loader -0.11 mW,
and T2's added lanes -0.57 and -0.45 mW; both stay in run 21.

=====================  ======  ======  ======  =========  =========
Unit                   1.1     1.2     Change  Cells 1.1  Cells 1.2
=====================  ======  ======  ======  =========  =========
``g_lane[0]``          5.253   4.688   -0.565  31684      31195
``g_lane[1]``          4.760   4.306   -0.454  31156      31250
``u_file``             0.772   0.780   +0.008  4175       4168
``u_writer``           0.718   0.227   -0.491  1940       1762
``u_registers``        0.454   0.274   -0.180  1035       1051
``u_pointing``         0.449   0.405   -0.045  18449      18370
``u_loader``           0.436   0.332   -0.104  1169       1369
``u_vertex``           0.431   0.112   -0.319  727        710
``u_event``            0.263   0.034   -0.229  425        394
``u_scheduler``        0.211   0.239   +0.028  585        593
``u_merge``            0.229   0.204   -0.025  3702       3672
``g_bank[*]``          0.125   0.141   +0.016  704        758
``u_buffer``           0.105   0.103   -0.002  1072       983
``u_port``             0.022   0.024   +0.002  405        413
``u_core_reset``       0.005   0.005   +0.000  6          7
``u_port_reset``       0.001   0.001   +0.000  6          7
macros (Liberty view)  1.929   1.930   +0.001  7          7
unattributed           0.000   0.000   +0.000  0          0
total of the table     16.162  13.804  -2.358  97248      96708
=====================  ======  ======  ======  =========  =========

=======================  ======  ======  ======  =========  =========
Class                    1.1     1.2     Change  Cells 1.1  Cells 1.2
=======================  ======  ======  ======  =========  =========
flops                    6.094   4.732   -1.362  16184      16184
clock gates              0.294   0.260   -0.034  142        156
clock buffers            3.050   2.552   -0.498  1221       1055
inverters behind flops   0.457   0.439   -0.018  11671      11844
other inverters          0.574   0.506   -0.068  10353      10324
hold cells               0.138   0.109   -0.029  6362       5605
repair and port buffers  0.369   0.286   -0.082  1567       1434
combinational logic      3.257   2.989   -0.268  49281      49639
macros                   1.929   1.930   +0.001  7          7
total of the table       16.162  13.804  -2.358  97248      96708
=======================  ======  ======  ======  =========  =========

Port timing
-----------

``make port-timing`` (``scripts/port_timing.py``) prints the worst slack of
each port group, mode and corner in four places: the ECO stage on the
router's extraction, each timing model timed in a wrapper with the hand-off
port delays, drivers and derates, the hand-off constraints read back with
netlist and SPEF, and a sign-off run. It fails where two differ by more
than ``PORT_TOLERANCE`` (1 ps), and was seen to fail on a missing report, a
garbled slack, a cut report and a missing group.

On the 1.1 layout the four parted by up to 55 ps. The causes, measured:

- The sign-off's timer takes the reference register's late arrival for an
  output's maximum delay and its early one for the minimum. The hand-off
  numbers did the opposite, which cost every ``clk`` output 21.6 ps at FF
  and 39.9 ps at SS. The router's timer, given the same reference pin, does
  the opposite too and adds clock-reconvergence credit.
- The ECO stage loaded both corners in one mode and so picked one reference
  register for both (0.7 ps off on ``clk`` at SS, 2.6 ps at FF). On the
  router's extraction the mean ``clk`` arrival at SS is 4.9 ps earlier than
  on the sign-off's.
- The router's extraction and the sign-off's use the same rules but another
  engine. Port paths moved up to 16.7 ps, and register-to-register hold near
  the margin reads up to 2.8 ps worse in the sign-off (median 0.38 ps). The
  setup gap of 1.1's notes (19.8 against 29.9 ps) is one internal path under
  the two extractions.
- The models' clock-to-output arcs carry no derates, and the "+8.6 ps" of
  1.1's notes was the model-writing session's own worst hold, with no clock
  driver.

We changed three things. The hand-off SPEF now comes from the sign-off's
extraction, and the reference register is found on it one corner a session
with the sign-off's arrival rule. The ECO stage times each mode and corner
as a scene of its own with numeric port delays from each corner's
reference register. The model read-back applies the hand-off derates.

Setup at SS, ``func``, before (1.1 layout) and after (run 21), ps:

==========  ======  ======  ======  ========  ======  ======  ======  ========
Group       Flow    Model   SDC     Sign-off  Flow    Model   SDC     Sign-off
==========  ======  ======  ======  ========  ======  ======  ======  ========
trk_in      209.3   209.8   216.2   219.6     139.1   141.8   140.6   140.6
trk_ready   176.7   160.7   163.1   206.1     159.2   170.5   172.8   172.8
vtx_in      250.7   251.2   250.3   262.3     307.8   316.7   315.4   315.4
vtx_ready   177.8   162.0   164.3   211.7     307.0   312.6   314.9   314.9
cand_ready  129.9   130.8   129.4   131.6     167.5   170.3   172.7   172.6
cand_out    93.3    77.6    80.0    123.7     63.4    71.8    74.0    74.0
reg_in      4002.3  4002.5  4002.6  4010.6    4000.9  4008.7  4008.8  4008.8
reg_out     4092.4  4082.1  4082.4  4094.9    4066.8  4078.7  4078.9  4078.9
scan_in     230.1   230.9   229.5   213.7     223.8   221.3   219.7   219.7
scan_out    201.2   191.0   192.9   235.5     167.2   167.4   170.1   170.1
==========  ======  ======  ======  ========  ======  ======  ======  ========

Hold at FF, ``func``, ps:

==========  ====  =====  ====  ========  =====  =====  =====  ========
Group       Flow  Model  SDC   Sign-off  Flow   Model  SDC    Sign-off
==========  ====  =====  ====  ========  =====  =====  =====  ========
trk_in      15.5  14.1   15.5  13.3      14.6   10.4   12.2   12.2
trk_ready   78.3  75.7   74.6  94.2      116.6  112.7  111.3  111.4
vtx_in      25.2  23.5   25.3  25.2      14.6   9.6    13.6   13.6
vtx_ready   71.4  65.6   64.2  83.3      62.9   62.6   61.2   61.2
cand_ready  26.8  25.0   26.8  26.6      14.8   12.8   14.6   14.6
cand_out    21.7  19.3   18.0  38.1      36.4   36.9   35.5   35.5
reg_in      13.4  13.3   13.5  12.5      12.8   12.1   12.3   12.3
reg_out     39.8  37.4   37.2  41.3      41.8   40.8   40.7   40.7
scan_in     13.8  13.7   13.9  12.8      19.4   17.2   18.5   18.5
scan_out    60.0  54.3   52.9  71.5      37.1   36.1   36.0   36.0
==========  ====  =====  ====  ========  =====  =====  =====  ========

The hand-off constraints now equal the sign-off at every group, mode and
corner (within 0.1 ps). The flow stays up to 13.5 ps apart (``trk_ready``
setup at SS) and the models up to 5.0 ps (``vtx_in`` hold at FF, on the safe
side), so ``make port-timing`` still fails 86 of 88 figures at 1 ps. The
reset pins are apart by design, since the models drop the exceptions that
end at the synchronizers. Three attempts at the flow and models missed the
target:

- the ECO stage's scenes by corner, above: flow 50.0 to 16.7 ps apart on
  the trial layout, 13.5 ps on run 21,
- the router's timer on the sign-off's SPEF with the hand-off numbers:
  within 0.5 ps except ``trk_in`` setup (7.6 ps at SS, 4.4 ps at FF), its
  own delay calculation on that path; not adopted, because the ECO's hold
  repair extracts with the router's own engine,
- the open timer's model writer in place of the router's: ``trk_ready``
  hold 177 ps against the sign-off's 94 ps, worse than the router's model.

The row stands in ``signoff/pending`` with these figures. The ECO hold
margin stays at 13 ps: the sign-off's 10 ps and 3 ps for the 2.8 ps by
which the sign-off's extraction reads register hold worse than the
router's, with no pad for the ports any more.

The flow's shift-mode repair was thought to see few registers, because the
open timer passes no clock edge through an ICG whose test enable is held
at 1 (2,831 hold endpoints at FF with ``scan_en`` held at the port). The
router's timer clocks all 16,191 registers either way (33,092 hold
endpoints with the port held or the SE pins held). The ECO stage's shift
scenes now hold ``scan_en`` at the scan flops' SE pins, as the hand-off
does, which cost no hold cell. The clock tree and global-route stages keep
the port form, because a pin-level hold there would carry into their
functional setup pass. The flow reads shift hold at FF as +12.3 ps, the
sign-off +10.6 ps.

Run 20
------

Run 20 was ``make signoff`` in the working tree of trial T2 (commit
28aee5d): 29 checks passed and ``record`` failed on the power figure alone
(21.802 mW against the recorded 24.162), as expected for a changed design.
Setup +34.7 ps at SS, hold +10.7 ps at FF, skew 31.4 ps over all ``clk``
pins, 5,690 hold cells; every own, floorplan and tree check passed.

Run 21
------

Run 21 was ``make signoff`` with ``SIGNOFF_ARGS=--record`` in a fresh clone
of commit 1556bc9 (``CPUS=0-11 THREADS=8``), 50 minutes in all::

    PASS  slack        36 of 36 items passed, 652 s
    PASS  power        4 of 4 items passed, 1029 s
    figures: ... power_mw=21.804 period_ns=1 setup_slack_ns=0.037271 hold_slack_ns=0.010643 ...
    SIGNOFF PASS tenorite_cpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS clock_tree_ss: skew 30.8 ps over 16111 clk pins, macros' 14 included (at most 35)
    PASS hold_cells: 5548 hold cells, scan_link 454, register_data 4835, port 0, macro_pin 232, ...
    PASS power table: 96708 cells, 13.80 mW, unattributed 0.00 mW (0.0%)

Every own, floorplan and tree check passed. ``runs/signoff.csv`` and
``runs/layout.png`` come from this run.

==========================================  ============  ============  ==============
Figure                                      1.1 (run 18)  1.2 target    1.2 (run 21)
==========================================  ============  ============  ==============
Workload power at TT                        24.16 mW      at most 22.5  21.80 mW, met
The design's own power                      16.16 mW      at most 14.5  13.80 mW, met
Unattributed power                          4.79 mW       at most 2%    0.00 mW, met
Placed cells                                97,241        at most       96,701, met
                                                          97,241
Setup slack at SS                           +29.9 ps      at least +25  +37.3 ps, met
Hold slack at FF, ``func`` and ``shift``    +10.6 ps      at least +10  +10.6 ps, met
Clock skew over all ``clk`` pins at SS      27.2 ps       at most 35    30.8 ps, met
Flow, models and sign-off at the ports      2 to 55 ps    within 1 ps   SDC 0.1, models
                                            apart                       5.0, flow 13.5
                                                                        ps; missed
                                                                        (pending)
Everything else that 1.1 passes             pass          pass          pass
==========================================  ============  ============  ==============

Other figures of run 21: drop 0.71% on VDD and 0.78% on VSS, SLVT share
3.8%, 87,461 cells at synthesis, 5,548 hold cells (6,288 in 1.1), skew
26.3 ps at FF, port register skew 14.7 ps, DRC clean on the 85 windows that
the command draws, branch coverage 99.7% and mutants 30 of 30 and 20 of 20
as before, ``bench_event_cycles`` 239 as before. The RTL changes are
commits a910b9a and 28aee5d.

Not checked or open: the flow and the models at the ports (above); DRC on
the other 340 windows; capture mode and fault coverage; the trial powers
come from ``--only power`` runs, not whole sign-offs.
