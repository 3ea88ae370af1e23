L2 with ECO 2
=============

ECO 2 changes L2's class rule so that a block whose floor is at or above
FLOOR_HI is busy, whatever its coherence and autocorrelation. It is made as
a metal-only change of L2's signed-off routed layout with one of L2's spare
cells, in ``build/l2eco2`` (``GRADE=l2eco2``). The sources are L2's patched
copy with the patches in ``eco/eco2/`` applied after ``eco/`` and ``l2/``.
This record covers the derivation of the patch, its layout, the sign-off of
``abraxas_aq_l2_eco2`` and the checks run on it. The layout was built at 8
threads and is the same DEF at every commit from ``61ce26a`` on. The
sign-off figures come from ``signoff run signoff/abraxas_aq_l2_eco2.toml
--record`` at ``ee40541`` (recorded in ``fe0dc23``), the own checks from
``make check-own-l2-eco2`` at ``fe0dc23``, unless a row names another
run.

Bench
-----

L2's twelve runs pass on the patched RTL with the patched model, with
``samples_per_cycle`` 2.0 and a latency of 18 cycles in every run. The run
``test=grain_floor`` follows ``test=texture`` in the twelfth run, because the
bench list holds twelve runs at most, and sends one grain block's stripe
with six threshold sets built from its ``F``, ``K`` and ``Q`` (see L2 with
ECO 2 in the ABRAXAS-AQ block specification). It fails unless each case is
reached. With seed 14 it counts:

=============================================== =======
Case                                            Results
=============================================== =======
moved from grain to busy                        2
moved and held by OFFSET_MAX                    1
grain at ``F = FLOOR_HI - 1``                   1
busy at ``F = FLOOR_HI``, ``K`` and ``Q`` below 2
``K`` at ``COH_TH``                             1
``K`` at ``COH_TH - 1``                         1
``Q`` at ``ACORR_TH``                           1
``Q`` at ``ACORR_TH - 1``                       1
flat between crossed floors                     9
=============================================== =======

Over the twelve runs 1,116 blocks move from grain to busy, and OFFSET_LIMIT
holds 447 of them. The sign-off's two planted faults, the rule without its
flat term and grain up to ``Q = ACORR_TH``, are each caught by the twelfth
run, and the mutants of the patched RTL score 28 of 30 and 19 of 20, with the
three survivors of L2 (runs/mutants.rst). None of the drawn mutants falls in
the changed class logic. Eleven changes made there by hand, among them the
release's rule, ``<=`` at each bound, the FLOOR_LO compare in place of the
FLOOR_HI compare and each term dropped, were each caught by
``test=grain_floor`` alone; they are not part of the sign-off.

``make l2eco2-wrong-input-test`` runs the twelfth run at gate level on the
ECO's final netlist, where it passes, and on the netlist of a patch whose
``B1`` and ``B2`` inputs are moved from the FLOOR_HI compare ``_11511_`` to
the neighbouring FLOOR_LO compare ``_11602_``, whose gate stands under
2 um away. That netlist fails::

    gate bench: texture on wrong_input.v
      BENCH FAIL 36125604 ns: stripe 3 block (0,2): expected 7f68f614 (offset 31 class 3 floor 68f coh 614) ...
      actual 1568f614 (offset 5 class 1 floor 68f coh 614)
    gate bench: 0 passed, 1 failed, as expected (fail)

Derivation
----------

The change touches the next state of ``class_held[1]`` and
``base_held[5:0]`` in stage 17 of the decision unit. In terms of L2's next
states the new rule reads ``class_held[1] = c1 | (c0 & F >= FLOOR_HI)``, and
``base_held`` takes QP_BUSY under the same select. Built from those terms the
patch needs about ten gates: six 2:1 selects, the select and its inverse,
the OR into ``class_held[1]`` and a buffer for the select's fanout.

L2's routed netlist was read first (``6_final.odb``). The decision unit
computes both class bits and the offset select from three compare nets,
whose fan-in cones hold only the registers and threshold fields named here:

=========== ================================================ ======================================
Net         Function                                         Cone
=========== ================================================ ======================================
``_11602_`` F < FLOOR_LO                                     ``floor_code``, ``active_set[35:24]``
``_11560_`` not grain: K >= COH_TH or Q >= ACORR_TH          ``coherence_aligned``,
                                                             ``correlation_aligned``,
                                                             ``active_set[23:0]``
