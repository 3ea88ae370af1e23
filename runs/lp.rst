LP
==

LP is release 1.1's function at no more than 66.0 mW on the sign-off's
workload, 10% below release 1.1's 73.3 mW, with clock gates in front of BS,
SE, PE and both half buffers. This record starts from release 1.1's own
power, so that every later LP figure can be set beside the figure it
replaces.

Release 1.1's power
-------------------

Every figure in this section comes from release 1.1's final layout and from
its sign-off in release 1.4's release run (``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` at commit ``0afe544``, level ``abraxas_aq_eco1``),
unless a paragraph names another run. ``make lp-release11-power`` writes the
tables into ``build/lp/release11_power``. ``RELEASE11_RESULTS`` names the
folder of the built layout and ``RELEASE11_SIGNOFF`` the sign-off's output
folder, where these are not in your own build folder. ``make
lp-release11-power-test`` runs each script on small and broken inputs, 17
cases, and every broken one stops with its own message.

Workload of the power figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's sign-off configuration sets no power window, so the sign-off
takes the whole run named after the workload, ``+test=workload +seed=1`` at
0.889 ns, on the final netlist. The run lasts 22,026.064 ns
(``workload_ns``), and the energy over it is 1,614.75 nJ. The bench's load
marks (515.820 to 21,909.605 ns) do not bound the power. The run carries two
stripes of 48 rows, 24,576 beats in all, and the root gate passes 24,678 of
the 24,776 clock edges at the port.

By group
~~~~~~~~

The sign-off's groups, in mW:

============= =====
Group         mW
============= =====
internal      40.69
switching     8.91
leakage       1.21
clock network 7.85
sequential    7.54
combinational 6.81
macros        51.11
total         73.31
============= =====

The macro group holds 28.61 mW from the macros' own views and 22.50 mW that
the limits add (2.5 mW for each of the nine macros, for the static drop).
The standard cells take 22.20 mW.

By unit and kind
~~~~~~~~~~~~~~~~

``scripts/power_units.py`` takes each standard cell's power from the
sign-off's instance list and finds its unit in the final netlist
(``6_final.v``). Flops and tie cells carry the RTL hierarchy in their names
and take the unit of that prefix (6,061 cells). A clock gate takes the unit
of most of the flops that it clocks, and the buffers of the clock trees form
a unit of their own. Every other cell takes the unit of the nearest path ends
that it drives, walking back from the data and scan pins of the flops, the
enables of the clock gates, the SRAM inputs and the output ports (25,476
cells). A cell that drives several ends at one distance takes the most
frequent unit. The SRAM inputs count for the unit that schedules the macro:
row schedule, half schedule, energy accumulator (PE), block accumulator
(BS) and rank (SE). Nine tie cells drive no load and stay unattributed, with
no power. The cells in the clock network sum to the sign-off's clock group
(7.851 mW), and the flops to its sequential group.

