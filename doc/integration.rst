ABRAXAS-AQ integration notes
============================

``abraxas_aq`` is a flat hard block in ASAP7 with nine SRAM macros inside.
The level above sees a 1.3:1 rectangle of 178.740 x 138.510 um with the luma
input on the west edge, the results on the east edge, and the AHB-Lite and
scan ports on the south edge. It has two asynchronous clocks, two synchronous
resets and one supply pair. The ports, the registers and the behaviour of
each reset are specified in the ABRAXAS-AQ interface guide. These notes give
what you need to place, connect and time the block in a chip.

These notes describe release 1.6, which holds release 1.1, which is release
1.0 with ECO 1, the 1.25 GHz grade of release 1.1 as laid out in release
1.2.1, L2, L2 with ECO 2, and LP, release 1.1 at lower power, each with
ECO 3 (see ECO 3). The ECO adds the
OFFSET_LIMIT register and leaves the ports, the pins, the outline and the
placement of release 1.0 as they were, so a chip built around release 1.0
takes release 1.1 without a change to its floorplan or its wiring. The grade
is release 1.1 laid out again for an 800 ps core clock on the same outline,
pins and pin order, so a chip built around release 1.1 takes the grade in the
same way (see The 1.25 GHz grade), and so does LP, which gates five SRAM
clocks for lower power (see LP, release 1.1 at lower power). Unless a section
says otherwise, the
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

LP, release 1.1 at lower power
------------------------------

LP is new in release 1.5. It is release 1.1 with a clock gate in front of
BS, SE, PE and both half buffers, laid out again from synthesis at 889 ps on
release 1.1's die, pins and pin order, with the macros at release 1.1's
places. It is a drop-in for release 1.1: the top is ``abraxas_aq``, and the
ports, registers, reset values, latency of 18 cycles, throughput and result
format are release 1.1's, so you place it where release 1.1 stood and
connect it the same way. The abstract that ``make handoff GRADE=lp`` writes
into ``build/lp/handoff/`` under the name ``abraxas_aq`` has release 1.1's
size, 178.740 x 138.510 um, and its 218 pins with the same names, order,
layers and rectangles; the hand-off checks it so. Only the obstructions
differ, since the cells are placed anew.

What changes for the chip is the power, the timing models and the netlist:

- Sign-off's power at full rate is 64.8 mW against release 1.1's 73.3 mW
  (estimate, from the SRAMs' typical views), 14.4 pJ a sample against
  16.3 pJ. Of it the SRAMs take 42.7 mW. Each SRAM is still counted at
  2.5 mW for the static drop, which is 1.32% at worst against release 1.1's
  1.16%, of the 2% allowed to the block.
- The timing models, netlist, SPEF and GDS are LP's own, and read back
  within 1.16 ps of the routed block at SS and FF. The port budgets and
  hand-off SDC delays are release 1.1's constraints resolved on LP's tree.
- The five SRAM gates are kit clock gates with their test enable on
  ``scan_mode``, so in shift mode every SRAM is clocked as in release 1.1,
  and the nine scan chains keep their ports. Each chain holds 715 or 716
  flops (the hclk chain 290), since LP adds three registers.

L2, the two-lane derivative
---------------------------

L2 (``abraxas_aq_l2``) is new in release 1.3. It is
release 1.1's function at two samples a cycle, 2.25 Gsample/s at 1.125 GHz,
and it is not a drop-in for release 1.1. Its luma port is half as wide, its
die is smaller and its pins lie elsewhere, so you place it from this section.
The sections after it describe release 1.1, and they hold for L2 wherever
this section does not say otherwise. L2's RTL and outline were frozen on its
first full pass. The figures here are those of its closed layout and of that
layout's sign-off, recorded at commit ``8aa92f0`` (run record L2, the two-lane
derivative).

Its views are written by ``make handoff GRADE=l2`` into
``build/l2/handoff/`` under L2's own name, so that they can never stand in
for release 1.1's in a library. They are checked as under Checks of the
views, which also fails a LEF macro, a Liberty library or a Liberty cell
that does not carry that name.

