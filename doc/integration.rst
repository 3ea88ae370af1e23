ABRAXAS-AQ integration notes
============================

``abraxas_aq`` is a flat hard block in ASAP7 with nine SRAM macros inside.
The level above sees a 1.3:1 rectangle of 178.740 x 138.510 um with the luma
input on the west edge, the results on the east edge, and the AHB-Lite and
scan ports on the south edge. It has two asynchronous clocks, two synchronous
resets and one supply pair. The ports, the registers and the behaviour of
each reset are specified in the ABRAXAS-AQ interface guide. These notes give
what you need to place, connect and time the block in a chip.

These notes describe release 1.2 and L2 of release 1.3, in preparation.
Release 1.2 holds release 1.1, which is release 1.0
with ECO 1, and the 1.25 GHz grade of release 1.1. The ECO adds the
OFFSET_LIMIT register and leaves the ports, the pins, the outline and the
placement of release 1.0 as they were, so a chip built around release 1.0
takes release 1.1 without a change to its floorplan or its wiring. The grade
is release 1.1 laid out again for an 800 ps core clock on the same outline,
pins and pin order, so a chip built around release 1.1 takes the grade in the
same way (see The 1.25 GHz grade). Unless a section says otherwise, the
figures below are those of release 1.1.

Changes in release 1.1
----------------------

The register map gains one register. Software that never writes it gets
release 1.0's results bit for bit, because its reset value sets no limit.

======= ================ ====== =============== ==========================================
Address Register         Access Reset           Fields
======= ================ ====== =============== ==========================================
0x020   ``OFFSET_LIMIT`` RW     ``0x0000_1F20`` ``OFFSET_MIN`` [5:0], ``OFFSET_MAX`` [13:8],
                                                6-bit two's complement
======= ================ ====== =============== ==========================================

OFFSET_LIMIT belongs to the threshold set, so a write takes effect only after
``COMMIT``, from the next stripe on. Each result's offset is then limited to
``min(max(offset, OFFSET_MIN), OFFSET_MAX)``. The ABRAXAS-AQ interface guide,
section OFFSET_LIMIT, gives the rule in full.

The change was made on the routed database of release 1.0 by a functional
ECO: 194 cells were added in free sites (61 scan flops, 2 clock gates and 131
gates), no cell of release 1.0 was moved, removed or resized, and only the
nets whose pins changed were routed again. The latency stays at 18 ``clk``
cycles. The timing views, the SPEF and the GDS are new, and the figures below
are those of release 1.1. Scan chains 0 to 7 each gained four or five flops
and chain 8 gained 25.

The 1.25 GHz grade
------------------

The grade is new in release 1.2. It runs ``clk`` at 800 ps (1.25 GHz,
5.0 Gsample/s) with release 1.1's registers, results and cycle-exact
behaviour, and it was laid out again from synthesis on release 1.1's die,
pins and pin order. You place it where release 1.1 stood and connect it the
same way. What changes for the chip is its timing and power:

- ``clk`` is constrained at 800 ps with the same uncertainties. The luma and
  result budgets stay 400 ps and 445 ps, so the front end and the wire to rate
  control keep the time that they had around release 1.1. ``rst_n`` and the
  core-clock scan ports get half the period, 400 ps. AHB-Lite and the shift
  mode are unchanged.
- The timing models, netlist, SPEF and GDS are the grade's own. Take them
  from ``make handoff GRADE=g1250``, which writes them to
  ``build/g1250/handoff/`` and checks them as under Checks of the views.
- The grade's models give a minimum period of 787.8 ps at SS and 577.4 ps at
  FF on ``clk`` (estimate, from the SRAM views), and read back within 1.33 ps
  of the routed grade on every port group.
- Sign-off's static drop, with each SRAM at 2.8 mW, is 1.28% on ``VSS`` and
  1.16% on ``VDD``, and its power at full rate is 82.1 mW, of which the SRAMs
  take 56.9 mW (estimate).
