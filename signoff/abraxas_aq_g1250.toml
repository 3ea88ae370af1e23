include = "signoff/abraxas_aq_g1250.limits.toml"
design = "build/g1250/src/design.json"

# Release 1.2's 1.25 GHz grade: release 1.1's function implemented anew at 800 ps from synthesis to GDS,
# built from the patched copy of the sources
[vars]
layout = "build/g1250/flow"
release11 = "build/eco1/flow"

[files]
synth = "$layout/synth/abraxas_aq.v"
def = "$layout/results/asap7/abraxas_aq/base/6_final.def"
gds = "$layout/results/asap7/abraxas_aq/base/6_final.gds"

# A drop-in for release 1.1: its final layout's outline, ports, pins and pin order stand; cells and macros may move
[frozen]
start = "$release11/results/asap7/abraxas_aq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/abraxas_aq_g1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abraxas_aq_g1250_shift.sdc"]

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