============ ====================================== ===============================
View         File                                   Name inside
============ ====================================== ===============================
Layout       ``abraxas_aq_l2.gds``                  top cell ``abraxas_aq_l2``
Abstract     ``abraxas_aq_l2.lef``                  macro ``abraxas_aq_l2``
Timing       ``abraxas_aq_l2_ss.lib``,              libraries ``abraxas_aq_l2_ss``
             ``abraxas_aq_l2_ff.lib``               and ``abraxas_aq_l2_ff``, cell
                                                    ``abraxas_aq_l2``
Netlist      ``abraxas_aq_l2.v``                    module ``abraxas_aq_l2``
Parasitics   ``abraxas_aq_l2.spef``                 design ``abraxas_aq_l2``
Constraints  ``abraxas_aq_l2_func_ss.sdc``,
             ``abraxas_aq_l2_func_ff.sdc``,
             ``abraxas_aq_l2_shift_ss.sdc``,
             ``abraxas_aq_l2_shift_ff.sdc``
============ ====================================== ===============================

Read alone with the abstract and its hand-off SDC, each model gives the
routed block's worst port slack of every port group within 1.12 ps at SS
and 0.79 ps at FF (``make handoff GRADE=l2`` on the closed layout, against
the limit of 3 ps).

Ports
~~~~~

The ports differ from release 1.1's in the luma data alone. The other
ports, the registers and their reset values, the commit, the resets, the
result format and the result order are release 1.1's. The ABRAXAS-AQ
interface guide, section L2, two lanes, gives the luma stream at two lanes
in full.

============================================ ============================ ============================
Item                                         Release 1.1                  L2
============================================ ============================ ============================
top module                                   ``abraxas_aq``               ``abraxas_aq_l2``
``in_data``                                  64 bits, four samples        32 bits, two samples, the
                                                                          leftmost in ``in_data[15:0]``
beats in a row of a stripe                   256                          512
samples a ``clk`` cycle                      4                            2
completing beat of block ``(b, c)``          ``4c+3`` of row ``16b+15``   ``8c+7`` of row ``16b+15``
latency, completing beat to ``out_valid``    18 ``clk`` cycles, constant  18 ``clk`` cycles, constant
shortest spacing of two results              4 ``clk`` cycles             8 ``clk`` cycles
============================================ ============================ ============================

The source of the luma stream must send 512 beats to a row, with ``in_sos``
on beat 0 of row 0 of each stripe. Everything else that you must guarantee
is as under What you must guarantee.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 170.532 x 132.300 um (22,561.4 um2), and the core is
166.212 x 127.980 um, inset 2.16 um on every side. The die is a 1.3:1
rectangle and is frozen with L2's RTL. Seen from above with the origin at
the lower-left corner, the row buffers stand in two columns on the west
side, BS and SE in the north-east and south-east corners and PE at
mid-height west of them (ABRAXAS-AQ block specification, section Outline
and floorplan of L2).

Signal pins are on M6 on the west and east edges and on M5 on the south
edge. Each M6 pin is 0.069 um deep and 0.032 um wide, and each M5 pin is
0.024 um wide and 0.084 um deep. No pin lies on the north edge. The
floorplan gives each group a region, and the pin placer sets the order
inside it.

====== ============================================ ===== ================== ==================
Edge   Pins                                         Layer Region, um         Placed, um
====== ============================================ ===== ================== ==================
west   ``in_valid``, ``in_sos``, ``in_data[31:0]``, M6    y 54.150 to 78.150 y 54.160 to 73.616
       ``clk``, ``rst_n`` (36)
east   ``out_valid``, ``out_result[31:0]`` (33)     M6    y 60.150 to 72.150 y 60.176 to 64.272
south  AHB-Lite ports, ``hclk``, ``hresetn`` (95)   M5    x 64.802 to        x 64.812 to
                                                          105.730            105.708