``_11511_`` F >= FLOOR_HI                                    ``floor_code``, ``active_set[47:36]``
=========== ================================================ ======================================

Each cone is a function of its own inputs alone, and each is used by the
class logic over its whole range (FLOOR_LO can be set to 0, and K and Q
decide wherever the block is not flat), so each net is exactly the compare
named. ``_11560_`` has two loads, ``_28799_`` (OR2, giving ``_11604_`` =
flat or not grain, which feeds the offset select and ``class_held[0]``) and
``_28802_`` (AND2, giving ``_11607_``, the next state of ``class_held[1]``,
which also feeds the offset select). Every other use of the class in stage
17 is built from these nets and ``_11511_``.

The new rule is the old one with grain replaced by grain below FLOOR_HI,
because the busy test that follows grain in the old order already gives
class 3 and QP_BUSY to a block at or above FLOOR_HI that is not flat. The
smallest patch is therefore one OR: both loads of ``_11560_`` take
``_11560_ | _11511_``, and ``class_held`` and ``base_held`` follow through
the logic that is already there. The changed RTL, synthesized at 889 ps and
passed through L2's spare stage with the same plan (21,181 cells and 320
spare cells, against L2's 21,108), builds the next state of
``class_held[1]`` the same way, as ``OA21(F >= FLOOR_HI, not grain, not
flat)``. Its gate and net names do not match the layout's, so the patch is
made at the layout's own nets, and the sign-off's ``equiv`` check compares
the two netlists register by register.

Spares and slack at stage 17
----------------------------

The plan expected the decision unit between BS and SE, near spare clusters
11, 17, 23, 30 and 31. In L2's layout the stage-17 registers and the three
compares stand west of SE, at x 104 to 122 um and y 20 to 44 um. Each
cluster holds one inverter, buffer, NAND2, NOR2, AOI21, OAI21, XOR2, AO22,
scan flop and tie cell.

=============== ================== ========================== ===============
Gates           Expected patch     Five clusters named        Patch made
=============== ================== ========================== ===============
2:1 select      6 (AO22)           5 AO22                     none
OR              1                  AO22, or NOR2 and INV      1 AO22
select, inverse 2 (NAND2, INV)     5 of each                  none
buffer          1                  5                          none
=============== ================== ========================== ===============

The distance from each cluster's site to the two loads of the patch
(``_28799_`` and ``_28802_`` at about x 111.5, y 34.3 um), to the not-grain
compare and to the FLOOR_HI compare, along the axes:

========== ================ ======= =============== ================
Cluster    Site (um)        Loads   Not grain       F >= FLOOR_HI
========== ================ ======= =============== ================
spare_10   116.9, 41.0      12.1    7.3             18.8
spare_04   116.9, 15.1      24.5    33.3            19.3
spare_09   90.8, 41.0       27.4    33.4            32.6
spare_11   142.8, 50.2      47.3    27.8            54.0
spare_17   142.8, 67.0      64.0    44.6            70.7
spare_30   163.6, 58.6      76.4    57.0            83.1
spare_23   142.8, 81.8      78.8    59.4            85.5
spare_31   163.6, 81.0      98.8    79.4            105.5
========== ================ ======= =============== ================

The five clusters named in the plan lie 47 to 99 um from the loads; the
expected ten-gate patch would have had to be built across them with one
select of six made from a NAND2, NOR2 or inverter set. The one-gate patch
takes spare_10's AO22, 12 um from its loads, with each pair of inputs on one
net (``A1`` and ``A2`` on ``_11560_``, ``B1`` and ``B2`` on ``_11511_``), so
that it gives the OR that the kit's spare set has no cell for. spare_10's
other cells, and every other cluster, stay unused.

L2's slack at the stage-17 D pins, from ``make l2eco2-register-slack`` with
each level's sign-off parasitics (functional mode, setup at SS, hold at
FF, ps):

===================== =========== ========== =========== ==========
Register              L2 setup    L2 hold    ECO setup   ECO hold
===================== =========== ========== =========== ==========
``class_held[0]``     219.1       68.7       131.8       79.4
``class_held[1]``     277.1       61.3       189.7       70.1
``base_held[0]``      144.3       36.0       56.3        36.0
``base_held[1]``      159.6       36.3       71.6        36.3
``base_held[2]``      163.1       35.4       75.2        35.4
``base_held[3]``      163.2       34.4       75.3        34.4
``base_held[4]``      156.4       33.5       68.4        33.5
``base_held[5]``      162.8       31.3       74.8        31.3
===================== =========== ========== =========== ==========

