# Gourami-SBR top level: modes, outline, macros, exceptions and supplies of every top level build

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
# written by scripts/supply_feeds.py from the top's grid
[power]
sources.VDD = [
    ["TopMetal2", 12.08, 14.0], ["TopMetal2", 4986.18, 14.0], ["TopMetal2", 12.08, 35.28], ["TopMetal2", 4994.32, 35.28],
    ["TopMetal2", 12.08, 60.48], ["TopMetal2", 4994.32, 60.48], ["TopMetal2", 12.08, 85.68], ["TopMetal2", 4994.32, 85.68],
    ["TopMetal2", 12.08, 110.88], ["TopMetal2", 4994.32, 110.88], ["TopMetal2", 12.08, 136.08], ["TopMetal2", 4994.32, 136.08],
    ["TopMetal2", 12.08, 161.28], ["TopMetal2", 4994.32, 161.28], ["TopMetal2", 12.08, 186.48], ["TopMetal2", 4994.32, 186.48],
    ["TopMetal2", 12.08, 211.68], ["TopMetal2", 4994.32, 211.68], ["TopMetal2", 12.08, 236.88], ["TopMetal2", 4994.32, 236.88],
    ["TopMetal2", 12.08, 262.08], ["TopMetal2", 4994.32, 262.08], ["TopMetal2", 12.08, 287.28], ["TopMetal2", 4994.32, 287.28],
    ["TopMetal2", 12.08, 312.48], ["TopMetal2", 4994.32, 312.48], ["TopMetal2", 12.08, 337.68], ["TopMetal2", 4994.32, 337.68],
    ["TopMetal2", 12.08, 362.88], ["TopMetal2", 4994.32, 362.88], ["TopMetal2", 12.08, 388.08], ["TopMetal2", 4994.32, 388.08],
    ["TopMetal2", 12.08, 413.28], ["TopMetal2", 4994.32, 413.28], ["TopMetal2", 12.08, 438.48], ["TopMetal2", 4994.32, 438.48],
    ["TopMetal2", 12.08, 463.68], ["TopMetal2", 4994.32, 463.68], ["TopMetal2", 12.08, 488.88], ["TopMetal2", 4994.32, 488.88],
    ["TopMetal2", 12.08, 514.08], ["TopMetal2", 4994.32, 514.08], ["TopMetal2", 12.08, 539.28], ["TopMetal2", 4994.32, 539.28],
    ["TopMetal2", 12.08, 564.48], ["TopMetal2", 4994.32, 564.48], ["TopMetal2", 12.08, 589.68], ["TopMetal2", 4994.32, 589.68],
    ["TopMetal2", 12.08, 614.88], ["TopMetal2", 4994.32, 614.88], ["TopMetal2", 12.08, 640.08], ["TopMetal2", 4994.32, 640.08],
    ["TopMetal2", 12.08, 665.28], ["TopMetal2", 4994.32, 665.28], ["TopMetal2", 12.08, 690.48], ["TopMetal2", 4994.32, 690.48],
    ["TopMetal2", 12.08, 715.68], ["TopMetal2", 4994.32, 715.68], ["TopMetal2", 12.08, 740.88], ["TopMetal2", 4994.32, 740.88],
    ["TopMetal2", 12.08, 766.08], ["TopMetal2", 4994.32, 766.08], ["TopMetal2", 12.08, 791.28], ["TopMetal2", 4994.32, 791.28],
    ["TopMetal2", 12.08, 816.48], ["TopMetal2", 4994.32, 816.48], ["TopMetal2", 12.08, 841.68], ["TopMetal2", 4994.32, 841.68],
    ["TopMetal2", 12.08, 866.88], ["TopMetal2", 4994.32, 866.88], ["TopMetal2", 12.08, 892.08], ["TopMetal2", 4994.32, 892.08],
    ["TopMetal2", 12.08, 917.28], ["TopMetal2", 4994.32, 917.28], ["TopMetal2", 12.08, 942.48], ["TopMetal2", 4994.32, 942.48],
    ["TopMetal2", 12.08, 967.68], ["TopMetal2", 4994.32, 967.68], ["TopMetal2", 12.08, 992.88], ["TopMetal2", 4994.32, 992.88],
    ["TopMetal2", 12.08, 1018.08], ["TopMetal2", 4994.32, 1018.08], ["TopMetal2", 12.08, 1043.28], ["TopMetal2", 4994.32, 1043.28],
    ["TopMetal2", 12.08, 1068.48], ["TopMetal2", 4994.32, 1068.48], ["TopMetal2", 12.08, 1093.68], ["TopMetal2", 4994.32, 1093.68],
]
sources.VSS = [
    ["TopMetal2", 12.08, 22.68], ["TopMetal2", 4994.32, 22.68], ["TopMetal2", 12.08, 47.88], ["TopMetal2", 4994.32, 47.88],
    ["TopMetal2", 12.08, 73.08], ["TopMetal2", 4994.32, 73.08], ["TopMetal2", 12.08, 98.28], ["TopMetal2", 4994.32, 98.28],
    ["TopMetal2", 12.08, 123.48], ["TopMetal2", 4994.32, 123.48], ["TopMetal2", 12.08, 148.68], ["TopMetal2", 4994.32, 148.68],
    ["TopMetal2", 12.08, 173.88], ["TopMetal2", 4994.32, 173.88], ["TopMetal2", 12.08, 199.08], ["TopMetal2", 4994.32, 199.08],
    ["TopMetal2", 12.08, 224.28], ["TopMetal2", 4994.32, 224.28], ["TopMetal2", 12.08, 249.48], ["TopMetal2", 4994.32, 249.48],
    ["TopMetal2", 12.08, 274.68], ["TopMetal2", 4994.32, 274.68], ["TopMetal2", 12.08, 299.88], ["TopMetal2", 4994.32, 299.88],
    ["TopMetal2", 12.08, 325.08], ["TopMetal2", 4994.32, 325.08], ["TopMetal2", 12.08, 350.28], ["TopMetal2", 4994.32, 350.28],
    ["TopMetal2", 12.08, 375.48], ["TopMetal2", 4994.32, 375.48], ["TopMetal2", 12.08, 400.68], ["TopMetal2", 4994.32, 400.68],
    ["TopMetal2", 12.08, 425.88], ["TopMetal2", 4994.32, 425.88], ["TopMetal2", 12.08, 451.08], ["TopMetal2", 4994.32, 451.08],
    ["TopMetal2", 12.08, 476.28], ["TopMetal2", 4994.32, 476.28], ["TopMetal2", 12.08, 501.48], ["TopMetal2", 4994.32, 501.48],
    ["TopMetal2", 12.08, 526.68], ["TopMetal2", 4994.32, 526.68], ["TopMetal2", 12.08, 551.88], ["TopMetal2", 4994.32, 551.88],
    ["TopMetal2", 12.08, 577.08], ["TopMetal2", 4994.32, 577.08], ["TopMetal2", 12.08, 602.28], ["TopMetal2", 4994.32, 602.28],
    ["TopMetal2", 12.08, 627.48], ["TopMetal2", 4994.32, 627.48], ["TopMetal2", 12.08, 652.68], ["TopMetal2", 4994.32, 652.68],
    ["TopMetal2", 12.08, 677.88], ["TopMetal2", 4994.32, 677.88], ["TopMetal2", 12.08, 703.08], ["TopMetal2", 4994.32, 703.08],
    ["TopMetal2", 12.08, 728.28], ["TopMetal2", 4994.32, 728.28], ["TopMetal2", 12.08, 753.48], ["TopMetal2", 4994.32, 753.48],
    ["TopMetal2", 12.08, 778.68], ["TopMetal2", 4994.32, 778.68], ["TopMetal2", 12.08, 803.88], ["TopMetal2", 4994.32, 803.88],
    ["TopMetal2", 12.08, 829.08], ["TopMetal2", 4994.32, 829.08], ["TopMetal2", 12.08, 854.28], ["TopMetal2", 4994.32, 854.28],
    ["TopMetal2", 12.08, 879.48], ["TopMetal2", 4994.32, 879.48], ["TopMetal2", 12.08, 904.68], ["TopMetal2", 4994.32, 904.68],
    ["TopMetal2", 12.08, 929.88], ["TopMetal2", 4994.32, 929.88], ["TopMetal2", 12.08, 955.08], ["TopMetal2", 4994.32, 955.08],
    ["TopMetal2", 12.08, 980.28], ["TopMetal2", 4994.32, 980.28], ["TopMetal2", 12.08, 1005.48], ["TopMetal2", 4994.32, 1005.48],
    ["TopMetal2", 12.08, 1030.68], ["TopMetal2", 4994.32, 1030.68], ["TopMetal2", 12.08, 1055.88], ["TopMetal2", 4994.32, 1055.88],
    ["TopMetal2", 12.08, 1081.08], ["TopMetal2", 4994.32, 1081.08],
]