south  ``scan_en``, ``scan_mode``, ``scan_in``,     M5    x 109.140 to       x 109.164 to
       ``scan_out`` (20)                                  126.194            126.156
====== ============================================ ===== ================== ==================

The result pins lie in the gap between SE's top and BS's bottom, so that no
result crosses a macro. Each pin's centre, in order along its edge, is given
below. The LEF holds the same shapes, and the abstract check compares them
with the GDS.

West edge, from south to north:

============== ====== =============== ====== =============== ====== =============== ======
Pin            y, um  Pin             y, um  Pin             y, um  Pin             y, um
============== ====== =============== ====== =============== ====== =============== ======
``clk``        54.160 ``in_data[2]``  60.304 ``in_data[25]`` 64.528 ``in_data[29]`` 68.112
``rst_n``      54.288 ``in_data[14]`` 62.352 ``in_data[24]`` 64.784 ``in_data[27]`` 68.240
``in_data[3]`` 57.616 ``in_data[15]`` 62.736 ``in_data[16]`` 64.912 ``in_data[7]``  69.136
``in_data[4]`` 57.872 ``in_valid``    63.120 ``in_data[17]`` 65.168 ``in_data[10]`` 69.264
``in_data[0]`` 58.768 ``in_data[20]`` 63.376 ``in_data[23]`` 65.296 ``in_data[12]`` 70.160
``in_data[1]`` 59.280 ``in_data[21]`` 63.632 ``in_data[31]`` 66.320 ``in_data[11]`` 70.928
``in_sos``     59.792 ``in_data[18]`` 64.016 ``in_data[30]`` 66.576 ``in_data[13]`` 71.952
``in_data[6]`` 59.920 ``in_data[19]`` 64.144 ``in_data[28]`` 67.600 ``in_data[8]``  72.848
``in_data[5]`` 60.176 ``in_data[22]`` 64.400 ``in_data[26]`` 67.728 ``in_data[9]``  73.616
============== ====== =============== ====== =============== ====== =============== ======

East edge, from south to north:

================== ====== ================== ====== ================== ====== ================= ======
Pin                y, um  Pin                y, um  Pin                y, um  Pin               y, um
================== ====== ================== ====== ================== ====== ================= ======
``out_result[0]``  60.176 ``out_result[18]`` 61.328 ``out_result[26]`` 62.480 ``out_result[5]`` 63.632
``out_result[10]`` 60.304 ``out_result[19]`` 61.456 ``out_result[27]`` 62.608 ``out_result[6]`` 63.760
``out_result[11]`` 60.432 ``out_result[1]``  61.584 ``out_result[28]`` 62.736 ``out_result[7]`` 63.888
``out_result[12]`` 60.560 ``out_result[20]`` 61.712 ``out_result[29]`` 62.864 ``out_result[8]`` 64.016
``out_result[13]`` 60.688 ``out_result[21]`` 61.840 ``out_result[2]``  62.992 ``out_result[9]`` 64.144
``out_result[14]`` 60.816 ``out_result[22]`` 61.968 ``out_result[30]`` 63.120 ``out_valid``     64.272
``out_result[15]`` 60.944 ``out_result[23]`` 62.096 ``out_result[31]`` 63.248
``out_result[16]`` 61.072 ``out_result[24]`` 62.224 ``out_result[3]``  63.376
``out_result[17]`` 61.200 ``out_result[25]`` 62.352 ``out_result[4]``  63.504
================== ====== ================== ====== ================== ====== ================= ======

South edge, from west to east:

