# Zarautz-DATR release 1.2 sign-off configuration

include = ["signoff/datr.limits.toml", "signoff/datr.common.toml", "signoff/datr_eco.frozen.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"
