Surviving mutants
=================

The mutant check of the CI run at commit ``cc4d9e0`` caught 28 of 30 mutants
over all modules and 18 of 20 in control logic, against bars of 26 and 14.
Four mutants survive. Each was examined for an input sequence that makes a
port (``out_valid``, ``out_result``, ``hreadyout``, ``hresp``, ``hrdata``)
differ in some cycle. The design and the draw are unchanged.

========= ============================================== ====================
Survivor  Mutant                                         Verdict
========= ============================================== ====================
11        ``u_back.u_rank.u_merge.middle[43]`` inverted  no port can show it
16        ``u_merge.g_distance1[11]`` swap stuck at 1    no port can show it
90        stages 3 to 5 left out of ``front_busy``       no port can show it
97        ``u_wake.holding`` stuck at 1                  shows only where the
                                                         guide allows either
                                                         outcome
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

Survivor 97 keeps the root gate open. A commit request that reaches an idle
core is then copied one core cycle earlier, which moves the cycle at which
STATUS changes and which set a stripe gets when its ``in_sos`` meets the
copy. The interface guide allows either set in that case and states no copy
latency, so a check derived from it cannot catch the mutant. Its cost is idle
power, which the idle power measurement covers.

The first two are a consequence of keeping the sixteen sorted codes in SE, as
the specification asks: only the fourth-lowest leaves the rank unit.