============== ====== ============== ======= ============== ======= =============== =======
Pin            x, um  Pin            x, um   Pin            x, um   Pin             x, um
============== ====== ============== ======= ============== ======= =============== =======
``hburst[0]``  64.812 ``haddr[11]``  99.276  ``hwdata[6]``  102.060 ``hwdata[22]``  105.036
``hburst[1]``  64.908 ``hresp``      99.372  ``hrdata[12]`` 102.156 ``hwdata[23]``  105.132
``hburst[2]``  65.004 ``haddr[5]``   99.468  ``hwdata[8]``  102.252 ``hrdata[23]``  105.228
``hprot[0]``   65.100 ``haddr[6]``   99.564  ``hwdata[11]`` 102.348 ``hrdata[18]``  105.324
``hprot[1]``   65.196 ``hwdata[1]``  99.660  ``hwdata[10]`` 102.444 ``hrdata[22]``  105.420
``hprot[2]``   65.292 ``hwdata[0]``  99.756  ``hwdata[27]`` 102.732 ``hrdata[21]``  105.516
``hprot[3]``   65.388 ``haddr[2]``   99.852  ``hrdata[6]``  102.828 ``hrdata[20]``  105.612
``htrans[0]``  65.484 ``haddr[10]``  99.948  ``hrdata[7]``  102.924 ``hrdata[19]``  105.708
``hwdata[14]`` 65.580 ``haddr[9]``   100.044 ``hrdata[9]``  103.020 ``scan_in[0]``  109.164
``hwdata[15]`` 65.676 ``hwdata[2]``  100.140 ``hwdata[25]`` 103.116 ``scan_in[1]``  109.260
``hwdata[30]`` 65.772 ``haddr[8]``   100.236 ``hrdata[29]`` 103.212 ``scan_in[2]``  109.356
``hwdata[31]`` 65.868 ``haddr[7]``   100.332 ``hrdata[28]`` 103.308 ``scan_in[3]``  109.452
``hrdata[31]`` 82.956 ``hrdata[14]`` 100.428 ``hwdata[26]`` 103.404 ``scan_in[4]``  109.548
``hrdata[30]`` 83.244 ``hrdata[15]`` 100.524 ``hrdata[11]`` 103.500 ``scan_in[8]``  109.644
``hclk``       97.452 ``hreadyout``  100.620 ``hrdata[8]``  103.596 ``scan_out[0]`` 109.740
``hwrite``     97.932 ``hwdata[13]`` 100.716 ``hwdata[24]`` 103.692 ``scan_out[1]`` 109.836
``hsize[1]``   98.028 ``hrdata[0]``  100.812 ``hrdata[10]`` 103.788 ``scan_out[2]`` 109.932
``hsize[0]``   98.124 ``hrdata[5]``  100.908 ``hwdata[16]`` 103.884 ``scan_out[3]`` 110.028
``haddr[1]``   98.220 ``hwdata[12]`` 101.004 ``hwdata[18]`` 103.980 ``scan_out[8]`` 110.124
``haddr[0]``   98.316 ``hrdata[1]``  101.100 ``hwdata[19]`` 104.076 ``scan_mode``   110.220
``hsize[2]``   98.412 ``hrdata[2]``  101.196 ``hrdata[24]`` 104.172 ``scan_en``     110.316
``htrans[1]``  98.508 ``hrdata[3]``  101.292 ``hrdata[27]`` 104.268 ``scan_out[4]`` 114.348
``hready``     98.604 ``hrdata[4]``  101.388 ``hrdata[17]`` 104.364 ``scan_in[5]``  116.652
``hsel``       98.700 ``hwdata[9]``  101.484 ``hrdata[16]`` 104.460 ``scan_out[5]`` 120.588
``hwdata[5]``  98.796 ``hresetn``    101.580 ``hrdata[25]`` 104.556 ``scan_out[6]`` 122.124
``hwdata[3]``  98.892 ``hwdata[28]`` 101.676 ``hrdata[26]`` 104.652 ``scan_in[6]``  123.372
``hwdata[4]``  98.988 ``hwdata[29]`` 101.772 ``hwdata[17]`` 104.748 ``scan_out[7]`` 126.060
``haddr[4]``   99.084 ``hwdata[7]``  101.868 ``hwdata[20]`` 104.844 ``scan_in[7]``  126.156
``haddr[3]``   99.180 ``hrdata[13]`` 101.964 ``hwdata[21]`` 104.940
============== ====== ============== ======= ============== ======= =============== =======

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 inside the block, with M1 for the cells'
pins. The supply grid is release 1.1's: rails on M1 and M2, vertical
straps on M9 joined to the rails by via stacks, and an M8 and M9 ring
inside the die margin. M8 straps run across the six 256x64 macros and BS
and SE only. The LEF gives the M9 straps as the supply pins, 24 shapes of
``VDD`` and 25 of ``VSS``, 1.6 um wide at a pitch of 7.2 um, with a 0.4 um
strap of each net in the ring along the west and east edges. Connect the
chip grid to those straps.

