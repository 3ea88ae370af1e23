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

![Routed ABRAXAS-AQ](doc/layout.png)

The picture shows the routed block (die 178.740 x 138.510 um): the row-buffer
and half-buffer macros in two facing columns on the west side with the front
end between them, BS and SE in the east corners with PE beside SE, and the
multipliers and accumulators in the middle.

## Targets and results

The whole sign-off of the routed layout gives **SIGNOFF PASS** (28 checks
passed, 5 not applicable). Figures come from that run at commit `423218c`,
from `make signoff` and `signoff run signoff/abraxas_aq.toml --record`
(runs/signoff.csv), unless a row names another run. Figures on paths through
the SRAMs rest on their typical-only timing views and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload` |
| Latency | at most 24 cycles, constant | 18 in every run, spread 0 | all twelve bench runs |
| Setup, functional | met at SS with OCV | +19.9 ps SS, +193.4 ps TT, +256.6 ps FF (estimate) | sign-off `slack` |
| Hold, functional | met at SS and FF | +29.0 ps SS, +13.2 ps FF (estimate) | sign-off `slack` |
| Setup and hold, shift | met | setup +709.9 ps SS, hold +13.2 ps FF | sign-off `slack` |
| SLVT share of cells | at most 32% | 10.1% (3,342 of 32,933) | `make check-vt-share` |
| Idle to full-load standard-cell power | at most 15% | 2.0% stream stopped, 2.1% with a commit in the window (estimate) | `make check-idle-power` |
| Static IR drop | 2% per rail, SRAMs at 2.5 mW | 1.95% VSS, 1.63% VDD | sign-off `ir` |
| Duplicated registers recorded | every one | none duplicated (runs/duplication.csv) | `make place`, `make check-duplication` |
| Clock | | skew 31 ps at the port registers, latency 248 ps, slew 30.6 ps; clk insertion 188 to 291 ps over every register and SRAM pin (103 ps spread), hclk 87 to 105 ps | sign-off `clocks`, `make check-clock-tree` |
| Power at full rate | | 73.5 mW, of which SRAMs 51.1 mW | sign-off `power` |
| Placed cells | about 50,000 (estimate) | 32,933 standard cells, 28,604 synthesized | sign-off `placement`, `size` |
| Utilization | 54% at start | 54.0% at start, 62.6% routed | floorplan log, sign-off `placement` |
| Bench, coverage, mutants | pass | 12 of 12 runs, 98.2% lines, 98.0% branches, 28 of 30 and 18 of 20 mutants | sign-off `bench`, `coverage`, `mutants` |
| Gate-level bench, equivalence, rtl | pass | all pass | sign-off `gatesim`, `equiv`, `rtl` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |

The idle power, SLVT share, clock tree, scan shift (all nine chains) and
four-state reset figures come from the project's own scripts on the routed
layout of the same commit, with the SRAMs' typical views. `make check-own`
gives 12 passed and 1 failed, the failure being the listed miss below.

## Status

Closed: the specification, interface guide and review table (doc/), the
reference model and bench, the RTL at four lanes, now frozen with the outline
above, the constraints of both modes, the layout flow to GDS with scan, clock
tree and grid, the hand-off views (`make handoff`), the whole sign-off and the
project's own checks. CI (`make ci`) runs the bench, coverage and mutants, the
flow through global placement, equivalence, the early sign-off and the
floorplan check.

Open and known weaknesses:
- The rtl check pairs registers by name, and synthesis names the registers of
  unpacked arrays otherwise, so the back end's registers are listed under
  `[[retimed]]` in signoff/abraxas_aq.toml. 847 of 18,930 compare points then
  rest on random cycles; the equivalence step of `make ci` proves the placed
  netlist equal to the RTL
  with registers free.
- Four mutants survive. Two sit in the rank merge, where only the fourth-lowest
  code leaves the unit, and two in the wake controller, whose only effect is
  on when the root gate opens (runs/mutants.rst).
- The test that holds the root clock gate open does not push idle power past
  the 15% limit (13.2%), so that check cannot tell a stuck root gate. It stays
  in as a listed miss of `make check-own`.
- The static drop on VSS is 1.95% against 2%, with 0.4 mV to spare.
- The last global route leaves 40 gcell edges over the adjusted capacity on
  M6 above the west macro columns, none over the real track count, and
  detailed routing is clean (runs/route_global_congestion.rst).
- The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples it.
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
placement, `make signoff` the whole flow and sign-off, `make handoff` the
hand-off views and `make check-own` the project's own checks. Make `build/` a link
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
