ECO 3
=====

ECO 3 makes the fabric side of the RESULTS and STRIPES crossings take a
Gray code only when two successive synchronized samples agree, at every
level. Each level with ECO 3 is built from the level's patched copy with
the patches in ``eco/eco3/`` applied after its own, laid out as an ECO on
the level's signed-off database in ``build/eco3/LEVEL``, and signed off as
a level of its own (``abraxas_aq_eco3``, ``abraxas_aq_eco1_eco3``,
``abraxas_aq_g1250_eco3``, ``abraxas_aq_l2_eco3``,
``abraxas_aq_l2_eco2_eco3`` and ``abraxas_aq_lp_eco3``), with the locked
limits of the level that it mends. The layouts were built at 8 threads.
The sign-off figures come from ``signoff run signoff/NAME.toml --record``
at ``07f84dd`` for five levels and at ``03004a8`` for L2 with ECO 2, whose
layout changed there (recorded in the commit that adds this record). The
five layouts rebuild to the same DEF at ``03004a8`` and after. The own
checks come from ``make check-own-eco3-LEVEL`` and the counter test from
``make count-reset-tests`` at ``03004a8``.

The fault
---------

A core reset clears the counter's Gray register in one step, so a count
such as 0x5555 (Gray 0x7FFF) drops fifteen bits on one edge. Each bit
crosses through its own two-flop synchronizer, and the paths between the
clocks are bounded only to one core period, so an ``hclk`` edge among the
falling bits leaves a first stage holding some old and some new bits. The
release receiver converted whatever its second stages held, and a read in
the next cycle returned a count that the core never held. RTL simulation
switches every bit at once and cannot show it. The crossing reasons of
every sign-off configuration and the comment above the Gray register said
that one bit changes at a time, which is untrue at a core reset.

``sim/sync/aq_sync.sv`` models the first stage as the fault needs: an input
that moved since the stage's last edge is taken as its old or its new level
at random, bit by bit, from the bench's seed. The test ``count_reset``
(``eco/eco3/tb.patch``) brings STRIPES to 0x5555, 0x2AAA, 0x0AAA and
0x0555 and RESULTS to 85, 341, 170 and 42, reads both in every ``hclk``
cycle, and drops ``rst_n`` for 16 ``clk`` cycles at each, until both read 0
four times. With the model and without the mend it fails at every level,
on wrong counts alone:

========== ============================== =================================
Level      Without ECO 3 (seed 1)         First wrong read
========== ============================== =================================
release    4 wrong reads of 4 resets      STRIPES 24,036 (count 21,845)
1.1        4 wrong reads                  STRIPES 24,036
grade      4 wrong reads                  RESULTS 111 (count 85)
L2         4 wrong reads                  STRIPES 24,036
L2, ECO 2  4 wrong reads                  STRIPES 24,036
LP         4 wrong reads                  STRIPES 24,036
========== ============================== =================================

Over seeds 1 to 30 every run without the mend failed with 3 or 4 wrong
reads and nothing else, and every run with it passed.

The mend
--------

``eco/eco3/rtl.patch`` gives ``aq_gray_sync`` a register of the previous
synchronized code and a held code that loads only when the two agree, and
the converter reads the held code (see ECO 3 in the ABRAXAS-AQ block
specification for why a mixed code is never taken, and for the age of a
read). A read gains one ``hclk`` cycle of age, and a count that has just
stepped shows two cycles later than before. The bench's window for a
counter read grew from 15 to 20 ns with the test: with 15 ns the grade's
``test=both_resets +seed=11`` failed on the mended RTL (RESULTS read 22
when the count was 29, 17.5 ns behind results every 3.2 ns), and 26 of 192
grade runs over 16 seeds failed under the project's simulator. With 20 ns
all 1,152 runs of six levels, twelve tests and 16 seeds passed.

The proof
---------

