[vars]
layout = "build/flow"
power_run = "full_load"
power_window = "full_load"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
from = ["u_apb.bridge_req", "u_regs.bridge_ack", "u_regs.core_reset_flag", "u_apb.core_reset_flag_ack", "u_apb.apb_reset_flag", "u_regs.apb_reset_flag_ack"]
reason = "four-phase handshake levels between clk and pclk, each sampled by two plain flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_write", "u_apb.bridge_addr", "u_apb.bridge_wdata", "u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "transfer fields held stable while the synchronized request or acknowledge qualifies them"

# FAULTS
# The wrappers' enable check cannot fail as written, since the enable is the
# access request itself, and mutants run without assertions. This fault ties a
# capture SRAM's enable high to show the check live in the bench runs.
[[fault]]
name = "sram_enable_idle"
patch = "tests/faults/sram_enable_idle.patch"
fails = "bench"

# The locked bench cannot show a context request taken twice, since after an
# APB reset the register file raises no request until the core side is idle.
# The scheduler's unit bench checks that each request gets exactly one
# acknowledge.
[[fault]]
name = "context_request_twice"
patch = "tests/faults/context_request_twice.patch"
command = "python3 tests/unit/sched/run.py"
says = "acknowledges without an open request"

# Derotation of every sample shows only when a subframe sample is taken in the
# cycles just before a search starts, which the search run arranges.
[[fault]]
name = "derotation_always_on"
patch = "tests/faults/derotation_always_on.patch"
fails = "bench"


