# ABRAXAS-AQ

ABRAXAS-AQ is the film-grain-aware texture masking estimator of a cinema
mastering encoder. It takes luma in stripes 1,024 samples wide at four 16-bit
samples a cycle, grades every 16x16 block from second differences at full and
half resolution, cross-scale and autocorrelation sums and the fourth-lowest of
sixteen sub-block energies, and emits one 32-bit result per block (QP offset,
class, grain floor, coherence) a fixed 18 core cycles after the beat that
completes the block. It is one flat ASAP7 block, `abraxas_aq`, at 889 ps
(1.125 GHz), with nine SRAM macros, four lanes and a 32-bit AHB-Lite register
port on a 400 MHz fabric clock. It is released at six levels, from release 1.0
to LP, and release 1.6 delivers each of them with ECO 3, which keeps reads of
RESULTS and STRIPES from returning a count that the core never held.

<img src="doc/layout.png" alt="Routed ABRAXAS-AQ, release 1.1" width="320">

Release 1.1's routed block (die 178.740 x 138.510 um) holds the row-buffer and
half-buffer macros in two facing columns on the west side with the front end
between them, BS and SE in the east corners with PE between them, and the
multipliers and accumulators in the middle.

| Level | Sign-off level | What it is |
|---|---|---|
| Release 1.0 | `abraxas_aq` | the first release |
| Release 1.1 | `abraxas_aq_eco1` | release 1.0 with ECO 1, a functional ECO on release 1.0's signed-off routed database that adds the OFFSET_LIMIT register at 0x020, so that rate control can bound the QP offset to `min(max(offset, OFFSET_MIN), OFFSET_MAX)`. With its reset value every result is release 1.0's. |
| 1.25 GHz grade | `abraxas_aq_g1250` | release 1.1 bit for bit and cycle for cycle at 800 ps (5.0 Gsample/s), laid out again from synthesis on release 1.1's die, pins and pin order |
| L2 | `abraxas_aq_l2` | release 1.1's function at two samples a cycle for the encoder rated at 8K and 60 frames/s, top `abraxas_aq_l2`, laid out from synthesis on an outline of its own |
| L2 with ECO 2 | `abraxas_aq_l2_eco2` | L2 grading a block busy whenever its floor is at or above FLOOR_HI, made as a metal-only ECO on L2's signed-off layout with one of its spare cells, top `abraxas_aq_l2` |
| LP | `abraxas_aq_lp` | release 1.1 bit for bit and cycle for cycle at 64.8 mW instead of 73.3 mW, with clock gates in front of five of its SRAMs, laid out again from synthesis on release 1.1's die, pins and pin order |

A core reset clears the counters' Gray registers in one step, and the fabric
side could sample that many-bit step mixed, as a count that the core never
held. With ECO 3 the fabric side takes a code only when two successive
synchronized samples agree, so a read is one `hclk` cycle older ([ECO
3](runs/eco3.rst)). Each level with ECO 3 is an ECO on that level's
signed-off layout, signed off as a level of its own with the locked limits of
the level it mends, that level's final layout as its frozen start, and
ECO 3's goals (at most 200 cells added and 400 nets rerouted, none moved,
removed or resized). The model checker proves that the mended receiver
takes only codes that the core held (`make eco3-proof`):