- Release 1.2.1 carries the grade's second layout, whose clock tree feeds
  every SRAM from one depth and whose hold repair pads no end that meets its
  margin: 347 hold buffers against 1,543, and hold at FF of +2.5 ps against
  +12.7 ps in release 1.2, both within the 8 ps hold uncertainty. Its views
  replace release 1.2's grade views; ports, pins and budgets are the same.

The grade's functional hand-off SDCs hold these delays:

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 23 23

   * - Ports
     - Clock
     - Budget, ps
     - SS, ps (max, min)
     - FF, ps (max, min)
   * - ``in_valid``, ``in_sos``, ``in_data``
     - clk
     - 400 in
     - 676.19, 229.21
     - 561.99, 136.17
   * - ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - clk
     - 400 in
     - 676.19, 229.21
     - 561.99, 136.17
   * - ``out_valid``, ``out_result``
     - clk
     - 445 out
     - 215.79, -276.19
     - 308.83, -161.99
   * - ``scan_out[7:0]``
     - clk
     - 400 out
     - 170.79, -276.19
     - 263.83, -161.99
   * - AHB-Lite inputs, ``scan_in[8]``, ``scan_en``, ``scan_mode``
     - hclk
     - 1250 in
     - 1356.76, 86.32
     - 1310.62, 50.20
   * - AHB-Lite outputs, ``scan_out[8]``
     - hclk
     - 1250 out
     - 1163.68, -106.76
     - 1199.80, -60.62

Over every register and SRAM clock pin, ``make check-own-g1250`` gave 192.4 to
287.1 ps of ``clk`` insertion and 87.9 to 104.5 ps of ``hclk`` insertion at SS.
Sign-off measured 14 ps of skew among the registers on port paths and a
largest clock slew of 30.2 ps. The reset lengths in ``clk`` cycles are
unchanged, so ``rst_n`` needs 16 cycles, 12.8 ns at 800 ps.

L2, the two-lane derivative
---------------------------

L2 (``abraxas_aq_l2``) is new in release 1.3, which is in preparation. It is
release 1.1's function at two samples a cycle, and it is not a drop-in for
release 1.1: ``in_data`` is 32 bits wide, a row is 512 beats, and the die is
170.532 x 132.300 um. The other ports, the registers, the clocks and the port
budgets are release 1.1's, and the pins keep their edges: luma, ``clk`` and
``rst_n`` on the west edge at mid-height, results on the east edge between BS
and SE, AHB-Lite and scan on the south edge. Its views are written by ``make
handoff GRADE=l2`` into ``build/l2/handoff/`` and checked as under Checks of
the views; the file names are the release's, and the block inside them is
``abraxas_aq_l2``. Its models read back within 0.99 ps of the routed block on
every port group. Sign-off's static drop is 1.20% on ``VDD`` and 1.11% on
``VSS``, and its power at full rate 65.4 mW, of which the SRAMs take
51.2 mW (estimate).

L2 carries spare cells for metal-only ECOs. They are not part of the
function and are counted apart from it. Each of the 32 clusters
``spare_00`` to ``spare_31`` stands on one row and holds these cells, placed
fixed and, but for the flop, dont_touch:

================== ======================== ===========================================
Instance           Cell                     Connections
================== ======================== ===========================================
``spare_NN_tie``   ``TIELOx1_ASAP7_75t_L``  drives ``spare_NN_low``
``spare_NN_inv``   ``INVx2_ASAP7_75t_L``    inputs on ``spare_NN_low``, output open
``spare_NN_buf``   ``BUFx2_ASAP7_75t_L``    inputs on ``spare_NN_low``, output open
``spare_NN_nand2`` ``NAND2x1_ASAP7_75t_L``  inputs on ``spare_NN_low``, output open
``spare_NN_nor2``  ``NOR2x1_ASAP7_75t_L``   inputs on ``spare_NN_low``, output open
``spare_NN_aoi21`` ``AOI21x1_ASAP7_75t_L``  inputs on ``spare_NN_low``, output open
``spare_NN_oai21`` ``OAI21x1_ASAP7_75t_L``  inputs on ``spare_NN_low``, output open
``spare_NN_xor2``  ``XOR2x1_ASAP7_75t_L``   inputs on ``spare_NN_low``, output open
``spare_NN_mux2``  ``AO22x1_ASAP7_75t_L``   a two-input mux with the select and its
                                            inverse on its AND gates; inputs on
                                            ``spare_NN_low``, output open
