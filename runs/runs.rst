Layout runs
===========

Runs 1 to ``frozen`` took the same synthesized netlist and floorplan through
the clock tree, routing, filler and the GDS, and the later runs a netlist
synthesized with the RTL's array names. Runs 2 to 5 were trials in
``build/phys_run2`` to ``build/phys_run5``, and the flow's own layout is built
in ``build/flow``. The records beside this table give the cause and the fix of
each change.

Slacks are the sign-off's figures in the functional mode, setup at the slow
corner and hold at the fast one. TNS is 0 wherever setup slack is positive.
Overflow counts the gcell edges that the last global route left over the
adjusted capacity. No run overflowed the real track count, and detailed
routing ended with no violation in every run. DRC counts the markers of rules
that sign-off judges. Area is the router's design area, cells and macros
together (the macros are 7,687 um2).

======= ============================ ============= ======= ===== ======= ======== ======= =======
Run     Change                       Stage reached WNS, ps TNS   Hold,   Overflow DRC     Area,
                                                                 ps      edges            um2
======= ============================ ============= ======= ===== ======= ======== ======= =======
1       first pass, SRAMs on any     full sign-off +17.0   0     +12.5   11       67      13,100
        leaf
2       SRAMs on the root gate's     partial       +17.9   0     +9.6    34       not run 13,276
        tree only                    sign-off
3       SRAM via stacks of two       full sign-off +15.7   0     +11.8   19       0       13,319
        columns
4       nearest leaf pin, gate       routed        not run       not run 14       not run 13,068
        leaves counted
5       a buffer for each SRAM       partial       +25.9   0     +12.2   30       not run 12,995
                                     sign-off
flow    run 5 built again            full sign-off +19.9   0     +13.2   40       0       12,999
frozen  outline frozen, rtl names    full sign-off +19.9   0     +13.2   40       0       12,999
names   array names as the rtl       partial       not run       not run not run  not run not run
        check reads them             sign-off
closure names, PE grid, ECO stage    full sign-off +25.4   0     +9.0    51       0       13,006
release closure built again from a   release       +25.4   0     +9.0    51       0       13,006
        clean checkout               sign-off
eco1    ECO 1 on release's final     full sign-off +25.3   0     +9.3    not run  0       13,041
        database                     of the level
rel 1.1 both levels from a clean     release       +25.3   0     +9.3    not run  0       13,041
        checkout                     sign-off
g1250   1.25 GHz grade, new layout   full sign-off +15.8   0     +12.7   59       0       13,148
        at 800 ps from synthesis     of the level
rel 1.2 three levels from a clean    release       +15.8   0     +12.7   59       0       13,148
        checkout                     sign-off
g1250   grade laid out again from    full sign-off +18.6   0     +2.5    25       0       13,053
hold    the tree: SRAMs at one depth of the level
        hold repair without padding
rel     three levels from a clean    release       +18.6   0     +2.5    25       0       13,053
1.2.1   checkout                     sign-off
l2      L2, first full pass, 12 um   full sign-off +28.8   0     +12.5   0        0       not kept
first   luma channel                 of the level
l2      L2 on its frozen outline,    full sign-off +20.8   0     +12.1   4        0       11,785
        18 um luma channel           of the level
l2      spares in the netlist,       full sign-off +21.5   0     +4.3    0        0       11,660
closed  grade's hold repair, scan    of the level
        order on the built tree
