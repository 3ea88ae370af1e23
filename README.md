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

This is release 1.0 of the block, commit `1249521`. Its hand-off views (GDS, abstract LEF,
Liberty at SS and FF, netlist, SPEF and plain SDC of each mode) are written by
`make handoff` into `build/handoff/`, and doc/integration.rst tells you how to
place, connect and time the block in a chip.

![Routed ABRAXAS-AQ](doc/layout.png)

The picture shows the routed block (die 178.740 x 138.510 um): the row-buffer
and half-buffer macros in two facing columns on the west side with the front
end between them, BS and SE in the east corners with PE between them, and the
multipliers and accumulators in the middle.

## Targets and results

The whole sign-off of the routed layout gives **SIGNOFF PASS** (28 checks
passed, 5 not applicable). Figures come from `make signoff
SIGNOFF_FLAGS=--record` at commit `2d52b9f` (runs/signoff.csv, and the
record runs/closure.rst), unless a row names another run. The release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `1249521`,
rebuilt the same layout, gave the same figures and printed `SIGNOFF PASS
abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` with the release bars (runs/release.rst). The commits after
`1249521` change only the README, the run records and the commit line of
the integration notes. Figures on paths through the SRAMs rest on their
typical-only timing views and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Latency | at most 24 cycles, constant | 18 in every run, spread 0 | all twelve bench runs, and the 96 gate-level runs |
| Setup, functional | met at SS with OCV | +25.4 ps SS, +191.2 ps TT, +270.1 ps FF (estimate) | sign-off `slack` |
| Hold, functional | met at SS and FF | +29.6 ps SS, +9.0 ps FF (estimate) | sign-off `slack` |
| Setup and hold, shift | met | setup +705.6 ps SS, hold +9.0 ps FF | sign-off `slack` |
| SLVT share of cells | at most 32% | 13.5% (4,461 of 33,112) | `make check-vt-share` |
| Idle to full-load standard-cell power | at most 15% | 1.9% with the stream stopped, 2.0% with a commit in the window (estimate) | `make check-idle-power` |
| Static IR drop | 2% per rail, SRAMs at 2.5 mW | 1.16% VSS (west channel), 0.87% VDD (PE) | sign-off `ir` |
| Duplicated registers recorded | every one | none duplicated, runs/duplication.csv empty | `make place`, `make check-duplication` |
| Outline | frozen at RTL freeze | die 178.740 x 138.510 um, 24,757.3 um2 | sign-off `goals` |
| Clock | | skew 28 ps at the port registers, latency 242 ps, slew 30.9 ps; clk insertion 183 to 271 ps over every register and SRAM pin, hclk 86 to 104 ps | sign-off `clocks`, `make check-clock-tree` |
| Power at full rate | | 73.3 mW, of which SRAMs 51.1 mW (estimate) | sign-off `power` |
| Placed cells | about 50,000 (estimate) | 33,112 standard cells, 28,100 synthesized | sign-off `placement`, `size` |
| Utilization | 54% at start | 54.0% at start, 62.7% routed | floorplan log, sign-off `placement` |
| Bench, coverage, mutants | pass | 12 of 12 runs, 98.2% lines, 98.0% branches, 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants` |
| Gate-level bench, equivalence, rtl | pass | all pass; every register paired with the RTL | sign-off `gatesim`, `equiv`, `rtl` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Hand-off views | read back alone | every port group within 2.81 ps of the routed block at SS and FF; abstract equal to the GDS | `make check-handoff` |

The idle power, SLVT share, clock tree, scan shift (all nine chains),
four-state reset, duplication and hand-off figures come from the project's
own scripts on the routed layout of the same run, with the SRAMs' typical
views. `make check-own` gave 15 passed and 1 failed, the failure being the listed miss
below. The ECO stage after routing found nothing to repair on this layout
(runs/eco.rst).

## Status

Closed: the specification, interface guide, review table and integration
notes (doc/), the reference model and testbench, the RTL at four lanes with
the outline frozen and locked, the constraints of both modes, the layout flow
to GDS with scan, clock tree, grid and a scripted ECO stage after routing,
the hand-off views with their read-back, the whole sign-off and the project's
own checks. The weaknesses listed at the previous sign-off were fixed at
their causes: the rtl check pairs every register, the root clock gate has a
rule in the specification and a testbench check that catches a gate that
never closes, the idle power check is seen to fail on its limit, and the
static drop at PE was halved (runs/closure.rst). CI (`make ci`) runs the
bench, coverage and mutants, the flow through global placement,
equivalence, the early sign-off and the floorplan check.

Open, with their reasons:
- The project's own idle power check cannot tell a stuck root gate. With the
  root gate held open in the netlist the ratio is 13.2%, under the 15% limit,
  because the fine-grain gates still stop most of the tree. Its test stays in
  as the listed miss of `make check-own` (signoff/pending). The root gate
  itself is now checked by the testbench.
- The rtl check's proof leaves 759 register cones (mostly multiplier partial
  products and lane sums) and 65 SRAM inputs undecided, so 824 of 18,966
  compare points rest on its random runs, as the check allows. The
  equivalence step proves the same netlist equal to the RTL with registers
  free.
- Three mutants survive (runs/mutants.rst). Two sit in the rank merge, where
  only the fourth-lowest code leaves the unit, and one drops stages 3 to 5 of
  the front end from the wake condition, which the 32-cycle hold covers.
- The root gate trials judge the gate at the edges that they choose, not at
  every edge, and a beat that completes no block is not tried.
- The timing models describe the functional mode only. The shift mode is
  handed off as SDC, to be timed on the netlist with its SPEF.
- The last global route leaves 51 gcell edges over the adjusted capacity, 49
  of them on M6 above the west macro columns, none over the real track
  count, and detailed routing is clean (runs/route_global_congestion.rst).
- The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples
  it, and none of them covers PE, whose via stacks changed. A clip around PE
  passed the platform's deck outside the sign-off (runs/ir_drop.rst).
- The placed cell count is two thirds of the plan's estimate of 50,000. Four
  lanes are the most the specification allows, so nothing is added to reach
  it. A two-lane build is not provided (design review, R6).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD for pictures, and the machine's `signoff` command, which is the
project's sign-off. The test command is:

    make ci

It runs the bench, coverage and mutants through `signoff`, synthesis and the
flow through global placement, equivalence of the placed netlist with the RTL,
the early sign-off on the placed design and the floorplan check, and closes
with a line `N passed, N failed`. `make place` runs the flow through detailed
placement, `make route` the flow to GDS through the ECO stage, `make signoff`
the whole flow, the sign-off, the hand-off views and the project's own
checks, `make handoff` the hand-off views and `make check-own` the project's
own checks. Make `build/` a link
to a folder outside the checkout if you want builds kept across clones.

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface guide, design review, integration notes |
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and testbench |
| sim/ | behavioural models of the SRAM macros and the clock gate cell |
| constraints/ | SDC by mode |
| flow/, tools/ | layout scripts, and the tool-specific layer |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run records |
| scripts/, tests/ | the project's own checks and their tests |
