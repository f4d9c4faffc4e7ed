# Gourami-SBR top level with its four stub_finder partitions
include = "signoff/gourami_sbr.limits.toml"
design = "designs/gourami_sbr.json"
patience = 4

[files]
synth = "build/gourami_sbr/1_synth.v"
odb = "build/gourami_sbr/final.odb"
gds = "build/gourami_sbr/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/gourami_sbr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gourami_sbr.shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "stub_finder"
lef = "build/stub_finder/stub_finder.lef"
gds = "build/stub_finder/final.gds"
lib = { slow = "build/stub_finder/stub_finder_slow.lib", typical = "build/stub_finder/stub_finder_typ.lib", fast = "build/stub_finder/stub_finder_fast.lib" }

# Scan ports carry no functional data, but their paths are still timed in
# func mode: give them the control input's and the stub output's budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.3]

# asynchronous reset
[[crossing]]
scheme = "other"
from = ["rst_ni"]
modes = ["shift"]
reason = "in test mode every reset comes straight from rst_ni, so that the tester controls it"

[[crossing]]
scheme = "reset"
from = ["rst_ni"]
modes = ["func"]
reason = "rst_ni is asserted at any time and released through the two-stage reset_sync"

# scan
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL declares the scan ports and ties the outputs low"