The abstract obstructs M1 to M9 over the whole die, so the chip can reach
the block only on its pins and must route no wire across it. The GDS holds
the nine SRAMs as empty ``fakeram`` cells, as in release 1.1, and the chip
layout must provide their layouts.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

L2's clocks, uncertainties, modes and port budgets are release 1.1's, as
given under Clocks and Port budgets: ``clk`` at 889 ps, ``hclk`` at
2.5 ns, 400 ps for the luma inputs and 445 ps for the results. Only the
clock arrivals on L2's own tree differ, so its functional-mode hand-off
SDCs hold these delays:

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
     - 676.95, 230.87
     - 565.47, 139.05
   * - ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - clk
     - 444.5 in
     - 721.45, 230.87
     - 609.97, 139.05
   * - ``out_valid``, ``out_result``
     - clk
     - 445 out
     - 214.13, -276.95
     - 305.95, -165.47
   * - ``scan_out[7:0]``
     - clk
     - 444.5 out
     - 213.63, -276.95
     - 305.45, -165.47
   * - AHB-Lite inputs, ``scan_in[8]``, ``scan_en``, ``scan_mode``
     - hclk
     - 1250 in
     - 1354.75, 84.01
     - 1309.72, 49.15
   * - AHB-Lite outputs, ``scan_out[8]``
     - hclk
     - 1250 out
     - 1165.99, -104.75
     - 1200.85, -59.72

The reference registers of those delays see ``clk`` at 230.9 to 277.0 ps
at SS (mean 253.9 ps) and 139.0 to 165.5 ps at FF (mean 152.3 ps), and
``hclk`` at 84.0 to 104.7 ps at SS (mean 94.4 ps) and 49.2 to 59.7 ps at FF
(mean 54.4 ps). Over every register and SRAM clock pin, ``make
check-own-l2`` gave 182.2 to 287.0 ps of ``clk`` insertion and 84.7 to
102.7 ps of ``hclk`` insertion at SS. Sign-off measured at most 20.9 ps of
skew among the registers on ``clk`` port paths, at FF (19.6 ps at SS), and
a largest clock slew of 29.9 ps at TT.

Scan
~~~~

L2 has release 1.1's nine chains, from ``scan_in[i]`` to ``scan_out[i]``,
with eight ``clk`` chains, seven of 565 flops and one of 566, and an
``hclk`` chain of 290, 4,811 flops in all. The 32 spare flops are in the
``clk`` chains. As in release 1.1, a chain of odd length delivers its data
inverted at ``scan_out``, and the netlist gives the order of each chain.
Shift as under Scan.

Power
~~~~~

At full rate, sign-off's power figure is 65.2 mW, of which the SRAMs take
51.2 mW and the clock tree 5.5 mW. The kit's SRAM
models are typical only and charge each macro by the clock rather than by
the access, so the SRAM figure counts every macro at release 1.1's rate
although L2 accesses it at most half as often. It is an estimate.

Sign-off's static drop, with ideal supplies on the M9 pins and each SRAM
taken as 2.5 mW, is 1.00% on ``VDD``, at row buffer 3, and 1.06% on ``VSS``,
at row buffer 1, of the 2% allowed to the block. The drop of the level above,
from the chip supply to the M9 straps, adds to these.