``spare_NN_flop``  ``SDFHx1_ASAP7_75t_L``   ``D`` on ``spare_NN_low``, ``SE`` on
                                            ``scan_en``, ``CLK`` on the nearest gated
                                            leaf of the core clock, ``SI`` and ``QN``
                                            in a scan chain
================== ======================== ===========================================

Every point of every row lies within 20 um of a cluster. A spare flop keeps
its chain position when it is used: take its ``QN`` for the new logic and
leave the chain as it is, or reconnect ``SI`` and the next flop's ``SI`` if it
must leave the chain. Its clock is gated by the enable of the leaf that it
shares, so a spare flop that needs another enable must be moved to another
leaf in metal.

Hand-off views
--------------

``make handoff`` writes every view from the routed database of release 1.1,
the ECO's final layout, and then checks them, as described under Checks of
the views. The views are written to ``build/handoff/`` (``HANDOFF_BUILD``
names another folder). ``make handoff HANDOFF_LAYOUT=release`` writes release
1.0's views instead. The
SDC files are build products of the hand-off and are not kept in the
repository.

All views of one hand-off come from one commit:

    Commit: cc307b3 (release 1.2.1, tag v1.2.1: release 1.1 and the 1.25 GHz grade)

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - View
     - File
     - Written by
     - Contents
   * - Layout
     - ``abraxas_aq.gds``
     - ``make eco1``, copied by ``make handoff``
     - merged layout of the routed block
   * - Abstract
     - ``abraxas_aq.lef``
     - ``make handoff``
     - outline, signal and supply pins, obstructions
   * - Timing, slow
     - ``abraxas_aq_ss.lib``
     - ``make handoff``
     - functional mode at SS, 0.63 V, 100 C
   * - Timing, fast
     - ``abraxas_aq_ff.lib``
     - ``make handoff``
     - functional mode at FF, 0.77 V, 0 C
   * - Netlist
     - ``abraxas_aq.v``
     - ``make handoff``
     - routed gate-level netlist with the scan chains
   * - Parasitics
     - ``abraxas_aq.spef``
     - ``make eco1``, copied by ``make handoff``
     - parasitics extracted from the routed block
   * - Constraints
     - ``abraxas_aq_func_ss.sdc``, ``abraxas_aq_func_ff.sdc``,
       ``abraxas_aq_shift_ss.sdc``, ``abraxas_aq_shift_ff.sdc``
     - ``make handoff``
     - plain constraints of the functional and the shift mode at each corner

``make handoff`` reads the routed database and its SPEF. The abstract and the
netlist come from one session of the layout tool, each timing model from a
session of its own corner, and each SDC from a session of its mode and corner.

The SRAMs are ASAP7 ``fakeram`` macros. The kit gives them a LEF and a single
typical Liberty view but no layout, so the GDS holds them as empty cells of
the same names. The chip layout must provide the memory layouts in their
place. Every figure below that rests on the SRAMs' timing or power is marked
as an estimate.

Constraints
-----------

The block's own constraints in ``constraints/`` are the ones that sign-off
reads. They count every port budget from the mean clock arrival at the
block's registers, through a procedure of the sign-off command that
resolves that arrival on the routed clock tree. You cannot read them without
that command, so the hand-off gives plain SDC files instead.

A hand-off SDC is the constraint file of its mode with each port delay turned
into a number. Clocks, uncertainties, case analysis, the bounds and waivers of
the clock crossings, derates, port drivers and loads are as in the constraint
file, with the same written reasons. Each port delay is the budget plus the
clock arrival at the reference register that sign-off picks, the register
nearest the mean. Sign-off resolves this arrival in each corner's own
session, so each corner has its own file. An input's maximum adds the late
arrival and its minimum the early one. An output's maximum subtracts the early
arrival and its minimum the late one. All delays count from the clock edge
ahead of the ``BUFx4_ASAP7_75t_L`` driver that the SDC puts on each input,
clock ports included.