The patch puts the FLOOR_HI compare, which arrives at 795 ps at SS, in front
of the grain path's AND2, inverter, OR2 and OA332 into the offset select,
so ``base_held[0]`` loses 88 ps and keeps 56 ps. Hold at those pins is set
by other inputs and does not change; ``class_held`` gains about 10 ps.

Layout
------

``make l2eco2-layout`` runs ``flow/eco2.tcl`` on L2's final database, as
``make l2-route`` rebuilds it. The script holds the patch as a list of seven
connections, checks that the spare exists and is unused (every input on
``spare_10_low``, no output net) and that every pin is on the net that the
patch expects, reconnects the pins, and removes the wiring of the four nets
whose pins changed: ``eco2_not_grain`` (new), ``_11560_``, ``_11511_`` and
the tie net ``spare_10_low``. ``make eco2-patch-test`` shows it refusing a
missing spare, a spare already in use and a pin on another net (4 of 4).

``flow/eco2_route.tcl`` then reads the patched DEF in a scratch session,
turns the wiring of every other net into fixed special wiring (26,449 nets,
444,499 shapes), checks that exactly the four nets are left to route, and
routes them: 44.6 um of wire on M2 to M5 and 58 vias, no violation, in
about 4 s. ``scripts/splice_def_nets.py`` puts the four routed nets into the
patched DEF, and the flow's final views and GDS are made from it as from
L2's layout. The final DEF differs from L2's only in those four nets' pins
and wiring. The picture ``doc/l2_eco2_layout.png`` shows them on the block
and near the patch: ``spare_10_low`` in red, ``_11560_`` in blue,
``_11511_`` in green and ``eco2_not_grain`` in orange, with the spare AO22
outlined in black and the other spare clusters in light orange.

The GDS of the ECO against L2's, from ``make l2eco2-gds-compare``:

===== ========== ===================
Layer GDS layer  Area changed (um2)
===== ========== ===================
M2    20/0       0.105336
V1    21/0       0.001620
V2    25/0       0.006156
M3    30/0       0.192996
V3    35/0       0.003456
M4    40/0       0.344256
V4    45/0       0.004608
M5    50/0       0.470976
===== ========== ===================

Every other layer is unchanged, among them every layer below M1 and M8,
M9, V7 and V8, so these eight are the masks to remake. ``make
gds-compare-test`` shows the comparison failing on a moved cell, a shifted
M9 shape, an unknown layer and missing or broken files.

Sign-off
--------

``signoff run signoff/abraxas_aq_l2_eco2.toml --record`` ran whole and
printed ``SIGNOFF PASS abraxas_aq_l2_eco2: 30 passed; not applicable:
antenna, rebuilt, levels, record`` in 26 minutes. Excerpts of its report::

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree,
          layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each
    PASS  goals        11 of 11 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0),
          nets_rerouted 4 (at most 4)
    PASS  equiv        6 of 6 items passed
          4812 of 4812 registers' next states proved equal to the synthesised netlist
    PASS  faults       2 of 2 items passed
          l2eco2_acorr_inclusive: caught by test=texture,seed=12,next=grain_floor
          l2eco2_flat_dropped: caught by test=texture,seed=12,next=grain_floor
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      28 of 30 caught; 19 of 20 caught in control logic
    SIGNOFF PASS abraxas_aq_l2_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``equiv`` compares the final netlist with the changed RTL's synthesis passed
through L2's spare stage, so every register pairs, the 32 spare flops
included. Worst slack over every endpoint, before (L2's sign-off record at
``8aa92f0``) and after:

=========================== ============= =============
Check                       L2            L2 with ECO 2
=========================== ============= =============
setup, functional, SS       +21.5 ps      +21.5 ps
setup, functional, FF       +308.4 ps     +308.4 ps
hold, functional, SS        +14.3 ps      +14.3 ps
hold, functional, FF        +4.3 ps       +4.3 ps
setup, shift, SS            +693.1 ps     +693.1 ps
hold, shift, FF             +4.3 ps       +4.3 ps
port skew                   20.9 ps       20.9 ps
clock skew                  38.2 ps       38.2 ps
static drop, worst rail     1.06%         1.06% (estimate)
power at full rate          65.2 mW       65.2 mW (estimate)
wire length                 159,431 um    159,451 um
=========================== ============= =============

