# Gourami-SBR top level after ECO 2, the tag check switch, on metal and via layers only
include = ["signoff/gourami_sbr.limits.toml", "signoff/gourami_sbr.top.toml"]
name = "gourami_sbr-eco"
design = "designs/gourami_sbr_eco.json"
patience = 4

[files]
synth = "build/gourami_sbr_link/1_synth.v"
odb = "build/gourami_sbr_link/final.odb"
gds = "build/gourami_sbr_link/final.gds"

# The change rewires spare cells of release 2.0's routed top and routes its own nets again. Cells, fill, clock
# tree, ports, pins and the upper masks stay as they are.
[frozen]
start = "build/gourami_sbr/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]

# ECO targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router's incremental mode routes again only the nets whose pins the change moves: 12 new nets, 13 spare tie
# nets that lose a pin and 18 start nets that gain or lose one, 43 in all. The detailed router also moved a few
# neighbours beside them in run link-1 (9 in one trial). The bound leaves room for about as many neighbours again as
# the change's own nets, and still fails on a global reroute, which moved 887 nets for ECO 1.
[[goal]]
figure = "nets_rerouted"
max = 100
