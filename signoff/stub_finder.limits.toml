# stub_finder: the hardened stub-finding partition, placed four times
kind = "block"
kit = "ihp-sg13g2"
# planned cells of one partition
cells = 16000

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

# power on the bench's workload, functional mode, typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
