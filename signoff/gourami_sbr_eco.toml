# Gourami-SBR top level after ECO 1, the bend cut
include = ["signoff/gourami_sbr.limits.toml", "signoff/gourami_sbr.top.toml"]
name = "gourami_sbr-eco"
design = "designs/gourami_sbr_eco.json"
patience = 4

[files]
synth = "build/gourami_sbr_eco/1_synth.v"
odb = "build/gourami_sbr_eco/final.odb"
gds = "build/gourami_sbr_eco/final.gds"

# The ECO keeps release 1.1's layout. New gates, nets and repair buffers carry the prefix eco1_, and the three
# new flops keep the register names that synthesis gives them. The removed cells are the 36 gates that fed only
# the old next state of u_sort.valid_q, as flow/eco_patch.py lists them in build/gourami_sbr_eco/2_patch.json.
[frozen]
start = "build/gourami_sbr/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "eco1_*", "u_config.bend_o*",
    "_40300_", "_40301_", "_40309_", "_40310_", "_40314_", "_40315_", "_40321_", "_40322_",
    "_40325_", "_40326_", "_40329_", "_40330_", "_40333_", "_40334_", "_40337_", "_40338_",
    "_40341_", "_40342_", "_40344_", "_40345_", "_40348_", "_40349_", "_40351_", "_40352_",
    "_40355_", "_40356_", "_40360_", "_40361_", "_40363_", "_40364_", "_40367_", "_40368_",
    "_40372_", "_40373_", "_44039_", "_44040_",
]
reason = "eco1_* are the patch's new gates, nets and buffers; u_config.bend_o* are the BEND register's three new flops, which join the clock tree at a leaf; the listed gates fed only the old next state of u_sort.valid_q and are swept"
