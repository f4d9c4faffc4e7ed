# stub_finder, the hardened partition placed four times in gourami_sbr
include = "signoff/stub_finder.limits.toml"
design = "designs/stub_finder.json"
patience = 2

[files]
synth = "build/stub_finder/1_synth.v"
odb = "build/stub_finder/final.odb"
gds = "build/stub_finder/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/stub_finder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stub_finder.shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Every signal port is registered within about 50 um of its pin and faces a
# band register or the next partition's register, so half the period is
# given to each side. The plan's table of partition port budgets gives the
# reason for each group.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data moves at 40 ns, so every port gets the top's shift budget.
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the scan ports and ties the outputs low"