| Level | With ECO 3 | Sign-off | Setup SS | Hold FF | Power (estimate) | Cells added | Nets rerouted | Own checks |
|---|---|---|---|---|---|---|---|---|
| Release 1.0 | `abraxas_aq_eco3` | `SIGNOFF PASS`, 29 passed | +25.4 ps | +9.4 ps | 73.37 mW | 189 | 252 | 6 of 6 |
| Release 1.1 | `abraxas_aq_eco1_eco3` | `SIGNOFF PASS`, 29 passed | +25.3 ps | +9.4 ps | 73.37 mW | 189 | 252 | 6 of 6 |
| 1.25 GHz grade | `abraxas_aq_g1250_eco3` | `SIGNOFF PASS`, 29 passed | +18.6 ps | +2.5 ps | 82.15 mW | 187 | 247 | 6 of 6 |
| L2 | `abraxas_aq_l2_eco3` | `SIGNOFF PASS`, 29 passed | +21.5 ps | +4.3 ps | 65.28 mW | 187 | 247 | 6 of 6 |
| L2 with ECO 2 | `abraxas_aq_l2_eco2_eco3` | `SIGNOFF PASS`, 30 passed | +21.5 ps | +4.3 ps | 65.28 mW | 187 | 246 | 6 of 6 |
| LP | `abraxas_aq_lp_eco3` | `SIGNOFF PASS`, 29 passed | +17.9 ps | +3.1 ps | 64.84 mW | 189 | 258 | 6 of 6 |

The sign-off figures come from `signoff run signoff/NAME.toml --record` at
`07f84dd` for five levels and at `03004a8` for L2 with ECO 2 (recorded in
`59bf4fb`), and the own checks (`make check-own-eco3-LEVEL`: hand-off views,
scan shift and its failing test, clock tree, outputs after reset, SLVT
share) at `03004a8`. Each added cell count is 64 registers, 116 gates, two
scan enable buffers and one `hclk` leaf buffer for each old leaf that
carries a second stage. `make count-reset-tests` passes on every level with
ECO 3 and fails on wrong counts alone on every level without it.

A chip that places release 1.1 takes the grade or LP unchanged, and a chip
that places a level takes that level with ECO 3 unchanged. The six levels
without ECO 3 are exactly as released in 1.5. Their RTL, patches, scripts
and flow settings are unchanged, and their layouts rebuild byte for byte.
Their sign-off configurations differ only in the counters' crossing reason,
which now says that a read across a core reset can be mixed at that level.

## Targets and results

The table gives each level without ECO 3, from the runs named below it. The
figures of each level with ECO 3 are in the table above and in [ECO
3](runs/eco3.rst).