Spare cells
~~~~~~~~~~~

L2 carries spare cells for metal-only ECOs. They are not part of the
function and are counted apart from it. There are 32 clusters, ``spare_00``
to ``spare_31``, and every point of every row lies within 20 um of one.
Each cluster holds one cell of each kind below on one row, all LVT and held
at the site that L2's spare plan gives it. The cells are in the netlist from
synthesis on, so the netlist of the views and the synthesized netlist both
hold them. Every input of a spare gate is on the cluster's tie net
``spare_NN_low`` and its output is open. The gates and the tie net are
dont_touch, so timing repair leaves them alone. The flop's ``D`` is on
``spare_NN_low``, its ``SE`` on ``scan_en`` and its ``SI`` and ``QN`` in a
scan chain, and its ``CLK`` is on the gated clock of the leaf that the plan
names in the table, so it does not switch while that leaf's gate is
closed. The ``mux2`` cell is an AO22, which serves as a two-input mux with
the select on one AND gate and its inverse on the other, because the kit
has no mux cell.

.. include:: l2_spares.rst

A metal-only ECO with the spares goes as follows.

#. Start from the signed-off final layout, and keep a copy of its DEF
   outside the build folder as the ECO's start.
#. Keep the base layers and the placement. No cell is added, removed,
   moved or resized, and the fill stays. Wires and vias may change on M1
   to M7 and V1 to V6 only, and M8, M9, V7 and V8, which carry the supply
   ring and straps, stay as they are. Leave the rails and the via stacks
   of the supply grid on the lower layers untouched as well.
#. Choose the cluster nearest to the logic that you change. For a new
   register, choose a cluster whose clock leaf has the enable that the
   register needs, because the spare flop is clocked only while that gate
   is open. A flop that needs another enable must take its ``CLK`` from
   another leaf in metal.
#. The spare gates and their tie nets are dont_touch, and the database
   refuses to reconnect a dont_touch cell or net. Clear the flag on the
   spare and its tie net for the edit, and set it again after.
#. Cut each input that the change uses off ``spare_NN_low`` and connect it
   to its new net, and connect the output. An input that the new function
   does not use stays on ``spare_NN_low``, or is joined to a used input
   (a NAND2 with both inputs joined is an inverter). If you need a high
   level, take it from the output of the cluster's spare inverter, whose
   input stays on ``spare_NN_low``.
#. Take a used flop's output from ``QN``, since the ASAP7 scan flop has
   no true output, and leave ``SI``, ``SE`` and the ``QN`` connection to
   the next flop's ``SI`` as they are, so that the chain keeps its length
   and polarity.
#. Leave every spare that the ECO does not use with its inputs on
   ``spare_NN_low`` and its output open. A spare that a later ECO frees
   gets every input back on its cluster's ``spare_NN_low`` and its output
   cut off, so that no input floats.
#. Remove the wiring of every net whose pins changed, the cluster's tie net
   included whenever a spare input leaves it, and route those nets alone.
   The detailed router otherwise moves neighbouring wires and clock trunks
   whatever their wire type, so hold every other net as fixed special wiring
   in a scratch session while the changed nets are routed, and put only
   their routing back into the ECO's DEF. ECO 2 does this with
   ``flow/eco2.tcl``, ``flow/eco2_route.tcl`` and
   ``scripts/splice_def_nets.py``.

The function that the ECO makes must be in patches of its own, applied after
L2's, and the ECO's netlist is checked against a synthesis of that RTL. The
ECO is then a level of its own, as ``abraxas_aq_l2_eco2`` is. Run these
checks on its layout:

