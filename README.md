# ABRAXAS-AQ

ABRAXAS-AQ is the film-grain-aware texture masking estimator of a cinema
mastering encoder. It takes luma in stripes 1,024 samples wide at four 16-bit
samples a cycle, grades every 16x16 block from second differences at full and
half resolution, cross-scale and autocorrelation sums and the fourth-lowest
of sixteen sub-block energies, and emits one 32-bit result per block (QP
offset, class, grain floor, coherence) 18 core cycles after the beat that
completes the block. It is one flat ASAP7 block, `abraxas_aq`, at 1.125 GHz
with nine SRAM macros, four lanes and a 32-bit AHB-Lite register port on a
400 MHz fabric clock.

This is release 1.1 of the block: release 1.0 with ECO 1, which adds the
OFFSET_LIMIT register at 0x020. Rate control can then bound the QP offset to
`min(max(offset, OFFSET_MIN), OFFSET_MAX)`, and with its reset value every
result is release 1.0's. Ports, pins, outline, latency and throughput are
unchanged. ECO 1 was made as a functional ECO on release 1.0's signed-off
routed database, not as a new layout, and release 1.0 still builds exactly
beside it. Release 1.1 is commit `d622794` (tag `v1.1`), and the figures
below come from commit `5b186da`, whose layout and sign-off figures the
release run rebuilt unchanged. The hand-off
views of release 1.1 (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF
and plain SDC of each mode) are written by `make handoff` into
`build/handoff/`, and doc/integration.rst tells you how to place, connect and
time the block in a chip and what changed in release 1.1.

![Routed ABRAXAS-AQ, release 1.1](doc/layout.png)

The picture shows the routed block (die 178.740 x 138.510 um): the row-buffer
and half-buffer macros in two facing columns on the west side with the front
end between them, BS and SE in the east corners with PE between them, and the
multipliers and accumulators in the middle. The second picture marks in red
the 194 cells that ECO 1 added, from the register file at the south edge up
to the decision unit.

![Cells added by ECO 1](doc/eco1_cells.png)

## Targets and results

Both levels give **SIGNOFF PASS**. The ECO level, `abraxas_aq_eco1`, is
judged with release 1.0's locked limits unchanged, against release 1.0's
final layout as its frozen start, and with the ECO's own goals. Figures of
release 1.1 come from `signoff run signoff/abraxas_aq_eco1.toml --record`
at commit `5b186da` (29 checks passed, runs/signoff.csv and runs/eco1.rst),
and the project's own checks from `make check-own-eco1` on the same layout,
unless a row names another run. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `d622794`, rebuilt both
layouts byte for byte and printed `SIGNOFF PASS abraxas_aq: 29 passed` and
`SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults`, each with the release bars and its record compared
(runs/release.rst). The commits after `d622794` change only the README, the
run records and the commit line of the integration notes. Figures on paths through the SRAMs rest on
their typical-only timing views and are estimates.