The kinds are flops, clock buffers (every buffer or inverter of the trees of
``clk`` and ``hclk``, the SRAMs' own clock buffers included), clock gates,
hold buffers (``hold*``), repair buffers (``rebuffer*``, ``input*`` and
``output*``) and logic. Power is in mW.

==================================== ====== ===== ============= =========== ============ ============== ====== ======== ======
Unit                                 Cells  Flops Clock buffers Clock gates Hold buffers Repair buffers Logic  Total mW Share
==================================== ====== ===== ============= =========== ============ ============== ====== ======== ======
capture                              564    0.28  0.00          0.04        0.09         0.03           0.01   0.44     2.0%
stream position                      173    0.09  0.00          0.02        0.01         0.01           0.00   0.12     0.6%
row schedule                         505    0.13  0.00          0.02        0.13         0.15           0.10   0.53     2.4%
window                               1,645  1.01  0.00          0.13        0.05         0.11           0.40   1.70     7.7%
decimator                            179    0.04  0.00          0.01        0.00         0.01           0.05   0.11     0.5%
half schedule                        1,115  0.30  0.00          0.06        0.02         0.07           0.22   0.67     3.0%
full-resolution filters and operands 2,749  0.96  0.00          0.12        0.01         0.11           0.82   2.04     9.2%
operand bundle                       1,471  0.69  0.00          0.08        0.01         0.17           0.24   1.19     5.4%
all of front                         8,401  3.49  0.00          0.49        0.32         0.67           1.85   6.81     30.7%
multipliers                          9,250  2.64  0.00          0.41        0.06         0.26           2.30   5.67     25.5%
lane sums                            1,593  0.43  0.00          0.06        0.00         0.02           0.37   0.88     4.0%
energy accumulator                   566    0.12  0.00          0.02        0.01         0.02           0.06   0.24     1.1%
block accumulator                    3,759  0.51  0.00          0.13        0.01         0.08           0.65   1.37     6.2%
rank                                 4,231  0.10  0.00          0.07        0.02         0.01           0.06   0.25     1.1%
decision                             2,191  0.01  0.00          0.03        0.00         0.00           0.01   0.06     0.3%
result                               216    0.00  0.00          0.00        0.00         0.00           0.00   0.01     0.0%
back control                         303    0.18  0.00          0.04        0.00         0.00           0.01   0.24     1.1%
all of back                          22,109 3.99  0.00          0.76        0.10         0.40           3.47   8.72     39.3%
fabric registers                     913    0.04  0.00          0.01        0.00         0.00           0.00   0.04     0.2%
core configuration                   237    0.01  0.00          0.01        0.00         0.00           0.00   0.01     0.1%
counters and error report            245    0.01  0.00          0.01        0.00         0.00           0.00   0.01     0.1%
wake and reset                       40     0.01  0.00          0.00        0.00         0.00           0.00   0.01     0.1%
scan                                 446    0.00  0.00          0.00        0.00         0.01           0.00   0.01     0.0%
clock tree                           906    0.00  6.58          0.00        0.00         0.00           0.00   6.58     29.6%
unattributed                         9      0.00  0.00          0.00        0.00         0.00           0.00   0.00     0.0%
all of other                         2,787  0.06  6.58          0.02        0.00         0.01           0.00   6.67     30.0%
standard cells                       33,306 7.54  6.58          1.27        0.42         1.08           5.32   22.20    100.0%
cells of each kind                          6,009 904           856         2,420        1,786          21,331
==================================== ====== ===== ============= =========== ============ ============== ====== ======== ======

The half-resolution operands hold no register of their own, so their logic
counts in the operand bundle that registers it. The clock tree unit holds the
904 buffers and the root gate. Of the 856 clock gates, synthesis inferred
853, ECO 1 added two (OFFSET_LIMIT's), and the root gate is instantiated.
The scan unit is the scan-enable buffer tree, which is idle on the workload.

The nine macros, in mW, with the limits' 2.5 mW added in the last column:

============ =============== =========== ============ ========== ======= ================
Macro        Cell            Internal mW Switching mW Leakage mW View mW With addition mW
============ =============== =========== ============ ========== ======= ================
u_bs_sram    fakeram7_64x256 3.028       0.077        0.129      3.234   5.734
u_half_sram0 fakeram_256x64  3.021       0.031        0.129      3.181   5.681
u_half_sram1 fakeram_256x64  3.021       0.014        0.129      3.164   5.664
u_pe_sram    fakeram7_128x64 3.028       0.012        0.129      3.169   5.669
u_row_sram0  fakeram_256x64  3.014       0.037        0.129      3.180   5.680
u_row_sram1  fakeram_256x64  3.014       0.014        0.129      3.156   5.656
u_row_sram2  fakeram_256x64  3.014       0.048        0.129      3.191   5.691
u_row_sram3  fakeram_256x64  3.014       0.031        0.129      3.174   5.674
u_se_sram    fakeram7_64x256 3.017       0.014        0.129      3.159   5.659
all                          27.171      0.277        1.160      28.608  51.108
============ =============== =========== ============ ========== ======= ================

SRAM accesses and clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/sram_activity.py`` runs the workload on release 1.1's patched RTL
(``build/eco1/src``) with release 1.1's bench in the simulator, under a
harness that counts, at each macro's clock pin, the rising edges and the
edges with ``ce`` high, split by ``we``. It counts over the same 0 to
22,026.064 ns as the power, and checks that the run's load marks are the
sign-off's. The run took 24,576 beats.

============ =========== ====== ====== ======= ========== ================= =============== ====
Macro        Clock edges Reads  Writes Unknown Idle edges Edges with access Accesses a beat Plan
============ =========== ====== ====== ======= ========== ================= =============== ====
u_row_sram0  24,678      18,432 6,144  2       102        99.6%             1.0000          1
u_row_sram1  24,678      18,432 6,144  2       102        99.6%             1.0000          1
u_row_sram2  24,678      18,432 6,144  2       102        99.6%             1.0000          1
u_row_sram3  24,678      18,432 6,144  2       102        99.6%             1.0000          1
u_half_sram0 24,678      6,144  3,072  3       15,462     37.3%             0.3750          3/8
u_half_sram1 24,678      6,144  3,072  3       15,462     37.3%             0.3750          3/8
u_pe_sram    24,678      12,288 9,216  3       3,174      87.1%             0.8750          7/8
u_bs_sram    24,678      6,144  6,144  3       12,390     49.8%             0.5000          1/2
u_se_sram    24,678      1,536  1,152  3       21,990     10.9%             0.1094          7/64
============ =========== ====== ====== ======= ========== ================= =============== ====

Every macro takes exactly the plan's share of the beats, so the plan's duty
needs no correction. Every macro also sees 102 edges without a beat, while
the root gate is open before the first beat and after the last result.
``Unknown`` counts the edges before reset at which ``ce`` is still unknown in
the four-state simulation. They are idle edges, and the table counts them so.
The sign-off's own activity of the gate-level run agrees: ``ce_in`` is high
for 37.2% of the time at the half buffers, 86.8% at PE, 49.6% at BS and
10.8% at SE.

Each fakeram view charges 1.345 pJ at every rising and every falling clock
transition, whether ``ce_in`` is high or not, so an edge costs 2.690 pJ and
a macro clocked at every gated edge takes 3.014 mW. A gate that passes only
the edges with an access saves the idle edges' energy:

============ =============== ======= ============ ================== ========== ========= =======
Macro        Cell            Edge pJ Clock pin mW Listed internal mW Idle edges Saving mW Plan mW
============ =============== ======= ============ ================== ========== ========= =======
u_half_sram0 fakeram_256x64  2.690   3.014        3.021              15,462     1.89      1.90
u_half_sram1 fakeram_256x64  2.690   3.014        3.021              15,462     1.89      1.90
u_pe_sram    fakeram7_128x64 2.690   3.014        3.028              3,174      0.39      0.40
u_bs_sram    fakeram7_64x256 2.690   3.014        3.028              12,390     1.51      1.50
u_se_sram    fakeram7_64x256 2.690   3.014        3.017              21,990     2.69      2.70
five gated                                                                      8.36      8.40
============ =============== ======= ============ ================== ========== ========= =======

The five gates therefore take 8.36 mW off release 1.1's 73.31 mW, to 64.95
mW, 1.05 mW below the goal. Each added gate costs about 1.5 uW (the mean of
release 1.1's 856 gates), and each gated macro's own clock buffer (20 to 21
uW) toggles only at the passed edges. The margin is for what the new layout
adds: more hold buffers, a longer tree or faster cells.

Flops without a gate of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ungated_flops.py`` follows each flop's clock pin up the tree to
the first clock gate. Of the 6,009 flops, 5,826 stand below a fine-grain
gate, 92 are on the free-running branches of ``clk`` and ``hclk`` (capture,
synchronizers, reset and wake registers, fabric registers) and 91 hang on the
root gate's tree with no gate of their own, so they see every edge that the
root gate passes. Their loads are the toggles of each flop's output per edge
of the root gate's clock, from the sign-off's activity of the workload. The
last column bounds what an ideal enable could save, taking each idle edge at
1.365 uW a flop (the median of 35 of these flops whose output all but never
toggles).

================== ===== ========== ======= ======== ======== =============
Unit               Flops Mean loads Highest Below 5% Flops mW Edge bound mW
================== ===== ========== ======= ======== ======== =============
stream position    10    0.0%       0.0%    10       0.014    0.014
half schedule      8     12.5%      25.1%   4        0.013    0.010
operand bundle     2     0.0%       0.0%    2        0.003    0.003
energy accumulator 49    18.0%      99.6%   8        0.081    0.055
block accumulator  1     49.8%      49.8%   0        0.003    0.001
rank               1     12.4%      12.4%   0        0.002    0.001
result             1     3.1%       3.1%    1        0.001    0.001
back control       19    0.3%       3.1%    19       0.026    0.026
all                91    11.6%      99.6%   44       0.143    0.110
================== ===== ========== ======= ======== ======== =============

The largest group is the energy accumulator's read hold registers
(``held_high`` and ``held_low``, 48 bits), which load at 16% of the edges.
The others are valid, start-mark and access bits, the half buffers' ``ce``
and ``we`` registers and the read-last flags, which change rarely but must
be sampled every cycle. All 91 flops take 0.143 mW, and no enable could save
more than 0.110 mW, 0.15% of the total, before its own gate and logic. None
is worth an explicit enable, as the plan expects.

Hold buffers and the west channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` with ``HOLD_BUFFER_REGIONS=release`` bounds the
west channel by the macros of release 1.1's final layout. The row and half
buffers stand in two columns: the west column (row buffers 0, 1 and 2,
mirrored against the core edge) and the column of the half buffers and row
buffer 3, whose pins face west into the channel. The channel runs from the
west column's east edge to the other column's west edge (x from 18.880 to
36.916 um), over the height of both columns (y from 4.080 to 134.400 um). A
buffer counts where its centre lies. The standard-cell rows inside the
channel run from x 21.9 to 33.9 um, because of the macros' halos, so the
count by rows is the same.

Of release 1.1's 2,420 hold buffers, 678 lie in the west channel and 1,742
outside it. By the pins that each buffer drives, and by the end of the
string that it starts:

=================== ============ ============ ============ ============
Load                Channel,     Outside,     Channel,     Outside,
                    first pins   first pins   string end   string end
=================== ============ ============ ============ ============
scan input          187          728          232          793
data input          83           61           184          63
SRAM input          94           93           184          126
other cell input    45           353          78           755
another hold buffer 269          504
other and scan      0            3            0            3
no load                                       0            2
=================== ============ ============ ============ ============

In the channel, strings that end at SRAM inputs (184) or at flop data inputs
(184) are together more than those that end at scan inputs (232).

Clock arrival at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/sram_clock_arrival.tcl`` times release 1.1's routed layout with
its own extraction (``6_final.spef``) and the flow's libraries of one corner
a session, without derates, and reports the rising arrival at each macro's
clock pin. The SRAM views are typical only at both corners. The constraints
name the slow library for the ports' driving cells, so the script drops that
library name and takes the same cell from the corner read.

============ ===== ===== ========== ========== ====== ======================
Macro        SS ps FF ps SS slew ps FF slew ps Stages Fed from
============ ===== ===== ========== ========== ====== ======================
u_bs_sram    230.1 133.5 27.9       15.8       6      clkbuf_leaf_43__06908_
u_half_sram0 206.9 123.5 27.2       15.5       5      clkbuf_3_2__f__06908_
u_half_sram1 209.2 125.9 27.2       15.6       5      clkbuf_3_2__f__06908_
u_pe_sram    221.4 128.6 26.1       14.8       6      clkbuf_leaf_43__06908_
u_row_sram0  194.7 114.7 27.7       16.3       5      clkbuf_3_1__f__06908_
u_row_sram1  207.8 124.3 28.0       16.4       5      clkbuf_3_2__f__06908_
u_row_sram2  270.9 161.4 29.1       16.9       7      clkbuf_leaf_49__06908_
u_row_sram3  193.6 113.6 26.5       15.1       5      clkbuf_3_1__f__06908_
u_se_sram    263.6 153.2 27.9       15.7       7      clkbuf_leaf_57__06908_
============ ===== ===== ========== ========== ====== ======================

Stages count the cells from the port, the port's tree buffer and the root
gate included. The half buffers and row buffers 0, 1 and 3 take their own
clock buffer from the second tree buffer below the root gate, while row
buffer 2, BS, PE and SE take theirs from leaves, so the arrivals spread over
77.3 ps at SS and 47.8 ps at FF. Over every sink of ``clk`` the arrivals span
182.8 to 270.9 ps at SS and 108.2 to 162.0 ps at FF, and row buffer 2 is the
latest sink at both corners. LP adds a gate in front of five of these pins,
and their arrivals are to be set beside these.

What this section leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The unit of a cell without a register name follows from its nearest loads.
  A cell that feeds several units is counted once, in the unit nearest to it.
- The flops' loads come from the sign-off's gate-level activity and not from
  an RTL run of this project. The SRAM counts come from an RTL run, and the
  two agree on every macro's duty.
- The SRAM views are typical only, so the saving of each gate and the SRAM
  arrivals at SS and FF are estimates.
- The RTL run ends at 22,028.731 ns, three core cycles after the sign-off's
  netlist run. The counts stop at the sign-off's 22,026.064 ns.

LP's RTL and its proof
----------------------

``lp/rtl.patch`` puts an ``aq_clock_gate`` in front of BS, SE, PE and both
half buffers (doc/plan.rst, LP). The half gates take ``half_ce``, which is
already a register. PE, BS and SE take new registers (``pe_gate_enable``,
``bs_gate_enable``, ``se_gate_enable``) that load the next cycle's access
from the tags one stage before the macro's, so every gate's enable comes from
a register. LP has 6,012 registers, release 1.1's 6,009 and these three.

``make lp-rtl-equivalence`` proves LP's RTL equal to release 1.1's from reset
with the macros as black boxes, through a netlist of LP's RTL with every
register kept: LP's RTL against that netlist, and release 1.1's RTL against a
copy of it whose gated macros take the core clock, since the tool compares a
macro's clock pin like its other inputs. Both end EQUIVALENT (exit 0), over 76
outputs and 1,054 macro pins of the nine macros, with the read data shared.
``make lp-rtl-equivalence-test`` shows both failing on a copy with one BS
address bit changed and on one whose PE gate takes the BS access.

``make lp-rtl-enable-equivalence`` asks that each gate's enable equal its
macro's ``ce_in`` in every cycle after reset. The equivalence tool ends
without an answer (exit 2) in every mode tried, because PE's, BS's and SE's
enables are new registers with no partner in release 1.1. A model checker
decides that equality instead. ``make lp-gate-enable-proof`` proves it for
all five gates on LP's whole RTL, with the nine macros as black boxes whose
read data is free and the kit's clock gate as the simulator's model. It holds
from the first core clock edge that samples the core reset, with
``scan_mode`` and ``scan_en`` held low, and ``clk`` and ``hclk`` run free of
each other. PDR and k-induction both prove it, each in about 9 s, and the
induction closes at two steps (one clock cycle) of the eight it is given. A
third run finds a trace to an access of each gated macro after the core
reset, so the proof is not vacuous. ``make lp-gate-enable-proof-test`` shows
the proof failing on a copy whose PE enable takes the wrong row, with a
counterexample at step 1,043 (about 520 cycles), and the access search
failing on a copy whose root gate is held closed. The RTL assertions
``a_pe_gate_enable``, ``a_bs_gate_enable`` and ``a_se_gate_enable`` hold in
all twelve runs and fail 6,144 times on the same wrong PE enable (``make
lp-gate-enable-assertion-test``), and the SRAM gate check below covers the
gates at gate level. The assertions that read data is used only in the cycle
after a read cover all five gated macros.

Release 1.1's bench and model pass all twelve runs on LP's RTL, with latency
18 and spread 0. The mutants of LP's RTL catch 28 of 30 and 19 of 20, as in
release 1.1; the three survivors are release 1.1's own (two in the rank
merge, one in the front end's wake term). No drawn mutant holds a gate enable
at 1. Copies with all five enables tied to 1 pass the workload, texture and
idle runs, as expected, since such a gate clocks as release 1.1 does. Only
the SRAM gate check catches that fault.

LP's layout
-----------

LP is laid out from synthesis with ``GRADE=lp`` into ``build/lp``, at 889 ps
with release 1.1's constraints, on release 1.1's die, with every signal pin
fixed on release 1.1's layer and rectangle before the pin placer
(``flow/g1250_pins.tcl``) and the nine macros at release 1.1's places on the
same grid. The floorplan check passes as for release 1.1. Synthesis gives
28,728 cells, and the routed block holds 32,135 standard cells.

Clock tree at the gates
~~~~~~~~~~~~~~~~~~~~~~~

``flow/lp_cts_prepare.tcl`` sets each gate's clock pin aside where the
release sets the SRAM's pin aside, and moves the gate 4 um off the macro face
that holds the SRAM's clock pin, where the release puts the SRAM's own clock
buffer. After the tree is built, ``flow/lp_cts.tcl`` hangs each ungated row
buffer as the release does and, for each gate, tries every ``ICG`` size of
the kit fed from the release's feed point (one level above the nearest leaf)
and from up to three levels above it. It keeps the choice whose SRAM clock
arrival is nearest release 1.1's (``flow/lp_sram_arrivals.tsv``, from ``make
lp-sram-arrivals``) at SS and FF, among those whose edge at the SRAM pin is
no more than half slower than release 1.1's, and holds the gate
``dont_touch`` from then on. The tree's log, with placement's wire estimates
and no derates:

======  ==========  ================  =============  =============  =======
SRAM    Gate        Fed from          SS ps (1.1)    FF ps (1.1)    Slew ps
======  ==========  ================  =============  =============  =======
BS      ICGx6p67DC  third tree level  226.3 (230.1)  128.2 (133.5)  39.8
half 0  ICGx8DC     third tree level  221.7 (206.9)  125.4 (123.5)  34.5
half 1  ICGx6p67DC  first tree level  203.0 (209.2)  119.3 (125.9)  40.5
PE      ICGx8DC     third tree level  230.0 (221.4)  128.6 (128.6)  34.3
SE      ICGx8DC     a leaf            277.9 (263.6)  151.8 (153.2)  34.3
======  ==========  ================  =============  =============  =======

The kit's largest gate gives about 34 ps of slew at these pins against the
release buffer's 27 ps. Three attempts led here. Sized to match a buffer
placed at the release's feed point, the gates matched it within 6 ps, but BS
and the first half buffer took small gates fed from the top of the tree,
with 82 and 91 ps of slew at the SRAM pin. With a slew bound of a quarter,
no gate met it and every gate fell back to its sharpest edge, which left the
second half buffer 62 ps later than release 1.1's, because LP's nearest leaf
there hangs below another leaf. Sized to release 1.1's arrivals from up to
three levels higher, with a bound of half, every gated SRAM arrives within
15 ps of release 1.1's at SS and 7 ps at FF on placement's estimates, and
within 23 ps and 15 ps on the routed layout (below).

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair after the tree uses the grade's hold repair, which mends only ends
under its 5 ps margin, and LP's ECO stage keeps 5 ps after routing (the
release keeps 15 ps before routing and pads ends that meet it, and 3 ps
after). The tree's repair left +14.1 ps of setup and +5.1 ps of hold and added
613 hold buffers. The last global route ends with 32 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing with no
violation. The ECO stage added 18 hold buffers for 26 ends at FF under 5 ps
and leaves the layout at +12.65 ps of setup at SS and +5.06 ps of hold at FF
on the flow's own extraction, with 3,719 SLVT, 9,848 LVT and 18,568 RVT
cells.

The recovery stage, measured and removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout signed off at ``8287708`` had one more stage after the ECO, which
moved data cells one Vt up in rounds from the ends with the most slack down,
and took back every swap that left a path under 10 ps of setup. It swapped
7,090 cells (SLVT 11.6% to 6.4%) and brought every setup path class at SS but
three to between +10.0 and +20.6 ps. Its saving was measured with ``make
stage-power`` on the database before and after it, each read with the same
final extraction and the same workload activity (that sign-off run's), and
set side by side with ``make stage-compare``. The layout tool's power report
at the typical corner, and the setup endpoints at SS:

===========================  ========  ========  ======
Figure                       ECO       recovery  change
===========================  ========  ========  ======
internal power (mW)          32.303    32.196    -0.106
switching power (mW)         9.010     8.974     -0.036
leakage power (mW)           1.202     1.190     -0.012
total power (mW)             42.515    42.361    -0.154
combinational group (mW)     6.791     6.647     -0.144
sequential group (mW)        7.468     7.457     -0.011
clock and macro groups (mW)  28.256    28.256    0.000
setup endpoints under 10 ps  0         0         0
setup endpoints under 20 ps  4         595       +591
setup endpoints under 30 ps  32        1,012     +980
worst setup slack (ps)       12.6      10.0      -2.6
===========================  ========  ========  ======

The report leaves out the specification's 2.5 mW a macro that the sign-off
adds, and agrees with the sign-off's own lists to 0.23 mW. Its 127,309 pins
take the workload's activity, except 220 clock pins of ``hclk`` gates that
take their clock's, alike in both. The stage saved 0.154 mW, most of it
internal power of the logic, since at the typical corner the standard cells
leak 0.03 to 0.04 mW in all. For that it moved 980 more endpoints within 30 ps
of a miss. It was taken out: LP's layout now ends with the ECO stage, as every
other level does, and its routed database is byte-equal to the ECO's database
of the earlier layout. The stage's script stays in the history at ``8287708``.

Sign-off
--------

``signoff run signoff/abraxas_aq_lp.toml --record -j 6`` at commit
``8158071``, on the layout that this section describes, which ends with the
ECO stage::

    signoff 1.6d: abraxas_aq_lp (block, asap7)
    PASS  frozen       4 of 4 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  slack        36 of 36 items passed, 211 s
    PASS  clocks       16 of 16 items passed, 661 s
    PASS  bench        16 of 16 items passed, 932 s
    PASS  power        4 of 4 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  gatesim      24 of 24 items passed, 1835 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  mutants      2 of 2 items passed, 1963 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... power_mw=64.783 period_ns=0.889 setup_slack_ns=0.017927 hold_slack_ns=0.003098 ...
    SIGNOFF PASS abraxas_aq_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table starts from release 1.1's final layout and keeps its ports,
pins, pin order and outline, and passes with no change. LP meets the goal of
66.0 mW with 1.22 mW to spare. Power and drop rest on the SRAMs' typical
views and are estimates. ``make lp-power`` writes LP's tables into
``build/lp/power`` from the final layout and this run.

The layout with the recovery stage was signed off at ``8287708`` (recorded in
``2a5946f``) with the same 29 checks: 64.63 mW, setup +11.7 ps at SS and hold
+3.1 ps at FF. Taking the stage out cost 0.15 mW in the sign-off too, and gave
back 6.3 ps of setup.

Release 1.1 and LP
~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from its sign-off in release 1.4's release run
(commit ``0afe544``), LP's from the run above.

===================================  ===========  ===========
Figure                               Release 1.1  LP
===================================  ===========  ===========
power at full rate                   73.31 mW     64.78 mW
internal                             40.69 mW     32.30 mW
switching                            8.91 mW      8.78 mW
leakage                              1.21 mW      1.20 mW
clock network                        7.85 mW      7.97 mW
sequential                           7.54 mW      7.43 mW
combinational                        6.81 mW      6.68 mW
macros (22.50 mW of it added)        51.11 mW     42.70 mW
energy a sample (mW x 0.889 ns / 4)  16.3 pJ      14.4 pJ
energy over the workload             1,614.75 nJ  1,426.91 nJ
idle, quiet / with a commit          1.9% / 2.0%  2.0% / 2.1%
SLVT share of cells                  13.4%        11.6%
setup, SS                            +25.3 ps     +17.9 ps
hold, FF                             +9.3 ps      +3.1 ps
static drop                          1.16%        1.32%
placed standard cells                33,306       32,135
hold buffers (in the west channel)   2,420 (678)  692 (239)
clock buffers                        904          969
clock gates                          856          873
===================================  ===========  ===========

The macros' views give 20.21 mW in LP against 28.61 mW, 8.40 mW less, as
the breakdown above estimated (8.36 mW). The gated macros' views, in mW:

============ =========== ===== ======
Macro        Release 1.1 LP    Saved
============ =========== ===== ======
half 0       3.181       1.283 1.898
half 1       3.164       1.271 1.893
PE           3.169       2.779 0.390
BS           3.234       1.701 1.533
SE           3.159       0.469 2.690
============ =========== ===== ======

The standard cells take 22.08 mW against 22.20 mW. The clock network grows
by 0.12 mW: 65 more tree buffers, and 17 more clock gates, the five SRAM
gates among them, which see every edge of the core clock. The hold buffers
fall from 2,420 to 692 (0.42 to 0.12 mW), because the repair pads no end that
meets its margin. Leakage hardly moves (1.20 mW against 1.21 mW), since at
the typical corner the macros hold 1.16 mW of it.

Setup by path class at SS (``make lp-slack-classes``, the flow's own timing of
each routed layout with its extraction, without OCV): release 1.1's worst
class is the rank merge into SE's write data (+15.5 ps) and its classes spread
to +96 ps; LP's worst class is the multiplier stages and lane sums
(+12.6 ps), and its other classes begin between +18.4 and +38.4 ps, with the
SRAM read data at +56.3 ps. Hold at
FF binds at SRAM inputs in both layouts: in LP at row buffer 2's write data
(+3.1 ps), then the second half buffer's address (+3.4 ps). The 8 ps hold
uncertainty is inside each figure.

The SRAM clock arrivals of both routed layouts, with each one's extraction and
no derates (``make lp-release11-power`` and ``make lp-power``):

============ ============= ============= ============= =============
SRAM         1.1 SS ps     LP SS ps      1.1 FF ps     LP FF ps
============ ============= ============= ============= =============
BS           230.1         216.9         133.5         129.0
half 0       206.9         225.8         123.5         137.8
half 1       209.2         186.7         125.9         116.3
PE           221.4         213.7         128.6         126.7
SE           263.6         256.8         153.2         149.1
row 0        194.7         219.9         114.7         135.0
row 1        207.8         225.9         124.3         139.5
row 2        270.9         279.3         161.4         172.0
row 3        193.6         220.1         113.6         135.1
============ ============= ============= ============= =============

LP's register tree reaches up to 24 ps later than release 1.1's at SS
(``clk`` insertion 174.9 to 295.4 ps against 182.8 to 270.9 ps), and the
ungated row buffers, hung as in the release, arrive 8 to 27 ps later. The gated SRAMs arrive
within 23 ps of release 1.1's at SS and 15 ps at FF, the second half buffer
earliest and the first latest.

Own checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``make check-own-lp`` on the same layout: 21 passed, 1 failed, the failure
being the listed root-gate miss below. The SRAM gate check counts, over
the workload at gate level with the kit's cell models, each gated SRAM's clock
edges against its accesses:

============ ====== ========
SRAM         Edges  Accesses
============ ====== ========
half 0       9,216  9,216
half 1       9,216  9,216
PE           21,504 21,504
BS           12,288 12,288
SE           2,688  2,688
row 0 to 3   24,676 24,576 (ungated, reported)
============ ====== ========

With SE's gate held open in a copy of the netlist, it fails with 24,676
edges for 2,688 accesses. All nine scan chains shift (715 or 716 flops a
chain, 290 on ``hclk``), the four-state reset leaves the outputs known, the
idle windows take 2.0% and 2.1% of load, SLVT is 11.6%, the clock tree check
reports every SRAM pin's insertion and the gates it passes, the duplication
record is empty, and utilization is 53.6% at the floorplan and 55.4% routed
(release 1.1: 55.7%).

``make handoff GRADE=lp`` writes LP's views under the name ``abraxas_aq``
into ``build/lp/handoff``. Its abstract equals release 1.1's in size
(178.740 x 138.510 um) and in all 218 pins, in the same order, with 267
equal shapes; the comparison fails as it must on a moved pin, a pin on
another layer, swapped pins and a wider macro (``make
check-handoff-lef-pins-test``). The models read back within 1.16 ps of the
routed block at SS and FF.

What stays open
~~~~~~~~~~~~~~~

- The equivalence tool leaves the enable proof (each gate's enable equal to
  its macro's ``ce_in`` after reset) open. The model checker's proof stands in
  for that step alone, on the RTL.
- No drawn mutant holds a gate open. Such a fault passes the bench and the
  equivalence proof, and is caught by the SRAM gate check. The gate enable
  proof compares each gate's enable pin with its SRAM's access, so it should
  fail on such a copy too, but it was not run on one.
- The root-gate test of the idle check gives 12.3% in both windows on LP, under
  15%, as on release 1.1, so the check is not seen to fail on LP's layout
  (signoff/pending). The SLVT share check's bad-input test, which missed on
  the layout with the recovery stage (25.3%), now gives 42.2% and sees the
  check fail.
- Hold at FF is +3.1 ps and setup at SS +17.9 ps, against release 1.1's +9.3
  and +25.3 ps: the repair keeps 5 ps of hold and pads no end that meets it.
- The kit's largest clock gate gives 34 to 40 ps of slew at the gated SRAM
  pins against the release buffer's 27 ps.
- LP's register tree reaches up to 24 ps later than release 1.1's, and the
  row buffers, hung as in the release, arrive 8 to 27 ps later than there.

Summary
-------

Every fakeram view charges 2.69 pJ at each clock edge whether the SRAM is
accessed or not. The half buffers, BS, SE and PE are idle at 5/8, 1/2, 57/64
and 1/8 of the edges, so their gates stop 8.4 mW of idle edges. The row
buffers are accessed at every beat and stay ungated. Each gate is enabled by
its SRAM's access of the cycle from a register. The ports, the registers of
the function, latency, throughput, clock, die, pins and pin order are release
1.1's, and release 1.1's testbench and model judge LP unchanged. ``make
lp-source`` applies ``lp/rtl.patch`` after ``eco/``, and the layout is built
with ``GRADE=lp`` (``flow/lp.mk``). The gates take the place of the SRAMs'
clock buffers in the tree, sized and fed to meet release 1.1's SRAM clock
arrivals, and the repair pads no hold end that meets its margin.

``doc/lp_layout.png`` shows LP's routed block with each SRAM gate boxed in
its own colour, with its gated clock, clock feed and enable wires, and the
hold buffers in the west channel.

LP is signed off as its own level, ``abraxas_aq_lp``, with release 1.1's
limits, a goal of at most 66.0 mW and a frozen table whose start is release
1.1's final layout. CI, in three lanes with LP's bench and mutants, passed 25
of 25 steps on a clean checkout of ``dcc2842`` in 14 minutes.

Closed for LP:

- the locked limits and sign-off configuration
- the breakdown of release 1.1's power (Release 1.1's power)
- the RTL patch with its enable registers and assertions, the proof of
  LP's RTL against release 1.1's with its test on broken copies, and the
  proof of each gate's enable by PDR and k-induction with its test
- the bench and mutants
- the layout with the gates in the tree, sized to release 1.1's SRAM
  arrivals, ending with the ECO stage; the recovery stage after it measured
  at 0.154 mW and taken out
- the sign-off, recorded, and the own checks with the SRAM gate check
- the hand-off views with the abstract held to release 1.1's size and pins
- the specification, integration notes and review table (P1 to P5), and the
  picture
- ``make signoff``, which now builds and signs off six levels and runs the
  gate enable proof with LP's own checks

LP was released in release 1.5 (``00577c1``, tag ``v1.5``), whose release run
on a clean checkout rebuilt LP's layout byte for byte and printed ``SIGNOFF
PASS abraxas_aq_lp`` with the release bars and its record compared (Release
1.5 in the release record). The other open items are listed under What stays
open.

============================================ =================================
Command                                      What it does
============================================ =================================
``make lp-source``, ``lp-synth``,            LP's copy with the patches in
``lp-place``, ``lp-cts``,                    ``eco/`` and then ``lp/``, and
``lp-global-route``, ``lp``                  its stages with ``GRADE=lp``
                                             into ``build/lp/flow``
``make lp-check-floorplan``                  LP's floorplan check, as release
                                             1.1's
``make lp-release11-power``,                 release 1.1's power tables of
``make lp-release11-power-test``             the first section, and the
                                             scripts stopping on broken
                                             inputs (``RELEASE11_RESULTS``
                                             and ``RELEASE11_SIGNOFF`` name
                                             the layout and sign-off run to
                                             read)
``make signoff-ci-lp``                       LP's lock, bench and mutants as
                                             CI runs them
``make lp-rtl-equivalence``,                 LP's RTL proved against release
``make lp-rtl-enable-equivalence``,          1.1's, the enable proof, the
``make lp-rtl-equivalence-test``             proofs on broken copies
``make lp-gate-enable-assertion-test``       the gate enable assertion on a
                                             wrong enable
``make lp-sram-gate-check``,                 rising clock edges against
``make lp-sram-gate-check-test``             accesses at each gated SRAM of
                                             LP's netlist over the sign-off's
                                             power run, and the check failing
                                             with one gate held open
``make lp-gate-bench``                       the bench's twelve runs, each
                                             with its seed, on LP's final
                                             netlist
``make lp-power``, ``make lp-slack-classes`` LP's power tables, hold buffers
                                             and SRAM arrivals, and setup by
                                             path class of release 1.1 and LP
``make lp-sram-arrivals``                    ``flow/lp_sram_arrivals.tsv``
                                             from release 1.1's layout
``make lp-picture``                          ``doc/lp_layout.png``
``make handoff GRADE=lp``,                   the hand-off views, named
``make check-own-lp``                        ``abraxas_aq``, in
                                             ``build/lp/handoff/``, and the
                                             own checks on LP's layout at
                                             889 ps, the SRAM gate check
                                             among them
============================================ =================================