| Target (specification) | Limit | Release 1.1 | 1.25 GHz grade | L2 | L2 with ECO 2 | LP | Check |
|---|---|---|---|---|---|---|---|
| Core clock | 889 ps, the grade 800 ps | 889 ps | 800 ps, 27 / 8 ps uncertainty, met | 889 ps | 889 ps | 889 ps | sign-off `sdc`, `slack` |
| Throughput | 4 samples a cycle, L2 2 | 4.0 | 4.0 (5.0 Gsample/s) | 2.0 (2.25 Gsample/s) | 2.0 | 4.0 | bench `test=workload` |
| Latency | at most 24 cycles, constant (the grade 18) | 18 in every run, spread 0 | 18 in every run, spread 0 | 18 in every run, spread 0 | 18 in every run, spread 0 | 18 in every run, spread 0 | all twelve bench runs and the gate-level runs |
| Setup, functional | met at SS with OCV | +25.3 ps SS, +191.2 ps TT, +270.4 ps FF (estimate) | +18.6 ps SS, +155.9 ps TT, +223.7 ps FF | +21.5 ps SS, +251.8 ps TT, +308.4 ps FF | +21.5 ps SS, as L2; +56.3 ps at the patched registers | +17.9 ps SS, +205.7 ps TT, +285.8 ps FF | sign-off `slack` |
| Hold, functional | met at SS and FF, with the 8 ps hold uncertainty | +29.6 ps SS, +9.3 ps FF (estimate) | +17.3 ps SS, +2.5 ps FF | +14.3 ps SS, +4.3 ps FF | +14.3 ps SS, +4.3 ps FF, as L2; +31.3 ps at the patched registers | +17.6 ps SS, +3.1 ps FF | sign-off `slack` |
| Setup and hold, shift | met | setup +684.7 ps SS, hold +9.3 ps FF | setup +595.5 ps SS, hold +2.5 ps FF | setup +693.1 ps SS, hold +4.3 ps FF | as L2 | setup +698.2 ps SS, hold +3.1 ps FF | sign-off `slack` |
| Port budgets, hand-off views | in 400 ps, out 445 ps (release 1.1); views read back alone within 3 ps | met; every port group within 2.80 ps of the routed block at SS and FF; abstract equal to the GDS | met; hand-off views within 1.33 ps of the block on every port group | named `abraxas_aq_l2`, every port group within 1.12 ps of the routed block | named `abraxas_aq_l2`, within 1.12 ps; LEF equal to L2's byte for byte below its header | named `abraxas_aq`, within 1.16 ps of the routed block; abstract of equal size and pins | sign-off `sdc`, `make check-handoff` |
| SLVT share of cells | at most 32% | 13.4% (4,477 of 33,306) | 15.6% (5,177 of 33,194); LVT 32.0% | 12.8% (3,039 cells) | 12.8% | 11.6% (3,719 of 32,135) | `make check-vt-share` |
| Idle to full-load standard-cell power | at most 15% | 1.9% with the stream stopped, 2.0% with a commit in the window (estimate) | 2.1% with the stream stopped, 2.2% with a commit in the window (estimate) | 2.4% quiet, 2.6% with a commit (estimate) | 2.4% quiet, 2.6% with a commit (estimate) | 2.0% quiet, 2.1% with a commit (estimate) | `make check-idle-power` |
| Static IR drop | 2% per rail, each SRAM at 2.5 mW (the grade 2.8 mW) | 1.16% VSS (west channel), 0.87% VDD (PE) | 1.28% VSS (west channel's east edge), 1.16% VDD (estimate) | 1.00% VDD, 1.06% VSS (estimate) | 1.06% (estimate), as L2 | 1.32% | sign-off `ir` |
| Hold buffers | the grade: kept out of the west channel | 2,420, 678 of them in the west channel | not met: 224 of 347 lie there (release 1.2: 613 of 1,543), listed in signoff/pending | 248 (1,688 in the first full pass) | 248, as L2 | 692, 239 of them in the west channel | `make l2-hold-buffers`, `make lp-power` |
| Duplicated registers recorded | every one | none duplicated, runs/duplication.csv empty | none duplicated, runs/g1250_duplication.csv empty | none, runs/l2_duplication.csv empty | none, as L2 | none, runs/lp_duplication.csv empty | `make check-duplication` |
| Outline, ports, pins, pin order | frozen (the grade and LP: release 1.1's) | die 178.740 x 138.510 um, 24,757.3 um2; release 1.0's kept, 0 changes each | 0 changes each, die 24,757.3 um2 | die 170.532 x 132.300 um, 22,561.4 um2 | 0 changes each; placement, base layers, clock tree, M8, M9, V7 and V8 unchanged | unchanged; abstract of equal size and pins | sign-off `frozen`, `goals` |
| Clock tree | reported | skew 28 ps at the port registers, latency 242 ps, slew 38.3 ps; clk insertion 183 to 271 ps over every register and SRAM pin, hclk 83 to 108 ps | skew 31 ps among the registers, 14 ps at the port registers, slew 30.2 ps; clk insertion 192 to 287 ps, hclk 88 to 105 ps | port skew 20.9 ps, skew 38.2 ps, slew 29.9 ps; clk insertion 182 to 287 ps over every register and SRAM pin | as L2 | gated SRAM pins at 34 to 40 ps of slew (release 1.1: 27 ps) | sign-off `clocks`, `make check-clock-tree` |
| Power at full rate | reported; LP at most 66.0 mW on the workload | 73.3 mW, of which SRAMs 51.1 mW (estimate) | 82.1 mW, SRAMs 56.9 mW (estimate) | 65.2 mW, SRAMs 51.2 mW, clock 5.5 mW (estimate) | 65.2 mW (estimate), as L2 | 64.78 mW (73.31 mW), of which SRAMs 42.70 mW (51.11 mW) (estimate) | sign-off `power`, `goals` |
| Energy a sample | reported | 16.3 pJ | 16.4 pJ, 0.7% above release 1.1 (estimate) | | | 14.4 pJ (16.3 pJ) | from `power_mw` |
| Placed cells | about 50,000 (estimate), L2 about 20,000 | 33,306 standard cells, 28,219 synthesized from the patched RTL | 33,194 standard cells, 30,257 synthesized | 21,108 synthesized; 22,418 placed and 23,369 routed, besides 2,504 taps and 320 spare and tie cells | as L2, no cell added | 32,135 standard cells, 28,728 synthesized | sign-off `placement`, `size` |
| Utilization | 54% at start | 53.3% at the floorplan, 55.7% routed | 54.2% at the floorplan, 55.8% routed | 53.5% at the floorplan, 54.8% routed | 54.8% routed, as L2 | 53.6% at the floorplan, 55.4% routed | `make utilization` |
| Scan | every flop in a chain, no new port | clock chains 714 and 715 flops, hclk chain 290, all nine shift | all nine shift | 9 chains shift, 4,811 flops with the 32 spare flops | 9 chains shift with the 32 spare flops | 9 chains shift, 715 or 716 flops, 290 on hclk | `make check-scan-shift` |
| Bench, coverage, mutants, faults | pass | 12 of 12 runs, 98.3% lines, 98.1% branches, 28 of 30 and 19 of 20 mutants | 12 of 12 runs at 800 ps, 98.3% lines, 98.1% branches, 28 of 30 and 19 of 20 mutants | 12 of 12 runs; 100% of 587 lines and 265 branches with the five unreachable saturation arms excluded (98.3% and 98.2% without, at `fa0c0c7`); 28 of 30 and 19 of 20 mutants | 12 of 12 runs with `test=grain_floor` reaching each side of each condition; 1,116 blocks moved from grain to busy; 2 of 2 planted faults; 28 of 30 and 19 of 20 mutants | 12 of 12 runs of release 1.1's bench; 28 of 30 and 19 of 20 mutants, as release 1.1 | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Gate-level bench, equivalence, rtl | pass | all pass; the ECO netlist equals the patched RTL's synthesis, and every register pairs with the patched RTL | all pass against release 1.1's patched RTL, which the grade builds unchanged | all pass; `equiv` pairs every register, the 32 spare flops included | `equiv` pairs all 4,812 registers with the changed RTL's synthesis through L2's spare stage; `gatesim` 24 of 24 | 12 of 12 runs at gate level; outputs and every SRAM input proved equal to release 1.1's RTL from reset; each gate's enable proved equal to its SRAM's `ce_in` after reset (`make lp-gate-enable-proof`) | sign-off `gatesim`, `equiv`, `rtl`; `make lp-rtl-equivalence` |
| DRC, LVS, routing | no marker | 0 judged markers, 0 router violations | 0 judged markers, 0 router violations | 0 judged markers, 0 router violations; global route 0 edges over capacity | 0 judged markers, 0 router violations | 0 judged markers, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Change from the frozen start | the level's goals | 194 cells added (at most 200): 61 scan flops, 2 clock gates, 131 gates; 0 start cells moved or removed, none resized; 371 nets rerouted (at most 400); release margins (setup 0, hold 3 ps) met without repair | laid out anew | laid out anew | metal-only: 0 cells added, removed, resized or moved; 4 of 4 nets rerouted (`eco2_not_grain`, `_11560_`, `_11511_`, `spare_10_low`); masks M2, M3, M4, M5, V1, V2, V3, V4 (M1 to M7, V1 to V6 allowed); 1 of 256 spare gates (spare_10's AO22) | laid out anew | sign-off `frozen`, `goals`; `make eco1`, `make l2eco2-gds-compare` |
| Own check of the change | fails on a wrong design | | | | the FLOOR_HI input moved to the FLOOR_LO compare fails the twelfth run at gate level | SRAM gates: edges equal accesses at all five gated SRAMs over the workload; fails with one gate held open | `make l2eco2-wrong-input-test`, `make lp-sram-gate-check` |
| Own checks | pass | 15 passed, 1 failed, the listed miss | 15 passed, 1 failed, the listed miss | 17 passed, 0 failed | 20 of 20 | 21 of 22, the failure the listed root-gate miss | `make check-own-eco1`, `-g1250`, `-l2`, `-l2-eco2`, `-lp` |

Each column comes from one sign-off record and the own checks on the same
layout, unless the Check column names another run:

- Release 1.1: `signoff run signoff/abraxas_aq_eco1.toml --record` at `5b186da` (29 passed) and `make check-own-eco1`, with release 1.0's locked limits, release 1.0's final layout as its frozen start and the ECO's own goals. Its hold buffers come from `make lp-release11-power` on release 1.4's release run.
- 1.25 GHz grade: `signoff run signoff/abraxas_aq_g1250.toml --record` at `cc307b3` (29 passed) and `make check-own-g1250`, with its own locked limits (the core clock at 800 ps, release 1.1's luma and result budgets, each SRAM at 2.8 mW for static drop, latency 18) and release 1.1's final layout as its frozen start.
- L2: `signoff run signoff/abraxas_aq_l2.toml --record` at `8aa92f0` (28 passed) and `make check-own-l2`, with L2's own locked limits, which hold the frozen die area.
- L2 with ECO 2: `signoff run signoff/abraxas_aq_l2_eco2.toml --record` at `ee40541` (30 passed) and `make check-own-l2-eco2` at `fe0dc23`, with L2's locked limits and L2's final layout as its frozen start.
- LP: `signoff run signoff/abraxas_aq_lp.toml --record` at `8158071` (29 passed, recorded in `0b923a3`), on the layout without the recovery stage that the run at `8287708` had ([LP](runs/lp.rst), The recovery stage, measured and removed), and `make check-own-lp`, with release 1.1's limits, the goal of at most 66.0 mW and release 1.1's final layout as its frozen start. Figures in parentheses are release 1.1's, from release 1.4's release run.

Release 1.0 (`1249521`, tag `v1.0`) differs from release 1.1 in four rows:
setup +25.4 ps SS, hold +9.0 ps FF, 33,112 placed cells with 28,100
synthesized, and 55.6% routed. Its power is 73.3 mW as well. Figures on paths
through the SRAMs, power and drop rest on the SRAMs' typical-only views and
are estimates. Utilization is on the specification's definition, cells, taps
and macros over the 174.420 x 134.190 um core (`scripts/utilization.tcl`).
The sign-off's own `utilisation_pct` (62.8%) divides by its `core_area_um2`
of 20,753 um2, the rows alone, and is a different figure.

## Status

Release 1.6 (`18408ee`, tag `v1.6`) adds ECO 3 at every level. Its release
run, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout with
an empty build folder, rebuilt all twelve layouts byte for byte and printed
`SIGNOFF PASS` for every level, the six without ECO 3 and the six with it,
with the release bars and its record compared ([Release
1.6](runs/release.rst)). Its own-check lanes were stopped before their end,
after 14 passed items each of release 1.1's, the grade's and L2's own checks.
The checks of every level with ECO 3 and `make count-reset-tests` then passed
in the same clone. CI passed 31 of 31 steps on a clean clone of `9f16ed0` with
an empty `HOME` in 15 minutes. Commits after `18408ee` add ECO 3's receiver
proof and its test (`make eco3-proof`, `make eco3-proof-test`, in CI and in
`make signoff`) and change the README, the run records and the documents.

Release 1.5 (`00577c1`, tag `v1.5`) is closed. Its release run, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout with an empty build
folder, rebuilt all six layouts byte for byte and printed `SIGNOFF PASS` for
every level with the release bars and its record compared. Every own check
passed but the listed root-gate misses of release 1.1, the grade and LP, and
the gate enable proof and its broken-copy test passed ([Release
1.5](runs/release.rst)). CI passed 27 of 27 steps on a clean clone of `v1.5`
with an empty `HOME` in 15 minutes, beside the release run. Commits after
`00577c1` change only the README, the run records and the documents.

| Level | Stage | Figures from | Open items |
|---|---|---|---|
| Each level with ECO 3 | signed off, released in `v1.6` (`18408ee`) | sign-off records at `07f84dd` and `03004a8` (recorded in `59bf4fb`) | STRIPES steps in successive `hclk` cycles only while `in_sos` beats come less than two `hclk` cycles apart, which only framing errors do, and while they come less than one `hclk` cycle apart a read returns a count from before the run<br>age bounds of a read proved on a 4-bit counter, the grade's for a fixed `hclk` period alone, and the proof's assumption of core resets of at least 16 `clk` edges<br>the sign-off's bench, coverage and mutants run without the synchronizer model, so none of them can see a mixed code<br>`count_reset` outside the sign-off's twelve runs<br>GDS comparisons run by hand (all in [ECO 3](runs/eco3.rst), What stays open)<br>the level's own items below |
| Release 1.0 | signed off, released in `v1.0` (`1249521`) and again in each release since | its release record in runs/signoff.csv | `idle_power_root_gate_test`, the root-gate idle test miss of `make check-own` at 13.2% ([Closure of the listed weaknesses](runs/closure.rst), Idle power limit)<br>three surviving mutants 11, 16 and 90 ([Surviving mutants](runs/mutants.rst))<br>root gate trials judged only at the edges they choose ([Surviving mutants](runs/mutants.rst), Mutant 97)<br>rtl check's undecided register cones and SRAM inputs ([Closure of the listed weaknesses](runs/closure.rst), Register names and the rtl check)<br>timing models of the functional mode only ([Hand-off views and their read-back](runs/handoff.rst), Not checked)<br>51 gcell edges over the adjusted capacity in the last global route ([Global routing across the west macro columns](runs/route_global_congestion.rst))<br>DRC deck on 51 of 252 windows, none over PE ([Static drop at PE](runs/ir_drop.rst), Unchecked)<br>placed cells at two thirds of the plan's 50,000, with nothing added to reach it ([Cell count by unit](runs/cell_count.rst), Totals) |
| Release 1.1 | signed off, released in `v1.1` (`d622794`), unchanged in 1.2.1 to 1.6 | sign-off record at `5b186da` | `idle_power_root_gate_test` in `make check-own-eco1` ([ECO 1](runs/eco1.rst), Status and open items)<br>surviving hand-made fault in the stage-17 limit holds, with no drawn mutant in ECO 1's logic ([ECO 1](runs/eco1.rst), Not done)<br>OFFSET_LIMIT's own clock enable unseen at the ports ([ECO 1](runs/eco1.rst), Not done)<br>either outcome accepted for a fabric reset in mid-commit ([ECO 1](runs/eco1.rst), Status and open items)<br>`offset_limit` test inside the `ahb` run ([ECO 1](runs/eco1.rst), What failed on the way)<br>idle check on release 1.0's testbench ([ECO 1](runs/eco1.rst), Status and open items)<br>release 1.0's items |
| 1.25 GHz grade | signed off, released in `v1.2.1` (`cc307b3`), unchanged in 1.3 to 1.6 | sign-off record at `cc307b3` | `g1250_west_channel_hold_buffers`, 224 of 347 hold buffers in the west channel ([1.25 GHz grade](runs/g1250.rst), Hold buffers and the west channel)<br>hold at FF +2.5 ps ([1.25 GHz grade](runs/g1250.rst), Hold buffers and the west channel)<br>no RTL change, so no proof against release 1.1 and no planted faults ([1.25 GHz grade](runs/g1250.rst), Not done)<br>`idle_power_root_gate_test` at 13.1% in `make check-own-g1250` ([1.25 GHz grade](runs/g1250.rst), Not done) |
| L2 | signed off, released in `v1.3` (`8cb70ea`), unchanged in 1.4 to 1.6 | sign-off record at `8aa92f0` (recorded in `19341cf`) | three surviving mutants ([L2](runs/l2.rst), Mutants)<br>hold at FF +4.3 ps ([L2](runs/l2.rst), Hold buffers)<br>congestion-map gcells over 100% west of SE and along BS's and SE's pin faces, blockage not adopted ([L2](runs/l2.rst), Global route before detailed routing)<br>spare flops' clock leaves taken from the first full pass ([L2](runs/l2.rst), Open)<br>root-gate test failing at 16.4%, with little margin ([L2](runs/l2.rst), Own checks on the closed layout) |
| L2 with ECO 2 | signed off, released in `v1.4` (`0afe544`), unchanged in 1.5 and 1.6 | sign-off record at `ee40541` (recorded in `fe0dc23`), the DEF the same from `61ce26a` on | `test=grain_floor` bounds reached once or twice<br>`Q` checked only through the class<br>OFFSET_LIMIT shown bounding a moved block from above only<br>no drawn mutant in the changed class logic<br>`base_held` setup +56.3 ps and the AO22 loading each compare net with two pins<br>no global connection rules in the spliced DEF<br>GDS comparison allowing M1 changes (all [L2 with ECO 2](runs/l2_eco2.rst), Open items)<br>timing views differing in 74 entries by 0.01 ps ([L2 with ECO 2](runs/l2_eco2.rst), Own checks and views) |
| LP | signed off, released in `v1.5` (`00577c1`), unchanged in 1.6 | sign-off record at `8158071` (recorded in `0b923a3`) | `idle_power_root_gate_test` at 12.3% ([LP](runs/lp.rst), What stays open)<br>no drawn mutant holding a gate open, and the gate enable proof not run on such a copy ([LP](runs/lp.rst), What stays open)<br>the enable proof made by the model checker, since the equivalence tool leaves it undecided ([LP](runs/lp.rst), LP's RTL and its proof)<br>hold +3.1 ps FF and setup +17.9 ps SS, thinner than release 1.1's ([LP](runs/lp.rst), What stays open)<br>gated SRAM pins at 34 to 40 ps of slew ([LP](runs/lp.rst), What stays open)<br>register tree up to 24 ps later than release 1.1's, row buffers 8 to 27 ps later ([LP](runs/lp.rst), What stays open) |

The two rows of signoff/pending are named above beside their levels. Each
run record ends with the level's closed work and its commands.

## Sign-off

The project's sign-off is the machine's `signoff` command, and you need it to
sign off any level. It builds nothing and judges what the flow built against
a level's configuration in signoff/ (`abraxas_aq*.toml`, each including its
locked limits). Only a run that ends with `SIGNOFF PASS` signs a level off.
`SIGNOFF OPEN` means that everything that failed is listed in signoff/pending,
and it is not a sign-off. `signoff help overview` describes the command.
tools/README.rst names the synthesis, layout, simulation and equivalence
tools, their versions and the step that each one runs.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the
tools that tools/README.rst names, OpenROAD for pictures, and the `signoff`
command. Make `build/` a link to a folder outside the checkout if you want
builds kept across clones. The test command is:

    make ci

.ci/run installs make, Python 3, NumPy and time where they are missing and
then runs it. It runs 31 steps in three lanes side by side, each into its own
log in `build/ci-logs`, printed whole at the end, and closes with a line
`N passed, N failed`. The steps are the benches and mutants of every level,
with coverage, locks and planted faults where the level has them, the flows of
release 1.0 and L2 through global placement with the equivalence of each
placed netlist with its RTL, the early sign-off, the floorplan checks with
their bad-input tests, and the tests of the unit count, L2's spare stage and
spare table, ECO 2's patch script, the GDS and abstract comparisons and LP's
picture, and ECO 3's counter test on each level with and without the mend
and its receiver proof with the proof's failing cases.

Each level builds from its own copy of the sources into its own folder:

| Level | Sources | Layout | Folder |
|---|---|---|---|
| Release 1.0 | `rtl/`, locked | `make place`, `make route` | `build/flow` |
| Release 1.1 | `make eco1-source` | `make eco1` | `build/eco1` |
| 1.25 GHz grade | `make g1250-source` | `make g1250-route` | `build/g1250` |
| L2 | `make l2-source` | `make l2-route` | `build/l2` |
| L2 with ECO 2 | `make l2eco2-source` | `make l2eco2-layout` | `build/l2eco2` |
| LP | `make lp-source` | `make lp` | `build/lp` |
| Each level with ECO 3 | `make eco3-LEVEL-source` | `make eco3-LEVEL` | `build/eco3/LEVEL` |

LEVEL is `release`, `eco1`, `g1250`, `l2`, `l2eco2` or `lp`, and the layout
of a level with ECO 3 builds the level's own first.

A layout repeats byte for byte only at the thread count that made it, and the
released layouts were built with `THREADS=8`. To sign off every level, run:

    make signoff THREADS=8

It builds all six levels and each with ECO 3, signs all twelve off, writes the
hand-off views, runs the project's own checks on the layouts, proves L2's
final netlist equal to its RTL, compares ECO 2's GDS with L2's, runs its
wrong-input gate test and runs ECO 3's counter test on every level with and
without the mend, and proves ECO 3's receiver. `SIGNOFF_FLAGS` passes words
such as `--record` or `--release` to the twelve sign-off runs, `SIGNOFF_JOBS`
sets each run's jobs, `SIGNOFF_LEVELS_AT_ONCE` how many run side by side, and
`SIGNOFF_LANES=3` builds the layouts and runs the own checks in three lanes
side by side. `make signoff` exits 2 while the listed misses stand. To sign
off one built level, run `signoff run` on its configuration, for example
`signoff run signoff/abraxas_aq_lp.toml -j 4`.

The hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and
plain SDC of each mode) are written and read back against the block by:

| Level | Command | Folder | Name |
|---|---|---|---|
| Release 1.1 | `make handoff` | `build/handoff/` | `abraxas_aq` |
| Release 1.0 | `make handoff HANDOFF_LAYOUT=release` | `build/handoff/` | `abraxas_aq` |
| 1.25 GHz grade | `make handoff GRADE=g1250` | `build/g1250/handoff/` | `abraxas_aq` |
| L2 | `make handoff GRADE=l2` | `build/l2/handoff/` | `abraxas_aq_l2` |
| L2 with ECO 2 | `make handoff GRADE=l2eco2` | `build/l2eco2/handoff/` | `abraxas_aq_l2` |
| LP | `make handoff GRADE=lp` | `build/lp/handoff/` | `abraxas_aq` |
| Each level with ECO 3 | `make handoff-eco3-LEVEL` | `build/eco3/LEVEL/handoff/` | the level's |

The [integration notes](doc/integration.rst) tell you how to place, connect
and time each of them in a chip.

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface guide, design review, integration notes, of release 1.6 |
| rtl/ | the RTL of release 1.0, one module per file |
| eco/ | ECO 1: patches to the RTL, model, testbench and bench list, and the patch logic with its constraints; eco/eco2/ holds ECO 2's patches, applied after l2/; eco/eco3/ holds ECO 3's patches, applied after each level's own, and its patch logic |
| g1250/ | the grade's patch of the design file: the core clock at 800 ps, its flow settings and constraints |
| l2/ | L2's patches to the RTL, model, testbench and design file |
| lp/ | LP's patches to the RTL and design file |
| model/, tb/ | reference model and testbench of release 1.0 |
| sim/ | behavioural models of the SRAM macros and the clock gate cell, and of a synchronizer's first stage for ECO 3's counter test |
| constraints/ | SDC by mode, the release's, the grade's and L2's |
| flow/, tools/ | layout scripts, and the tool-specific layer |
| formal/ | the proofs run by the model checker |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run records |
| scripts/, tests/ | the project's own checks and their tests |
