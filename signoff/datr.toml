# Zarautz-DATR sign-off configuration

include = "signoff/datr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/datr/1_synth.v"
odb = "build/datr/final.odb"
gds = "build/datr/final.gds"

# macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/datr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/datr_shift.sdc"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# resets are synchronized in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_dec_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by datr_reset_sync in every domain that uses it"

# functional ports and resets in shift mode carry the scan budget
[[timing.port]]
name = ["fe_*", "dec_*", "cfg_*", "rst_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
