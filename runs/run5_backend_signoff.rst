Back-end sign-off of the first routed layouts
=============================================

Runs 5 and 7 went through the whole chain to the GDS, and sign-off then ran
its placement, electrical, slack, routing and clock checks on the routed DEF
(``--only slack,electrical,clocks,placement,routing``, four jobs).

Run 5
-----

Placement, electrical, routing and clocks passed. Slack failed in the shift
mode only, on the two reset pins::

    fail setup/shift/SS: -4.3133 ns (at least 0), rst_n to u_core_reset.u_sync.stage1$_DFF_P_/D;
         2 of 32909 endpoints miss, by 8.425 ns in all

The ``set_max_delay`` of 1 ns from ``rst_n`` and ``cfg_rst_n`` to their
synchronizers counts from the pin's input delay. That delay is the mode's
test budget, 500 ps in the functional mode but 5 ns in shift, so the bound
could never be met in shift. The bound is now the test budget plus one core
period in both modes, which leaves the wire one core period as intended.

Run 7
-----

Run 7 comes from the netlist of commit 95ecd6a with that constraint, the
macros on M4 tracks and the M8 ties centred. Every check that ran passed.

======================  ==========  ==========  ==========
Slack (ps)              SS          TT          FF
======================  ==========  ==========  ==========
Setup, func             +26.5       +198.3      +257.6
Hold, func              +21.5       +11.3       +4.9
Setup, shift            +640.5      +740.5      +795.4
Hold, shift             +21.5       +11.3       +4.9
======================  ==========  ==========  ==========

======================================  ==========
Figure                                  Run 7
======================================  ==========
Placed cells                            102,442
Cell area, without fill and taps (um2)  15,045
Clock latency at SS (ns)                0.253
Clock skew (ns)                         0.033
Skew at port registers (ns)             0.022
Clock slew (ps)                         24.0
Router markers (sign-off's check)       0
Signal wire (um)                        478,534
======================================  ==========

Sign-off's slack at SS was 9 ps better than the flow's own extracted figure
(+17.3 ps), and its FF hold equal to that of the FF view's session.

Not run here: the drop analysis, DRC and LVS, the grid, antenna and power
checks, and every check outside the layout. Paths through the fakeregfiles
rest on their typical-only views and are estimates.
