Surviving mutants
=================

The mutant check of the whole sign-off at commit ``2d52b9f`` (``make signoff
SIGNOFF_FLAGS=--record``) caught 28 of 30 mutants over all modules and 19 of
20 in control logic, against bars of 26 and 14, with the same draw and the
same verdicts as the first run with the root gate trials, made with ``--only
design,bench,coverage,mutants`` on the work tree of commit ``89c6c8b``. Three
mutants survive. Each was examined for an input sequence that makes a port
(``out_valid``, ``out_result``, ``hreadyout``, ``hresp``, ``hrdata``) differ in
some cycle. The design and the draw are unchanged.

========= ============================================== ====================
Survivor  Mutant                                         Verdict
========= ============================================== ====================
11        ``u_back.u_rank.u_merge.middle[43]`` inverted  no port can show it
16        ``u_merge.g_distance1[11]`` swap stuck at 1    no port can show it
90        stages 3 to 5 left out of ``front_busy``       no port can show it
========= ============================================== ====================

Survivor 11 flips bit 11 of element 13 of the merge's middle register (the
flattened bit 43 counts from the last element). Element 13 reaches only the
comparators that form entries 11 to 14 of the merged list, never entry 3,
the floor. Before the last sub-block row it holds the unused marker 0xFFFF,
and the flip makes it 0xF7FF, still above every 12-bit code. A bit-level
model of the sort, merge and stored list found no change of the floor over
300,000 random blocks.

Survivor 16 fixes the element that orders entries 11 and 12. Both hold
0xFFFF in the first two sub-block rows, and in the third it can only store
0xFFFF in place of the largest of twelve codes, which cannot move the
fourth-lowest of sixteen. The same 300,000 blocks showed no change.

Survivor 90 drops stages 3 to 5 from the front end's busy level. Every beat
in those stages entered capture at most three cycles earlier and reloaded the
32-cycle hold of the wake controller, so the gate enable is the same in every
cycle.

The first two are a consequence of keeping the sixteen sorted codes in SE, as
the specification asks: only the fourth-lowest leaves the rank unit.

Mutant 97
---------

Mutant 97 (``u_wake.holding`` stuck at 1) keeps the root gate open. It
survived the run at commit ``cc4d9e0`` because no check looked at the gate.
Its only effect at the ports is on the copy of a commit set: with the gate
closed, the commit has to open it and the copy is made one ``clk`` edge later.

The block specification now gives the rule (section Root clock gate). The
gated clock rises at edges ``n+1`` to ``n+32`` after the last wake condition
at edge ``n`` and is closed from ``n+33``, and the copy is made at edge
``A+2`` through an open gate and at ``A+3`` through a closed one. The
testbench cannot see the gated clock, because it must not reach inside the
design, and the gate-level netlists keep none of its names. Its root gate
trials therefore place a COMMIT so that its request is first sampled at a
chosen edge ``A``, put the last wake condition a chosen number of edges ahead
of ``A+2``, and send a stripe whose ``in_sos`` is sampled at ``A+2`` or
``A+3``. The stripe's results show which set it was graded with, and so
whether the copy was made before its ``in_sos`` or after it.

============ ================================== ======== =========
Run          Last wake condition before A+2     in_sos   Set
============ ================================== ======== =========
idle         result, 32 edges                   A+2      new
idle         result, 33 edges                   A+2      old
idle         result, 33 edges                   A+3      new
commit       result, 5 edges                    A+2      new
commit       result, 128 edges                  A+2      old
core_reset   ``rst_n`` released, 32 edges       A+2      new
core_reset   ``rst_n`` released, 33 edges       A+2      old
both_resets  ``rst_n`` released, 33 edges       A+3      new
============ ================================== ======== =========

The mutant check now stops on the second idle trial::

    97,control,caught,"test=idle,seed=6",rtl/aq_wake.sv:23: u_wake.holding stuck at 1
    BENCH FAIL 27736111 ns: root gate should be closed 33 edges after the last
    wake condition: stripe 5 was graded with the new set

The bench was also run by hand, built as the sign-off builds it, on a copy of
the RTL in a build folder with ``assign holding = 1'b1;`` in
``aq_wake.sv``. Runs commit, idle and core_reset failed and the other nine
passed::

    commit      BENCH FAIL 80901867 ns: root gate should be closed 128 edges after the last wake condition: stripe 20 was graded with the new set
    idle        BENCH FAIL 27736111 ns: root gate should be closed 33 edges after the last wake condition: stripe 5 was graded with the new set
    core_reset  BENCH FAIL 145994447 ns: root gate should be closed 33 edges after the last wake condition: stripe 39 was graded with the new set

The same copy failed run idle in the simulator. Copies with a hold of 31
and of 33 failed idle and core_reset, and a copy in which a waiting commit
wakes the gate one edge late failed idle and both_resets ("root gate should
open at the edge after the one at which the commit is seen"). A gate enable
that opens one edge late for every wake condition was already caught, by lost
results.

============================= ====================== ======================
Figure                        Before, ``cc4d9e0``    After
============================= ====================== ======================
Mutants caught, all modules   28 of 30               28 of 30
Mutants caught, control       18 of 20               19 of 20
Survivors                     11, 16, 90, 97         11, 16, 90
Runs passed                   12 of 12               12 of 12
Line coverage                 98.23%                 98.23%
Branch coverage               97.98%                 97.98%
============================= ====================== ======================

The trials judge the gate only at the edges they choose, so they are not a
count of every gated edge. A beat that completes no block is not tried, and
its wake condition stands in the specification without an exact end. The
gate-level runs of the sign-off were not part of this run. The four runs with
trials (idle, commit, core_reset, both_resets) passed by hand on the
synthesized and the final netlist of the current layout, built as the
sign-off builds them, from one random start. Idle and core_reset also passed
on the final netlist from all ones. The other starts were not run.

ECO level
---------

The mutant check of the ECO level (``signoff run
signoff/abraxas_aq_eco1.toml --record`` at ``5b186da``, and again in the
release run) drew its 30 and 20 mutants from the patched RTL and caught 28
and 19, with the same three survivors as above (11, 16 and 90), the same
verdicts and the same reasons. None of the draw fell in the logic that ECO 1
adds. Sixteen faults were therefore put by hand into copies of the patched
RTL in that logic (decode, write enable, field bits, read-back, the crossing
of the limits, the stage-17 holds, the clamp and its compares, the set it
reads and the default) and run against the whole bench. Fifteen fail it. The
survivor loads the stage-17 limit holds on every cycle instead of with the
stage-17 load. The holds then take the same value at the stage-17 edge, and
the output register takes each result at the next edge, before the holds can
change again, so no port shows it. That argument is not a proof, and the fault stays listed.
