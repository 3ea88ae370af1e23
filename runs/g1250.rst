1.25 GHz grade
==============

The grade is release 1.1's function implemented again at an 800 ps core
clock. Its sources are release 1.1's patched copy with no RTL change of its
own, so the only grade patch (``g1250/design.patch``) sets the design file's
core clock to 800 ps and names the grade's flow settings and constraints.
Synthesis, floorplan, placement, tree, routing, the ECO stage and GDS are the
release's stages with ``GRADE=g1250``, built in ``build/g1250/flow``.

Release 1.1 at 800 ps
---------------------

Before the grade was synthesized, release 1.1's routed database was timed at
800 ps with the grade's constraints and the flow's own extraction
(``make slack-classes``, table ``release11_routed_800ps``). Of the 2,255
core-clock endpoints under 100 ps of slack, 1,086 miss at 800 ps, which are
the endpoints under about 90 ps of slack at 889 ps. Bins are 20 ps wide by
their lower edge, and levels and span (the distance that the worst path runs
between its cells) are medians::

    class                                           worst  <1   -80  -60  -40  -20  +0   +20  levels  span um
    rank merge into SE write data                   -73.5  209  5    30   110  63   1    .    21      62
    operand bundle into the first multiplier stage  -68.0  157  7    48   53   49   46   50   17      21
    multiplier stages and lane sums                 -64.0  35   2    14   11   7    27   39   22      24
    SRAM read data                                  -60.5  7    1    .    3    3    13   13   13      39
    other logic into u_front.u_full_operands        -57.3  189  .    55   112  22   10   7    20      34
    other SRAM inputs                               -53.2  163  .    9    45   103  115  23   19      65
    other logic into u_back.u_decision              -52.5  41   .    3    29   9    14   18   19      25
    other logic into u_front.u_bundle               -48.7  66   .    4    12   49   7    4    20      29
    other logic into u_back.u_rank                  -48.2  147  .    26   79   42   5    8    22      36
    other logic into u_back.u_block_accumulator     -46.9  63   .    1    11   46   118  109  19      39
    other logic into u_back.u_result                -29.1  6    .    .    5    1    .    .    20      38
    other logic into u_front.u_decimator            -7.9   3    .    .    .    3    1    4    14      36
    clock-gate enable                               60.7   0    .    .    .    .    .    .    8       105

The six ``u_back.u_result`` endpoints are ECO 1's clamp into
``out_result[31:26]``, from the held slope through the limits, at -29.1 ps.
The clock-gate enables keep 60.7 ps.

