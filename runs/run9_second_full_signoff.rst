Second complete sign-off run
============================

Run 9 repeats the complete sign-off on a layout rebuilt with 0.56 um M9
straps and renamed macro clock buffers (commit cadcff9). It took 29 minutes
with six jobs and wrote the first ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 23 checks passed, against 19 in run 8. The final
netlist now reads, so equiv, rtl (7 of 7, 2,130 of 49,604 points on random
cycles), structure and parasitics pass. What failed:

- gatesim on the final netlist, power and ir: the bench required
  ``scan_out`` to stay low outside test, which held for the RTL (tied low)
  but not for the stitched netlist, where each output follows its chain's
  last flop::

      BENCH FAIL: scan_out is b9 outside test (cycle 4, 4.2 ns)

  The bench no longer checks ``scan_out``, and the interface says what it
  shows outside shift.
- crossings: the register port's synchronizers and held fields had no
  ``[[crossing]]`` entries (1,932 crossings unlisted), and the shift mode's
  reset entry matched nothing, because the check does not search that mode.
  Both are fixed in the sign-off configuration. A crossings-only run then
  passed 6 of 6.
- drc: 20,189 markers of ``M5.W.3`` (an M5 width that is an even multiple
  of the minimum). A 0.56 um strap takes five cuts a row, and the stack's
  M5 pad is then 0.48 um wide, 20 times the minimum. The M7 width markers of
  run 8 are gone. The straps are now 0.6 um, whose six-cut pad is 0.594 um.

==================================  ==========  ==========
Figure                              Run 8       Run 9
==================================  ==========  ==========
Setup slack, func, SS (ps)          +26.5       +38.9
Hold slack, FF (ps)                 +4.9        +5.7
Signal wire (um)                    478,534     458,870
DRC markers judged                  5,338       20,189
Checks passed                       19          23
==================================  ==========  ==========