No endpoint outside the patch moves: the worst paths are the same paths, and
hold at FF stays at L2's +4.3 ps with the 8 ps hold uncertainty inside,
because every other net keeps its wiring. The setup table by path class at
SS from the flow's extraction (``make l2-slack-classes-routed`` and ``make
l2eco2-slack-classes-routed``) gives the same worst slack in every class.
Only the decision unit's count within 100 ps grows, from 71 to 77 endpoints,
which are ``base_held`` and its neighbours:

=============================================== ======= =======
Class (worst setup, ps)                         L2      ECO 2
=============================================== ======= =======
operand bundle into the first multiplier stage  16.3    16.3
other logic into the block accumulator          24.1    24.1
other logic into the decision unit              24.9    24.9
multiplier stages and lane sums                 29.2    29.2
other SRAM inputs                               32.1    32.1
other logic into rank                           32.1    32.1
other logic into the result unit                32.4    32.4
rank merge into SE write data                   69.0    69.0
=============================================== ======= =======

The slack at the patched registers is in the table of the derivation above:
at least +56.3 ps of setup at SS and +31.3 ps of hold at FF.

Own checks and views
--------------------

``make check-own-l2-eco2`` runs L2's own checks on the ECO's layout, with the
ECO's bench copy and L2's placed stage and duplication record, since the
ECO's results hold the final stage alone. It ended 20 passed, 0 failed:

=============================== ================================================
Check                           Result
=============================== ================================================
scan shift                      9 chains of 565 (seven), 566 and 290 flops, the
                                32 spare flops among them
four-state reset                ``out_valid``, ``hreadyout`` and ``hresp`` known
                                after both resets
idle power at 889 ps            2.4% quiet, 2.6% with a commit (estimate)
SLVT share                      12.8% (3,039 of 23,689 cells)
clock tree                      clk insertion 182.2 to 287.0 ps, slew up to
                                47.0 ps; hclk 84.7 to 102.7 ps
duplication record              empty, equal to the flow's
utilization                     53.5% at L2's floorplan, 54.8% routed, as L2's
hand-off views                  named ``abraxas_aq_l2``, every port group
                                within 1.12 ps of the block at SS and 0.79 ps
                                at FF
abstract against L2's           equal byte for byte below the header comment
=============================== ================================================

Each check's bad-input test failed as it must, and the root-gate test of the
idle check fails at 16.4%, as on L2. The first run of the abstract check
found the ECO's LEF equal to L2's except for the order of its pins: a
database read from a DEF makes the supply pins first, which L2's database
made last. The splice now puts the supply pins last, and the DEF and GDS
contents stay the same.

The timing models written from the ECO's layout differ from L2's in 44
table entries at SS and 30 at FF, each by 0.01 ps, from the extraction of
the patch's wires beside their neighbours.

Open items
----------

* The bounds of ``test=grain_floor`` are each reached on the one block that
  the run chooses, once or twice, and OFFSET_LIMIT is shown bounding a moved
  block from above only.
* The result does not carry ``Q``, so the bench checks ``Q`` at its
  threshold through the class that the model gives.
* None of the sign-off's drawn mutants falls in the changed class logic; the
  eleven changes made there by hand are not part of the sign-off.
* The patch takes 88 ps of setup from ``base_held`` (+56.3 ps left at SS),
  and its AO22 loads each compare net with two pins.
* The ECO's database is read from the spliced DEF, so it holds no global
  connection rules, and the final report's ``global_connect`` warns so. The
  DEF connects every supply pin.
* The GDS comparison allows changes on M1, so a change to a cell's own M1
  shapes alone would pass it; the sign-off's ``base_layers`` item holds the
  cells.

Summary
-------

