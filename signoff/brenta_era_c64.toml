include = "signoff/brenta_era_c64.limits.toml"
design = "designs/brenta_era_c64.json"

# the extracted layout's timing audit needs more than the default hour
patience = 3

# base is the flow's own layout, eco the layout of the post-route timing ECO
[vars]
layout = "eco"

[files]
synth = "build/brenta_era_c64/synth/brenta_era_c64.v"
def = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/$layout/6_final.def"
gds = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/$layout/6_final.gds"

# The ECO adds delay cells to the routed layout of the flow and reroutes their nets, and nothing else.
[frozen]
start = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# hold margin that the block keeps for flat timing at the top
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/brenta_era_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brenta_era_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each sampled by its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_level", "u_regs.ack_level", "u_regs.core_busy"]
reason = "four-phase handshake levels and the core-busy flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request held by the ring node until acknowledged, captured when the core sees the request level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_error"]
reason = "response held by the core until the request falls, captured when the ring node sees the acknowledge level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
