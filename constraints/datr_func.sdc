# DATR functional mode constraints

# clk_core
create_clock -name clk_core -period 925 [get_ports clk_core]
set_clock_uncertainty -setup 27.75 [get_clocks clk_core]

# clk_cfg, in phase with every second clk_core edge
create_clock -name clk_cfg -period 1850 -waveform {0 925} [get_ports clk_cfg]
set_clock_uncertainty -setup 55.5 [get_clocks clk_cfg]

# clk_dec
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
set_clock_uncertainty -setup 30 [get_clocks clk_dec]

# Select the functional clock in all three clock muxes.
set_case_analysis 0 [get_ports scan_mode]

# Keep every scan flop on its functional data input.
set_case_analysis 0 [get_ports scan_en]

# Disable the checks at every scan input. With scan_en low no flop captures
# SI, but the timer still checks it, and the lockup latches at a domain
# change would read as crossings between functional clocks.
set_disable_timing -from CLK -to SI [get_cells -hierarchical -filter "ref_name =~ SDFH*"]

# hold margin and derates
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their Liberty is typical only. Their setup
# and hold checks grow in both directions, since a smaller check would help.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# front end
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 370 [get_ports fe_*]
set_input_delay {*}$core_reference -min 0 [get_ports fe_*]

# decoder
set dec_reference [at_mean_arrival clk_dec]
set_input_delay {*}$dec_reference -max 400 [get_ports dec_* -filter "direction == input"]
set_input_delay {*}$dec_reference -min 0 [get_ports dec_* -filter "direction == input"]
set_output_delay {*}$dec_reference -max 450 [get_ports dec_* -filter "direction == output"]
set_output_delay {*}$dec_reference -min 0 [get_ports dec_* -filter "direction == output"]

# configuration port
set cfg_reference [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_reference -max 1020 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_reference -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg_reference -max 1020 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_reference -min 0 [get_ports cfg_* -filter "direction == output"]

# Give the scan inputs a clock and a nominal 100 ps budget. The tester holds
# them in this mode, and they reach only SI pins, whose checks are disabled above.
set_input_delay {*}$core_reference -max 100 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]

# asynchronous resets
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_dec_n}]
set_input_delay 0 -clock clk_dec -add_delay [get_ports {rst_core_n rst_dec_n}]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]

# synchronizer first stages
set core_sync_inputs [get_pins {u_rst_core_sync.stage0*/D u_rst_dec_core_sync.stage0*/D}]
set cfg_sync_inputs [get_pins {u_rst_cfg_sync.stage0*/D}]
set dec_sync_inputs [get_pins {u_rst_dec_sync.stage0*/D u_rst_core_dec_sync.stage0*/D}]
set crossing_inputs [get_pins {u_*.*_sync.stage0*/D}]

# Bound the Gray pointers and handshake levels between clk_core and clk_dec by
# one clk_core period, because their synchronizers take any phase and only the
# spread between bits matters. Hold is meaningless across asynchronous clocks.
set_max_delay 925 -ignore_clock_latency -from [get_clocks clk_core] -to $crossing_inputs
set_max_delay 925 -ignore_clock_latency -from [get_clocks clk_dec] -to $crossing_inputs
set_false_path -hold -from [get_clocks {clk_core clk_dec}] -to $crossing_inputs

# Bound the frame length by one clk_core period as well, because clk_dec takes
# it only after frame_req has passed its synchronizer, so the bits are stable.
set frame_length_inputs [get_pins {u_output.frame_beats*/D}]
set_max_delay 925 -ignore_clock_latency -from [get_clocks clk_core] -to $frame_length_inputs
set_false_path -hold -from [get_clocks clk_core] -to $frame_length_inputs

# Bound the asynchronous reset pins into their synchronizers by one period of
# the synchronizing clock, because the pins have no clock of their own.
set_max_delay 925 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n}] -to $core_sync_inputs
set_max_delay 1850 -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_sync_inputs
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_dec_n rst_core_n}] -to $dec_sync_inputs
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_dec_n}] -to [concat $core_sync_inputs $cfg_sync_inputs $dec_sync_inputs]