The worst path reads -73.5 ps here, which is the hand-off model's minimum
period of 873.5 ps at SS (800 + 73.5). The model is written by the same
timing engine from the same extraction (the flow's ``6_final.spef``), so it
carries the flow's reading of the worst path. The sign-off extracts the
layout again with its own rules and reads that path 9.8 ps faster, +25.3 ps
at 889 ps, which is -63.7 ps at 800. The flow's ECO stage showed the same
difference on release 1.0 (+15.6 ps against the sign-off's +25.4 ps). The
sign-off's slack governs, so the work was sized against about 64 ps on the
worst path and against every endpoint in the table, not the worst alone.

Most classes have 13 to 22 levels and short spans, so the paths are dominated
by gates. The rank merge into SE (62 um) and the SRAM inputs (65 um) run
furthest. The operand bundle, named as wire-dominated in release 1.0, runs a
median of 21 um here because placement had already drawn its two ends
together.

First run of the grade
----------------------

Synthesis ran at 800 ps from the first run, with scan flops, clock gates,
OCV derates and uncertainty in the constraints. It gave 30,257 cells against
28,219 for release 1.1 at 889 ps (+7%), and its own estimate met 800 ps with
2 ps in hand. Timed after placement with ideal clocks and placement
parasitics (``g1250_placed``), 14 endpoints missed, all in the filtered
full-resolution operands of the front end::

    class                                           worst  <1  -40  -20  +0   +20  levels  span um
    other logic into u_front.u_full_operands        -33.2  14  2    8    8    6    17      74
    other logic into u_back.u_rank                  4.0    0   .    .    3    17   22      28
    multiplier stages and lane sums                 29.1   0   .    .    .    4    22      17
    SRAM read data                                  34.3   0   .    .    .    1    14      38
    operand bundle into the first multiplier stage  38.6   0   .    .    .    3    17      24
    rank merge into SE write data                   73.9   0   .    .    .    .    20      58

The misses run 74 um, from the window above the west channel into the
operands, so they are wire-dominated, and the repair after the clock tree
took them by buffering and sizing. The gate-dominated classes (rank, lane
sums, decision) took the repair's threshold-voltage swaps: 8,300 of the 9,314
resized cells were swaps. The levers, class by class:

================================ ============================================
Class                            Lever that served it
================================ ============================================
operand bundle, full operands    placement and the repair's buffering; the
                                 bundle and its multiplier stage lie 20 um
                                 apart after placement
rank merge into SE write data    synthesis at 800 ps (20 levels against 21),
                                 then buffering; +26.7 ps routed
rank, lane sums, decision        Vt swaps of the repair; SLVT 14.9% of cells
                                 against 13.4% in release 1.1, LVT 32.6%
                                 against 25.2%
clock-gate enables               none needed; they keep more than 100 ps
ECO 1 clamp into ``out_result``  synthesized with the decision logic, +83.3 ps
                                 routed
SRAM read data                   none; the SRAMs keep release 1.0's places and
                                 clocks, +12.7 ps routed (PE)
RTL balance between stages       not used; no stage lacks slack while its
                                 neighbour has it
================================ ============================================

The clock tree's repair inserted 265 buffers, removed 199 and added 1,170 hold
buffers against 1,770 in release 1.0. The flow's ECO stage found every corner
within its margins and changed nothing::

    ECO:   corner   setup_ps    hold_ps setup_tns_ps setup_ends  hold_ends
    ECO:   slow        12.74      36.98         0.00          0          0
    ECO:   fast       222.12      13.08         0.00          0          0

Routed, with the flow's extraction (``g1250_routed`` of release 1.2's
layout), no endpoint was under 12.7 ps. The whole sign-off of ``signoff/abraxas_aq_g1250.toml --record``
gave ``SIGNOFF PASS`` with 29 checks passed on this layout (built at
``71a8584``, recorded at ``3e9424e``):

=========================== ============== ================ ================
Figure                      Release 1.1    Grade, 1.2       Grade, 1.2.1
=========================== ============== ================ ================
Core clock                  889 ps         800 ps           800 ps
Setup, SS / TT / FF         +25.3 / +191.2 +15.8 / +155.2   +18.6 / +155.9
                            / +270.4 ps    / +223.2 ps      / +223.7 ps
Hold, SS / FF               +29.6 / +9.3   +36.4 / +12.7 ps +17.3 / +2.5 ps
Shift setup, SS             +684.7 ps      +599.1 ps        +595.5 ps
Synthesized cells           28,219         30,257           30,257
Placed standard cells       33,306         34,439           33,194
Hold buffers                2,420          1,543            347
Hold buffers, west channel  678            613              224
SLVT share                  13.4%          14.9%            15.6%
Clock slew                  38.3 ps        30.7 ps          30.2 ps
Static drop, VSS / VDD      1.16% / 0.87%  1.31% / 1.10%    1.28% / 1.16%
SRAMs for static drop       2.5 mW each    2.8 mW each      2.8 mW each
Power at full rate          73.3 mW        82.3 mW          82.1 mW
SRAM power                  51.1 mW        56.9 mW          56.9 mW
Idle / full load            1.9% / 2.0%    2.1% / 2.2%      2.1% / 2.2%
Utilization, routed         55.7%          56.2%            55.8%
=========================== ============== ================ ================

The last column is the grade's second layout, release 1.2.1 (below, under
Hold buffers and the west channel), signed off with ``--record`` at
``cc307b3`` with 29 checks passed, and its own checks from ``make
check-own-g1250`` on the same layout (15 passed, 1 failed, the listed
root-gate miss).

Power, drop and idle figures rest on the SRAMs' typical-only views and are
estimates. In release 1.2 the worst VSS drop was in the west channel (at
33.6, 53.5 um) and the worst VDD drop beside a clock buffer at 57.2, 50.5 um;
in release 1.2.1 the worst VSS drop is at a clock buffer on the channel's east
edge (33.3, 69.7 um) and the worst VDD drop at the same place as before.

Energy per sample
-----------------

The sign-off's workload is the same traffic in both, about 24,770 core
cycles at four samples a cycle (22,026 ns at 889 ps, 19,818 ns at 800 ps), so
its energy divides by the same sample count. Release 1.1 took 1,614.8 nJ and
the grade 1,631.6 nJ in release 1.2, 1.0% more a sample, 16.5 pJ against
16.3 pJ; its second layout takes 1,626.9 nJ, 16.4 pJ a sample, 0.7% more than
release 1.1, with 1,196 fewer hold buffers. The
SRAMs take the same energy an access. The standard cells take 3% more a
sample, because synthesis at 800 ps gave 7% more cells and more LVT and SLVT
cells, whose internal power is higher. Leakage is 1.2 mW in both at TT.

Hold buffers and the west channel
---------------------------------

The plan keeps hold buffers out of the west channel, between the two west
macro columns, where the worst static drop lies. The channel holds the front
end, and both macro columns face it with their pins, so a hold buffer there
serves a sink in the channel. The repair places each hold buffer beside its
sink and cannot bar a region. Counts below are of the final DEF, with the
channel taken as the rows between the columns (x from 21.9 to 33.9 um).

