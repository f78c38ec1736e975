First complete sign-off run
===========================

Run 8 is the first run of every sign-off check, in both modes and at SS, TT
and FF, on the routed layout of run 7 (commit f36b609, RTL of commit
5295fbd). It took 23 minutes with six jobs.

Verdict: SIGNOFF FAIL, 19 checks passed. The failures fall into three
classes.

- Unreadable final netlist. Each macro's clock buffer carried the name of
  its own output net, which the flat netlist reader refuses::

      ERROR: Cannot add cell `\g_bank_0__u_bank_u_macro_clock' because a signal
      with the same name was already created

  So gatesim (on the final netlist), equiv, rtl, structure, crossings,
  power and ir could not run, and parasitics missed the seven macro clock
  nets. The buffers now have a suffix of their own.
- DRC: 5,338 markers of ``M7.W.2`` (an M7 wire at most 640 nm wide). Every
  stack from the rails to a 1.2 um M9 strap left an M7 pad of the strap's
  width. The M9 straps are now 0.56 um, two a net in every 5.4 um.
- record: there was no ``runs/signoff.csv`` yet. The next full run writes it
  with ``--record``.

What passed, with its figures:

=============================  ==================================
Check                          Result
=============================  ==================================
slack                          36 of 36; setup +26.5 ps (SS),
                               hold +4.9 ps (FF), TNS 0
clocks, electrical, sdc        pass
constrained, exceptions        pass
routing                        6 of 6, no marker
lvs                            7 of 7 (metal traced to cell pins)
grid, macros, placement        pass
design, bench, coverage        pass
mutants                        30 of 30, 20 of 20
size                           86,927 synthesized cells
goals                          ``bench_event_cycles`` 239 (at most 300)
corners                        pass (one RC rule set for all corners)
=============================  ==================================

The DRC deck ran on 85 of the die's 425 windows, as the sign-off command
draws them. Paths through the register-file macros rest on their
typical-only views and are estimates.
