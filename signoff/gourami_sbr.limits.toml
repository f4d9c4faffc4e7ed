# gourami_sbr: the top level, with four stub_finder partitions
kind = "block"
kit = "ihp-sg13g2"
# planned cells of the top, without its partitions, as the first synthesis at
# a window half-width of 7 strips measured them
cells = 26000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "strip_*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "stub_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "readout_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# power on the bench's workload, functional mode, typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_crossing_cycles"
max = 3.0

[[goal]]
figure = "bench_trigger_rate_mhz"
min = 1.0

[[goal]]
figure = "bench_events_lost"
max = 0

[[goal]]
figure = "bench_stub_latency_cycles"
max = 14

# outline frozen at RTL freeze: 5,006.40 by 1,112.58 um
[[goal]]
figure = "die_area_um2"
max = 5570021

# power on the workload, each partition counted with its own run: at least
# 10% under release 2.1's 141.07 mW
[[goal]]
figure = "power_mw"
max = 126.9
