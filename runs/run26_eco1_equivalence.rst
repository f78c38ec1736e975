Run 26: ECO 1's equivalence by our own check
============================================

Run 26 took up ECO 1's open equivalence item after release 1.3. It ran on
the build of release run 25 (a fresh clone of commit 288ee10, rebuilt from
an empty ``build/``), with the make targets of commit ec5b846, which add
``make eco1-equivalence`` and change no input of any stage: the
resynthesis, run again there at the same thread count, came out byte for
byte the same. It made no layout and no sign-off run.

What was run
------------

``make eco1-synth-equivalence`` and ``make eco1-equivalence`` with
``CPUS=0-7 THREADS=8`` (the first step on cores 8 to 12), and ``make
equivalence`` for the 1.2 base, whose recipe changed in the same commits:

========================================================  ==========  =======
Step                                                      Verdict     Time
========================================================  ==========  =======
Resynthesis against the patched RTL                       equivalent  50 s
ECO 1's final netlist against the resynthesis             equivalent  1,703 s
Release 1.2's placed netlist against its RTL              equivalent  57 s
========================================================  ==========  =======

The tool's own verdict lines stand in ``tools/README.rst``. Each proof
ended with a certificate that the tool's own checker accepted.

The first step proves the resynthesis, which is ECO 1's ``files.synth``,
equal to the patched RTL. The second proves ECO 1's final netlist equal to
the resynthesis with registers paired by name and compared one by one, the
claim of the sign-off's equivalence item, with the scan enable and test
mode held low and the scan outputs taken off both netlists, as the sign-off
compares them. It compared 33,920 points over 16,356 paired storage elements
(the tool's count, which takes in more than the 16,200 flip-flops), the 82
outputs and 970 macro pins, in
1,703 s (28 minutes) on eight threads and 7.2 GB of memory. An earlier run of the same job
by hand, on five threads, took 43 minutes. Both syntheses' stages were
given as hints; the tool followed the steps of one folder and said of the
other that it took none from it (of the resynthesis's here, of the
released one in the run by hand), and proved the netlists equal either way. Hints are checked, not believed.

A damaged copy of the final netlist, in which one NAND2 in the cone of
``g_lane[0].u_lane.u_tangency.tol_high_6[20]`` was made a NOR2, failed the
second step in 16 seconds as not equivalent, with eleven product bits
named and that cell named as the suspect (``make eco1-equivalence
ECO1_EQUIVALENCE_NETLIST=... ECO1_EQUIVALENCE_DIR=...``).

Why the sign-off's check leaves them undecided
----------------------------------------------

- The sign-off's equivalence check ended on ECO 1 after 2,508 s in run 25.
  Its last step runs ABC's SAT sweep and SAT solver, with a limit of
  50,000 conflicts each, on the points that are left, a problem of 21,088 AND nodes. In
  run 25 that step's log stayed empty and its points file was written 30
  minutes after it started, which we read as its time limit. The same
  command line, run by hand on the same file on one core with no limit,
  had not ended after 100 minutes, and we stopped it after 128 minutes
  without an answer; a second copy with the sweep's progress
  printed found candidate pairs for 1.83% of the nodes and finished no
  sweep in 79 minutes. A higher ``patience`` would therefore not have
  decided them within a run. Run 31 ran the same command line on run 30's
  problem to its end: after 3 h 40 min it had proved 13 of the 98 and left
  85 undecided at its conflict limits (``run31_equivalence_by_hand``), so
  no ``patience`` decides them.
- The synthesis redraws the four multipliers on any change of the logic,
  not on a change of text alone. Trial syntheses of copies of the RTL, at
  the flow's thread count, compared by the cells in the fan-in cones of
  the four products (a scratch script, not kept):

  ==========================================  ======================  ==========================
  Copy                                        Cells in the cones      Against release 1.2
  ==========================================  ======================  ==========================
  Release 1.2's RTL, again                    2,032                   byte for byte the same
  1.2 with a comment added                    2,032                   byte for byte the same
  1.2 with the clear alone                    2,046                   other cells
  1.2 with the event number's register alone  2,045                   other cells
  ECO 1's patched RTL                         2,103                   other cells
  ==========================================  ======================  ==========================

  With run 23's three attempts to make the synthesis keep the released
  multipliers, this leaves no change of the patch or the flow that would
  give the sign-off's check the same multipliers on both sides.

What changed
------------

The pending row ``tenorite_cpf-eco1:equiv:registers`` now starts with
``tool:``: the sign-off's check can't decide what our equivalence tool
proves, and the item stays open. ``make eco1-equivalence`` stands in for it
and ``make signoff`` runs it after ECO 1's other own checks, so a failure
there fails the run. ECO 1 is still not signed off: its sign-off ends with
SIGNOFF OPEN under ``--record`` and SIGNOFF FAIL under ``--release``.

What this does not show
-----------------------

- Both steps hold ``scan_en`` at 0 and the second also ``test_mode``, as the
  sign-off's check does; capture and shift are left to the timing of their
  modes and to the scan checks.
- Glitches on clocks and resets are not looked for; the sign-off's
  crossing and clock checks cover them.
- The earlier trials' report of a difference at ``cand_data[30]`` on ECO 1's
  netlist against the patched RTL (``tools/README.rst``) came with
  ``test_mode`` free and a witness that the tool marked incomplete. These
  proofs hold ``test_mode`` at 0, so they do not explain it.
- Run 26 ran these targets on run 25's build. Run 27, ``make signoff`` from
  a fresh clone, then ran them in full (``run27_make_signoff``).
