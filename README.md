# ABRAXAS-AQ

ABRAXAS-AQ is the film-grain-aware texture masking estimator of a cinema
mastering encoder. It takes luma in stripes 1,024 samples wide at four 16-bit
samples a cycle, grades every 16x16 block from second differences at full and
half resolution, cross-scale and autocorrelation sums and the fourth-lowest
of sixteen sub-block energies, and emits one 32-bit result per block (QP
offset, class, grain floor, coherence) 18 core cycles after the beat that
completes the block. It is one flat ASAP7 block, `abraxas_aq`, at 1.125 GHz
or, as its faster grade, 1.25 GHz, with nine SRAM macros, four lanes and a 32-bit AHB-Lite register port on a
400 MHz fabric clock. Its two-lane derivative, L2 (`abraxas_aq_l2`), takes
two samples a cycle for the encoder rated at 8K and 60 frames/s (see L2, the
two-lane derivative), L2 with ECO 2 grades a block busy whenever its
floor is at or above FLOOR_HI (see L2 with ECO 2), and LP is release 1.1 at
lower power, with clock gates in front of five of its SRAMs (see LP).

This checkout prepares release 1.5 of the block, whose release run is still
to come (see Status). It holds five designs, each signed off as a level of
its own: release 1.1 at 1.125 GHz (`abraxas_aq_eco1`), the 1.25 GHz grade of
release 1.1 as released in 1.2.1 (`abraxas_aq_g1250`, 5.0 Gsample/s), L2 as
released in 1.3 (`abraxas_aq_l2`), L2 with ECO 2 as released in 1.4
(`abraxas_aq_l2_eco2`, top `abraxas_aq_l2`), and LP, new in release 1.5
(`abraxas_aq_lp`, top `abraxas_aq`). Release 1.0 (`abraxas_aq`), release
1.1, the grade, L2 and L2 with ECO 2 are exactly as released in 1.4: their
RTL, patches, scripts and settings are unchanged, and their layouts rebuild
byte for byte. Release 1.1 is release 1.0 with ECO 1, which adds the OFFSET_LIMIT
register at 0x020, so that rate control can bound the QP offset to
`min(max(offset, OFFSET_MIN), OFFSET_MAX)`; with its reset value every result
is release 1.0's. ECO 1 was made as a functional ECO on release 1.0's
signed-off routed database. The grade is release 1.1's function bit for bit
and cycle for cycle, laid out again from synthesis at an 800 ps core clock on
release 1.1's die, pins and pin order, so a chip that places release 1.1
takes the grade unchanged. L2 is release 1.1's function at two samples a
cycle, laid out from synthesis on an outline of its own. L2 with ECO 2 is
L2 with a change of its class rule, made as a metal-only ECO on L2's
signed-off layout with one of its spare cells. LP is release 1.1's function
bit for bit and cycle for cycle at 64.6 mW instead of 73.3 mW, laid out again
from synthesis on release 1.1's die, pins and pin order, so a chip that
places release 1.1 takes LP unchanged.

Release 1.4 is commit `0afe544` (tag `v1.4`). LP's figures come from
`signoff run signoff/abraxas_aq_lp.toml --record` at commit `8287708`
(recorded in `2a5946f`), which printed `SIGNOFF PASS abraxas_aq_lp: 29
passed`, and from `make check-own-lp` on the same layout; the commits after
`2a5946f` change only documents and run records. CI, now in three lanes with
LP's bench and mutants, passed 25 of 25 steps on a clean checkout of
`dcc2842` in 14 minutes. Every other level's figures
come from its own sign-off record in runs/signoff.csv: those of L2 with ECO 2 from
`signoff run signoff/abraxas_aq_l2_eco2.toml --record` at commit `ee40541`
(recorded in `fe0dc23`), on the ECO's layout, whose DEF is the same at every
commit from `61ce26a` on; L2's from commit `8aa92f0` (recorded in
`19341cf`); the grade's from commit `cc307b3` (tag `v1.2.1`); release 1.1's
from commit `5b186da` (tag `v1.1` is `d622794`); and release 1.0's from its
release (tag `v1.0`, commit `1249521`). The release run, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of `0afe544` with an
empty build folder, rebuilt all five layouts byte for byte and printed
`SIGNOFF PASS` for `abraxas_aq` (29 passed), `abraxas_aq_eco1` (30 passed),
`abraxas_aq_g1250` (30 passed), `abraxas_aq_l2` (29 passed) and
`abraxas_aq_l2_eco2` (31 passed), each with the release bars and its record
compared; the hand-offs read back within 2.80 ps (release 1.1), 1.33 ps
(grade), 1.12 ps (L2) and 1.12 ps (L2 with ECO 2, its abstract equal to
L2's), and every own check passed but the listed root-gate miss of release
1.1 and the grade (runs/release.rst). CI passed 22 of 22 steps on a clean
checkout of `0afe544` in 23 minutes. The commits after `0afe544` change only
the README, the run records and the documents.
The hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF
and plain SDC of each mode) are written by `make handoff` for release 1.1
into `build/handoff/`, by `make handoff GRADE=g1250` for the grade into
`build/g1250/handoff/`, by `make handoff GRADE=l2` for L2, under L2's own
name `abraxas_aq_l2`, into `build/l2/handoff/`, and by `make handoff
GRADE=l2eco2` for L2 with ECO 2, under the same name, into
`build/l2eco2/handoff/`, and by `make handoff GRADE=lp` for LP, under the
name `abraxas_aq`, into `build/lp/handoff/`. doc/integration.rst tells you
how to place, connect and time each of them in a chip.

