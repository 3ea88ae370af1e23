include = "signoff/abraxas_aq_l2.limits.toml"
design = "build/eco3/l2/src/design.json"

# L2 with ECO 3: the counters' receiver takes a code only when two successive samples agree,
# as an ECO on L2's signed-off database, built from L2's patched copy with the patches in eco/eco3/
[vars]
layout = "build/eco3/l2/flow"
start = "build/l2/flow"

[files]
synth = "$layout/synth/abraxas_aq_l2_spares.v"
def = "$layout/results/asap7/abraxas_aq_l2/base/6_final.def"
gds = "$layout/results/asap7/abraxas_aq_l2/base/6_final.gds"

# The level's final layout is the start of the ECO; no start cell moves
[frozen]
start = "$start/results/asap7/abraxas_aq_l2/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets: ECO 3's 64 registers and about 120 gates within 200 new cells, about two rerouted
# nets a new cell, and no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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

# Counters that cross as Gray code, one synchronizer a bit, held until two samples agree
[[crossing]]
scheme = "synchroniser"
from = ["u_results_counter.gray*", "u_stripes_counter.gray*"]
reason = "result and stripe counts in Gray code, which a count changes by one bit and a core reset by many, so the receiver takes only a code that two successive synchronized samples agree on"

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