ECO 2 serves the 8K60 encoder that L2 serves. Its rules, tested in order,
are 0 flat if ``F < FLOOR_LO``, 1 grain if ``F < FLOOR_HI`` and ``K <
COH_TH`` and ``Q < ACORR_TH``, 2 texture if ``F < FLOOR_HI``, and 3 busy
otherwise. A block moved from grain to busy takes QP_BUSY raised with the
floor, then OFFSET_LIMIT. Ports, registers, latency, throughput and result
format are L2's, and the top is ``abraxas_aq_l2``. Release 1.1 and the
grade keep the release's rule. ``make l2eco2-source`` applies the RTL,
model, testbench and design patches in ``eco/eco2/`` after ``eco/`` and
``l2/``. No cell is added, removed, moved, resized or swapped, and the GDS
differs from L2's on M2 to M5 and V1 to V4 only.

L2 with ECO 2 is signed off as its own level, ``abraxas_aq_l2_eco2``, with
L2's locked limits unchanged and a frozen table whose start is L2's final
layout. The run at ``ee40541`` printed ``SIGNOFF PASS abraxas_aq_l2_eco2:
30 passed``, and ``make check-own-l2-eco2`` at ``fe0dc23`` gave 20 passed
and 0 failed. Release 1.4 (``0afe544``, tag ``v1.4``) released it.

Closed in release 1.4: the new rule in the specification, interface guide
and review table (M1 to M4), the patches in ``eco/eco2/`` with the run
``test=grain_floor`` and its counted cases, two planted faults and the
mutants of the patched RTL, the patch's derivation from L2's routed netlist
and the changed RTL's synthesis through L2's spare stage, with the gates
listed against the clusters and the slack at the stage-17 registers, the
metal-only patch script with its test on a bad patch, the patch's nets routed
alone with every other net held, the sign-off with its frozen table and
goals, recorded, the own checks and hand-off views on the ECO's layout with
the abstract held equal to L2's, the layer-by-layer GDS comparison with its
test, the gate-level runs on a wrong patch input, the integration notes
(section L2 with ECO 2) and the picture.

The open items are listed above (Open items), and two more stand here:

- Eleven changes made by hand in the changed class logic were each caught by
  ``test=grain_floor``, outside the sign-off, since none of the sign-off's
  drawn mutants falls there.
- ``base_held`` keeps +56.3 ps of setup at SS where L2 had +144.3 ps, and
  the timing views differ from L2's in 74 table entries by 0.01 ps (Own
  checks and views).

Commands of L2 with ECO 2:

========================================= ====================================
Command                                   What it does
========================================= ====================================
``make l2eco2-source``,                   copies the sources to
``make l2eco2-synth``                     ``build/l2eco2/src`` with the
                                          patches in ``eco/``, ``l2/`` and
                                          then ``eco/eco2/``, and synthesizes
                                          the changed RTL through L2's spare
                                          stage
``make l2eco2-layout``                    builds L2's layout first, then runs
                                          ``flow/eco2.tcl`` on its final
                                          database, routes the patch's nets
                                          alone and writes the final views
                                          and GDS into ``build/l2eco2/flow``
``make eco2-patch-test``                  the patch script on L2's placed
                                          layout, refusing a missing spare, a
                                          spare in use and a pin on another
                                          net
``make l2eco2-gds-compare``               the GDS against L2's, layer by
                                          layer, into
                                          ``build/l2eco2/gds_compare.txt``,
                                          failing on any change outside M1 to
                                          M7 and V1 to V6
``make gds-compare-test``                 the GDS comparison on a small block
                                          of kit cells and its changed copies
                                          (``GDS_COMPARE_TEST_GDS`` and
                                          ``GDS_COMPARE_TEST_TOP`` name a
                                          layout to change instead)
``make l2eco2-wrong-input-test``          the twelfth bench run at gate level
                                          on the ECO's netlist and on a patch
                                          with its FLOOR_HI input on the
                                          FLOOR_LO compare, which must fail
``make l2eco2-register-slack``,           slack at the stage-17 registers of
``make l2eco2-slack-classes-routed``      L2 and ECO 2, and the ECO's setup by
                                          path class
``make signoff-ci-l2eco2``                the ECO's lock, bench, mutants and
                                          faults as CI runs them
``make l2eco2-picture``                   ``doc/l2_eco2_layout.png``
``make handoff GRADE=l2eco2``             the hand-off views, named
                                          ``abraxas_aq_l2``, in
                                          ``build/l2eco2/handoff/``, read back
                                          and with their abstract held equal
                                          to L2's
``make check-own-l2-eco2``                L2's own checks on the ECO's layout
========================================= ====================================
