L2, the two-lane derivative
===========================

L2 is release 1.1's function at two samples a cycle, built from release
1.1's patched copy with L2's patches in ``l2/`` (RTL, model, testbench and
design file) and laid out anew from synthesis with ``GRADE=l2`` in
``build/l2/flow``. This record covers L2's first synthesis, its floorplan
and spare cells, the placement and global route of the macro arrangements
that were judged, the first full pass to GDS and sign-off, after which L2's
RTL and outline were frozen, and the closure of that layout to ``SIGNOFF
PASS``. The RTL is that of commit ``5940bf2``
(``f94335f`` with its port lists aligned; both synthesize to the same
netlist), built at 8 threads.

Bench
-----

``signoff run signoff/abraxas_aq_l2.toml --only lock,design,bench`` passes at
889 ps: all twelve runs of release 1.1's bench end in ``BENCH PASS`` at two
lanes, with ``samples_per_cycle`` 2.000, a latency of 18 cycles in every run
and a spread of 0. The runs take about 11 s together. Back-to-back beats
across row ends, stripe ends and an ``in_sos`` in mid-row are exercised by
``test=workload``, ``test=edges``, ``test=gaps`` and ``test=midrow``, each of
which counts its cases and fails if one was not reached.

Synthesis
---------

L2 was synthesized at 889 ps from the first run, with scan flops, clock
gates, OCV derates and clock uncertainty in its constraints. The count by
unit comes from ``make l2-unit-count`` and ``make unit-count`` (a second
synthesis that keeps every module as a level of its own, mapped to the
plan's units); the flat count is the flow's netlist. Macros are not counted.

============================ =========== ====== =====
Unit (levels kept)           Release 1.1 L2     Share
============================ =========== ====== =====
window and control           4,279       3,688  86%
filters and operands         6,093       3,190  52%
multipliers                  11,104      5,504  50%
lane sums and accumulators   6,173       5,711  93%
log2                         897         897    100%
rank                         3,445       3,452  100%
decision                     1,771       1,797  101%
other pipeline registers     285         302    106%
registers and crossings      1,419       1,419  100%
gates and resets             40          40     100%
total, levels kept           35,506      26,000 73%
total, flat                  28,219      21,108 75%
registers                    6,009       4,779  80%
============================ =========== ====== =====

The plan estimated about 18,000 synthesized and 20,000 placed cells, 62% of
the release, as a lower bound. Filters and operands and the multipliers halve,
but window and control keeps 86% (the gather and read registers of the row
and half buffers double the row schedule's registers from 64 to 128) and lane
sums and accumulators 93% (the block accumulator and its adders are
full-size, and the energy accumulator gains 25 registers), so L2 is 75% of
release 1.1 flat. The specification's estimate was corrected to this count.

Floorplan and spare cells
-------------------------

The floorplan script sized the core from the synthesized cells at 54% and
1.3:1::

    Floorplan: cells 3571.9 um2 (scan growth 348.4), macros 7686.8 um2
    Floorplan: core 166.266 x 127.980 um, macro column 88.32 um
    Floorplan: die 0.000 0.000 170.586 132.300, core 2.160 2.160 168.426 130.140
    Macros: front end 460.4 um2, channel 18.04 um, arrangement columns

After the first global placement the spare script laid its clusters, and the
scan stitch took the spare flops into the chains::

    Spares: 32 clusters, 288 spare cells and 32 ties, farthest row point 18.9 um from a cluster
    Scan: chain 0 has 565 flops, spare_00_flop to spare_01_flop
    Scan: chain 8 has 290 flops, u_regs.error_second$_SDFF_PP0_ to u_regs.read_data\[17\]$_SDFFE_PP0P_

Eight ``clk`` chains hold 565 or 566 flops and the ``hclk`` chain 290, 4,811
in all, 32 of them spares. This first placement, with 12 um of rows in the
luma channel, held 22,386 cells of the function after repair and scan,
besides 2,504 tap cells and 320 spare and tie cells. The placed netlist with its spares is proved equal to L2's RTL by
``make l2-equivalence`` (scan held off).


Floorplans judged
-----------------

The plan's arrangement (``columns``) puts the four row buffers in two facing
columns of two at mid-height around the luma channel, the half buffers back
to back with the east column, BS and SE at the east corners and PE at
mid-height west of them. It was first built with 12 um of rows in the
channel, the script's minimum at the time. The second arrangement
(``corners``, ``L2_MACRO_ARRANGEMENT=corners`` in a build folder of its own)
keeps every macro's column and orientation but puts each row buffer in a
corner of its column, which opens the middle of the channel to the luma pins
and spreads a column's two buffers 82 um apart instead of 44 um. Each ran
from the same netlist and outline (core 166.266 x 127.980 um) through
placement, the clock tree and global route, with the flow's repair at each
stage. Placed slack is at the slow corner with placement's wire estimates
and ideal clocks (``make l2-slack-classes``); the congestion map comes from
the global route's guides (``make l2-congestion-map``), as the worst layer's
demand over its capacity in each 0.57 um gcell.

============================================== ========================== ========================== ==========================
Figure                                         ``columns``, 12 um         ``corners``                ``columns``, 18 um
============================================== ========================== ========================== ==========================
worst placed setup slack (estimate)            -6.7 ps                    +21.6 ps                   +36.4 ps
endpoints under 100 ps at placement            719                        524                        339
worst setup after the tree, before repair      -27.5 ps                   -11.0 ps                   -8.1 ps
worst setup after global route, before repair  +18.8 ps                   +3.6 ps                    +17.9 ps
hold buffers at the tree and global route      906 + 227                  848 + 238                  814 + 187
first global routes, edges short of tracks     232                        491                        468
last global route, edges over capacity         0                          3                          2
map: gcells over 100% on their worst layer     467                        221                        243
map: hottest area                              luma channel, 135% on M3   half buffers' lower edge   BS and SE pin faces
detailed route                                 clean                      not run                    clean
============================================== ========================== ========================== ==========================

With 12 um of rows the map's hottest gcells were in the luma channel, three
clusters of 78 to 151 gcells between x 22 and 31 um, up to 135% of M3's
tracks. That is the window's fan-out: every row buffer's output and window
register feeds four directions and two scales, and the front end's cells,
which would fit in under 6 um at the placement density, leave no room for
its wires. The worst placed path, ``u_front.u_window.centre_left[32]`` into
``u_front.u_full_operands.qd_filtered[11]`` over 125.6 um, is a register
that the placer pushed out of the crowded channel. ``corners`` cleared the
channel but left three edges of overflow and only 3.6 ps of setup after
global routing, with five times as many cells resized by the repair (5,510
against 1,085), because each column's buffers lie 82 um apart and the
window registers stretch between them. With 18 um of rows (a 24.03 um
channel) the plan's arrangement keeps its timing after global routing, the
channel falls under 90%, and most gcells still over 100% are the pin
columns along BS's and SE's west edges, where the map counts pin-access
boxes that the router does not (the router's own tightest gcell there is
83% of what detailed routing can fill). ``columns`` with 18 um of rows was
kept, and ``L2_CHANNEL_MIN`` is 18 in L2's flow settings. No RTL change
was needed for placed timing: the worst placed path stayed within 5% of the
period in every floorplan, and after 18 um every class keeps 36 ps or more.

First full pass
---------------

L2's outline was then frozen at 54% of the first placed area at 1.3:1
(11,468.4 um2 of cells, spares, taps and macros: core 166.212 x 127.980 um,
die 170.532 x 132.300 um), and L2 was built again on it from the floorplan
through routing, the timing ECO stage and GDS (``make l2-route``)::

    Floorplan: frozen core 166.212 x 127.980 um, starting utilization 54.0%
    Macros: front end 460.4 um2, channel 24.03 um, arrangement columns
    Spares: 32 clusters, 288 spare cells and 32 ties, farthest row point 18.4 um from a cluster

================================ ==================================================
Stage                            Result
================================ ==================================================
placement                        worst setup +25.8 ps (estimate), 22,402 cells of
                                 the function, 54.0% used
clock tree and its repair        setup -17.8 ps before and +1.6 ps after repair,
                                 216 buffers and 1,254 hold buffers
global route and its repair      first routes 564 edges short of tracks, last 4
                                 edges over capacity (none short); setup -8.4 ps
                                 before repair; 30 buffers and 437 hold buffers
detailed route                   0 violations
timing ECO stage                 setup +12.10 ps SS, hold +12.85 ps FF in the
                                 flow's extraction: nothing to change
routed                           24,924 cells of the function, 55.1% used
================================ ==================================================

One site less of core width than the trial builds moved the placement enough
that the tree's repair added 1,254 hold buffers (814 at 166.266 um) and the
global route ended with four edges over capacity, which detailed routing
cleared. The congestion map of that global route is doc/l2_congestion.png (``make
l2-congestion-picture``): the luma channel stays under 90%, and the hottest
gcells lie in the logic west of SE and BS and along their pin faces. Setup
after routing by path class, in the flow's extraction
(``make l2-slack-classes-routed``)::

    class                                           worst  <1  +0  +20  +40  +60  +80  levels  span um
    rank merge into SE write data                   12.1   0   8   66   75   55   6    20      58
    other logic into u_back.u_rank                  12.3   0   15  31   96   2    4    23      24
    operand bundle into the first multiplier stage  16.0   0   1   20   25   30   24   18      20
    other logic into u_back.u_decision              16.8   0   1   1    31   3    12   21      26
    multiplier stages and lane sums                 17.2   0   1   2    24   12   24   25      20
    other SRAM inputs                               21.1   0   .   32   95   114  36   21      65
    other logic into u_front.u_full_operands        25.9   0   .   35   51   13   1    19      25

The paths that bound release 1.0, the rank merge into SE, the lane sums and
the operand bundle, bound L2 too, with about the release's margin. No SRAM
read path is within 100 ps of the clock.

Sign-off
--------

``signoff run signoff/abraxas_aq_l2.toml --record`` at commit ``690f3c3`` on
the frozen layout (the first full pass, with 12 um of rows in the channel,
gave the same verdict at +28.8 ps setup and +12.5 ps hold)::

    OPEN  equiv        5 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN abraxas_aq_l2 (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ===============================================
Item                        Result
=========================== ===============================================
setup, functional           +20.8 ps SS (rank merge into SE), +201.5 ps TT,
                            +261.5 ps FF
hold, functional            +34.9 ps SS, +12.1 ps FF
setup and hold, shift       +690.6 ps SS, +12.1 ps FF
static drop                 1.20% VDD at a clock leaf buffer by PE,
                            1.11% VSS (estimate)
power at full rate          65.4 mW, SRAMs 51.2 mW, clock 5.6 mW (estimate)
port skew                   11.5 ps on clk at SS (limit 44.5 ps)
clock slew                  30.0 ps at TT (limit 60 ps)
coverage                    98.3% of lines, 98.2% of branches (100% with
                            the exclusions below, at ``fa0c0c7``)
mutants                     28 of 30 and 19 of 20
cells                       21,096 (buffers and ties aside), die
                            22,561 um2 as frozen
=========================== ===============================================

The whole run was made again at commit ``fa0c0c7``, after the bench's last
two tests and the coverage exclusions had landed, on the same layout. It
compared the record (25 of 25) and printed ``SIGNOFF OPEN abraxas_aq_l2 (not
signed off): 28 passed; open: equiv``, with coverage at 100% of 587 lines and
265 branches once the five saturating arms are excluded, and the same three
surviving mutants.

``equiv`` compares the final netlist with the synthesized one register by
register, and L2's 32 spare scan flops, which placement adds, have no
partner there. It proved 7 of them and left 25 undecided: what remains after
its proof is a miter with no gate, each output being a free input, so no
budget would close it. With ``scan_en`` at 0 no output or register reads a
spare flop. The item is listed in signoff/pending as a ``tool:`` row, and
``make l2-final-equivalence`` stands in: it proves L2's final netlist, spares
included, equal to L2's RTL with scan held off (EQUIVALENT, exit 0), and
``make l2-final-equivalence-test`` turns one XOR of the function into an
XNOR and sees the same proof fail (NOT-EQUIVALENT).

Power falls only from release 1.1's 73.3 mW to 65.4 mW. The SRAMs' typical
views charge them by the clock and not by the access, so the estimate counts
each macro at the release's rate although L2 accesses it at most half as
often. The 12.5 mW of standard cells against release 1.1's 16 mW follow the
cell count.

Coverage
--------

The ten lines and five branches that no run reaches are the saturating arms
of the block accumulator and of the decision unit's operand sums, and the
upper clamp of the lag ratio. They are release 1.1's, and no picture reaches
them: a block sum is at most 2^26 in magnitude, each operand total adds two
of them, and the lag total stays within about 2^10 times the energy where
the clamp needs 2^16. Each is excluded in signoff/abraxas_aq_l2.toml with
that bound as its reason.

Mutants
-------

The default draw caught 28 of 30 and 19 of 20. The three survivors are of
the kinds release 1.0 left: ``u_back.u_rank.u_merge.middle[43]`` inverted and
a compare-exchange swap stuck at 1 in the rank merge, where only the
fourth-lowest code leaves the unit, and the front end's busy term
``beat_valid | position4_valid | position5_valid`` stuck at 0, which the
32-cycle wake hold covers. Draws with other seeds (``--seed 2`` to ``5``)
found two real gaps of the bench, each closed by a better test: a framing
error arriving in the return of the previous error's handshake and cleared
before it is reported, which ``test=midrow`` now sweeps (release 1.1's bench
misses it too), and block energies of 4 to 15, which no run produced, so
that some exponent bits of the log2 unit went untested; ``test=saturation``
now ends with a stripe of single-sample bumps and fails unless block
energies reach exponents 1 to 4 (seed 5 went from 25 to 26 of 30). The other
survivors of those draws change rank entries above the fourth, which never
reach the floor (a bit-level model of the sort and merge found no floor
change over 200,000 blocks, which is not a proof), the unreachable block-sum
saturation, the same wake-term redundancy, or hold the root gate open, which
changes only power.

Own checks
----------

``make check-own-l2`` on the frozen layout: 17 passed, 0 failed.

=============================== ==================================================
Check                           Result
=============================== ==================================================
idle power at 889 ps            2.5% quiet, 2.7% with a commit (estimate)
SLVT share                      9.0% of 25,244 cells (LVT 24.9%, RVT 66.1%)
clock tree at SS                clk insertion 185.5 to 274.3 ps, skew 88.8 ps,
                                slew up to 47.1 ps; hclk 86.1 to 103.7 ps
scan shift                      9 chains of 565 (seven), 566 and 290 flops, with
                                the 32 spare flops; every scan flop in a chain
four-state reset                RTL and netlist: out_valid, hreadyout and hresp
                                known in all 64,839 samples
duplication                     no register copied
hand-off                        views within 0.99 ps of the block on 28 port
                                groups
=============================== ==================================================

Each check's bad-input test fails it. The root-gate test, a listed miss on
the release, fails the idle check on L2 as it should, at 16.2% against the
15% limit, with little margin. The floorplan check (``make
l2-check-floorplan``) passes 94 items on L2's placement, and its test fails
it with PE moved between BS and SE and with a result pin moved off the gap.

Clean-checkout run
------------------

``make signoff THREADS=8`` ran on a clean clone of commit ``452ba77`` with an
empty build folder, from 03:23 to 06:11 (2 h 48 min). It rebuilt release
1.0, release 1.1, the grade and L2 from synthesis, and each final DEF is byte
for byte the one of the working build. It then printed::

    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN abraxas_aq_l2 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults

with each record compared. The hand-offs of release 1.1 and of the grade read
back within 2.80 ps and 1.33 ps, ``make check-own-eco1`` and ``make
check-own-g1250`` each gave 15 passed and 1 failed (the listed root-gate
miss), ``make check-own-l2`` 17 passed and 0 failed with L2's hand-off
within 0.99 ps, and L2's final netlist was proved equal to its RTL with the
broken copy failing as it must. ``make signoff`` exits 2 because of the two
listed misses.

Closure
-------

After the first full pass L2 was closed on its frozen RTL and outline by
changes to the flow and its settings alone. The layout was built again from
synthesis at commit ``8aa92f0`` (``make l2-route THREADS=8``; a trial build
of the same files gave the same final DEF byte for byte) and signed off
whole there::

    PASS  equiv        6 of 6 items passed, 560 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1493 s
    SIGNOFF PASS abraxas_aq_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote L2's new row to runs/signoff.csv, which replaces the first
full pass's.

========================== ============================== ==============================
Item                       First full pass                Closed layout
========================== ============================== ==============================
``equiv``                  open, 25 spare flops undecided pass, 6 of 6 items
setup, functional          +20.8 ps SS, +201.5 TT,        +21.5 ps SS, +251.8 TT,
                           +261.5 FF                      +308.4 FF
hold, functional           +34.9 ps SS, +12.1 FF          +14.3 ps SS, +4.3 FF
setup, shift               +690.6 ps SS                   +693.1 ps SS
hold buffers               1,688                          248
global route, last         4 edges over capacity          0 edges over capacity
static drop (estimate)     1.20% VDD, 1.11% VSS           1.00% VDD, 1.06% VSS
power (estimate)           65.4 mW, SRAMs 51.2 mW         65.2 mW, SRAMs 51.2 mW
wire                       166.8 mm                       159.4 mm
cells of the function      22,402 placed, 24,924 routed   22,418 placed, 23,369 routed
port skew, clock slew      11.5 ps, 30.0 ps               20.9 ps, 29.9 ps
========================== ============================== ==============================

Equivalence with the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the spare clusters entered after the first global placement, so the
netlist that sign-off reads as synthesized had no partner for the 32 spare
flops, and ``equiv`` left 25 of them undecided. Fix: the spares are now part
of the reference netlist. ``make l2-spare-plan`` (scripts/l2_spare_plan.tcl)
derived flow/l2_spare_plan.tsv from the first full pass's global placement:
each cluster's site, found as before on the floorplan's free rows, and the
clock gate of the gated leaf nearest to it. A netlist stage after synthesis
(scripts/add_spares.py) adds the 32 clusters to the synthesized netlist, each
flop unscanned on its planned leaf, and writes
``build/l2/flow/synth/abraxas_aq_l2_spares.v``, which the layout starts from
and ``files.synth`` names. The floorplan keeps the spares through its removal
of dead logic and its tie repair, the scan swap takes the spare flops with
the others, and the sites are fixed after the taps::

    add_spares: 320 cells written to .../synth/abraxas_aq_l2_spares.v
    Floorplan: 320 spare cells kept as they are
    Scan: swapped 4811 flops
    Spares: 32 clusters placed from the plan, farthest row point 18.4 um from a cluster

``equiv`` then passed, and the ``tool:`` row came out of signoff/pending.
``make l2-final-equivalence`` stays as the project's own proof of the final
netlist against L2's RTL. ``make l2-spare-stage-test`` adds a cluster to a
small netlist, refuses a plan that names a missing clock gate and a netlist
that already holds spares, and places the plan on L2's floorplan within
20 um and, failing as it must, within 10 um. The spare cells are still
counted apart (``synth_cells`` is 21,428, the function's 21,108 and 320
spare and tie cells), every spare flop shifts in its chain, the idle check
reads 2.4% quiet and 2.6% with a commit, and the duplication record is empty.

Hold buffers
~~~~~~~~~~~~

Cause: L2 took release 1.0's repair, which pads every hold end to 15 ps, and
kept the scan chains in their placement order, so a link often went from a
flop on an early leaf to one on a late leaf of a tree with 88.8 ps of skew.
Strings of hold buffers then filled the scan-shift paths, and 99 of them
delayed the inputs of SE, row buffer 2 and half buffer 0, whose clocks were
taken one level above the leaf nearest each macro. Fix: L2 now completes its tree as the grade does
(flow/g1250_cts.tcl through flow/l2_cts.tcl): every SRAM is fed two buffers
below the root gate, and the repair keeps 5 ps and pads no end that meets it,
at the tree and at global route, with 3 ps in the ECO stage. Before that
repair, flow/l2_scan_order.tcl orders each chain again on the built tree. It
keeps each chain's flops and its first and last flop, and takes as the next
flop the nearest one, charging 5 um of wire for each ps by which its clock
is more than 3 ps later::

    Scan order: all chains, links into a later clock 231 -> 51, wire 15638 -> 8133 um

The census is ``make l2-hold-buffers`` (scripts/hold_buffers.tcl) on each
final layout. The luma channel ends at the east row-buffer column (x 42.9 um)
and the back end starts at PE (x 112.4 um).

============================== =============== =============
Hold buffers                   First full pass Closed layout
============================== =============== =============
all                            1,688           248
luma channel                   278             150
middle                         439             74
back end                       971             24
driving scan inputs            624             124
driving further hold buffers   518             77
driving other cell inputs      362             0
driving SRAM inputs            99              3
driving data inputs            83              44
============================== =============== =============

248 hold buffers among 23,369 routed cells of the function are 1.1%, the
grade's share (347 of 33,194).
The 150 in the luma channel serve, as in the grade, the capture registers,
whose data inputs need delay at FF under the 0 ps minimum input budget, and
the scan links among them. Hold at FF is +4.3 ps with the 8 ps hold
uncertainty inside, on a scan-shift link from a lag product register into a
cross product register, against +12.1 ps at the first pass; setup at SS rose
to +21.5 ps.

Global route before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the first full pass's global route ended with four edges over
capacity (three on M6, one on M4) at x 124.8 to 125.4 um and y 21.7 to
26.8 um, 10 um west of SE's write-data face. Every net on them belonged to
the rank merge, which is pulled toward SE's 256 write-data pins, and the
rows there held 405 hold buffers (x 116 to 132 um, y 20 to 34 um: 177.5 of
224 um2 of cells). Fix: the hold repair above. The same window of the closed
layout holds no hold buffer and 144.7 um2 of cells, and the global route
ends with no edge over capacity::

    [INFO GRT-0096] Final congestion report:
    Total          2601946        280884           10.80%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (123.1, 19.4) (125.4, 21.7) um: 76% of what detailed routing can fill

The router's tightest area there was 82% of what detailed routing can fill at
the first pass. In the congestion map (doc/l2_congestion.png), the gcells
over 100% of their worst layer fell from 265 to 235, and in the logic west of
SE from 63 to 44 (west of BS 23 and 22). The columns of gcells along BS's and
SE's pin faces stay over 100% in the map, which counts their pin-access boxes
where the router does not. A partial blockage of 50% over the 10 um of rows
in front of both faces was also tried on the closed flow, built at 4
threads against the closed layout's 8: it took the map's
hot gcells west of SE to 19 and west of BS to 4, but setup after global route
from +17.8 to +9.9 ps and the flow's hold after the ECO stage from +4.7 to
+3.4 ps, and it had to be lifted before detailed placement, which the
placement check would otherwise fail on the taps beneath it. It was not
adopted. A trial of the first pass's flow at another placement seed also
routed clean, so the four edges of the first pass were a marginal draw on
top of the crowding.

Setup after routing by path class, in the flow's extraction (``make
l2-slack-classes-routed``)::

    class                                           worst  <1  +0  +20  +40  +60  +80  levels  span um
    operand bundle into the first multiplier stage  16.3   0   1   19   29   26   20   18      17
    other logic into u_back.u_block_accumulator     24.1   0   .   5    10   4    34   22      17
    other logic into u_back.u_decision              24.9   0   .   3    3    16   49   20      26
    multiplier stages and lane sums                 29.2   0   .   6    17   13   20   25      22
    other logic into u_front.u_full_operands        31.1   0   .   7    65   27   .    20      27
    other logic into u_back.u_rank                  32.1   0   .   11   47   75   9    23      22
    other SRAM inputs                               32.1   0   .   3    72   128  60   22      61
    other logic into u_back.u_result                32.4   0   .   6    .    .    .    15      40
    other logic into u_front.u_bundle               41.2   0   .   .    2    16   18   17      26
    other logic into u_back.u_energy_accumulator    44.6   0   .   .    2    .    1    20      21
    rank merge into SE write data                   69.0   0   .   .    .    105  95   19      62

The rank merge into SE, which bound the first pass at 12.1 ps, gained 57 ps
once its rows were free of hold buffers, and the operand bundle into the
first multiplier stage binds L2 as it binds release 1.0.

Own checks on the closed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-own-l2``: 17 passed, 0 failed. Idle power 2.4% quiet and 2.6%
with a commit (estimate), SLVT 12.8% (3,039 cells), ``clk`` insertion 182.2
to 287.0 ps over every register and SRAM pin and ``hclk`` 84.7 to 102.7 ps,
scan shift of all nine chains (565 flops in seven, 566 and 290) with the 32
spare flops, known control outputs after both resets, an empty duplication
record, and L2's hand-off views, named ``abraxas_aq_l2``, within 1.12 ps of
the block on 28 port groups. The root-gate test fails the idle check as it
should, at 16.4%. Utilization is 53.5% at the floorplan, the spares now
counted there, and 54.8% routed (``make utilization GRADE=l2``).

Open
----

- The three surviving mutants, above.
- Hold at FF is +4.3 ps, thinner than the first pass's +12.1 ps, because the
  repair now keeps 5 ps before routing instead of padding every end to
  15 ps. It is met with the 8 ps hold uncertainty inside.
- The congestion map still shows hot gcells in the logic west of SE (44) and
  the pin columns along BS's and SE's faces, although the router reports no
  edge over capacity.
- The spare plan was derived from the first full pass's placement, so each
  spare flop's leaf is the one nearest to its cluster on that placement; on
  the closed layout the leaf's gate may stand farther away.

Summary
-------

L2 takes two samples a cycle (2.25 Gsample/s at 1.125 GHz) on
``in_data[31:0]``, with 512 beats a row. Its die is 170.532 x 132.300 um
(core 166.212 x 127.980 um), with the same nine SRAM macros and 32 clusters
of spare cells for metal-only ECOs. The spare cells enter in a netlist stage
after synthesis, from the committed plan ``flow/l2_spare_plan.tsv``, and
their sites are fixed at the floorplan. The clock tree is completed as the
grade's is, with the scan chains ordered on the built tree. L2's RTL and
outline are frozen. The ABRAXAS-AQ block specification (section L2, the
two-lane derivative), the interface guide, the review table (D1 and on) and
the integration notes describe it.

``doc/l2_layout.png`` shows L2's routed block. The four row buffers stand as
two facing columns on the west side with the 24 um luma channel between
them, the half buffers back to back with the east column, and BS and SE in
the east corners with PE west of them. The results leave the east edge
between BS and SE. The placed block of the first full pass is in
``doc/l2_placement.png``, and the congestion map of the closed layout's
global route in ``doc/l2_congestion.png``.

L2 is signed off as its own level, ``abraxas_aq_l2``, whose locked limits
hold the frozen die area. Its figures come from ``signoff run
signoff/abraxas_aq_l2.toml --record`` at ``8aa92f0`` (recorded in
``19341cf``), which printed ``SIGNOFF PASS abraxas_aq_l2: 28 passed``, and
from ``make check-own-l2`` on the same layout (17 passed, 0 failed). Release
1.3 (``8cb70ea``, tag ``v1.3``) released it, and release 1.4 holds it
unchanged. Power at full rate is 65.2 mW on the closed layout against
release 1.1's 73.3 mW, for the reason given under Sign-off above.

Closed in release 1.3: the specification, interface and review sections,
L2's RTL, testbench and model patches in ``l2/``, its constraints by mode,
flow settings, floorplan and spare cells, the count by unit, the floorplans
judged at placement and global route with their congestion maps, and the
closure of its frozen layout. The spare flops are in the netlist from the
stage after synthesis, so the sign-off's ``equiv`` pairs every one and the
``tool:`` row of the first full pass is gone. The tree is completed and hold
repaired as in the grade, which took the hold buffers from 1,688 to 248, and
global route ends with no edge over capacity. The hand-off views carry L2's
own name and read back within 1.12 ps.

Open, with the reasons:

- Three mutants survive, as in release 1.0: two in the rank merge and one in
  the front end's wake term (Mutants).
- Hold at FF is +4.3 ps with the 8 ps hold uncertainty inside, against
  +12.1 ps in the first full pass, because the repair no longer pads ends
  that meet its 5 ps margin (Hold buffers).
- The congestion map still shows gcells over 100% in the logic west of SE
  (44, against 63 in the first full pass) and along BS's and SE's pin faces,
  although the router reports no edge over capacity. A partial placement
  blockage in front of both faces lowered them further but cost 8 ps of
  setup after global route, and was not adopted (Global route before
  detailed routing).
- The spare plan takes each spare flop's clock leaf from the first full
  pass's placement, so on the closed layout a flop's gate may stand farther
  from its cluster than the nearest one (Open).
- L2's root-gate test of the idle check fails as it should, at 16.4%, so it
  is not a miss on L2, but with little margin (Own checks on the closed
  layout).

Commands of L2:

========================================= ====================================
Command                                   What it does
========================================= ====================================
``make l2-source``                        copies the sources to
                                          ``build/l2/src`` and applies the
                                          patches in ``eco/`` and then ``l2/``
``make l2-synth``, ``l2-place``,          L2's stages, the release's stages
``l2-global-route``, ``l2-route``         with ``GRADE=l2``, into
                                          ``build/l2/flow``
``make l2-unit-count``                    cell count by unit of L2
``make l2-slack-classes``,                setup slack by path class placed and
``make l2-slack-classes-routed``          routed
``make l2-congestion-map``                the congestion map from the global
                                          route
``make l2-check-floorplan``,              L2's floorplan check and own checks,
``make check-own-l2``                     each with its bad-input tests
``make l2-final-equivalence``,            L2's final netlist proved equal to
``make l2-final-equivalence-test``        its RTL, and the proof failing on a
                                          broken netlist
``make handoff GRADE=l2``                 L2's hand-off views, named
                                          ``abraxas_aq_l2``, in
                                          ``build/l2/handoff/``, read back
                                          against the block
``make l2-spare-plan``                    writes ``flow/l2_spare_plan.tsv``,
                                          each spare cluster's site and clock
                                          leaf, from a placed layout of L2
                                          (``SPARE_PLAN_ODB``)
``make l2-spare-stage-test``              the spare netlist stage on a small
                                          netlist and bad plans, and the plan
                                          placed on L2's floorplan at 20 um
                                          and, failing, at 10 um
``make l2-hold-buffers``                  L2's hold buffers by region and by
                                          the pins they drive
                                          (``HOLD_BUFFERS_ODB`` names another
                                          layout)
``make l2-spare-table``,                  the table of L2's spare clusters in
``make spare-table-test``                 ``doc/l2_spares.rst`` from the spare
                                          plan, and its test on bad plans
``make l2-layout-picture``,               L2's routed and placed pictures
``make l2-placement-picture``
``make utilization GRADE=l2``             utilization at the floorplan and
                                          routed
========================================= ====================================
