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
at SIGNOFF_COMMIT, the own checks from ``make check-own-eco3-LEVEL`` and
the counter test from ``make count-reset-tests`` at the same commit.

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

SIGNOFF_TABLE

Own checks
----------

OWN_TABLE

What stays open
---------------

OPEN_LIST