![Routed ABRAXAS-AQ, 1.25 GHz grade](doc/g1250_layout.png)

The picture shows the grade's routed block (die 178.740 x 138.510 um): the
row-buffer and half-buffer macros in two facing columns on the west side with
the front end between them, BS and SE in the east corners with PE between
them, and the multipliers and accumulators in the middle. The macros keep
release 1.0's places, and the standard cells are placed anew. The next two
pictures are release 1.1's routed block and, in red, the 194 cells that ECO 1
added to release 1.0.

![Routed ABRAXAS-AQ, release 1.1](doc/layout.png)

![Cells added by ECO 1](doc/eco1_cells.png)

## Targets and results

All five levels give **SIGNOFF PASS**. L2's targets and results are under
L2, the two-lane derivative, and those of L2 with ECO 2 under L2 with ECO 2. The grade, `abraxas_aq_g1250`, is
judged with its own locked limits (the core clock at 800 ps, the luma and
result budgets of release 1.1, each SRAM at 2.8 mW for static drop, latency
18), against release 1.1's final layout as its frozen start for ports, pins,
pin order and outline. Its figures come from `signoff run
signoff/abraxas_aq_g1250.toml --record` at commit `cc307b3` (29 checks
passed, runs/signoff.csv and runs/g1250.rst), and the project's own checks
from `make check-own-g1250` on the same layout, unless a row names another
run. Figures on paths through the SRAMs, power and drop rest on the SRAMs'
typical-only views and are estimates.

