# Zarautz-DATR release 1.2 sign-off configuration

include = ["signoff/datr.limits.toml", "signoff/datr.common.toml", "signoff/datr_eco.frozen.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# ECO targets on the frozen figures. The patch synthesizes to 245 more cells
# than release 1.1 (36,644 against 36,399); twice that leaves room for the
# read-mux cones that synthesis restructured and for the ECO's repair cells.
[[goal]]
figure = "cells_added"
max = 490

[[goal]]
figure = "cells_moved"
max = 0

# about three nets for each cell that the first goal allows
[[goal]]
figure = "nets_rerouted"
max = 1500