* ``signoff run`` of the ECO's configuration, with a ``[frozen]`` table
  whose ``start`` is L2's final DEF, whose ``keep`` holds ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and
  ``clock_tree``, and whose ``layers`` holds ``M8``, ``M9``, ``V7`` and
  ``V8``. It then fails any moved, removed or changed cell, any change to
  the tree and any change to those layers. Of its figures,
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  must be 0, and ``nets_rerouted`` counts the nets that the ECO touched.
  Its ``equiv`` check compares the final netlist with ``files.synth``
  register by register, so ``files.synth`` must be a synthesis of the
  changed RTL passed through L2's spare stage with the same plan. A spare
  flop that the ECO puts to use must then pair with the new register of
  that synthesis. ``make l2-final-equivalence`` holds L2's own netlist to
  L2's RTL and does not apply to the ECO's.
* The ECO's own checks (``make check-own-l2-eco2`` for ECO 2), which write
  and read back the hand-off views, require the abstract to equal L2's and
  shift every chain, spare flops included.
* The layer-by-layer comparison of the ECO's GDS with L2's
  (``make l2eco2-gds-compare``), which lists the mask layers to remake and
  fails on any change below M1 or on M8, M9, V7 or V8.

L2 with ECO 2
-------------

L2 with ECO 2 is new in release 1.4. It is L2 with one change of function,
made as a metal-only ECO on L2's signed-off layout with one of its spare
cells: a block whose floor is at or above ``FLOOR_HI`` is graded busy,
whatever its coherence and autocorrelation (see L2 with ECO 2 in the
ABRAXAS-AQ interface guide). Only those blocks' results change. They carry
class 3 and the busy offset, ``QP_BUSY`` raised with the floor and held
within OFFSET_LIMIT, in place of class 1 and the grain offset. The ports,
registers, reset values, latency, throughput and result format are L2's.
The top is ``abraxas_aq_l2``, as L2's, so the chip team takes the ECO as a
new revision of the same block.

Nothing changes at the ports. The die, the pins, their layers, shapes and
order, the blockages, the supply grid and the clock tree are L2's, and every
cell is L2's, in the same place, size and Vt. The abstract that
``make handoff GRADE=l2eco2`` writes into ``build/l2eco2/handoff/`` under
L2's names equals L2's abstract byte for byte below its header comment, and
the hand-off checks it so. Its timing models differ from L2's in 44 table
entries at SS and 30 at FF, each by 0.01 ps, from the extraction of the
patch's wires, and read back within 1.12 ps of the routed block, so the port
budgets and the figures of L2's section hold.

The ECO changes wires and vias on these layers, from the layer-by-layer
comparison of its GDS with L2's (``make l2eco2-gds-compare``). Every other
layer, among them every layer below M1 and M8, M9, V7 and V8, is unchanged,
so these are the masks to remake:

===== ===================
Layer Area changed (um2)
===== ===================
M2    0.105
V1    0.002
V2    0.006
M3    0.193
V3    0.003
M4    0.344
V4    0.005
M5    0.471
===== ===================

The spare that the ECO takes:

========== ================= ================================================
Cluster    Cell              New function
========== ================= ================================================
spare_10   ``spare_10_mux2`` OR of the not-grain compare (``A1``, ``A2``) and
           (AO22x1)          the ``FLOOR_HI`` compare (``B1``, ``B2``), which
                             drives the decision unit's grain terms in place
                             of the not-grain compare
========== ================= ================================================

Every other spare is left as L2 left it, inputs on its tie net and output
open: spare_10's inverter, buffer, NAND2, NOR2, AOI21, OAI21, XOR2 and flop,
and all 31 other clusters, so 31 AO22, 32 of each other gate kind and all 32
spare flops remain for later ECOs. The ECO's nets are ``eco2_not_grain``
(new), ``_11560_``, ``_11511_`` and ``spare_10_low``, 44.6 um of wire in all.

