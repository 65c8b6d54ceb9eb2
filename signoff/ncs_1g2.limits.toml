# 1.2 GHz speed grade of the engine on the same die: every limit of the
# specification, with the core clock at 833 ps in place of 940 ps.
kind = "block"
kit = "asap7"
cells = 96000                    # ceiling, twice the 48,000 estimate

[limits]
ir_drop_pct = 2.4                # 3% at 1.25 times full-load power

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_sss_symbol_cycles"
max = 2688                       # ceil(1008 / 24) passes of 64 cycles at LANES = 24

# OUTLINE AT RTL FREEZE
# Die of 168.048 x 251.100 um, 3:2, from 54% utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
max = 42197
