# Gourami-SBR top level with its four stub_finder partitions
include = ["signoff/gourami_sbr.limits.toml", "signoff/gourami_sbr.top.toml"]
design = "designs/gourami_sbr.json"
patience = 4

[files]
synth = "build/gourami_sbr/1_synth.v"
odb = "build/gourami_sbr/final.odb"
gds = "build/gourami_sbr/final.gds"