| Target (specification) | Limit | Release 1.1 | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Latency | at most 24 cycles, constant | 18 in every run, spread 0 | all twelve bench runs, and the gate-level runs |
| Setup, functional | met at SS with OCV | +25.3 ps SS, +191.2 ps TT, +270.4 ps FF (estimate) | sign-off `slack` |
| Hold, functional | met at SS and FF | +29.6 ps SS, +9.3 ps FF (estimate) | sign-off `slack` |
| Setup and hold, shift | met | setup +684.7 ps SS, hold +9.3 ps FF | sign-off `slack` |
| SLVT share of cells | at most 32% | 13.4% (4,477 of 33,306) | `make check-vt-share` |
| Idle to full-load standard-cell power | at most 15% | 1.9% with the stream stopped, 2.0% with a commit in the window (estimate) | `make check-idle-power` |
| Static IR drop | 2% per rail, SRAMs at 2.5 mW | 1.16% VSS (west channel), 0.87% VDD (PE) | sign-off `ir` |
| Duplicated registers recorded | every one | none duplicated, runs/duplication.csv empty | `make check-duplication` |
| Outline | frozen at RTL freeze | die 178.740 x 138.510 um, 24,757.3 um2 | sign-off `goals` |
| Clock | | skew 28 ps at the port registers, latency 242 ps, slew 38.3 ps; clk insertion 183 to 271 ps over every register and SRAM pin, hclk 83 to 108 ps | sign-off `clocks`, `make check-clock-tree` |
| Power at full rate | | 73.3 mW, of which SRAMs 51.1 mW (estimate) | sign-off `power` |
| Placed cells | about 50,000 (estimate) | 33,306 standard cells, 28,219 synthesized from the patched RTL | sign-off `placement`, `size` |
| Utilization | 54% at start | 53.3% at the floorplan, 55.6% routed in release 1.0, 55.7% in release 1.1 | `make utilization` |
| Bench, coverage, mutants | pass | 12 of 12 runs, 98.3% lines, 98.1% branches, 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants` |
| Gate-level bench, equivalence, rtl | pass | all pass; the ECO netlist equals the patched RTL's synthesis, and every register pairs with the patched RTL | sign-off `gatesim`, `equiv`, `rtl` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Hand-off views | read back alone | every port group within 2.80 ps of the routed block at SS and FF; abstract equal to the GDS | `make check-handoff` |

Utilization is on the specification's definition, cells, taps and macros
over the 174.420 x 134.190 um core, from `scripts/utilization.tcl`. The
sign-off's own `utilisation_pct` (62.8%) divides by its `core_area_um2` of
20,753 um2, the rows alone, and is a different figure.

The ECO's own targets, judged by the sign-off's `frozen` check and goals:

| ECO target | Goal | Result | Run |
|---|---|---|---|
| Ports, pins, pin order, outline, placement of release 1.0 | kept | 0 changes each | sign-off `frozen` |
| Cells added | at most 200 (the plan's estimate) | 194: 61 scan flops, 2 clock gates, 131 gates | sign-off `goals` |
| Start cells moved, removed | 0 | 0 and 0, none resized | sign-off `goals` |
| Nets rerouted | at most 400 | 371 | sign-off `goals` |
| Setup and hold margins of the release | setup 0, hold 3 ps | met without repair | `make eco1` (runs/eco1.rst) |
| Latency | 18 cycles, as release 1.0 | 18, spread 0 | sign-off `bench`, `gatesim` |
| Scan | chains of their own clock, no new port | clock chains 714 and 715 flops, hclk chain 290, all nine shift | `make check-scan-shift` |

Release 1.0 (commit `1249521`, tag `v1.0`) keeps its own figures in
runs/signoff.csv and runs/release.rst: setup +25.4 ps SS, hold +9.0 ps FF,
73.3 mW, 33,112 placed cells, 28,100 synthesized.

`make check-own-eco1` gave 15 passed and 1 failed in the release run, the
failure being the listed miss below.

## Status

Closed: the specification, interface guide, review table and integration
notes of release 1.1 (doc/), the reference model and testbench with the
OFFSET_LIMIT tests as patches in eco/, the patched RTL and its synthesis,
the functional ECO on release 1.0's routed database with its sign-off level,
the hand-off views of release 1.1 with their read-back, and release 1.0 as
before: its RTL, constraints, layout flow to GDS with scan, clock tree, grid
and the timing ECO stage after routing, and its sign-off. CI (`make ci`) runs
the bench, coverage and mutants of both levels, the flow through global
placement, equivalence, the early sign-off and the floorplan check.

Open, with their reasons:
- The project's own idle power check cannot tell a stuck root gate. With the
  root gate held open in the netlist the ratio is 13.2%, under the 15% limit,
  because the fine-grain gates still stop most of the tree. Its test stays in
  as the listed miss of `make check-own` (signoff/pending). The root gate
  itself is checked by the testbench.
- The sign-off drew none of its 30 mutants in the logic that ECO 1 added.
  Of 16 faults put into that logic by hand, 15 fail the bench. The one that
  survives loads the stage-17 limit holds on every cycle, which no port shows
  because the output register loads one edge after that stage, and it is not
  proved harmless (runs/eco1.rst).
- OFFSET_LIMIT's own clock enable cannot be seen from the ports. The bench
  shows that writes land and that reads after a fabric reset give the reset
  value, and equivalence with the patched synthesis covers the gate itself.
  The bench accepts either outcome of a fabric reset in mid-commit and either
  set in the stripe right after a core reset, as the specification allows,
  and does not require both to occur.
- The sign-off allows twelve bench runs, so the `offset_limit` test runs in
  the `ahb` run after the AHB test (`+test=ahb +next=offset_limit`), not in a
  run of its own.
- The rtl check's proof leaves register cones (mostly multiplier partial
  products and lane sums) and SRAM inputs undecided, which rest on its random
  runs as the check allows. The equivalence step proves the same netlist
  equal to the synthesized RTL.
- Three mutants of release 1.0's logic survive (runs/mutants.rst). Two sit in
  the rank merge, where only the fourth-lowest code leaves the unit, and one
  drops stages 3 to 5 of the front end from the wake condition, which the
  32-cycle hold covers.
- The root gate trials judge the gate at the edges that they choose, not at
  every edge, and a beat that completes no block is not tried.
- The timing models describe the functional mode only. The shift mode is
  handed off as SDC, to be timed on the netlist with its SPEF.
- The idle power check runs release 1.0's testbench on the ECO netlist,
  whose default limits give release 1.0's results.
- The last global route of release 1.0 leaves 51 gcell edges over the
  adjusted capacity, 49 of them on M6 above the west macro columns, none
  over the real track count, and detailed routing of both releases is clean
  (runs/route_global_congestion.rst).
- The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples
  it, and none of them covers PE, whose via stacks changed in release 1.0. A
  clip around PE passed the platform's deck outside the sign-off
  (runs/ir_drop.rst).
- The placed cell count is two thirds of the plan's estimate of 50,000. Four
  lanes are the most the specification allows, so nothing is added to reach
  it. A two-lane build is not provided (design review, R6).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD for pictures, and the machine's `signoff` command, which is the
project's sign-off. The test command is:

    make ci

It runs the bench, coverage and mutants of release 1.0 and of the ECO level
through `signoff`, synthesis and the flow through global placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed design and the floorplan check, and closes with a line `N passed, N
failed`.

Release 1.0 builds as before: `make place` runs its flow through detailed
placement and `make route` to GDS through its timing ECO stage, from the
locked RTL in rtl/, with the release's own scripts and settings. ECO 1 builds
beside it:

| Command | What it does |
|---|---|
| `make eco1-source` | copies rtl/, model/, tb/ and design.json to `build/eco1/src` and applies the patches in eco/ |
| `make eco1-synth` | synthesizes the patched RTL, the reference for the ECO's equivalence |
| `make eco1-patch` | synthesizes the patch logic of eco/offset_limit_patch.sv alone |
| `make eco1` | builds release 1.0's database first, then runs flow/eco1.tcl on it and the final views and GDS into `build/eco1/flow` |
| `make signoff` | builds both, signs off release 1.0 (signoff/abraxas_aq.toml) and the ECO level (signoff/abraxas_aq_eco1.toml), writes release 1.1's hand-off views and runs the project's own checks on the ECO's layout |
| `make handoff` | the hand-off views of release 1.1 (`HANDOFF_LAYOUT=release` for release 1.0's) |
| `make check-own`, `make check-own-eco1` | the project's own checks on the release's layout or on the ECO's |
| `make utilization` | utilization at the floorplan and on both routed layouts |
| `make layout-picture`, `make eco1-picture` | the two pictures above |

`SIGNOFF_FLAGS` passes words such as `--record` or `--release` to both
sign-off runs. Make `build/` a link to a folder outside the checkout if you
want builds kept across clones.

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface guide, design review, integration notes, of release 1.1 |
| rtl/ | the RTL of release 1.0, one module per file |
| eco/ | ECO 1: patches to the RTL, model, testbench and bench list, and the patch logic with its constraints |
| model/, tb/ | reference model and testbench of release 1.0 |
| sim/ | behavioural models of the SRAM macros and the clock gate cell |
| constraints/ | SDC by mode |
| flow/, tools/ | layout scripts, and the tool-specific layer |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run records |
| scripts/, tests/ | the project's own checks and their tests |
