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

Status and open items
---------------------

Release 1.1 is signed off as the level ``abraxas_aq_eco1``, with release
1.0's locked limits unchanged, release 1.0's final layout as its frozen start
and the ECO's own goals. Its figures come from ``signoff run
signoff/abraxas_aq_eco1.toml --record`` at ``5b186da`` and from ``make
check-own-eco1`` on the same layout. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of ``d622794`` (tag ``v1.1``),
rebuilt both layouts byte for byte and printed ``SIGNOFF PASS abraxas_aq: 29
passed`` and ``SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, each with the release bars and its record
compared. Releases 1.2.1, 1.3 and 1.4 hold release 1.1 unchanged.

Closed: the specification, interface guide, review table and integration
notes of release 1.1, the reference model and testbench with the OFFSET_LIMIT
tests as patches in ``eco/``, the patched RTL and its synthesis, the
functional ECO on release 1.0's routed database with its sign-off level, and
the hand-off views of release 1.1 with their read-back. Release 1.0 stays
closed as before, with its RTL, constraints, layout flow to GDS with scan,
clock tree, grid and the timing ECO stage after routing, and its sign-off.
``doc/layout.png``
shows release 1.1's routed block and ``doc/eco1_cells.png`` the 194 cells
that ECO 1 added to release 1.0, in red.

Open, with the reasons:

- ``make check-own-eco1`` ends with 15 passed and 1 failed. The failure is the
  listed miss ``idle_power_root_gate_test`` of signoff/pending. With the root
  gate held open in the netlist the idle ratio is 13.2%, under the 15% limit,
  because the fine-grain gates still stop most of the tree, so the idle check
  cannot tell a stuck root gate. The testbench checks the root gate itself.
  The same test is the miss of ``make check-own`` on release 1.0, and ``make
  signoff`` exits 2 because of it.
- The hand-made fault that loads the stage-17 limit holds on every cycle
  survives the bench and is not proved harmless (Not done above).
- OFFSET_LIMIT's own clock enable cannot be seen from the ports. The bench
  shows that writes land and that reads after a fabric reset give the reset
  value, and equivalence with the patched synthesis covers the gate itself.
- The bench accepts either outcome of a fabric reset in mid-commit, and
  either set in the stripe right after a core reset, as the specification
  allows. It does not require both outcomes to occur.
- The ``offset_limit`` test runs in the ``ahb`` run after the AHB test
  (``+test=ahb +next=offset_limit``), because the sign-off allows twelve
  bench runs.
- The idle power check runs release 1.0's testbench on the ECO netlist, whose
  default limits give release 1.0's results.

Release 1.0's own open items hold for release 1.1 as well:

- Three mutants survive, two in the rank merge, where only the fourth-lowest
  code leaves the unit, and one that drops stages 3 to 5 of the front end
  from the wake condition, which the 32-cycle hold covers (Surviving
  mutants).
- The root gate trials judge the gate at the edges that they choose, not at
  every edge, and a beat that completes no block is not tried (Surviving
  mutants, Mutant 97).
- The rtl check's proof leaves register cones, mostly multiplier partial
  products and lane sums, and SRAM inputs undecided. These rest on its random
  runs, as the check allows, and the equivalence step proves the same netlist
  equal to the synthesized RTL (Closure of the listed weaknesses, Register
  names and the rtl check).
- The timing models describe the functional mode only. The shift mode is
  handed off as SDC, to be timed on the netlist with its SPEF (Hand-off views
  and their read-back, Not checked).
- The last global route of release 1.0 leaves 51 gcell edges over the
  adjusted capacity, 49 of them on M6 above the west macro columns and none
  over the real track count. Detailed routing of both releases is clean
  (Global routing across the west macro columns).
- The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples
  it, and none of them covers PE, whose via stacks changed in release 1.0. A
  clip around PE passed the platform's deck outside the sign-off (Static drop
  at PE, Unchecked).
- The placed cell count is two thirds of the plan's estimate of 50,000. Four
  lanes are the most the specification allows, so nothing is added to reach
  it (Cell count by unit).

Commands of release 1.0 and ECO 1:

=================================== ==========================================
Command                             What it does
=================================== ==========================================
``make place``, ``make route``      release 1.0's flow from the locked RTL in
                                    ``rtl/`` through detailed placement, or to
                                    GDS through its timing ECO stage, into
                                    ``build/flow``
``make eco1-source``                copies ``rtl/``, ``model/``, ``tb/`` and
                                    ``design.json`` to ``build/eco1/src`` and
                                    applies the patches in ``eco/``
``make eco1-synth``                 synthesizes the patched RTL, the reference
                                    for the ECO's equivalence
``make eco1-patch``                 synthesizes the patch logic of
                                    ``eco/offset_limit_patch.sv`` alone
``make eco1``                       builds release 1.0's database, runs
                                    ``flow/eco1.tcl`` on it and writes the
                                    final views and GDS into ``build/eco1/flow``
``make handoff``                    release 1.1's hand-off views;
                                    ``HANDOFF_LAYOUT=release`` writes release
                                    1.0's
``make check-own``,                 the project's own checks on release 1.0's
``make check-own-eco1``             layout or on the ECO's
``make utilization``                utilization at the floorplans and on the
                                    routed layouts
``make unit-count``                 cell count by unit of release 1.1
``make layout-picture``,            ``doc/layout.png`` and
``make eco1-picture``               ``doc/eco1_cells.png``
=================================== ==========================================
