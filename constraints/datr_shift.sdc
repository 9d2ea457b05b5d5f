# DATR shift mode constraints

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# Select scan_clk in all three clock muxes.
set_case_analysis 1 [get_ports scan_mode]

# Find the loads of scan_en behind its buffers, but the clock gates
set scan_enable_loads {}
set pending [get_nets scan_en]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend pending {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {![string match ICG* $master]} {
            lappend scan_enable_loads $pin
        }
    }
}

# Keep every scan flop on its scan input, and the macro enables and scan-out
# gates in their shift state. Hold scan_en at 1 on those loads and not at the
# port, because OpenSTA passes no clock edge through an ICG whose SE or ENA is
# held at 1, and every register behind a gate would go untimed. A gate with
# SE high passes its clock in silicon.
set_case_analysis 1 $scan_enable_loads

# Disable the checks at every scan flop's data input but the reset
# synchronizers'. With scan_en high no flop captures D, but the timer still
# checks it, from ports that the tester holds and across trees that are not
# balanced for it. The reset pins keep their own bound below.
set data_flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    if {![string match u_rst_*sync.stage0* [get_full_name $cell]]} {
        lappend data_flops $cell
    }
}
set_disable_timing -from CLK -to D $data_flops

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
set scan_reference [at_mean_arrival scan_clk]

# scan
set_input_delay {*}$scan_reference -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_reference -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0 [get_ports scan_out*]

# functional ports, which the tester holds or ignores while it shifts
set functional_inputs [get_ports {fe_* dec_* cfg_* rst_*} -filter "direction == input"]
set functional_outputs [get_ports {dec_* cfg_*} -filter "direction == output"]
set_input_delay {*}$scan_reference -max 2000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 2000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# Bound the reset pins into their synchronizers by one scan_clk period and
# drop their hold check, because the pins are asynchronous in this mode too
# and the tester holds them while it shifts.
set reset_sync_inputs [get_pins {u_rst_*sync.stage0*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_dec_n}] -to $reset_sync_inputs
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_dec_n}] -to $reset_sync_inputs
