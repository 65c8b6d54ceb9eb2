include = "signoff/ncs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ncs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "reset ports are asynchronous and sampled by two plain flops in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_req", "u_regs.bridge_ack", "u_regs.core_reset_flag", "u_apb.core_reset_flag_ack"]
reason = "four-phase handshake levels between clk and pclk, each sampled by two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_write", "u_apb.bridge_addr", "u_apb.bridge_wdata", "u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "transfer fields held stable while the synchronized request or acknowledge qualifies them"
