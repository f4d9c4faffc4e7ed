# Gourami-SBR top level after ECO 1, the bend cut
include = ["signoff/gourami_sbr.limits.toml", "signoff/gourami_sbr.top.toml"]
name = "gourami_sbr-eco"
design = "designs/gourami_sbr_eco.json"
patience = 4

[files]
synth = "build/gourami_sbr_eco/1_synth.v"
odb = "build/gourami_sbr_eco/final.odb"
gds = "build/gourami_sbr_eco/final.gds"

# The ECO keeps release 1.1's layout. The three new flops, which keep the register names that synthesis gives
# them, join the clock tree at leaf nets with room. The removed cells are the 36 gates that fed only the old next
# state of u_sort.valid_q, as flow/eco_patch.py lists them in build/gourami_sbr_eco/2_patch.json. New gates, nets
# and buffers carry the prefix eco1_ and need no exception, since only start cells count here.
[frozen]
start = "build/gourami_sbr/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_config.bend_o*",
    "_40300_", "_40301_", "_40309_", "_40310_", "_40314_", "_40315_", "_40321_", "_40322_",
    "_40325_", "_40326_", "_40329_", "_40330_", "_40333_", "_40334_", "_40337_", "_40338_",
    "_40341_", "_40342_", "_40344_", "_40345_", "_40348_", "_40349_", "_40351_", "_40352_",
    "_40355_", "_40356_", "_40360_", "_40361_", "_40363_", "_40364_", "_40367_", "_40368_",
    "_40372_", "_40373_", "_44039_", "_44040_",
]
reason = "u_config.bend_o* are the three new flops of BEND, added to the clock tree at leaf nets with room; the listed gates fed only the old next state of u_sort.valid_q and are swept"

# ECO targets
# No start cell may move, because the partitions' channels and the clock tree are released as placed.
[[goal]]
figure = "cells_moved"
max = 0

# Exactly the gates that fed only the old next state of u_sort.valid_q are removed.
[[goal]]
figure = "cells_removed"
max = 36

# Twice the 340 cells that run eco-1 counted: 169 gates and 3 flops from the patched netlist, 119 buffers on the
# start nets that the new logic reads, and about 50 fanout buffers for the cut bits.
[[goal]]
figure = "cells_added"
max = 680

# Twice the 890 nets that the last trial of run eco-1 rerouted: the 500 that the ECO routes again and the
# neighbours that the detailed router moves beside them.
[[goal]]
figure = "nets_rerouted"
max = 1800
