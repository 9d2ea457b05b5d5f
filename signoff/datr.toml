# Zarautz-DATR sign-off configuration

include = ["signoff/datr.limits.toml", "signoff/datr.common.toml"]
design = "design.json"

[files]
synth = "build/datr/1_synth.v"
odb = "build/datr/final.odb"
gds = "build/datr/final.gds"