``make eco3-proof`` (``formal/eco3_gray_hold.sby``, k-induction with
Yices, about 35 s) proves the patched receiver on the RTL of the counter,
the synchronizers and the converter, with a first stage that takes each bit
that changed in the last ``clk`` period before an ``hclk`` edge as old or
new at will, free counts and free core resets of at least 16 ``clk`` edges.
What it proves, and the bounds, are in the block specification (ECO 3:
settled counter codes). Its cover reaches a trace in which code 0x3A93
(count 11,490) is cleared, the first stage samples 0x3A13, and the receiver
goes from 11,490 straight to 0. ``make eco3-proof-test`` (about 20 s) needs
each of these to fail with a trace: the unmended receiver (the core held
0xB7C1, the first stage sampled 0xB781, and it read 56,062, a count the
core never held), the mended one with a core reset of one ``clk`` edge, and
each age bound one ``hclk`` edge lower. The proof found two things that the
derivation had missed. A core reset behind a count adds one more change, so
the oldest read at release is 9 ``hclk`` cycles, not 8. The grade's bound
needs a fixed ``hclk`` period: with ``hclk`` edges free to fall 4 ``clk``
edges apart, every sample sees a new count and the held code is never
reloaded. Abc's PDR did not end on any version of the model, so the proof
rests on k-induction alone.

The ECO
-------

``flow/eco3.tcl`` runs in a session of the level's flow on its final
database. For each counter it adds 16 ``gray_last`` and 16 ``gray_held``
registers beside the second stages, named as the patched synthesis names
them, and the 58 gates of ``eco/eco3/gray_hold_patch.sv`` synthesized
alone (a fanout bound of 8 splits the agreement net, whose 32 loads broke
the slew limit by 3.6% in the first run). It moves the converter's 34
loads from the second stages to the held registers and stitches the new
registers after their second stage in the ``hclk`` chain. The new
registers get a clock leaf buffer of their own beside each old leaf (5 to
7 a level), and a buffer of their own on the scan enable. No start cell is
moved, removed or resized, and the touched nets are routed again with
every other wire in place.

Two attempts were changed on the way. With the new registers' scan enables
on the second stages' branch, the sign-off of release 1.0 with ECO 3 found
20 scan enable pins at 0.334 ns of slew, over the 0.32 ns limit. With the
new registers on the old clock leaves, whose loads doubled (13 to 28 pins),
release 1.1's ``hwrite`` input end fell from 11.6 to 3.8 ps of hold at the
fast corner in the ECO's own timing, and L2 and LP each took a hold
buffer. With leaf buffers of their own it keeps 8.0 ps, and no level
needs a repair.

The ECO's own timing (``flow/eco3.tcl``, extraction of the routed layout,
both corners, the level's functional constraints) before and after, from
``eco3.rpt`` of each level's build:

=========== ======== ======= ====== ============ ============= =============
Level       Cells    Clock   Nets   Setup SS     Hold FF       New registers
            added    leaves  routed (ps)         (ps)          hold FF (ps)
=========== ======== ======= ====== ============ ============= =============
release 1.0 189      7       226    15.6, 15.6   10.0, 10.1    43.6
release 1.1 189      7       226    15.5, 15.5   10.7, 8.0     41.8
grade       187      5       224    12.2, 12.2   3.2, 3.2      41.2
L2          187      5       224    16.3, 16.3   4.7, 3.9      41.5
L2, ECO 2   187      5       224    16.3, 16.3   4.7, 3.8      40.5
LP          189      7       227    12.7, 12.7   5.1, 5.0      41.1
=========== ======== ======= ====== ============ ============= =============

Each level adds 64 registers, 116 gates and two scan enable buffers, and
one clock buffer for each old leaf that carries a second stage. Release
1.1's worst hold end after the ECO is its ``hwrite`` input into
``u_regs.limit_write`` (11.6 ps before), whose leaf shares a parent with a
new leaf buffer. The ECO reads these figures up to a few ps below the
sign-off, which judges them in the next section.

