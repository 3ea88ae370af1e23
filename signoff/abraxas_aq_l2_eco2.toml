include = "signoff/abraxas_aq_l2_eco2.limits.toml"
design = "build/l2eco2/src/design.json"

# L2 with ECO 2: grain only below the busy floor, as a metal-only change of L2's signed-off layout with its
# spare cells, built from L2's patched copy of the sources with the patches in eco/eco2/
[vars]
layout = "build/l2eco2/flow"
start = "build/l2/flow"

# The changed RTL's synthesis through L2's spare stage, so that every register pairs, the spare flops included
[files]
synth = "$layout/synth/abraxas_aq_l2_spares.v"
def = "$layout/results/asap7/abraxas_aq_l2/base/6_final.def"
gds = "$layout/results/asap7/abraxas_aq_l2/base/6_final.gds"

# L2's final layout is the start of the ECO; every mask below the metal and the supply's top layers stay
[frozen]
start = "$start/results/asap7/abraxas_aq_l2/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO: cells, fill, pins, the clock tree and the supply's straps on M8 and M9 stay as L2 left them"

# Metal-only targets: no cell added, removed, resized or moved, and no net rerouted beyond the patch's own four
# (its output net, the two compare nets that it reads and the tie net of the spare's cluster)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/abraxas_aq_l2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abraxas_aq_l2_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and every clock gate's test enable is tied to scan_mode then"

# Level handshakes, each into a two-flop synchronizer of aq_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_commit.commit_req*"]
reason = "commit request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.commit_ack*"]
reason = "commit acknowledge, a level held until the request drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.core_unconfigured*"]
reason = "not configured level of the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_report.err_req*"]
reason = "framing error request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_error.u_req_sync.data_out*"]
reason = "framing error acknowledge, the fabric's synchronized request returned as a level"

# Counters that cross as Gray code, one synchronizer a bit
[[crossing]]
scheme = "synchroniser"
from = ["u_results_counter.gray*", "u_stripes_counter.gray*"]
reason = "result and stripe counts in Gray code, which a count changes by one bit and a core reset by many at once, so that a read across a core reset can return a mixed count at this level, which ECO 3 mends"

# The commit set holds still while the request or its acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_commit.commit_set*"]
reason = "the core copies the commit set only while its synchronized request is up and the set holds still"

# Saturating arms that no picture reaches: with operands of at most 512 in magnitude a product is at most 2^18,
# so no block sum (256 products, or 128 of weight two) passes 2^26 in magnitude
[[coverage.exclude]]
module = "aq_block_accumulator"
text = ["if (total[s] > SUM_MAX) begin", "end else if (total[s] < SUM_MIN) begin"]
reason = "a block sum is at most 2^26 in magnitude, far inside the 32-bit saturation bounds"

# The decision unit's operand sums add two block sums of at most 2^26 each
[[coverage.exclude]]
module = "aq_decision"
text = ["if (energy_total > 33'(SUM_MAX)) begin", "if (lag_total > 33'(SUM_MAX)) begin"]
reason = "each total adds two block sums of at most 2^26, so it stays far below 2^31 - 1"

# The lag ratio passes 4095 only with the lag total 2^16 times the energy (16 octaves at 128 codes an octave).
# Every lag-1 product has one factor inside the window, whose square counts in the energy, and one of at most
# 512 in magnitude, so the lag total stays within about 2^10 times the energy, and is 0 when the energy is 0
[[coverage.exclude]]
module = "aq_decision"
text = ["end else if (lag_ratio > 14'sd4095) begin"]
reason = "the lag total is at most about 2^10 times the energy, and this arm needs 2^16"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "AHB-Lite burst and protection codes are accepted and ignored, since every transfer is a single word"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY are told apart from NONSEQ and SEQ by htrans[1] alone, since both pairs are handled alike"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[30]", "hwdata[31]"]
reason = "no register field holds these write data bits, so writes to them are ignored"

[[allow]]
what = "constant_output"
names = ["hrdata[30]", "hrdata[31]"]
reason = "no register field holds these read data bits, so they always read 0"


# ECO 2's rule planted wrong in the bench's copy of the sources
[[fault]]
patch = "tests/faults/l2eco2_flat_dropped.patch"
build = "make l2eco2-source"
fails = "bench"

[[fault]]
patch = "tests/faults/l2eco2_acorr_inclusive.patch"
build = "make l2eco2-source"
fails = "bench"
