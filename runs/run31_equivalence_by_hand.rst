Run 31: the sign-off's equivalence problem of ECO 1, solved by hand to its end
================================================================================

Date: 2026-12-25. Input: the remaining problem that the sign-off's
equivalence check of ECO 1 left in its folder in run 30 (``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit f084916, release 1.3's
stage inputs). Nothing of the project changed; this run only asks whether
a longer time limit (the configuration's ``patience``) could let the
check decide the 98 registers of the ``tool:`` row.

What was run
------------

The check's last step reads an AIGER file of the points that its earlier
steps left: 16,774 inputs, 16,172 outputs (one for each compared point,
98 of them not yet constant: the products ``tol_high_6`` and ``tol_low_6``
of both lanes) and 21,088 AND nodes. Its log names the command line, ABC's
SAT sweep and SAT solver with a limit of 50,000 conflicts each::

    yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000;
                     &w abc.rest.aig; &put; write_cex abc.cases'

In run 30 that step stopped at the check's time limit, about 30 minutes at
``patience = 3`` (run 26 reads the limit the same way), and wrote no rest
file. Here a copy of the file was given to the same command line by hand,
on one core, under a time-out of seven hours, in a scratch folder outside
the repository. A second copy ran beside it with the sweep's progress
printed (``-v`` on both steps).

Result
------

- The command ended by itself after 3 h 40 min (13,142 s of CPU, 361 MB).
- The sweep's simulation left 300 classes of candidate pairs over 1.83% of
  the nodes, 294 of them constants. It made 628 SAT calls in 12,009 s:
  30 proved, 598 stopped at the 50,000-conflict limit
  (``SAT calls = 628:  P = 30 ... D = 0 ... F = 598``; ``fail = 11925.59
  sec ( 99.30 %)``, from the second copy).
- Of the 98 outputs still open, 13 became constant (proved) and 85 stayed
  open in the rest file (20,728 AND nodes). The SAT solver then tried
  each of the 85 and stopped every call at the limit (``Undef calls 85
  (100.00 %)   Ave conf =  50001.8   Time =  1129.57 sec``, from the
  second copy). No counterexample was found
  (``abc.cases`` holds only ``# DONE``).

What it shows
-------------

Run to its end, with no time limit, the sign-off's own last step decides
13 of the 98 registers and leaves 85 undecided. Its conflict limits, not
its time limit, leave them open, and ``patience`` multiplies time limits
only; no setting of the configuration lets the check decide them, and at
a ``patience`` high enough to let the step end (22 or more) the run would last
some seven hours. The pending row ``tenorite_cpf-eco1:equiv:registers``
stays a ``tool:`` row, with this run named in its reason. Our own
equivalence check (``make eco1-equivalence``, run 28 onwards) still stands
in for it.

Not done: we did not map the 13 proved outputs back to register names,
and we did not run the sign-off command itself with a higher
``patience``.