The plain files give exactly sign-off's slacks on every input. On outputs they
are up to 25 ps tighter, because sign-off credits the clock path that an
output register shares with the reference register, and no number can carry
that credit. A chip-level register that captures an output shares nothing
with the block's tree, so the plain figure is the one that holds at the top.

Use the SS files with the SS model and the FF files with the FF model. The
SRAM derate lines match no cell when you read a model alone, and the timer
then warns that ``*/fakeram*`` was not found. Those lines apply only to flat
timing with the netlist and SPEF.

Timing models
-------------

Each model is written in a session of its own corner, because a session with
several corners gives the fast view the slow clock-to-output. The models are
written from the functional SDC of their corner without the port driving
cells, which the model would otherwise count into every arc.

The models describe the functional mode only, with ``scan_en`` and
``scan_mode`` held at 0. For the shift mode, time the netlist with its SPEF
and the shift SDC, or hold the ports to the shift budgets below. The models
leave out the one-period bounds between ``clk`` and ``hclk``, which have no
port at either end. ``hrdata[31:30]`` have no arc, because they are tied low.

The setup and hold checks of the model's inputs include the block's on-chip
variation. Its clock-to-output arcs are written without it, and your timer
must apply the SDC's derates (0.95 early, 1.05 late) to the block's instance
as to any other cell. A derate of 1 on the instance makes the outputs read
up to 24 ps too good at SS.

Read alone with the abstract and its hand-off SDC, in one session a corner,
each model gives the routed block's worst port slack of every port group
within 2.80 ps, at SS and at FF. The comparison is in the run record
Hand-off views and their read-back. The models' minimum period (873.5 ps at
SS, 618.8 ps at FF on ``clk``) rests on the SRAM views and is an estimate.

Clocks
------

``clk`` runs at 1.125 GHz (889 ps) and serves the pipeline and the SRAMs.
``hclk`` runs at 400 MHz (2.5 ns) and serves the AHB-Lite slave. The two are
asynchronous, and the block needs no phase or frequency relation between
them. All crossings are inside the block, through two-flop synchronizers,
Gray-coded counters and four-phase handshakes, so you do not need to balance
the two clocks against each other.

``clk`` enters a root clock gate at its pin, and the clock tree of the block
is built behind it. The gated clock stops from the 33rd ``clk`` edge after
the last wake condition (ABRAXAS-AQ block specification, section Root clock
gate), so the tree stops switching while the stream is idle.

The insertion delays below are from the routed database. The mean and the
reference register are those of the hand-off SDC, which include the delay of
the port driver (about 7 ps on ``clk`` and 19 ps on ``hclk`` at SS). The tree
path is the model's own figure, from the block pin to the earliest and the
latest clock pin, at an input transition of 20 ps. Balance the chip's tree
against the tree path of the model that you time with.

======= ====== ============== ================== ================
Clock   Corner Mean, ps       Reference, ps      Tree path, ps
                              (early to late)    (min to max)
======= ====== ============== ================== ================
clk     SS     242.5          219.5 to 265.6     163.5 to 250.9
clk     FF     141.6          129.3 to 153.9     101.2 to 154.8
hclk    SS     97.1           86.9 to 107.3      65.2 to 86.6
hclk    FF     55.8           50.7 to 61.0       39.5 to 52.8
======= ====== ============== ================== ================

Sign-off measured 28 ps of skew among the registers on port paths and a
largest clock slew of 38.3 ps. Over every register and SRAM clock pin,
``make check-clock-tree`` gave 182.8 to 270.9 ps on ``clk`` and 83.3 to
108.0 ps on ``hclk`` at SS.

Port budgets
------------

