L2, the two-lane derivative
===========================

L2 is release 1.1's function at two samples a cycle, built from release
1.1's patched copy with L2's patches in ``l2/`` (RTL, model, testbench and
design file) and laid out anew from synthesis with ``GRADE=l2`` in
``build/l2/flow``. This record covers L2's first synthesis, its floorplan
and spare cells, the placement and global route of the macro arrangements
that were judged, and the first full pass to GDS and sign-off, after which
L2's RTL and outline were frozen. The RTL is that of commit ``5940bf2``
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

Open
----

- ``equiv`` on the spare flops, above (signoff/pending).
- The three surviving mutants, above.
- The frozen layout holds 1,688 hold buffers: 969 east of x 112 um, 435 in
  the middle, 275 in the luma channel. Of the pins that they drive, 608 are
  scan inputs (351 in the back end, 225 in the front end) and 519 are further
  hold buffers of the same strings, against 98 SRAM inputs (SE, row buffer 2
  and half buffer 0) and a few tens of data inputs. L2 uses the release's
  hold repair, which pads every end to 15 ps, and the clk tree's 88.8 ps of
  skew between leaves puts many neighbouring scan flops on leaves apart. The
  grade's repair, which keeps 5 ps and pads no end that already meets it
  (release 1.2.1), took the grade from 1,543 hold buffers to 347, and is the
  change to try at L2's closure; it was not tried here.
- The hand-off files of L2 keep the release's file names, with the block
  ``abraxas_aq_l2`` inside them.