These checks were run on the ECO's layout: the sign-off of
``abraxas_aq_l2_eco2`` with its frozen table and goals (no cell added,
removed, resized or moved, 4 nets rerouted), the ECO's own checks
(``make check-own-l2-eco2``: scan shift of all nine chains, four-state
reset, idle power, SLVT share, clock tree, duplication record, utilization,
the hand-off views read back and the abstract against L2's), the GDS
comparison above, and the gate-level runs of the ECO's bench cases on its
netlist and on a netlist with one patch input on a neighbouring compare,
which fail as they must (``make l2eco2-wrong-input-test``). The figures are
in the run record L2 with ECO 2.

ECO 3
-----

ECO 3 is new in release 1.6. It changes the fabric side of the RESULTS and
STRIPES crossings at every level, so that a read never returns a count that
the core did not hold, even across a core reset (see RESULTS and STRIPES in
the ABRAXAS-AQ interface guide). A read is one ``hclk`` cycle older than
before, a step shows two cycles later, and nothing else changes at the
ports. Each level with ECO 3 is an
ECO on that level's signed-off layout and keeps its top, die, pins, pin
order and placement, so a chip that places a level takes it with ECO 3 as a
new revision of the same block.

================= =================================== ===========================
Level             With ECO 3                          Hand-off command
================= =================================== ===========================
release 1.0       ``abraxas_aq_eco3``                 ``make handoff-eco3-release``
release 1.1       ``abraxas_aq_eco1_eco3``            ``make handoff-eco3-eco1``
1.25 GHz grade    ``abraxas_aq_g1250_eco3``           ``make handoff-eco3-g1250``
L2                ``abraxas_aq_l2_eco3``              ``make handoff-eco3-l2``
L2 with ECO 2     ``abraxas_aq_l2_eco2_eco3``         ``make handoff-eco3-l2eco2``
LP                ``abraxas_aq_lp_eco3``              ``make handoff-eco3-lp``
================= =================================== ===========================

The views go into ``build/eco3/LEVEL/handoff/`` under the level's own names,
and the abstract equals the level's in size and in every pin, its layer,
shapes and order. Its obstructions may differ. Each ECO adds 64 registers,
116 gates, a scan enable buffer for each counter and 5 to 7 ``hclk`` leaf
buffers, which clock the new registers beside the old leaves, so the old
leaves keep their load. No cell is moved, removed or resized. The new
registers join the ``hclk`` scan chain, which grows by 64 flops. The timing
models read back within 2.81 ps of the routed block at every level, so the
port budgets and figures of each level's section hold. The masks to remake
are GCUT, ACTIVE, LIG, LISD, V0, SDT, LVT and, at release 1.0 and 1.1, SLVT,
and M1 to M7 with V1 to V6. WELL, FIN, GATE, NSELECT, PSELECT, V7, M8, V8 and
M9 are unchanged at every level, from a layer-by-layer comparison of each
level's GDS with ECO 3 against its own.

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

    Commit: 0afe544 (release 1.4, tag v1.4: release 1.1, the 1.25 GHz grade, L2 and L2 with ECO 2)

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

Either clock may stop outside its own reset, and a commit or a framing error
in flight completes when it runs again. There are two exceptions. A commit
request that has reached the core's synchronizer but has not been
acknowledged waits there while ``clk`` is stopped, so keep ``clk`` running
through a fabric reset in mid-handshake. Otherwise the core can later copy a
commit set that is changing, or acknowledge the next commit without copying
it. A core reset while ``hclk`` is stopped loses a framing error that the
fabric has not yet sampled.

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

* The abstract check compares the LEF with the GDS. The LEF's macro must
  carry the views' name, each signal pin must lie on the edge that the
  floorplan gives its port and on M1 to M7, each supply pin on M8 or M9, the
  pin shapes and labels of both files must be equal, and every metal that
  the GDS uses must be obstructed. Its test moves ``out_valid`` to the west
  edge, lifts ``in_sos`` to M8 and renames the macro.
* The timing check reads the abstract and each model alone with the hand-off
  SDC of its corner, and compares the worst setup and hold slack of each port
  group with the routed block's at the same corner. A difference of more than
  3 ps fails, and so does a model whose library is not named after the views
  and its corner or whose one cell is not named after the views. Its test
  reads the FF model against the SS block, and files the FF model under the
  SS model's name.