| Target (specification) | Limit | 1.25 GHz grade | Run |
|---|---|---|---|
| Clock | 800 ps, 27 / 8 ps uncertainty | met | sign-off `sdc`, `slack` |
| Throughput | 4 samples a cycle | 4.0 (5.0 Gsample/s) | bench `test=workload` at 800 ps |
| Latency | 18 cycles, constant | 18 in every run, spread 0 | all twelve bench runs at 800 ps, and the gate-level runs |
| Setup, functional | met at SS with OCV | +18.6 ps SS, +155.9 ps TT, +223.7 ps FF | sign-off `slack` |
| Hold, functional | met at SS and FF | +17.3 ps SS, +2.5 ps FF, with the 8 ps hold uncertainty | sign-off `slack` |
| Setup and hold, shift | met | setup +595.5 ps SS, hold +2.5 ps FF | sign-off `slack` |
| Port budgets | in 400 ps, out 445 ps, as release 1.1 | met; hand-off views within 1.33 ps of the block on every port group | sign-off `sdc`, `make check-handoff` |
| SLVT share of cells | at most 32% | 15.6% (5,177 of 33,194); LVT 32.0% | `make check-vt-share` |
| Idle to full-load standard-cell power | at most 15% | 2.1% with the stream stopped, 2.2% with a commit in the window (estimate) | `make check-idle-power` at 800 ps |
| Static IR drop | 2% per rail, SRAMs at 2.8 mW | 1.28% VSS (west channel's east edge), 1.16% VDD (estimate) | sign-off `ir` |
| Hold buffers | kept out of the west channel | not met: 224 of 347 lie there (release 1.2: 613 of 1,543), listed in signoff/pending | runs/g1250.rst |
| Duplicated registers recorded | every one | none duplicated, runs/g1250_duplication.csv empty | `make check-duplication` |
| Outline, ports, pins, pin order | release 1.1's | 0 changes each, die 24,757.3 um2 | sign-off `frozen`, `goals` |
| Clock tree | | skew 31 ps among the registers, 14 ps at the port registers, slew 30.2 ps; clk insertion 192 to 287 ps, hclk 88 to 105 ps | sign-off `clocks`, `make check-clock-tree` |
| Power at full rate | reported | 82.1 mW, SRAMs 56.9 mW; 16.4 pJ a sample against 16.3 pJ in release 1.1 (estimate) | sign-off `power` |
| Placed cells | about 50,000 (estimate) | 33,194 standard cells, 30,257 synthesized | sign-off `placement`, `size` |
| Utilization | 54% at start | 54.2% at the floorplan, 55.8% routed | `make utilization` |
| Bench, coverage, mutants | pass | 12 of 12 runs at 800 ps, 98.3% lines, 98.1% branches, 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants` |
| Gate-level bench, equivalence, rtl | pass | all pass against release 1.1's patched RTL, which the grade builds unchanged | sign-off `gatesim`, `equiv`, `rtl` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |

Energy a sample is 0.7% above release 1.1's, because synthesis at 800 ps
gave 7% more cells and more LVT and SLVT ones; the SRAMs take the same
energy an access. The grade's second layout has 1,196 fewer hold buffers than
its first: the clock tree feeds every SRAM from one depth, and hold repair
keeps 5 ps in hand and pads no end that meets it (runs/g1250.rst). Before the grade was synthesized, release 1.1's routed
layout timed at 800 ps missed on 1,086 endpoints, by up to 73.5 ps in the
flow's timing (the hand-off models' 873.5 ps minimum period) and 63.7 ps in
the sign-off's; runs/g1250.rst gives the histogram by path class and the
lever that served each class.

Release 1.1 is judged as before. The ECO level, `abraxas_aq_eco1`, is
judged with release 1.0's locked limits unchanged, against release 1.0's
final layout as its frozen start, and with the ECO's own goals. Figures of
release 1.1 come from `signoff run signoff/abraxas_aq_eco1.toml --record`
at commit `5b186da` (29 checks passed, runs/signoff.csv and runs/eco1.rst),
and the project's own checks from `make check-own-eco1` on the same layout,
unless a row names another run. Release 1.1's release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `d622794`, rebuilt both
layouts byte for byte and printed `SIGNOFF PASS abraxas_aq: 29 passed` and
`SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt,
levels, faults`, each with the release bars and its record compared
(runs/release.rst). Figures on paths through the SRAMs rest on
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

`make check-own-eco1` and `make check-own-g1250` each gave 15 passed and 1
failed in the release runs of release 1.2.1 and 1.3, the failure being the listed miss
below, so `make signoff` exits 2.

## L2, the two-lane derivative

L2 is release 1.1's function at two samples a cycle (2.25 Gsample/s at
1.125 GHz), with `in_data[31:0]` and 512 beats a row, laid out anew from
synthesis on an outline of its own: die 170.532 x 132.300 um (core 166.212 x
127.980 um), the same nine SRAM macros, and 32 clusters of spare cells for
metal-only ECOs. Its sources are release 1.1's patched copy with L2's own
patches in l2/, applied under `build/l2/src` by `make l2-source`, and every
stage runs as the release's does with `GRADE=l2` into `build/l2/flow`. The
spare cells enter in a netlist stage after synthesis, from the committed
plan flow/l2_spare_plan.tsv, and their sites are fixed at the floorplan. The
clock tree is completed as the grade's is, with the scan chains ordered on
the built tree. L2's RTL and outline are frozen. The specification
(doc/plan.rst, section L2, the two-lane derivative), the interface guide, the
review table (D1 and on) and the integration notes describe it, and
runs/l2.rst records its first synthesis, the floorplans judged, its first
full pass and its closure.

![Routed L2](doc/l2_layout.png)

The picture shows L2's routed block: the four row buffers as two facing
columns on the west side with the 24 um luma channel between them, the half
buffers back to back with the east column, BS and SE in the east corners with
PE west of them and the results leaving the east edge between BS and SE. The
placed block of the first full pass is in doc/l2_placement.png, and the
congestion map of the closed layout's global route in doc/l2_congestion.png.

L2 is judged as its own level, `abraxas_aq_l2`, with its locked limits, which
hold the frozen die area. Its figures come from `signoff run
signoff/abraxas_aq_l2.toml --record` at commit `8aa92f0` on the layout built
there, which printed `SIGNOFF PASS abraxas_aq_l2: 28 passed`, and from `make
check-own-l2` on the same layout (17 passed, 0 failed), unless a row names
another run. Figures on paths through the SRAMs, power and drop rest on the
SRAMs' typical-only views and are estimates.

| Target (specification) | Limit | L2 | Run |
|---|---|---|---|
| Throughput | 2 samples a cycle | 2.0 (2.25 Gsample/s) | bench `test=workload` |
| Latency | at most 24 cycles, constant | 18 in every run, spread 0 | all twelve bench runs, and the gate-level runs |
| Setup, functional | met at SS with OCV | +21.5 ps SS, +251.8 ps TT, +308.4 ps FF | sign-off `slack` |
| Hold, functional | met at SS and FF | +14.3 ps SS, +4.3 ps FF, with the 8 ps hold uncertainty | sign-off `slack` |
| Setup and hold, shift | met | setup +693.1 ps SS, hold +4.3 ps FF | sign-off `slack` |
| Static IR drop | 2% per rail, SRAMs at 2.5 mW | 1.00% VDD, 1.06% VSS (estimate) | sign-off `ir` |
| SLVT share of cells | at most 32% | 12.8% (3,039 cells) | `make check-own-l2` |
| Idle to full-load standard-cell power | at most 15% | 2.4% quiet, 2.6% with a commit (estimate) | `make check-own-l2` |
| Power at full rate | reported | 65.2 mW, SRAMs 51.2 mW, clock 5.5 mW (estimate) | sign-off `power` |
| Placed cells | about 20,000 (estimate) | 21,108 synthesized; 22,418 placed and 23,369 routed, besides 2,504 taps and 320 spare and tie cells | sign-off `size`, runs/l2.rst |
| Hold buffers | | 248 (1,688 in the first full pass) | `make l2-hold-buffers` |
| Global route | no overflow before detailed routing | 0 edges over capacity | the router's final report, `make l2-congestion-map` |
| Utilization | 54% at start | 53.5% at the floorplan, 54.8% routed | `make utilization GRADE=l2` |
| Outline | frozen at RTL freeze | die 22,561.4 um2 | sign-off `goals` |
| Scan | every flop in a chain | 9 chains shift, 4,811 flops with the 32 spare flops | `make check-own-l2` |
| Clock tree | | port skew 20.9 ps, skew 38.2 ps, slew 29.9 ps; clk insertion 182 to 287 ps over every register and SRAM pin | sign-off `clocks`, `make check-own-l2` |
| Bench, coverage, mutants | pass | 12 of 12 runs; 100% of 587 lines and 265 branches with the five unreachable saturation arms excluded (98.3% and 98.2% without, at `fa0c0c7`); 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants` |
| Gate-level bench, rtl, equivalence | pass | all pass; `equiv` pairs every register, the 32 spare flops included | sign-off `gatesim`, `rtl`, `equiv` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Hand-off views | read back alone | named `abraxas_aq_l2`, every port group within 1.12 ps of the routed block | `make check-own-l2` |

L2 is 75% of release 1.1's synthesized cells, not the plan's 62%, because the
gather and read registers in front of and behind each macro and the block-sum
and energy adders do not halve (runs/l2.rst has the count by unit). Its power
falls only from 73.3 mW to 65.2 mW, because the SRAMs' typical views charge
them by the clock and not by the access, so the estimate counts them at the
release's rate. Hold at FF is thinner than in the first full pass (+12.1 ps),
because the repair now keeps 5 ps and pads no end that meets it, which took
the hold buffers from 1,688 to 248 and cleared the four edges over capacity
that the first pass's global route left in front of SE's write-data face.

## L2 with ECO 2

L2 with ECO 2 is L2 with one change of function, for the 8K60 encoder that L2
serves: a block whose floor is at or above FLOOR_HI is graded busy, whatever
its coherence and autocorrelation, where L2 grades such a block grain when
K < COH_TH and Q < ACORR_TH. The rules, tested in order, are 0 flat if
F < FLOOR_LO, 1 grain if F < FLOOR_HI and K < COH_TH and Q < ACORR_TH, 2
texture if F < FLOOR_HI, and 3 busy otherwise. A block moved from grain to
busy takes QP_BUSY raised with the floor, then OFFSET_LIMIT. Ports,
registers, latency, throughput and result format are L2's, and the top is
`abraxas_aq_l2`. Release 1.1 and the grade keep the release's rule.

The change is a metal-only ECO on L2's signed-off layout, the first use of
its spare cells. Its RTL, model, testbench and design patches are in
eco/eco2/, applied after eco/ and l2/ by `make l2eco2-source`. The patch
was derived from L2's routed netlist: the decision unit builds every class
bit and the offset select from three compare nets, so driving the two loads
of the not-grain compare with its OR with the FLOOR_HI compare gives the new
rule through the logic that is already there. That OR is spare_10's AO22
with each pair of inputs on one net, 12 um from its loads, where the plan
had expected about ten gates from the clusters between BS and SE, 47 to 99
um away (runs/l2_eco2.rst). flow/eco2.tcl holds the patch as seven
connections and refuses a spare that is missing or in use; the four nets
whose pins change are routed alone while every other net is held as fixed
special wiring, and their routing is spliced into L2's DEF, so no other net
moves. No cell is added, removed, moved, resized or swapped, and the GDS
differs from L2's on M2 to M5 and V1 to V4 only.

![L2 with ECO 2: the patch's nets on the block and near the patch](doc/l2_eco2_layout.png)

The picture shows L2's routed block with ECO 2's four nets, and beside it
the region around the patch: the tie net `spare_10_low` in red, the
not-grain compare `_11560_` in blue, the FLOOR_HI compare `_11511_` in
green and the new net `eco2_not_grain` in orange, with the spare AO22
outlined in black and the other spare clusters in light orange.

L2 with ECO 2 is judged as its own level, `abraxas_aq_l2_eco2`, with L2's
locked limits unchanged and a frozen table whose start is L2's final layout.
Its figures come from `signoff run signoff/abraxas_aq_l2_eco2.toml --record`
at commit `ee40541`, which printed `SIGNOFF PASS abraxas_aq_l2_eco2: 30
passed`, and from `make check-own-l2-eco2` at commit `fe0dc23` on the same layout (20
passed, 0 failed), unless a
row names another run. Figures on paths through the SRAMs, power and drop
rest on the SRAMs' typical-only views and are estimates.

| Target (specification) | Limit | L2 with ECO 2 | Run |
|---|---|---|---|
| Function | the new class rule | 12 of 12 runs with `test=grain_floor` reaching each side of each condition; 1,116 blocks moved from grain to busy | sign-off `bench` |
| Metal-only | no cell added, removed, resized or moved | 0, 0, 0, 0; ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V7 and V8 unchanged | sign-off `frozen`, `goals` |
| Rerouted nets | the patch's own | 4 of 4 (`eco2_not_grain`, `_11560_`, `_11511_`, `spare_10_low`) | sign-off `goals` |
| Masks changed | M1 to M7, V1 to V6 | M2, M3, M4, M5, V1, V2, V3, V4 | `make l2eco2-gds-compare` |
| Spares used | | 1 of 256 spare gates (spare_10's AO22) | flow/eco2.tcl |
| Setup, functional | met at SS with OCV | +21.5 ps SS, as L2; +56.3 ps at the patched registers | sign-off `slack`, `make l2eco2-register-slack` |
| Hold, functional and shift | met at SS and FF | +14.3 ps SS, +4.3 ps FF with the 8 ps hold uncertainty, as L2; +31.3 ps at the patched registers | sign-off `slack` |
| Latency, throughput | at most 24, constant; 2 samples a cycle | 18 in every run, spread 0; 2.0 | sign-off `bench`, `goals` |
| Equivalence, gate level | pass | `equiv` pairs all 4,812 registers with the changed RTL's synthesis through L2's spare stage; `gatesim` 24 of 24 | sign-off `equiv`, `gatesim`, `rtl` |
| Wrong patch input | fails the bench | the FLOOR_HI input moved to the FLOOR_LO compare fails the twelfth run at gate level | `make l2eco2-wrong-input-test` |
| Faults, mutants | caught | 2 of 2 planted faults; 28 of 30 and 19 of 20 mutants | sign-off `faults`, `mutants` |
| Static IR drop, power | 2% per rail | 1.06% (estimate), 65.2 mW (estimate), as L2 | sign-off `ir`, `power` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Own checks | pass | 20 of 20: 9 chains shift with the 32 spare flops, four-state reset, idle 2.4% quiet and 2.6% with a commit (estimate), SLVT 12.8%, clock tree, empty duplication record, utilization 54.8% routed | `make check-own-l2-eco2` |
| Hand-off views | read back alone, abstract as L2's | named `abraxas_aq_l2`, every port group within 1.12 ps of the routed block; LEF equal to L2's byte for byte below its header | `make check-own-l2-eco2` |

## LP

LP is release 1.1 with a clock gate of the kit in front of BS, SE, PE and
both half buffers, each enabled by its SRAM's access of the cycle from a
register. Every fakeram view charges 2.69 pJ at each clock edge whether the
SRAM is accessed or not, and the half buffers, BS, SE and PE are idle at 5/8,
1/2, 57/64 and 1/8 of the edges, so the gates stop 8.4 mW of idle edges. The
row buffers are accessed at every beat and stay ungated. Ports, registers of
the function, latency, throughput, clock, die, pins and pin order are release
1.1's, and release 1.1's testbench and model judge LP unchanged. Its RTL patch
is lp/rtl.patch, applied after eco/ by `make lp-source`, and its layout is
built with `GRADE=lp` (flow/lp.mk): the gates take the place of the SRAMs'
clock buffers in the tree, sized and fed to meet release 1.1's SRAM clock
arrivals, the repair pads no hold end that meets its margin, and a stage
after routing moves data cells to slower Vt where their paths keep 10 ps.

![LP: the five SRAM clock gates and their nets](doc/lp_layout.png)

The picture shows LP's routed block with each SRAM gate boxed in its own
colour, with its gated clock, clock feed and enable wires, and the hold
buffers in the west channel.

LP is judged as its own level, `abraxas_aq_lp`, with release 1.1's limits
and a goal of at most 66.0 mW, and a frozen table whose start is release
1.1's final layout. Figures on paths through the SRAMs, power and drop rest
on the SRAMs' typical-only views and are estimates (runs/lp.rst).

| Target (specification) | Limit | LP (release 1.1) | Run |
|---|---|---|---|
| Power on the workload | at most 66.0 mW | 64.63 mW (73.31 mW), of which SRAMs 42.70 mW (51.11 mW) | sign-off `power`, `goals` |
| Energy a sample | | 14.4 pJ (16.3 pJ) | from `power_mw` |
| Function | release 1.1's, cycle for cycle | 12 of 12 runs of release 1.1's bench, at RTL and gate level; outputs and every SRAM input proved equal to release 1.1's RTL from reset | sign-off `bench`, `gatesim`; `make lp-rtl-equivalence` |
| SRAM gates | an edge only at an access | edges equal accesses at all five gated SRAMs over the workload; fails with one gate held open | `make lp-sram-gate-check` |
| Ports, pins, pin order, outline | release 1.1's | unchanged; abstract of equal size and pins | sign-off `frozen`, `make handoff GRADE=lp` |
| Setup, functional | met at SS with OCV | +11.7 ps SS (+25.3 ps) | sign-off `slack` |
| Hold | met at SS and FF | +3.1 ps FF (+9.3 ps), with the 8 ps hold uncertainty | sign-off `slack` |
| Latency, throughput | at most 24, constant; 4 samples a cycle | 18 in every run, spread 0; 4.0 | sign-off `bench`, `goals` |
| SLVT share | at most 32% | 6.4% (13.4%) | `make check-own-lp` |
| Idle to full-load power | at most 15% | 1.9% quiet, 2.0% with a commit (1.9%, 2.0%) | `make check-own-lp` |
| Static IR drop | 2% per rail | 1.32% (1.16%) | sign-off `ir` |
| Hold buffers | | 692, 239 of them in the west channel (2,420 and 678) | `make lp-power` |
| Bench, coverage, mutants | pass | 12 of 12; 28 of 30 and 19 of 20 mutants, as release 1.1 | sign-off `bench`, `coverage`, `mutants` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Own checks | pass | 20 of 22, the two failures the listed bad-input misses | `make check-own-lp` |
| Hand-off views | read back alone | named `abraxas_aq`, within 1.16 ps of the routed block | `make check-own-lp` |

## Status

Release 1.4 is closed: all five of its levels give `SIGNOFF PASS` with
their records, and the items below that stay open are listed with their
reasons.

LP, closed: its locked limits and sign-off configuration; the breakdown of
release 1.1's power by group, unit and kind, with each SRAM's accesses and
clock edges, the flops without a gate of their own and the hold buffers in
the west channel (runs/lp.rst); the RTL patch with its enable registers and
assertions; the proof of LP's RTL against release 1.1's at the ports and
every SRAM input, with its test on broken copies; the bench and mutants;
the layout with the gates in the tree, sized to release 1.1's SRAM arrivals,
and the recovery stage after routing; the sign-off (`SIGNOFF PASS
abraxas_aq_lp`, 64.63 mW, recorded); the own checks with the SRAM gate check;
the hand-off views with the abstract held to release 1.1's size and pins; the
specification, integration notes and review table (P1 to P5), and the
picture. `make signoff` now builds and signs off six levels. Open for LP and
release 1.5:
- Release 1.5's release run on a clean checkout (`make signoff THREADS=8
  SIGNOFF_FLAGS=--release`, with `SIGNOFF_LANES=3` and
  `SIGNOFF_LEVELS_AT_ONCE` to run lanes and levels side by side) has not
  been run, so release 1.5 is not tagged yet.
- The equivalence tool does not decide that each gate's enable equals its
  SRAM's `ce_in` after reset (signoff/pending, `lp_rtl_enable_equivalence`);
  that rests on the RTL assertions, the bench and the SRAM gate check.
- No drawn mutant holds a gate open; such a fault is caught only by the SRAM
  gate check.
- The SLVT share check's bad-input test swaps LVT cells to SLVT, which on LP
  gives 25.3%, under the limit, so the check is not seen to fail on LP's
  layout (signoff/pending, `lp_vt_share_test`). The root-gate test of the
  idle check gives 12.2% on LP, as listed for release 1.1.
- Hold at FF is +3.1 ps and setup at SS +11.7 ps, thinner than release
  1.1's, and the gated SRAM pins see 34 to 40 ps of clock slew against 27 ps
  in release 1.1 (runs/lp.rst).

L2 with ECO 2, closed in release 1.4: the new rule in the specification,
interface guide and review table (M1 to M4), its RTL, model, testbench and
design patches in eco/eco2/ with the run `test=grain_floor` and its counted
cases, two planted faults and the mutants of the patched RTL; the patch's
derivation from L2's routed netlist and the changed RTL's synthesis through
L2's spare stage, with the gates listed against the clusters and the slack at
the stage-17 registers (runs/l2_eco2.rst); the metal-only patch script with
its test on a bad patch; the patch's nets routed alone with every other net
held; the sign-off with its frozen table and goals, recorded; the own checks
and hand-off views on the ECO's layout with the abstract held equal to L2's;
the layer-by-layer GDS comparison with its test; the gate-level runs on a
wrong patch input; the integration notes (doc/integration.rst, L2 with ECO 2)
and the picture. Open for L2 with ECO 2:
- The bounds of `test=grain_floor` (F at FLOOR_HI - 1, K and Q at and one
  below their thresholds) are each reached on the one block that the run
  chooses, once or twice.
- The result carries F and K but not Q, so the bench checks Q at its
  threshold only through the class that the model gives.
- OFFSET_LIMIT is shown bounding a moved block from above (OFFSET_MAX)
  only.
- None of the sign-off's drawn mutants falls in the changed class logic.
  Eleven changes made there by hand were each caught by `test=grain_floor`,
  outside the sign-off (runs/l2_eco2.rst).
- The patch puts the FLOOR_HI compare in front of the grain path's gates into
  the offset select, so `base_held` keeps +56.3 ps of setup at SS where L2
  had +144.3 ps. The AO22 that serves as the OR loads each compare net with
  two pins.
- The ECO's database is read from its spliced DEF, which holds no global
  connection rules, so the final report's `global_connect` warns that none
  are set (ODB-0378); every supply pin is already connected in the DEF.
- The timing views differ from L2's in 74 table entries by 0.01 ps, from the
  extraction of the patch's wires beside their neighbours.

L2, closed in release 1.3: the specification, interface and review sections,
its RTL, testbench and model patches in l2/, its constraints by mode, flow
settings, floorplan and spare cells, the count by unit, the floorplans judged
at placement and global route with their congestion maps, and the closure of
its frozen layout. The spare cells are in the netlist from a netlist stage
after synthesis, so sign-off's `equiv` pairs every spare flop and passes (the
`tool:` row of the first full pass is gone); the tree is completed and hold
repaired as in the grade, with the scan chains ordered on the built tree,
which took the hold buffers from 1,688 to 248; global route ends with no edge
over capacity before detailed routing; sign-off passes with its record, the
own checks pass on the same layout, and the hand-off views carry L2's own
name and read back within 1.12 ps. Open for L2:
- Three mutants survive, as in release 1.0: two in the rank merge and one in
  the front end's wake term (runs/l2.rst).
- Hold at FF is +4.3 ps with the 8 ps hold uncertainty inside, against
  +12.1 ps in the first full pass, because the repair no longer pads ends that
  meet its 5 ps margin.
- The congestion map still shows gcells over 100% in the logic west of SE
  (44, 63 in the first full pass) and along BS's and SE's pin faces, although
  the router reports no edge over capacity. A partial placement blockage in
  front of both faces lowered them further but cost 8 ps of setup after
  global route, and was not adopted (runs/l2.rst).
- The spare plan takes each spare flop's clock leaf from the first full
  pass's placement, so on the closed layout a flop's gate may stand farther
  from its cluster than the nearest one.
- L2's root-gate test of the idle check fails as it should, at 16.4%, so it
  is not a miss on L2, but with little margin.

The grade and release 1.1, as released in 1.2.1 and unchanged in 1.3.
Closed: the grade's second layout of release 1.2.1 (flow/g1250_cts.tcl and
the grade's hold repair in tools/hold_repair.tcl), with its sign-off record,
hand-off views, own checks and run record. Closed before: the 1.25 GHz grade of release 1.2, with its constraints, flow
settings and pins beside the release's (constraints/abraxas_aq_g1250_*.sdc,
flow/g1250*), its design file patch in g1250/, its layout from synthesis to
GDS, its sign-off level, hand-off views with their read-back, own checks and
utilization, the slack histogram of release 1.1 at 800 ps and the grade's
timing by path class (runs/g1250.rst), and its sections in the
specification, interface guide, review table (G1 to G5) and integration
notes. Closed before: the specification, interface guide, review table and
integration notes of release 1.1 (doc/), the reference model and testbench with the
OFFSET_LIMIT tests as patches in eco/, the patched RTL and its synthesis,
the functional ECO on release 1.0's routed database with its sign-off level,
the hand-off views of release 1.1 with their read-back, and release 1.0 as
before: its RTL, constraints, layout flow to GDS with scan, clock tree, grid
and the timing ECO stage after routing, and its sign-off. CI (`make ci`) runs
the bench, coverage and mutants of release 1.0 and 1.1, the grade's bench at
800 ps, L2's bench and mutants, ECO 2's bench, mutants and faults, the flows
of release 1.0 and L2 through global placement with their equivalence, the
early sign-off, both floorplan checks, the tests of L2's spare stage and
spare table, and ECO 2's patch, GDS and abstract comparison tests.

Open for the grade, release 1.1 and release 1.0, with their reasons:
- The grade's hold buffers are not kept out of the west channel, after three
  attempts (runs/g1250.rst; signoff/pending, `g1250_west_channel_hold_buffers`).
  Release 1.2.1 feeds every SRAM from one depth of the tree and repairs hold
  without padding, which took the grade from 1,543 hold buffers, 613 in the
  channel, to 347, 224 in the channel, and none on an SRAM input. Of those
  224, 170 serve the luma capture registers, whose inputs need about 24 ps at
  FF under the 0 ps minimum input budget, and 53 scan-shift ends between
  neighbours there. Clocking the capture registers early moved the need onto
  the next stage, the window registers and the scan paths of the channel and
  left more buffers there, so those trials were dropped. The static drop in
  the channel is 1.28% of the 2%.
- The grade's hold at FF is +2.5 ps at sign-off (release 1.2: +12.7 ps), with
  the 8 ps hold uncertainty inside it: the repair keeps 5 ps before routing
  and the ECO stage 3 ps after it.
- The grade has no RTL change, so no stage moved and the cycle-by-cycle
  proof against release 1.1 and the faults planted in moved stages had
  nothing to apply to. The twelve bench runs, the gate-level runs, `rtl` and
  `equiv` of the grade judge release 1.1's RTL as the grade builds it.
- The grade's idle check cannot tell a stuck root gate either: with the
  root gate held open in its netlist the idle windows read 13.1% of load in release 1.2.1 (13.0% in release 1.2).
- The project's own idle power check cannot tell a stuck root gate. With the
  root gate held open in the netlist the ratio is 13.2%, under the 15% limit,
  because the fine-grain gates still stop most of the tree. Its test stays in
  as the listed miss of `make check-own`, `make check-own-eco1` and `make
  check-own-g1250` (signoff/pending). The root gate itself is checked by the
  testbench, at 800 ps for the grade.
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
  it. The two-lane build is L2 (above).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
synthesis, layout, simulation and equivalence tools named in tools/README.rst,
OpenROAD for pictures, and the machine's `signoff` command, which is the
project's sign-off. The test command is:

    make ci

It runs the bench, coverage and mutants of release 1.0 and of the ECO level,
the grade's bench at 800 ps, L2's bench and mutants, and ECO 2's lock,
bench, mutants and planted faults through `signoff`; synthesis and the flow
through global placement of release 1.0 and of L2, with the equivalence of
each placed netlist with its RTL; the early sign-off on the release's placed
design; the floorplan checks of both with their bad-input tests; the unit
count's test; the tests of L2's spare stage and spare table; and ECO 2's
patch script test on L2's placed layout and the tests of the GDS and
abstract comparisons; LP's lock, bench and mutants; and the tests of LP's
picture and of the abstract's pin comparison. The steps run in three lanes
side by side, each into its own log in `build/ci-logs`, printed whole at the
end, which closes with a line `N passed, N failed`.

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
| `make g1250-source` | copies the sources to `build/g1250/src` and applies the patches in eco/ and then g1250/ |
| `make g1250-synth`, `g1250-place`, `g1250-route` | the grade's stages at 800 ps, the release's stages with `GRADE=g1250`, into `build/g1250/flow` |
| `make signoff` | builds all six levels, signs off LP (signoff/abraxas_aq_lp.toml) with release 1.0 (signoff/abraxas_aq.toml), the ECO level (signoff/abraxas_aq_eco1.toml), the grade (signoff/abraxas_aq_g1250.toml), L2 (signoff/abraxas_aq_l2.toml) and L2 with ECO 2 (signoff/abraxas_aq_l2_eco2.toml), writes the hand-off views of release 1.1, the grade, L2 and L2 with ECO 2, runs the project's own checks on their layouts, proves L2's final netlist equal to its RTL, compares ECO 2's GDS with L2's and runs its wrong-input gate test |
| `make slack-classes` | setup slack by path class: release 1.1 at 800 ps and the grade placed and routed |
| `make g1250-pins` | writes flow/g1250_pins.tcl from release 1.1's final DEF |
| `make handoff` | the hand-off views of release 1.1 (`HANDOFF_LAYOUT=release` for release 1.0's, `GRADE=g1250` for the grade's) |
| `make check-own`, `make check-own-eco1`, `make check-own-g1250` | the project's own checks on the release's layout, the ECO's or the grade's |
| `make utilization` | utilization at the floorplans and on the three routed layouts |
| `make g1250-picture`, `make layout-picture`, `make eco1-picture` | the three pictures above |
| `make l2-source` | copies the sources to `build/l2/src` and applies the patches in eco/ and then l2/ |
| `make l2-synth`, `l2-place`, `l2-global-route`, `l2-route` | L2's stages, the release's stages with `GRADE=l2`, into `build/l2/flow` |
| `make l2-unit-count`, `make unit-count` | cell count by unit of L2 and of release 1.1 |
| `make l2-slack-classes`, `make l2-slack-classes-routed`, `make l2-congestion-map` | L2's setup slack by path class placed and routed, and its congestion map from the global route |
| `make l2-check-floorplan`, `make check-own-l2` | L2's floorplan check and own checks, each with its bad-input tests |
| `make l2-final-equivalence`, `make l2-final-equivalence-test` | L2's final netlist proved equal to its RTL, and the proof failing on a broken netlist |
| `make handoff GRADE=l2` | L2's hand-off views, named `abraxas_aq_l2`, in `build/l2/handoff/`, read back against the block |
| `make l2-spare-plan` | writes flow/l2_spare_plan.tsv, each spare cluster's site and clock leaf, from a placed layout of L2 (`SPARE_PLAN_ODB`) |
| `make l2-spare-stage-test` | the spare netlist stage on a small netlist and bad plans, and the plan placed on L2's floorplan at 20 um and, failing, at 10 um |
| `make l2-hold-buffers` | L2's hold buffers by region and by the pins they drive (`HOLD_BUFFERS_ODB` names another layout) |
| `make l2-spare-table`, `make spare-table-test` | the table of L2's spare clusters in doc/l2_spares.rst from the spare plan, and its test on bad plans |
| `make l2-layout-picture`, `make l2-placement-picture` | L2's routed and placed pictures |
| `make l2eco2-gds-compare` | the GDS of L2 with ECO 2 against L2's, layer by layer, into `build/l2eco2/gds_compare.txt`, failing on any change outside M1 to M7 and V1 to V6 |
| `make gds-compare-test` | the GDS comparison on a small block of kit cells and its changed copies (`GDS_COMPARE_TEST_GDS` and `GDS_COMPARE_TEST_TOP` name a layout to change instead) |
| `make l2eco2-source`, `make l2eco2-synth` | copies the sources to `build/l2eco2/src` with the patches in eco/, l2/ and then eco/eco2/, and synthesizes the changed RTL through L2's spare stage |
| `make l2eco2-layout` | builds L2's layout first, then runs flow/eco2.tcl on its final database, routes the patch's nets alone and writes the final views and GDS into `build/l2eco2/flow` |
| `make eco2-patch-test` | the patch script on L2's placed layout, refusing a missing spare, a spare in use and a pin on another net |
| `make l2eco2-wrong-input-test` | the twelfth bench run at gate level on the ECO's netlist and on a patch with its FLOOR_HI input on the FLOOR_LO compare, which must fail |
| `make l2eco2-register-slack`, `make l2eco2-slack-classes-routed` | slack at the stage-17 registers of L2 and ECO 2, and the ECO's setup by path class |
| `make l2eco2-picture`, `make signoff-ci-l2eco2` | the picture above, and the ECO's lock, bench, mutants and faults as CI runs them |
| `make handoff GRADE=l2eco2`, `make check-own-l2-eco2` | the hand-off views of L2 with ECO 2, named `abraxas_aq_l2`, in `build/l2eco2/handoff/`, read back and with their abstract held equal to L2's, and L2's own checks on the ECO's layout |
| `make lp-release11-power`, `make lp-release11-power-test` | release 1.1's power by group, unit and kind, each SRAM's accesses and clock edges on the workload, the flops without a gate of their own, the hold buffers in the west channel and the SRAM clock arrival at SS and FF, for LP's run record (runs/lp.rst), and the scripts stopping on broken inputs (`RELEASE11_RESULTS` and `RELEASE11_SIGNOFF` name the layout and sign-off run to read) |
| `make handoff GRADE=lp`, `make check-own-lp` | LP's hand-off views, named `abraxas_aq`, in `build/lp/handoff/`, read back and with their abstract held to release 1.1's size and pins, and the own checks on LP's layout at 889 ps, the SRAM gate check among them |
| `make lp-sram-gate-check`, `make lp-sram-gate-check-test` | rising clock edges against accesses at each gated SRAM of LP's netlist over the sign-off's power run, and the check failing with one gate held open |
| `make lp-gate-bench` | the bench's twelve runs, each with its seed, on LP's final netlist |
| `make lp-source`, `lp-synth`, `lp-place`, `lp-cts`, `lp-global-route`, `lp-recovery`, `lp` | LP's copy with the patches in eco/ and then lp/, and its stages with `GRADE=lp` into `build/lp/flow` |
| `make signoff-ci-lp`, `make lp-rtl-equivalence`, `make lp-rtl-enable-equivalence`, `make lp-rtl-equivalence-test`, `make lp-gate-enable-assertion-test` | LP's lock, bench and mutants as CI runs them; its RTL proved against release 1.1's, the enable proof, the proofs on broken copies, and the gate enable assertion on a wrong enable |
| `make lp-power`, `make lp-slack-classes`, `make lp-sram-arrivals`, `make lp-picture` | LP's power tables, hold buffers and SRAM arrivals; setup by path class of release 1.1 and LP; flow/lp_sram_arrivals.tsv from release 1.1's layout; doc/lp_layout.png |
| `make lp-check-floorplan` | LP's floorplan check, as release 1.1's |

`SIGNOFF_FLAGS` passes words such as `--record` or `--release` to the six
sign-off runs, `SIGNOFF_JOBS` sets each run's jobs, `SIGNOFF_LEVELS_AT_ONCE`
how many run side by side, and `SIGNOFF_LANES=3` builds the layouts and runs
the own checks in three lanes side by side. Make `build/` a link to a folder outside the checkout if you
want builds kept across clones.

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface guide, design review, integration notes, of release 1.5 |
| rtl/ | the RTL of release 1.0, one module per file |
| eco/ | ECO 1: patches to the RTL, model, testbench and bench list, and the patch logic with its constraints; eco/eco2/ holds ECO 2's patches, applied after l2/ |
| g1250/ | the grade's patch of the design file: the core clock at 800 ps, its flow settings and constraints |
| l2/ | L2's patches to the RTL, model, testbench and design file |
| lp/ | LP's patches to the RTL and design file |
| model/, tb/ | reference model and testbench of release 1.0 |
| sim/ | behavioural models of the SRAM macros and the clock gate cell |
| constraints/ | SDC by mode, the release's, the grade's and L2's |
| flow/, tools/ | layout scripts, and the tool-specific layer |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run records |
| scripts/, tests/ | the project's own checks and their tests |