Release 1.2's layout held 613 of its 1,543 hold buffers in the channel. Timed
at FF alone with its own SPEF in the layout tool, they served three kinds of
end:

- the luma capture registers (``u_front.u_capture.stage1_*``), whose clock
  on the free-running branch arrives about 37 ps after the mean arrival that
  the luma ports' 0 ps minimum budget counts from: without their buffers the
  64 data ends would miss hold by 26 ps on average;
- the inputs of row SRAM 2, fed from a leaf at 182 ps while row SRAMs 0 and 3
  were fed two buffers below the root gate at 132 ps, so that it needed
  about 49 ps of delay on each data input;
- scan-shift ends (``SI``) between neighbours in the channel, which met hold
  by 3 to 11 ps without a buffer but were padded to the repair's 15 ps
  margin.

Three attempts were made, each built from the clock tree on with the same
synthesis and placement (the first in release 1.2's run, the others here):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 13 13

   * - Layout
     - Hold buffers
     - In the channel
     - Flow ECO setup, SS, ps
     - Flow ECO hold, FF, ps
   * - release 1.2: hold margin 15 ps, release 1.1's SRAM clocks
     - 1,543
     - 613
     - +12.74
     - +13.08
   * - 1: the six west SRAMs fed one tree level higher
     - 1,703
     - 645
     - +9.9
     - not recorded
   * - 2a: margin 5 ps
     - 1,310
     - 618
     - +13.20
     - +8.10
   * - 2b: margin 5 ps, SRAMs at one depth, capture registers' clock gates
       moved two buffers up
     - 1,138
     - 536
     - +15.18
     - +7.02
   * - 2c: margin 5 ps, SRAMs at one depth, capture registers on a buffer
       of their own, stage 1 74 ps and stage 2 23 ps earlier at SS
     - 1,135
     - 524
     - +20.91
     - +8.01
   * - 2d: as 2c, stage 1 99 ps and stage 2 35 ps earlier
     - 1,255
     - 672
     - +14.70
     - +7.93
   * - 3a: margin 5 ps, no padding, SRAMs at one depth (release 1.2.1)
     - 347
     - 224
     - +12.20
     - +3.23
   * - 3b: as 3a with the margin at 8 ps
     - 450
     - 242
     - +17.24
     - +4.25
   * - 3c: as 3a with release 1.1's SRAM clocks
     - 448
     - 287
     - +13.45
     - +0.84, 4 ends mended
   * - 3d: as 3a with 2c's early capture clocks
     - 430
     - 302
     - +17.81
     - +0.37, 1 end mended

Attempt 2 clocked the luma capture registers ahead of the mean, so that the
port paths would need no delay. Moving their clock gates up the tree (2b)
gained nothing, since the long wire from the higher buffer to the gates ate
the shift; a buffer of their own at the centre of their clock pins (2c, 2d)
gave the shift, but each stage clocked early launches early too, and the
need moved to the second stage, to the window registers and to the scan
paths that leave the group in the channel (at 2d the first repair saw
-109 ps at a window register's scan input). The
capture pipeline, the window and the row SRAMs share the slack of the chain
from the port, so clock arrival can move the need between them but not
remove it, and the trials kept more buffers in the channel than 3a.

Attempt 3 took the padding out. The repair had padded ends that already met
the margin: in trial 2a its global route step found 52 ends under 5 ps, met
them at its fifth pass with 124 buffers and went on to 683. The grade's hold
repair now mends only the ends under the margin (``tools/hold_repair.tcl``,
sourced at the tree and global route steps), and the margin is 5 ps where the
release keeps 15; the ECO stage after routing keeps 3 ps, as in the release.
Feeding every SRAM's own buffer two buffers below the root gate
(``flow/g1250_cts.tcl``) brought row SRAMs 1 and 2 and half SRAM 0 to the
same arrival as the others and took every hold buffer off the SRAM inputs:
3c, with release 1.1's SRAM clocks, kept 103 on them, 61 of them in the
channel for row SRAM 2. Release 1.2.1 is trial 3a, built again in ``build/g1250``
and equal to it.

Of 3a's 224 hold buffers in the channel, 170 serve the luma capture
registers' data inputs, which still need about 24 ps at FF under the 0 ps
minimum input budget, 53 serve scan-shift ends and one a register's data
input. The whole layout has 347: 176 on data ends and 171 on scan-shift ends,
none on an SRAM input. The static drop in the channel fell from 1.31% to
1.28% of the 2% on VSS. The target is still not met, and it stands in
signoff/pending as ``g1250_west_channel_hold_buffers`` with this count.

Hold at FF is +2.5 ps at sign-off, against +12.7 ps in release 1.2, on a
scan-shift end in the multiplier lanes; the 8 ps hold uncertainty is part of
it. The worst setup path gained 2.8 ps, to +18.6 ps, since the SRAMs' earlier
clock gives their read paths more time: SRAM read data has +26.4 ps routed in
the flow's timing (``g1250_routed`` of release 1.2.1's layout), against
+12.7 ps, and the worst class is now the operand bundle into the first
multiplier stage at +12.2 ps.

Not done
--------

- No RTL of the grade differs from release 1.1's, so there was no moved
  stage to prove equal to release 1.1 or to plant faults in. The sign-off's
  ``rtl`` and ``equiv`` checks compare the grade's netlists with release
  1.1's patched RTL, which the grade builds unchanged.
- The project's own idle check still cannot tell a stuck root gate: with the
  root gate held open in the grade's netlist the idle windows read 13.0% of
  load in release 1.2 and 13.1% in release 1.2.1, under 15%.

Status and open items
---------------------

The grade is signed off as the level ``abraxas_aq_g1250``, with its own
locked limits (the core clock at 800 ps, the luma and result budgets of
release 1.1, each SRAM at 2.8 mW for static drop, latency 18) and release
1.1's final layout as its frozen start for ports, pins, pin order and
outline. Its figures come from ``signoff run signoff/abraxas_aq_g1250.toml
--record`` at ``cc307b3`` (tag ``v1.2.1``), which passed 29 checks, and from
``make check-own-g1250`` on the same layout. Releases 1.3 and 1.4 hold the
grade unchanged.

``doc/g1250_layout.png`` shows the grade's routed block (die 178.740 x
138.510 um). The row-buffer and half-buffer macros stand in two facing
columns on the west side with the front end between them, BS and SE in the
east corners with PE between them, and the multipliers and accumulators in
the middle. The macros keep release 1.0's places, and the standard cells are
placed anew.