The GDS of each level with ECO 3 was compared with the level's own, layer by
layer (``scripts/gds_layer_diff.py``, run by hand on release 1.0, release
1.1, the grade, L2, L2 with ECO 2 and LP). At every level the cell layers
GCUT, ACTIVE, LIG, LISD, V0, SDT and LVT changed, with SLVT at release 1.0
and 1.1 where fill gave way, and the metals and vias from M1 up to M7 (up to
M6 in L2 with ECO 2), with the pin labels of the rows on WELL.PIN, P_SUB.PIN,
M1.PIN and M2.PIN. WELL, FIN, GATE, NSELECT, PSELECT, V7, M8, V8 and M9 and
the port pins on M5, M6 and M9 are equal at every level. In the first build
of L2 with ECO 2 three new clock leaves ran partly on M8 and V7, because its
start database, read from DEF, carried no routing layers; the ECO now sets
the flow's layers on such a database, and the comparison then found M7 and
above equal.

Sign-off
--------

Every level with ECO 3 printed ``SIGNOFF PASS`` with its record written:

============================ ====== ======= ======= ====== ======= ====== ========
Configuration                Passed Setup   Hold    Power  Placed  Cells  Nets
                                    SS (ps) FF (ps) (mW)   cells   added  rerouted
============================ ====== ======= ======= ====== ======= ====== ========
``abraxas_aq_eco3``          29     +25.4   +9.4    73.37  33,301  189    252
``abraxas_aq_eco1_eco3``     29     +25.3   +9.4    73.37  33,495  189    252
``abraxas_aq_g1250_eco3``    29     +18.6   +2.5    82.15  33,381  187    247
``abraxas_aq_l2_eco3``       29     +21.5   +4.3    65.28  23,876  187    247
``abraxas_aq_l2_eco2_eco3``  30     +21.5   +4.3    65.28  23,876  187    246
``abraxas_aq_lp_eco3``       29     +17.9   +3.1    64.84  32,324  189    258
============================ ====== ======= ======= ====== ======= ====== ========

Setup at SS and hold at FF are each level's own to within 0.4 ps: hold at
FF rose from +9.0 to +9.4 ps at release 1.0 and from +9.3 to +9.4 ps at
release 1.1, and the other figures are unchanged. By sign-off's reading no
end of release 1.1 lies below +9.4 ps, so the ``hwrite`` input's 8.0 ps in
the ECO's own reading is not the worst there. Power rises by 0.03 to
0.06 mW. Each run's goals held (no start cell moved, removed or
resized; cells added within 200 and nets rerouted within 400, as sign-off
counts them), and its ``frozen`` check found the ports, pins, pin order,
outline and placement of the level's final layout kept. The equivalence
check paired every register of the layout with the patched synthesis,
which is only the equivalence reference: its cell count differs from the
level's own synthesis by up to 2.2%, since synthesis chose another build
for the changed RTL, and the layout keeps the level's cells and adds
ECO 3's. The bench passed its twelve runs (16 items), gate-level
simulation 24 of 24, and the mutants 28 of 30 and 19 of 20, with the
three survivors of each level (runs/mutants.rst); one mutant of each draw
fell in ``aq_gray_sync`` and was caught. L2 with ECO 2's two planted faults
were caught.

Own checks
----------

``make check-own-eco3-LEVEL`` runs the hand-off views and their read-back,
scan shift of all nine chains with its failing test (a chain list with a
flop left out), the clock tree figures, the four-state outputs after both
resets and the SLVT share on each level with ECO 3. All six passed 6 of 6:

=========== =========== ============ ================== ======= ==========
Level       ``hclk``    Views read   ``hclk`` insertion SLVT    Abstract
            chain       back within  (ps)                       against
                                                                the level's
=========== =========== ============ ================== ======= ==========
release 1.0 329 flops   2.81 ps      87.9 to 109.4      13.4%   equal
release 1.1 354 flops   2.80 ps      83.6 to 112.0      13.4%   equal
grade       354 flops   1.33 ps      88.6 to 106.5      15.5%   equal
L2          354 flops   1.12 ps      86.3 to 105.1      12.7%   equal
L2, ECO 2   354 flops   1.12 ps      86.3 to 105.1      12.7%   equal
LP          354 flops   1.16 ps      86.5 to 107.1      11.5%   equal
=========== =========== ============ ================== ======= ==========