rel 1.3 four levels from a clean     release       +21.5   0     +4.3    0        0       11,660
        checkout (L2's figures)      sign-off
l2 eco2 ECO 2 on L2's final layout,  full sign-off +21.5   0     +4.3    not run  0       11,660
        one spare AO22, 4 nets       of the level
        routed alone
======= ============================ ============= ======= ===== ======= ======== ======= =======

Run 1 failed ``equiv``, ``gatesim``, ``rtl``, ``power`` and ``ir`` through the
SRAM clocks, ``drc`` on the SRAM via stacks and ``structure`` on unlisted
unread inputs and constant outputs, which the configuration now lists. Runs 2
and 3 failed ``clocks`` on the clock slew at one leaf's registers. Run 3 also
failed ``ir`` (2.24% on VSS against 2%, in the channel between the west macro
columns, among hold buffers). The partial sign-offs of runs 2 and 5 ran
``equiv``, ``slack``, ``clocks`` and ``electrical``, and run 2 ``structure``
too.

The flow's run ended ``SIGNOFF OPEN``, with 28 checks passed and ``rtl`` open.
The ``rtl`` check cannot pair 384 registers of the RTL with the netlist's, so
2,804 register cones and 569 SRAM inputs stay unproved, while all 67 outputs,
every register's clock and reset, and the check ``equiv`` against the
synthesized netlist pass. Its items stand on the pending list. The other
figures of that run:

=============================== =========== =========== ===========
Figure                          Slow (SS)   Typical     Fast (FF)
=============================== =========== =========== ===========
Setup slack, functional, ps     +19.9       +193.4      +256.6
Hold slack, functional, ps      +29.0       +19.4       +13.2
Setup slack, shift, ps          +709.9      +773.5      +805.7
Hold slack, shift, ps           +29.0       +19.4       +13.2
=============================== =========== =========== ===========

The static drop was 1.95% on VSS and 1.63% on VDD against 2%, both at PE.
The power was 73.5 mW, of which the SRAMs took 51.1 mW and the clock 7.9 mW.
Clock skew was 31 ps, port skew 12 ps and the largest clock slew 30.6 ps at
the typical corner. The router's checker found no violation, the KLayout deck
found no judged marker on its windows and no antenna rule applies to the kit.
The cells, without fill and taps, take 5,230 um2, and utilization is 62.6%.
``runs/signoff.csv`` holds this run's main figures, written by a sign-off run
with ``--record``, and the later full run matched it.

The layout was then rebuilt with the outline frozen at the same size, and
the registers that the ``rtl`` check cannot pair by name were listed under
``[[retimed]]``. The rebuilt layout gave the same figures, and the whole
sign-off ended ``SIGNOFF PASS`` with 28 checks passed:

::

    PASS  rtl          7 of 7 items passed, 725 s
            note: not a full proof: 847 of 18930 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 764 s
    SIGNOFF PASS abraxas_aq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths of that run, from the sign-off's timing reports:

===== ====== ===== ======== ============================================ =====================================================
Mode  Corner Check Slack ps Startpoint                                   Endpoint
===== ====== ===== ======== ============================================ =====================================================
func  SS     setup +19.9    ``u_front.u_bundle.fe_qh[12]``               ``u_back.g_direction[0].g_lane[1].u_cross.high_partial[13]``
func  FF     hold  +13.2    ``u_back.beat_number[5][5]``                 ``u_back.u_result.out_result[23]``
shift SS     setup +709.9   ``u_regs.u_commit.commit_set[22]``           ``u_core_config.waiting_set[22]``
shift FF     hold  +13.2    ``u_back.beat_number[5][5]``                 ``u_back.u_result.out_result[23]``
===== ====== ===== ======== ============================================ =====================================================

The worst functional setup path is the first stage of a cross-scale
multiplier, fed from the operand bundle across the channel between the west
macro columns and the middle of the block. In the shift mode the worst setup
path is the commit-set crossing under its one-period bound.

Run ``names`` built the layout in ``build/flow_names`` with synthesis naming
array bits as the rtl check reads them, and ran the ``rtl`` and ``equiv``
checks alone. The first trial left 57 registers unpaired in the
accumulator's segment array, and the second, with that array packed in the
RTL, passed ``rtl`` with every register paired. Run ``closure`` is the whole
sign-off of ``make signoff SIGNOFF_FLAGS=--record`` at commit ``2d52b9f``,
on the layout rebuilt with the new names, PE's own grid and the ECO stage,
which found nothing to repair. It gave ``SIGNOFF PASS`` with 28 checks
passed and wrote ``runs/signoff.csv``. Run ``release`` built commit
``1249521`` from a clean checkout with ``SIGNOFF_FLAGS=--release`` and gave
the same figures and ``SIGNOFF PASS`` with 29 checks passed
(runs/release.rst).

Records:

- SRAM clocks on the register tree: runs 1 to 5.
- Power vias over the SRAMs: runs 1 and 3.
- Global routing across the west macro columns: a trial on run 5's database.
- Register names, root gate, idle check, ECO stage and static drop: run
  ``closure`` (runs/closure.rst, runs/mutants.rst, runs/eco.rst,
  runs/ir_drop.rst).
- Hand-off views and their read-back: runs/handoff.rst.
- Release 1.0: runs/release.rst.
- ECO 1, release 1.1: runs/eco1.rst, and its release run in runs/release.rst.
- The 1.25 GHz grade: runs/g1250.rst.

Run ``rel 1.1`` built commit ``d622794`` from a clean checkout with
``SIGNOFF_FLAGS=--release``. It rebuilt release 1.0's layout and the ECO's
byte for byte and signed off both levels, release 1.0 with 29 checks passed
and the ECO level with 30.

Run ``eco1`` made no new layout. It added ECO 1 to the final database of run
``release`` with ``make eco1``, routed only the 336 nets whose pins changed
(the sign-off counts 371 whose routing differs) and was judged by the level
``abraxas_aq_eco1``, whose ``frozen`` check keeps release 1.0's ports, pins,
outline and placement. Its global route was incremental, so it has no
overflow figure of its own. Its area is the sum of cells, taps and macros
that ``make utilization`` gives, the same sum as the router's design area of
the earlier runs.

Run ``rel 1.2`` built commit ``893bfee`` from a clean checkout with
``SIGNOFF_FLAGS=--release``. It rebuilt the three layouts byte for byte and
signed off release 1.0 with 29 checks passed, the ECO level with 30 and the
grade with 30; its row gives the grade's figures (runs/release.rst).

Run ``rel 1.2.1`` built commit ``cc307b3`` from a clean checkout with
``SIGNOFF_FLAGS=--release``. It rebuilt the three layouts byte for byte and
signed off release 1.0 with 29 checks passed, the ECO level with 30 and the
grade with 30; its row gives the grade's figures (runs/release.rst).

Run ``g1250 hold`` is the grade laid out again from the clock tree on, with
its synthesis and placement unchanged (commit ``dc86c97``, sign-off recorded
at ``cc307b3``): every SRAM is clocked two buffers below the root gate, and
hold repair keeps 5 ps in hand and pads no end that meets it. It has 347 hold
buffers against 1,543, 224 of them in the west channel against 613
(runs/g1250.rst). Hold at FF is +2.5 ps, within the 8 ps hold uncertainty;
the flow's ECO stage read +3.23 ps against its 3 ps margin and changed
nothing.

Run ``g1250`` is the 1.25 GHz grade, judged at 800 ps by the level
``abraxas_aq_g1250``, whose ``frozen`` check keeps release 1.1's ports, pins,
pin order and outline. Its slacks are at 800 ps, the others' at 889 ps. Its
first global route left 59 gcell edges over the adjusted capacity and none
short of the real tracks, and detailed routing is clean (runs/g1250.rst). Its
row and release 1.2's give that first figure; the global route after the
repair, the last before detailed routing, left 15 edges. The row of ``g1250
hold`` gives its last global route's figure, 25 edges (21 at its first).

Runs ``l2 first`` and ``l2`` are L2, the two-lane derivative, judged by the
level ``abraxas_aq_l2`` on its own outline (runs/l2.rst). Both ended
``SIGNOFF`` with every check passed but ``equiv``, which cannot pair the
spare scan flops and is listed in signoff/pending; ``l2 first`` also failed
``record``, which had no row yet. Run ``l2`` is on the frozen outline.

Run ``l2 closed`` is L2's closed layout on the same outline: the spare cells
enter in a netlist stage after synthesis, hold is repaired as the grade
repairs it, and the scan chains are ordered on the built tree (L2's run
record). Its sign-off at commit ``8aa92f0`` ended ``SIGNOFF PASS`` with 28
checks passed, ``equiv`` among them, and its record replaced run ``l2``'s in
runs/signoff.csv.

Run ``l2 eco2`` is ECO 2, a metal-only change on run ``l2 closed``'s final
layout: its global route covered only the patch's four nets, routed while
every other net was held as fixed special wiring, so no overflow is given (the run record L2 with
ECO 2). Its sign-off at commit ``ee40541`` ended ``SIGNOFF PASS`` with 30
checks passed and wrote the level's first record in runs/signoff.csv.

Utilization on the specification's definition, cells, taps and macros over
the 174.420 x 134.190 um core (L2: 166.212 x 127.980 um), from ``make
utilization``:

=============================== ============
Layout                          Utilization
=============================== ============
Release 1.0, floorplan          53.3%
Release 1.0, routed             55.6%
Release 1.1, routed             55.7%
Grade 1250, floorplan           54.2%
Grade 1250, routed              56.2%
Grade 1250, routed, 1.2.1       55.8%
L2, floorplan                   53.3%
L2, routed                      55.1%
L2 closed, floorplan            53.5%
L2 closed, routed               54.8%
=============================== ============

The sign-off's ``utilisation_pct`` (62.6% to 62.8% in the runs above)
divides by its ``core_area_um2`` of 20,753 um2, which counts the rows alone,
and is not the specification's figure. On L2 the sign-off's core area is the
whole core, so its 54.8% on the closed layout is the specification's figure.