Closed in release 1.2.1: the grade's second layout (``flow/g1250_cts.tcl``
and the grade's hold repair in ``tools/hold_repair.tcl``), with its sign-off
record, hand-off views, own checks and this record. Closed in release 1.2:
the grade's constraints, flow settings and pins beside the release's
(``constraints/abraxas_aq_g1250_*.sdc``, ``flow/g1250*``), its design file
patch in ``g1250/``, its layout from synthesis to GDS, its sign-off level,
hand-off views with their read-back, own checks and utilization, the slack
histogram of release 1.1 at 800 ps with the grade's timing by path class,
and its sections in the specification, interface guide, review table (G1 to
G5) and integration notes.

Open, with the reasons:

- The hold buffers are not kept out of the west channel after three
  attempts. 224 of 347 lie there (release 1.2: 613 of 1,543), 170 of them on
  the luma capture registers and 53 on scan-shift ends, and the target stands
  in signoff/pending as ``g1250_west_channel_hold_buffers`` (Hold buffers and
  the west channel). The static drop in the channel is 1.28% of the 2%.
- Hold at FF is +2.5 ps at sign-off (release 1.2: +12.7 ps), with the 8 ps
  hold uncertainty inside it. The repair keeps 5 ps before routing and the ECO
  stage 3 ps after it.
- The grade has no RTL change, so no stage moved, and the cycle-by-cycle
  proof against release 1.1 and the faults planted in moved stages had
  nothing to apply to. The twelve bench runs, the gate-level runs, ``rtl``
  and ``equiv`` judge release 1.1's RTL as the grade builds it (Not done).
- The idle check's root-gate test, the listed miss
  ``idle_power_root_gate_test``, reads 13.1% in release 1.2.1 (13.0% in
  release 1.2), under the 15% limit. ``make check-own-g1250`` therefore ends
  with 15 passed and 1 failed, as in the release runs of 1.2.1, 1.3 and 1.4.
  The testbench checks the root gate at 800 ps.

Commands of the grade:

=================================== ==========================================
Command                             What it does
=================================== ==========================================
``make g1250-source``               copies the sources to ``build/g1250/src``
                                    and applies the patches in ``eco/`` and
                                    then ``g1250/``
``make g1250-synth``,               the grade's stages at 800 ps, the
``g1250-place``, ``g1250-route``    release's stages with ``GRADE=g1250``,
                                    into ``build/g1250/flow``
``make g1250-pins``                 writes ``flow/g1250_pins.tcl`` from
                                    release 1.1's final DEF
``make slack-classes``              setup slack by path class of release 1.1
                                    at 800 ps and of the grade placed and
                                    routed
``make handoff GRADE=g1250``        the grade's hand-off views in
                                    ``build/g1250/handoff/``
``make check-own-g1250``            the project's own checks on the grade's
                                    layout
``make g1250-picture``              ``doc/g1250_layout.png``
=================================== ==========================================