"Equal" is in size and in every pin, its layer, shapes and order; the
obstructions may differ. The ``hclk`` chain of each level grows by the 64
new registers. ``make count-reset-tests`` passed 12 of 12: each level with
ECO 3 passes ``count_reset`` with the synchronizer model, and each without
it fails on wrong counts alone.

Skew of the codes at the synchronizers
--------------------------------------

Whether two samples agree depends on when each step reaches its first
stage. ``make gray-skew`` reads each level's layout with the parasitics of
its sign-off run above and the functional constraints, derates included,
and takes each bit's data arrival at its first stage's D less the ``hclk``
arrival at its CLK, earliest and latest over rise and fall. The spread runs
from the earliest bit's earliest offset to the latest bit's latest (ps,
RESULTS / STRIPES), in the commit that adds this section:

=========== ============= =============
Level       SS            FF
=========== ============= =============
release 1.0 94.2 / 97.6   45.5 / 44.2
release 1.1 95.9 / 101.0  45.8 / 46.1
grade       100.8 / 98.9  48.0 / 47.8
L2          108.7 / 107.5 53.2 / 56.5
L2, ECO 2   110.1 / 107.2 53.8 / 56.4
LP          92.7 / 95.3   48.2 / 47.6
=========== ============= =============

``in_sos`` beats less than one ``hclk`` cycle
apart come at least 0.72 ns short of it with ``clk`` at 889 ps, far more
than these spreads, so every ``hclk`` period holds a step and a read returns
a count from before the run. At the grade, ``in_sos`` on every third beat
comes 2.4 ns apart, 0.1 ns short, which the spread and the first stage's
setup and hold window can take up, so a read there can return a count from
within the run. The guide, the block specification and this record said
before that STRIPES steps in successive cycles only while ``in_sos`` comes
on successive beats and that a read then returns a count from before the
run; beats less than two ``hclk`` cycles apart step it in successive
cycles, and spacings under one ``hclk`` cycle keep a read old, but for the
grade's every third beat.

What stays open
---------------

- STRIPES steps in successive ``hclk`` cycles only while ``in_sos`` beats
  come less than two ``hclk`` cycles apart, which only framing errors do,
  and while they come less than one ``hclk`` cycle apart a read returns a
  count from before the run, except at the grade's every third beat (above).
  No test reads STRIPES during such a run: this rests on the mechanism and
  the measured spread. RESULTS, which steps at most once in four core
  cycles, has the bounds in the block specification.
- The age bounds are proved on a counter of 4 bits, whose reduction from
  16 is argued and not proved, and the grade's only for a fixed ``hclk``
  period (an ``hclk`` period equal to the RESULTS spacing gives no bound).
  The bench holds reads to a window of 20 ns, and its synchronizers switch
  at once.
- The proof assumes core resets of at least 16 ``clk`` edges, the guide's
  minimum; with one edge the mended receiver can take a mixed code.
- The proof's model cuts time into ``clk`` edges, and treats the bound of the
  paths between the clocks, one core period, as given by the constraints.
- The synchronizer model runs only in ``count_reset``. The sign-off's bench,
  coverage and mutants run without it, so they cannot see a mixed code, and
  a mutant that takes the synchronized code without agreement would survive
  them. The one mutant drawn in ``aq_gray_sync`` (``gray_last[10]`` stuck at
  1) was caught by the ordinary bench.
- ``count_reset`` is not one of the sign-off's twelve runs, which are full.
- The GDS comparisons were run by hand and are not part of ``make signoff``.
- Release 1.6's release run stopped its own-check lanes before their end;
  the checks of ECO 3 ran by hand in its clone (runs/release.rst, Release
  1.6).
- The levels' listed items stay as they were (README, Status).