A budget is the time outside the block, from the clock edge to the pin for an
input and from the pin to the next clock edge for an output. The functional
budgets of ``in_*`` and ``out_*`` are locked limits of the block. Every other
port gets half of its clock's period, and every port gets half of the 5 ns
shift period in the shift mode. All minimum delays are 0. Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 5 fF.

The table gives the budgets and the maximum and minimum delays that the
functional hand-off SDCs hold at each corner.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 23 23

   * - Ports
     - Clock
     - Budget, ps
     - SS, ps (max, min)
     - FF, ps (max, min)
   * - ``in_valid``, ``in_sos``, ``in_data``
     - clk
     - 400 in
     - 665.61, 219.46
     - 553.90, 129.33
   * - ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - clk
     - 444.5 in
     - 710.11, 219.46
     - 598.40, 129.33
   * - ``out_valid``, ``out_result``
     - clk
     - 445 out
     - 225.54, -265.61
     - 315.67, -153.90
   * - ``scan_out[7:0]``
     - clk
     - 444.5 out
     - 225.04, -265.61
     - 315.17, -153.90
   * - AHB-Lite inputs, ``scan_in[8]``, ``scan_en``, ``scan_mode``
     - hclk
     - 1250 in
     - 1357.29, 86.85
     - 1310.97, 50.68
   * - AHB-Lite outputs, ``scan_out[8]``
     - hclk
     - 1250 out
     - 1163.15, -107.29
     - 1199.32, -60.97

The luma budget assumes that the front end is placed next to the west edge.
The result budget leaves more time outside the block because rate control is
farther away.

Pins
----

Signal pins are on M5 and M6, and the block routes its signals on M1 to M7.
The exact positions are in the LEF.

====== ============================================= ===== ====================
Edge   Pins                                          Layer Position, um
====== ============================================= ===== ====================
west   ``in_valid``, ``in_sos``, ``in_data``,        M6    y 57.3 to 81.2
       ``clk``, ``rst_n``
east   ``out_valid``, ``out_result``                 M6    y 75.1 to 79.3
south  AHB-Lite pins and ``hclk``                    M5    x 68.0 to 110.8
south  ``scan_en``, ``scan_mode``, ``scan_in``,      M5    x 114.4 to 132.2
       ``scan_out``
====== ============================================= ===== ====================

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its grid
has rails on M1 and M2 under horizontal straps on M8 and vertical straps on
M9, joined by via stacks, and the SRAMs' supply pins on M4 are joined by the
same stacks. The LEF gives the M9 straps as the supply pins: 25 shapes of
``VDD`` and 26 of ``VSS``, 1.6 um wide at a pitch of 7.2 um, with a 0.4 um
strap of each along the west and east edges. You connect the level above to
those straps. The abstract obstructs M1 to M9 over the whole block, so the
chip grid can reach the block only on its pins.

Sign-off analyses the block's static drop with ideal supplies on its M9 pins
and each SRAM taken as 2.5 mW at full rate, which is an estimate. On the
layout of the README's commit, the block takes 1.16% on ``VSS`` (8.1 mV, at a
clock buffer between the west macro columns) and 0.87% on ``VDD`` (6.1 mV, at
the PE memory) of the 2% static drop
allowed to it. The drop of the level above, from the chip supply to the M9
straps, adds to these. The figures will change with the layout, and the
README gives those of its commit. Sign-off's power figure is 73.3 mW at full
rate, of which the SRAMs take 51.1 mW (estimate).

Resets
------

Both resets are active low and synchronous, and the block has no reset
synchronizer. You must release ``rst_n`` in step with ``clk`` and ``hresetn``
in step with ``hclk``, for example from the last flop of a reset synchronizer
on that clock, so that each meets its port budget. Keep each clock running for
the whole reset.

=========== ======= ================================= ====================================
Reset       Clock   Minimum length                    Resets
=========== ======= ================================= ====================================
``rst_n``   clk     16 cycles with ``clk`` running    the whole ``clk`` domain
``hresetn`` hclk    4 cycles with ``hclk`` running    the AHB slave and the register file
=========== ======= ================================= ====================================

