include = "signoff/abraxas_aq_lp.limits.toml"
design = "build/eco3/lp/src/design.json"

# LP with ECO 3: the counters' receiver takes a code only when two successive samples agree,
# as an ECO on LP's signed-off database, built from LP's patched copy with the patches in eco/eco3/
[vars]
layout = "build/eco3/lp/flow"
start = "build/lp/flow"

[files]
synth = "$layout/synth/abraxas_aq.v"
def = "$layout/results/asap7/abraxas_aq/base/6_final.def"
gds = "$layout/results/asap7/abraxas_aq/base/6_final.gds"

# The level's final layout is the start of the ECO; no start cell moves
[frozen]
start = "$start/results/asap7/abraxas_aq/base/6_final.def"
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
sdc = ["constraints/abraxas_aq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abraxas_aq_shift.sdc"]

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
