# Zarautz-DATR limits

kind = "block"
kit = "asap7"

# planned 48,000 instances; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macros at their stated IR-analysis power, all active
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeregfile_64x64 = 2.0

# clocks by mode: 3% setup and 8 ps hold uncertainty
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.925
uncertainty_ns = [0.008, 0.02775]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.850
uncertainty_ns = [0.008, 0.0555]

[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# north edge: front end on clk_core
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

# south edge: decoder streams on clk_dec
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# east edge: AXI4-Lite on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.020]
output_ns = [0.0, 1.020]

# west edge: scan on scan_clk
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one pass: 36,864/P outputs plus at most 184 cycles of fill
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

[[goal]]
figure = "pass_fill_cycles"
value = "bench_pass_cycles - 36864 / bench_lanes"
max = 184

# outline at RTL freeze: 53% starting utilization of the frozen netlist,
# about 391 x 114.75 um, held to within 1% either way
[[goal]]
figure = "die_area_um2"
min = 44200
max = 45300
