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

# outline frozen at RTL freeze
[[goal]]
figure = "die_width_um"
max = 5006.40

[[goal]]
figure = "die_height_um"
max = 1112.58

# The kit's extra DRC rules ran for over 75 minutes a deck on the top in run
# top-signoff-1. Leave them out at this level, as signoff's release does for
# any design over 10,000 cells; the partition runs them on its own GDS.
[decks]
extra_rules = false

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

# supplies
# The chip's supply ring meets each TopMetal2 strap at the west and east ends of the core, and no other feed
# reaches the block, so every strap is fed at both of its ends only.
[power]
sources.VDD = [
    ["TopMetal2", 12.0, 47.88], ["TopMetal2", 4764.9, 47.88], ["TopMetal2", 12.0, 98.28], ["TopMetal2", 4764.9, 98.28],
    ["TopMetal2", 12.0, 148.68], ["TopMetal2", 4764.9, 148.68], ["TopMetal2", 12.0, 199.08], ["TopMetal2", 4764.9, 199.08],
    ["TopMetal2", 12.0, 249.48], ["TopMetal2", 4764.9, 249.48], ["TopMetal2", 12.0, 299.88], ["TopMetal2", 4764.9, 299.88],
    ["TopMetal2", 12.0, 350.28], ["TopMetal2", 4764.9, 350.28], ["TopMetal2", 12.0, 400.68], ["TopMetal2", 4764.9, 400.68],
    ["TopMetal2", 12.0, 451.08], ["TopMetal2", 4764.9, 451.08], ["TopMetal2", 12.0, 501.48], ["TopMetal2", 4764.9, 501.48],
    ["TopMetal2", 12.0, 551.88], ["TopMetal2", 4764.9, 551.88], ["TopMetal2", 12.0, 602.28], ["TopMetal2", 4764.9, 602.28],
    ["TopMetal2", 12.0, 652.68], ["TopMetal2", 4764.9, 652.68], ["TopMetal2", 12.0, 703.08], ["TopMetal2", 4764.9, 703.08],
    ["TopMetal2", 12.0, 753.48], ["TopMetal2", 4764.9, 753.48], ["TopMetal2", 12.0, 803.88], ["TopMetal2", 4764.9, 803.88],
    ["TopMetal2", 12.0, 854.28], ["TopMetal2", 4764.9, 854.28], ["TopMetal2", 12.0, 904.68], ["TopMetal2", 4764.9, 904.68],
    ["TopMetal2", 12.0, 955.08], ["TopMetal2", 4764.9, 955.08], ["TopMetal2", 12.0, 1005.48], ["TopMetal2", 4764.9, 1005.48],
    ["TopMetal2", 12.0, 1055.88], ["TopMetal2", 4764.9, 1055.88], ["TopMetal2", 12.0, 1106.28], ["TopMetal2", 4764.9, 1106.28],
]
sources.VSS = [
    ["TopMetal2", 12.0, 22.68], ["TopMetal2", 4764.9, 22.68], ["TopMetal2", 12.0, 73.08], ["TopMetal2", 4764.9, 73.08],
    ["TopMetal2", 12.0, 123.48], ["TopMetal2", 4764.9, 123.48], ["TopMetal2", 12.0, 173.88], ["TopMetal2", 4764.9, 173.88],
    ["TopMetal2", 12.0, 224.28], ["TopMetal2", 4764.9, 224.28], ["TopMetal2", 12.0, 274.68], ["TopMetal2", 4764.9, 274.68],
    ["TopMetal2", 12.0, 325.08], ["TopMetal2", 4764.9, 325.08], ["TopMetal2", 12.0, 375.48], ["TopMetal2", 4764.9, 375.48],
    ["TopMetal2", 12.0, 425.88], ["TopMetal2", 4764.9, 425.88], ["TopMetal2", 12.0, 476.28], ["TopMetal2", 4764.9, 476.28],
    ["TopMetal2", 12.0, 526.68], ["TopMetal2", 4764.9, 526.68], ["TopMetal2", 12.0, 577.08], ["TopMetal2", 4764.9, 577.08],
    ["TopMetal2", 12.0, 627.48], ["TopMetal2", 4764.9, 627.48], ["TopMetal2", 12.0, 677.88], ["TopMetal2", 4764.9, 677.88],
    ["TopMetal2", 12.0, 728.28], ["TopMetal2", 4764.9, 728.28], ["TopMetal2", 12.0, 778.68], ["TopMetal2", 4764.9, 778.68],
    ["TopMetal2", 12.0, 829.08], ["TopMetal2", 4764.9, 829.08], ["TopMetal2", 12.0, 879.48], ["TopMetal2", 4764.9, 879.48],
    ["TopMetal2", 12.0, 929.88], ["TopMetal2", 4764.9, 929.88], ["TopMetal2", 12.0, 980.28], ["TopMetal2", 4764.9, 980.28],
    ["TopMetal2", 12.0, 1030.68], ["TopMetal2", 4764.9, 1030.68], ["TopMetal2", 12.0, 1081.08], ["TopMetal2", 4764.9, 1081.08],
]