# POWER
# Full load gives the activity, and the bump array feeds the grid. The source
# points below are written by scripts/bumps.py from the final DEF.
[power]
workload = "test=$power_run"
from_ns = "${power_window}_start_ns"
to_ns = "${power_window}_end_ns"
sources.VDD = [
  ["M9", 17.080, 21.300],
  ["M9", 17.080, 23.300],
  ["M9", 17.080, 25.300],
  ["M9", 17.080, 27.300],
  ["M9", 17.080, 29.300],
  ["M9", 17.080, 31.300],
  ["M9", 17.080, 33.300],
  ["M9", 17.080, 35.300],
  ["M9", 17.080, 37.300],
  ["M9", 6.280, 21.300],
  ["M9", 6.280, 23.300],
  ["M9", 6.280, 25.300],
  ["M9", 6.280, 27.300],
  ["M9", 6.280, 29.300],
  ["M9", 6.280, 31.300],
  ["M9", 6.280, 33.300],
  ["M9", 6.280, 35.300],
  ["M9", 6.280, 37.300],
  ["M9", 114.280, 21.300],
  ["M9", 114.280, 23.300],
  ["M9", 114.280, 25.300],
  ["M9", 114.280, 27.300],
  ["M9", 114.280, 29.300],
  ["M9", 114.280, 31.300],
  ["M9", 114.280, 33.300],
  ["M9", 114.280, 35.300],
  ["M9", 114.280, 37.300],
  ["M9", 103.480, 21.300],
  ["M9", 103.480, 23.300],
  ["M9", 103.480, 25.300],
  ["M9", 103.480, 27.300],
  ["M9", 103.480, 29.300],
  ["M9", 103.480, 31.300],
  ["M9", 103.480, 33.300],
  ["M9", 103.480, 35.300],
  ["M9", 103.480, 37.300],
  ["M9", 60.280, 71.300],
  ["M9", 60.280, 73.300],
  ["M9", 60.280, 75.300],
  ["M9", 60.280, 77.300],
  ["M9", 60.280, 79.300],
  ["M9", 60.280, 81.300],
  ["M9", 60.280, 83.300],
  ["M9", 60.280, 85.300],
  ["M9", 60.280, 87.300],
  ["M9", 157.480, 71.300],
  ["M9", 157.480, 73.300],
  ["M9", 157.480, 75.300],
  ["M9", 157.480, 77.300],
  ["M9", 157.480, 79.300],
  ["M9", 157.480, 81.300],
  ["M9", 157.480, 83.300],
  ["M9", 157.480, 85.300],
  ["M9", 157.480, 87.300],
  ["M9", 17.080, 121.300],
  ["M9", 17.080, 123.300],
  ["M9", 17.080, 125.300],
  ["M9", 17.080, 127.300],
  ["M9", 17.080, 129.300],
  ["M9", 17.080, 131.300],
  ["M9", 17.080, 133.300],
  ["M9", 17.080, 135.300],
  ["M9", 17.080, 137.300],
  ["M9", 6.280, 121.300],
  ["M9", 6.280, 123.300],
  ["M9", 6.280, 125.300],
  ["M9", 6.280, 127.300],
  ["M9", 6.280, 129.300],
  ["M9", 6.280, 131.300],
  ["M9", 6.280, 133.300],
  ["M9", 6.280, 135.300],
  ["M9", 6.280, 137.300],
  ["M9", 114.280, 121.300],
  ["M9", 114.280, 123.300],
  ["M9", 114.280, 125.300],
  ["M9", 114.280, 127.300],
  ["M9", 114.280, 129.300],
  ["M9", 114.280, 131.300],
  ["M9", 114.280, 133.300],
  ["M9", 114.280, 135.300],
  ["M9", 114.280, 137.300],
  ["M9", 103.480, 121.300],
  ["M9", 103.480, 123.300],
  ["M9", 103.480, 125.300],
  ["M9", 103.480, 127.300],
  ["M9", 103.480, 129.300],
  ["M9", 103.480, 131.300],
  ["M9", 103.480, 133.300],
  ["M9", 103.480, 135.300],
  ["M9", 103.480, 137.300],
  ["M9", 60.280, 171.300],
  ["M9", 60.280, 173.300],
  ["M9", 60.280, 175.300],
  ["M9", 60.280, 177.300],
  ["M9", 60.280, 179.300],
  ["M9", 60.280, 181.300],
  ["M9", 60.280, 183.300],
  ["M9", 60.280, 185.300],
  ["M9", 60.280, 187.300],
  ["M9", 157.480, 171.300],
  ["M9", 157.480, 173.300],
  ["M9", 157.480, 175.300],
  ["M9", 157.480, 177.300],
  ["M9", 157.480, 179.300],
  ["M9", 157.480, 181.300],
  ["M9", 157.480, 183.300],
  ["M9", 157.480, 185.300],
  ["M9", 157.480, 187.300],
  ["M9", 17.080, 221.300],
  ["M9", 17.080, 223.300],
  ["M9", 17.080, 225.300],
  ["M9", 17.080, 227.300],
  ["M9", 17.080, 229.300],
  ["M9", 17.080, 231.300],
  ["M9", 17.080, 233.300],
  ["M9", 17.080, 235.300],
  ["M9", 17.080, 237.300],
  ["M9", 6.280, 221.300],
  ["M9", 6.280, 223.300],
  ["M9", 6.280, 225.300],
  ["M9", 6.280, 227.300],
  ["M9", 6.280, 229.300],
  ["M9", 6.280, 231.300],
  ["M9", 6.280, 233.300],
  ["M9", 6.280, 235.300],
  ["M9", 6.280, 237.300],
  ["M9", 114.280, 221.300],
  ["M9", 114.280, 223.300],
  ["M9", 114.280, 225.300],
  ["M9", 114.280, 227.300],
  ["M9", 114.280, 229.300],
  ["M9", 114.280, 231.300],
  ["M9", 114.280, 233.300],
  ["M9", 114.280, 235.300],
  ["M9", 114.280, 237.300],
  ["M9", 103.480, 221.300],
  ["M9", 103.480, 223.300],
  ["M9", 103.480, 225.300],
  ["M9", 103.480, 227.300],
  ["M9", 103.480, 229.300],
  ["M9", 103.480, 231.300],
  ["M9", 103.480, 233.300],
  ["M9", 103.480, 235.300],
  ["M9", 103.480, 237.300],
]
sources.VSS = [
  ["M9", 67.880, 21.300],
  ["M9", 67.880, 23.300],
  ["M9", 67.880, 25.300],
  ["M9", 67.880, 27.300],
  ["M9", 67.880, 29.300],
  ["M9", 67.880, 31.300],
  ["M9", 67.880, 33.300],
  ["M9", 67.880, 35.300],
  ["M9", 67.880, 37.300],
  ["M9", 57.080, 21.300],
  ["M9", 57.080, 23.300],
  ["M9", 57.080, 25.300],
  ["M9", 57.080, 27.300],
  ["M9", 57.080, 29.300],
  ["M9", 57.080, 31.300],
  ["M9", 57.080, 33.300],
  ["M9", 57.080, 35.300],
  ["M9", 57.080, 37.300],
  ["M9", 165.080, 21.300],
  ["M9", 165.080, 23.300],
  ["M9", 165.080, 25.300],
  ["M9", 165.080, 27.300],
  ["M9", 165.080, 29.300],
  ["M9", 165.080, 31.300],
  ["M9", 165.080, 33.300],
  ["M9", 165.080, 35.300],
  ["M9", 165.080, 37.300],
  ["M9", 154.280, 21.300],
  ["M9", 154.280, 23.300],
  ["M9", 154.280, 25.300],
  ["M9", 154.280, 27.300],
  ["M9", 154.280, 29.300],
  ["M9", 154.280, 31.300],
  ["M9", 154.280, 33.300],
  ["M9", 154.280, 35.300],
  ["M9", 154.280, 37.300],
  ["M9", 13.880, 71.300],
  ["M9", 13.880, 73.300],
  ["M9", 13.880, 75.300],
  ["M9", 13.880, 77.300],
  ["M9", 13.880, 79.300],
  ["M9", 13.880, 81.300],
  ["M9", 13.880, 83.300],
  ["M9", 13.880, 85.300],
  ["M9", 13.880, 87.300],
  ["M9", 3.080, 71.300],
  ["M9", 3.080, 73.300],
  ["M9", 3.080, 75.300],
  ["M9", 3.080, 77.300],
  ["M9", 3.080, 79.300],
  ["M9", 3.080, 81.300],
  ["M9", 3.080, 83.300],
  ["M9", 3.080, 85.300],
  ["M9", 3.080, 87.300],
  ["M9", 111.080, 71.300],
  ["M9", 111.080, 73.300],
  ["M9", 111.080, 75.300],
  ["M9", 111.080, 77.300],
  ["M9", 111.080, 79.300],
  ["M9", 111.080, 81.300],
  ["M9", 111.080, 83.300],
  ["M9", 111.080, 85.300],
  ["M9", 111.080, 87.300],
  ["M9", 67.880, 121.300],
  ["M9", 67.880, 123.300],
  ["M9", 67.880, 125.300],
  ["M9", 67.880, 127.300],
  ["M9", 67.880, 129.300],
  ["M9", 67.880, 131.300],
  ["M9", 67.880, 133.300],
  ["M9", 67.880, 135.300],
  ["M9", 67.880, 137.300],
  ["M9", 57.080, 121.300],
  ["M9", 57.080, 123.300],
  ["M9", 57.080, 125.300],
  ["M9", 57.080, 127.300],
  ["M9", 57.080, 129.300],
  ["M9", 57.080, 131.300],
  ["M9", 57.080, 133.300],
  ["M9", 57.080, 135.300],
  ["M9", 57.080, 137.300],
  ["M9", 165.080, 121.300],
  ["M9", 165.080, 123.300],
  ["M9", 165.080, 125.300],
  ["M9", 165.080, 127.300],
  ["M9", 165.080, 129.300],
  ["M9", 165.080, 131.300],
  ["M9", 165.080, 133.300],
  ["M9", 165.080, 135.300],
  ["M9", 165.080, 137.300],
  ["M9", 154.280, 121.300],
  ["M9", 154.280, 123.300],
  ["M9", 154.280, 125.300],
  ["M9", 154.280, 127.300],
  ["M9", 154.280, 129.300],
  ["M9", 154.280, 131.300],
  ["M9", 154.280, 133.300],
  ["M9", 154.280, 135.300],
  ["M9", 154.280, 137.300],
  ["M9", 13.880, 171.300],
  ["M9", 13.880, 173.300],
  ["M9", 13.880, 175.300],
  ["M9", 13.880, 177.300],
  ["M9", 13.880, 179.300],
  ["M9", 13.880, 181.300],
  ["M9", 13.880, 183.300],
  ["M9", 13.880, 185.300],
  ["M9", 13.880, 187.300],
  ["M9", 3.080, 171.300],
  ["M9", 3.080, 173.300],
  ["M9", 3.080, 175.300],
  ["M9", 3.080, 177.300],
  ["M9", 3.080, 179.300],
  ["M9", 3.080, 181.300],
  ["M9", 3.080, 183.300],
  ["M9", 3.080, 185.300],
  ["M9", 3.080, 187.300],
  ["M9", 111.080, 171.300],
  ["M9", 111.080, 173.300],
  ["M9", 111.080, 175.300],
  ["M9", 111.080, 177.300],
  ["M9", 111.080, 179.300],
  ["M9", 111.080, 181.300],
  ["M9", 111.080, 183.300],
  ["M9", 111.080, 185.300],
  ["M9", 111.080, 187.300],
  ["M9", 67.880, 221.300],
  ["M9", 67.880, 223.300],
  ["M9", 67.880, 225.300],
  ["M9", 67.880, 227.300],
  ["M9", 67.880, 229.300],
  ["M9", 67.880, 231.300],
  ["M9", 67.880, 233.300],
  ["M9", 67.880, 235.300],
  ["M9", 67.880, 237.300],
  ["M9", 57.080, 221.300],
  ["M9", 57.080, 223.300],
  ["M9", 57.080, 225.300],
  ["M9", 57.080, 227.300],
  ["M9", 57.080, 229.300],
  ["M9", 57.080, 231.300],
  ["M9", 57.080, 233.300],
  ["M9", 57.080, 235.300],
  ["M9", 57.080, 237.300],
  ["M9", 165.080, 221.300],
  ["M9", 165.080, 223.300],
  ["M9", 165.080, 225.300],
  ["M9", 165.080, 227.300],
  ["M9", 165.080, 229.300],
  ["M9", 165.080, 231.300],
  ["M9", 165.080, 233.300],
  ["M9", 165.080, 235.300],
  ["M9", 165.080, 237.300],
  ["M9", 154.280, 221.300],
  ["M9", 154.280, 223.300],
  ["M9", 154.280, 225.300],
  ["M9", 154.280, 227.300],
  ["M9", 154.280, 229.300],
  ["M9", 154.280, 231.300],
  ["M9", 154.280, 233.300],
  ["M9", 154.280, 235.300],
  ["M9", 154.280, 237.300],
]
