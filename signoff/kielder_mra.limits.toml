# Kielder-MRA limits, from the specification

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
# 3% at 1.25 times the worse workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture", "mbist", "tap"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# descriptor interface, parser adjacent

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# record interface, across a channel to the capture writer

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10.0

# scan and TAP ports, 40% of their clock's period

[[timing.port]]
name = ["scan_*", "tap_*"]
modes = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# clocks and reset

[[timing.port]]
name = ["core_clk", "rst_n"]
modes = ["func", "scan_shift", "scan_capture", "mbist", "tap"]
driver = "BUFx4f_ASAP7_75t_R"

# throughput and latency from the workload, BIST length through the TAP

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 49999

# outline fixed at RTL freeze: 282.42 um by 141.21 um, the 2:1 die at which the frozen netlist fills 53% of the core

[[goal]]
figure = "die_area_um2"
min = 39880.0
max = 39881.0