Either reset can be used alone, and it leaves the other domain running
normally. When both are applied, the order in which they are asserted and
released is free as long as they overlap. The effect of each reset is given in
the ABRAXAS-AQ interface guide, section Resets.

Scan
----

The block has nine scan chains of ASAP7 scan flops, stitched by placement.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses
between the clocks or ends on the first stage of a synchronizer. The ASAP7
scan flop has only an inverted output, so chains of an odd length deliver
their data inverted.

===== ===== ===== =============
Chain Clock Flops At scan_out
===== ===== ===== =============
0     clk   714   true
1     clk   715   inverted
2     clk   715   inverted
3     clk   715   inverted
4     clk   715   inverted
5     clk   715   inverted
6     clk   715   inverted
7     clk   715   inverted
8     hclk  290   true
===== ===== ===== =============

To shift, hold ``scan_en`` and ``scan_mode`` at 1 and run both clocks at
200 MHz. ``scan_mode`` also holds the test enable of every clock gate, so all
flops are clocked during shift. The chain lengths and polarities were measured
by ``make check-scan-shift``, which shifts every chain of the routed netlist.
The netlist gives the order of each chain.

The RTL ties ``scan_out`` low because the chains are inserted after
synthesis. A chip-level simulation that uses the RTL therefore sees 0 on
``scan_out``, and only the netlist carries the chains.

Latency
-------

``out_valid`` is high for one cycle 18 ``clk`` cycles after the cycle in
which ``in_valid`` carries the block's completing beat (beat ``4c+3`` of row
``16b+15`` of the stripe). The latency does not depend on gaps in the stream
or on the root clock gate. The ABRAXAS-AQ block specification limits it to 24
cycles. All twelve bench runs of sign-off's ``bench`` check on the ECO level
(tests workload, gaps, edges, midrow, commit, idle, saturation, ahb followed
by offset_limit, core_reset, fabric_reset, both_resets and texture) measured
18 cycles with no spread. So did the 96 gate-level runs of its ``gatesim``
check, each test on the patched RTL's synthesized netlist and on the ECO's
routed netlist from four start states.

What you must guarantee
-----------------------

* ``clk`` and ``hclk`` arrive at the block pins with the budgets above met at
  each corner, the chip's tree balanced against the model's tree path, and
  the SDC's derates applied to the block's instance.
* ``rst_n`` and ``hresetn`` are released in step with their clocks, within
  their port budgets, after at least their minimum lengths with the clocks
  running.
* The receiver of ``out_valid`` and ``out_result`` takes a result in every
  cycle in which ``out_valid`` is high. The block expects no back-pressure
  and has no ready input.
* The source of the luma stream sends beats in the format of the ABRAXAS-AQ
  interface guide, section Luma stream, with ``in_sos`` on the first beat of
  each stripe and 256 beats to a row.
* Software sends only word transfers to the block, and waits for
  ``COMMIT_PENDING`` to read 0 before it commits again.
* ``scan_en`` and ``scan_mode`` are held at 0 in the functional mode.
* The chip supplies the SRAM layouts in place of the empty ``fakeram`` cells,
  and keeps its own drop to the M9 straps within what the chip budget leaves
  after the block's share.

Checks of the views
-------------------

``make handoff`` ends with ``make check-handoff``, which fails the hand-off
on any fault below. ``make check-handoff-test`` shows each check failing on a
bad input.

* The abstract check compares the LEF with the GDS. Each signal pin must lie
  on the edge that the floorplan gives its port and on M1 to M7, each supply
  pin on M8 or M9, the pin shapes and labels of both files must be equal, and
  every metal that the GDS uses must be obstructed. Its test moves
  ``out_valid`` to the west edge and lifts ``in_sos`` to M8.
* The timing check reads the abstract and each model alone with the hand-off
  SDC of its corner, and compares the worst setup and hold slack of each port
  group with the routed block's at the same corner. A difference of more than
  3 ps fails. Its test reads the FF model against the SS block.
