ECO 1: OFFSET_LIMIT on release 1.0's layout
============================================

Release 1.1 adds the OFFSET_LIMIT register (ABRAXAS-AQ block specification,
section Decision) to the routed database of release 1.0, which stays signed
off and rebuilds exactly beside it. The change to the RTL, the model and the
testbench is kept as patches in ``eco/`` that ``make eco1-source`` applies to a
copy in ``build/eco1/src``. The patched copy synthesizes with the release's
script and is the reference for equivalence. It holds 61 registers more than
release 1.0 (12 bits in each of the working, commit, waiting and active sets,
the 12 limit bits held at stage 17 and the write strobe ``limit_write``), and
every other register keeps its name and its polarity.

How the change was made
-----------------------

``make eco1`` runs ``flow/eco1.tcl`` on release 1.0's ``6_final.odb``, the
database that the release's sign-off reads, and then the flow's final steps
on the result. The script:

- synthesizes nothing of the design. The new gates come from
  ``eco/offset_limit_patch.sv``, the added logic alone, which is synthesized by
  itself (131 cells) with the clamp given a fifth of the cycle.
- adds the 61 flops under the patched synthesis's names as scan flops. Each
  new bit takes the clock branch of a sibling that loads with exactly its
  enable (the commit, waiting and active sets, the stage-17 holds), taking a
  branch behind a tree buffer before one that runs straight from a gate.
  The working limits get two clock gates of their own on an hclk leaf, whose
  enable is a write to 0x020 or ``hresetn`` low (design review, E1).
- moves the D pins of ``read_data[5:0]``, ``read_data[13:8]`` and the offset
  bits ``out_result[31:26]`` onto the patch, which takes the release's logic
  as its input. No start cell is removed.
- joins each new flop to a chain of its own clock after the nearest chain
  flop whose output has 100 ps of setup slack or more, so that no late net
  carries a new scan input. The clock chains were filled to one length, 714
  and 715 flops, and the hclk chain went from 265 to 290.
- places the patch cells among what they connect, legalizes the new cells
  with every start cell locked, puts the start fill back wherever no new cell
  took its sites and routes only the nets whose pins changed. The router's
  check must find no marker.
- times the result at both corners on its own extraction and repairs any
  miss of the release's margins (setup 0, hold 3 ps) with hold buffers in
  free sites and threshold swaps of start cells. No repair was needed.

The script's report is ``eco1.rpt`` among the ECO's reports.

Cells and nets
--------------

================================ =======
Change                           Count
================================ =======
Cells added                      194
  scan flops (SDFHx1)            61
  clock gates (ICGx1)            2
  patch logic                    131
Start cells moved                0
Start cells removed or resized   0
Registers rewired at D           18
Fill cells given up              284
Nets rerouted (flow)             336
Nets rerouted (sign-off)         371
Router violations                0
================================ =======

The sign-off counts the nets whose routing differs from the start's, so
its figure is a little larger than the script's, which counts the nets that
it took the wires off.

Timing
------

Slacks of the whole layout, from the ECO script on its own extraction, before
and after the change:

================== ============ ============ ============ ============
Layout             Setup SS, ps Hold SS, ps  Setup FF, ps Hold FF, ps
================== ============ ============ ============ ============
Release 1.0        +15.57       +31.20       +268.60      +10.01
Release 1.1        +15.47       +31.20       +268.59      +10.02
================== ============ ============ ============ ============

The worst ends are release 1.0's own paths into the SE memory and the lane
sums, and the worst hold end is still the ``scan_in[0]`` port path. Over the
D pins of the new and rewired registers the worst setup slack is +59.9 ps at
SS, on ``out_result[29]``, a clamped offset bit, whose path had +273 ps
before the clamp, and the worst hold slack is +11.3 ps at FF, from ``hwrite`` into
``limit_write``. No slew or capacitance limit is broken, and the worst clock
pin slew is release 1.0's, 67.1 ps at a gate's clock input.

The sign-off's figures of both levels, release 1.0 from its record at
``2d52b9f`` and release 1.1 from ``signoff run signoff/abraxas_aq_eco1.toml
-j 8 --record`` at ``5b186da``, which gave ``SIGNOFF PASS abraxas_aq_eco1: 29
passed``:

=============================== ============ ============
Figure                          Release 1.0  Release 1.1
=============================== ============ ============
Setup, functional, SS           +25.4 ps     +25.3 ps
Setup, functional, FF           +270.1 ps    +270.4 ps
Hold, functional, SS            +29.6 ps     +29.6 ps
Hold, functional, FF            +9.0 ps      +9.3 ps
Setup, shift, SS                +705.6 ps    +684.7 ps
Clock skew at port registers    28 ps        28 ps
Largest clock slew (TT)         30.9 ps      38.3 ps
Static drop VSS, VDD            1.16%, 0.87% 1.16%, 0.87%
Power at full rate (estimate)   73.3 mW      73.3 mW
Placed cells                    33,112       33,306
Synthesized cells               28,100       28,219
=============================== ============ ============

The largest clock slew is now at the working limits, which hang straight on
their own two clock gates with six flops each, 38.3 ps against the limit of
60 ps. The worst shift setup path is the commit set's crossing, which the
new bits join.

The frozen check compared the ECO's final DEF with release 1.0's. It
printed ``PASS  frozen       5 of 5 items passed, 228 s`` and ``PASS  goals
10 of 10 items passed, 0 s``, and its items and figures in the run's
``report.json`` read:

=================== =================================================
Item or figure      Result
=================== =================================================
ports               0 changes
pins                0 changes
pin_order           0 changes
outline             0 changes
placement           0 changes
cells_added         194 (goal: at most 200)
cells_removed       0 (goal: at most 0)
cells_resized       0
cells_moved         0 (goal: at most 0)
nets_rerouted       371 (goal: at most 400)
=================== =================================================

The fill cells that gave way to new cells are not start cells to the check,
and the kept fill stands under its release name.

What failed on the way
----------------------

- The first layout took its new scan inputs from the nearest chain flop
  whatever its slack. One of them loaded a late net in the front end, and
  setup fell to -13.5 ps at SS. Insertion points now need 100 ps of slack.
- The first sign-off of the ECO failed ``parasitics``, ``power`` and ``ir``,
  and read hold at -0.9 ps at FF. The new flops had been created with plain
  brackets in their names, while the database keeps every release register
  with escaped ones, so 215 nets lost their parasitics between the
  extraction and the netlist. The names now follow the release's form.
- The stage-17 holds first went onto the branch of ``base_held``, which runs
  straight from its clock gate, and that branch's slew rose to 71.6 ps.
  Branches behind a tree buffer now come first.
- The sign-off allows twelve bench runs, so the new ``offset_limit`` test
  runs after the ``ahb`` test in that run (``+next=offset_limit``).

Not done
--------

The sign-off drew none of its 30 mutants in the new logic. Sixteen faults put
by hand into copies of the patched RTL were run against the whole bench, and
15 were caught. The one that survives loads the stage-17 limit holds on every
cycle in place of the stage-17 load, which is not seen at the ports because
the output register takes the result one edge after that stage. It is not
proved harmless. The clock-gate structure of OFFSET_LIMIT (its own enable)
cannot be seen from the ports and is checked by equivalence with the patched
synthesis, not by the bench.
