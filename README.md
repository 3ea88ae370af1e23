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

![Placed ABRAXAS-AQ](doc/layout.png)

The picture shows the placed block (174.4 x 134.2 um core): the row-buffer and
half-buffer macros in two facing columns on the west side with the front end
between them, BS and SE in the east corners with PE beside SE, and the
multipliers and accumulators in the middle.

## Targets and results

Figures come from commit `cc4d9e0` unless a row says otherwise. Figures that
rest on the SRAMs' typical-only timing views are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples a cycle | 4.0 | bench `test=workload`, `make ci` |
| Latency | at most 24 cycles, constant | 18, spread 0 in every run | all twelve bench runs, `make ci` |
| Bench on the RTL | every run passes | 12 of 12 | `make ci` (sign-off bench check) |
| Coverage | 90% of lines and branches | passed (98.2% lines, 98.0% branches) | `make ci` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 (survivors listed below) | `make ci` |
| Equivalence of the placed netlist | proved | EQUIVALENT | `make ci` (`make equivalence`) |
| Early sign-off (constraints, taps) | pass | lock, placement, sdc, constrained, exceptions pass | `make ci` (`make early`) |
| Floorplan and scan settings | as planned | 85 of 85 | `make check-floorplan` |
| Placed cells | about 50,000 (estimate) | 30,090 plus 2,812 taps | `make place`, runs/cell_count.rst |
| Utilization at start | 54% | 53.9% | `make place` |
| Setup at SS, placed | within 5% of 889 ps | +24 ps WNS, TNS 0 (ideal clocks, estimate) | `make place`, `make timing` |
| Setup and hold, both modes, routed | met at SS and FF | open, not yet routed | |
| SLVT share of cells | at most 32% | open | |
| Idle to full-load standard-cell power | at most 15% | open | |
| Static IR drop | 2% per rail | open | |
| Duplicated registers recorded | every one | none duplicated at placement (runs/duplication.csv) | `make place` |

## Status

Closed: the specification, interface guide and review table (doc/), the
reference model and the self-checking bench, the full RTL at four lanes, the
functional and shift constraints, and the flow through detailed placement,
which meets the 5% placement bar. CI runs the bench, coverage, mutants, the
flow through global placement, equivalence, the early sign-off and the
floorplan check.

Open: clock tree, routing, GDS and the whole sign-off run; the project's own
scripts for idle power, SLVT share, clock figures, the scan shift simulation
and the four-state reset check. The design is not signed off.

Known weaknesses:
- Four mutants survive. Two sit in the rank merge, where only the fourth-lowest
  code leaves the unit, so the upper entries of the sorted list that SE keeps
  are never observable at a port. Two sit in the wake controller
  (`u_wake.holding`, and the front end's share of the busy level), whose only
  effect is on when the root clock gate opens, which no port shows.
- The placed cell count is 60% of the plan's estimate of 50,000. Four lanes
  are the most the specification allows, so nothing is added to reach it.
- A two-lane build is not provided (see the design review, R6).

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
placement and `make signoff` the whole flow and sign-off. Make `build/` a link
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
