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

# port budgets in func, as in the Gourami-SBR plan, Partition port budgets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# port budgets in shift, as in the Gourami-SBR plan, Partition port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# structure
[[allow]]
what = "unread_input"
names = ["margin_west_i[13]"]
reason = "seed strip -3 changes no seed centre of 0 to 63, which needs strips from -2 on; the port keeps both margins 16 bits wide"

# scan
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the scan ports and ties the outputs low"
