# DATR flow settings

# platform
set kit $::env(FLOW_HOME)/platforms/asap7
set platform(vts) {LVT RVT SLVT}
set platform(corner) SS
set platform(tech_lef) $kit/lef/asap7_tech_1x_201209.lef
set platform(macros) {fakeram7_256x256 fakeregfile_64x64}
set platform(site) asap7sc7p5t
set platform(tracks) $kit/openRoad/make_tracks.tcl
set platform(rc) $kit/setRC.tcl

# Collect the cell LEFs and the slow-corner Liberty of every threshold flavour in use.
set platform(cell_lefs) {}
set platform(libs) {}
foreach vt $platform(vts) {
    set tag [string map {VT {}} $vt]
    lappend platform(cell_lefs) $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend platform(libs) \
        $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_$platform(corner)_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$platform(corner)_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_$platform(corner)_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_$platform(corner)_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$platform(corner)_nldm_220123.lib
}
set platform(macro_lefs) {}
set platform(macro_libs) {}
foreach macro $platform(macros) {
    lappend platform(macro_lefs) $kit/lef/$macro.lef
    lappend platform(macro_libs) $kit/lib/NLDM/$macro.lib
}

# The first flavour gives the flip-flops, clock cells and ties.
set platform(primary) [string map {VT {}} [lindex $platform(vts) 0]]
set platform(tie_low) TIELOx1_ASAP7_75t_$platform(primary)
set platform(tie_high) TIEHIx1_ASAP7_75t_$platform(primary)
set platform(tap) TAPCELL_ASAP7_75t_$platform(primary)
set platform(buffer) BUFx2_ASAP7_75t_$platform(primary)

# synthesis
set synth(top) datr

# Bar DFFHQx4, which has no scan twin, and the cells the scan swap and the
# wrappers place by hand.
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_speed.script
set synth(abc_delay) 925
set synth(abc_driver) BUFx2_ASAP7_75t_$platform(primary)
set synth(abc_load) 3.898

# scan flop swap
set scan(flop) SDFHx1_ASAP7_75t_$platform(primary)
set scan(plain) DFFHQNx*
set scan(enable_port) scan_en
set scan(tie_fanout) 64
set scan(chains) 16
set scan(balance) 0.05

# floorplan
set floorplan(utilisation) 0.53
set floorplan(outline) {389.934 114.48}
set floorplan(growth) 0.0
set floorplan(core_margin) 2.16
set floorplan(macro_height) 84.0
set floorplan(band_min) 14.0
set floorplan(channel) 16.2
set floorplan(halo) 1.0
set floorplan(east_region) 44.0
set floorplan(tap_distance) 25
set floorplan(row_min_width) 14
set floorplan(pin_layer_horizontal) M4
set floorplan(pin_layer_vertical) M5
set floorplan(clock_pin_pitch) 1.0
set floorplan(sample_rams) {u_sample_store.u_ram0.u_macro u_sample_store.u_ram1.u_macro u_sample_store.u_ram2.u_macro u_sample_store.u_ram3.u_macro}
set floorplan(soft_rams) {u_soft_store.u_ram0.u_macro u_soft_store.u_ram1.u_macro}
set floorplan(fifo_rams) {u_output.u_fifo.u_ram.u_macro u_soft_store.u_fifo.u_ram.u_macro}
set floorplan(north_clocks) {clk_core clk_cfg scan_clk rst_core_n}
set floorplan(south_clocks) {clk_dec rst_dec_n}
set floorplan(clock_muxes) {clk_core u_clk_core_mux clk_cfg u_clk_cfg_mux clk_dec u_clk_dec_mux}
# cells of each clock mux in their order from the pin: the AO22 that carries
# the clock first, then the inverter of the static select
set floorplan(clock_mux_cells) {u_select u_invert}
set floorplan(signal_layers) M2-M7
set floorplan(clock_layers) M6-M7
set floorplan(layer_adjustment) 0.25

# power grid
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.4
set pdn(m7_pitch) 21.6
set pdn(m7_offset) 10.0
set pdn(mesh_width) 1.6
set pdn(mesh_spacing) 0.4
set pdn(m8_pitch) 21.6
set pdn(m8_offset) 4.0
set pdn(m9_pitch) 21.6
set pdn(m9_offset) 4.0
set pdn(cut_pitch_m6_m7) {0.078 0.078}
set pdn(cut_pitch_m8_m9) {0.114 0.114}
set pdn(fifo_macro) fakeregfile_64x64
set pdn(fifo_m5) {0.12 0.42 1.08 0.6}
set pdn(fifo_m6) {0.288 1.062 2.7 0.6}
set pdn(fifo_m7) {0.544 1.616 4.32 0.6}
set pdn(fifo_m8) {1.6 1.1 5.4 0.6}
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# placement
set place(density) 0.60
set place(pad_global) 0
set place(pad_detail) 0
set place(slew_margin) 20
set place(cap_margin) 20
set place(dont_use) $synth(dont_use)

# spare cells
set spare(pitch) 24.0
set spare(cluster_rows) 4
set spare(default_domain) clk_core
set spare(distance_limit) 25.0
# The clock gate is drawn in the tree stage's clock flavour (SL), so that the
# stage never swaps it
set spare(cells) {
    gate ICGx1_ASAP7_75t_SL
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    inv0 INVx1_ASAP7_75t_R
    inv1 INVx1_ASAP7_75t_R
    nand0 NAND2xp5_ASAP7_75t_R
    nand1 NAND2xp5_ASAP7_75t_R
    nor0 NOR2xp33_ASAP7_75t_R
    nor1 NOR2xp33_ASAP7_75t_R
    and0 AND2x2_ASAP7_75t_R
    and1 AND2x2_ASAP7_75t_R
    or0 OR2x2_ASAP7_75t_R
    aoi AOI22xp5_ASAP7_75t_R
    oai OAI22xp5_ASAP7_75t_R
    xor XOR2xp5_ASAP7_75t_R
    ao AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    hold0 HB1xp67_ASAP7_75t_R
    hold1 HB1xp67_ASAP7_75t_R
    low TIELOx1_ASAP7_75t_R
    high TIEHIx1_ASAP7_75t_R
}

# scan stitching
set stitch(domain_order) {clk_core clk_cfg clk_dec}
set stitch(column_width) 12.0
set stitch(spare_flops) spare_*_flop*
set stitch(sync_first) *sync*.stage0*
set stitch(lockup) DLLx1_ASAP7_75t_$platform(primary)
set stitch(port_buffer) $platform(buffer)
set stitch(scan_out_gate) AND2x2_ASAP7_75t_$platform(primary)
set stitch(gate_chain_pin) A
set stitch(gate_enable_pin) B

# clock trees
set cts(macro_clock_pins) {clk wclk rclk}
set cts(scan_clock) scan_clk
set cts(corners) {SS TT FF}
set cts(clock_flavour) SL
set cts(wire_layer) M6
set cts(buffers) {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(macro_advance) 20
set cts(macro_buffer) BUFx12f_ASAP7_75t_SL
set cts(macro_buffer_offset) 1.5
set cts(macro_buffer_delay) 25
set cts(tap_candidates) 4
set cts(tap_weight) 1.0
set cts(spare_gate_delay) 30
set cts(spare_early_limit) 10
set cts(setup_margin) 0
set cts(hold_margin) 16
set cts(hold_cells) {*/HB*xp67_ASAP7_75t_*}
set cts(hold_buffer_percent) 10
set cts(skew_limit) 80
set cts(insertion_limit) 350
set cts(reference_clock) clk_core
set cts(balance_buffer) BUFx4f_ASAP7_75t_SL
set cts(balance_clocks) {clk_cfg}
set cts(balance_tolerance) 3
set cts(mux_scan_pin) B1
set cts(leaf_distance) 30
set cts(balance_limit) 24

# routing
set route(signal_layers) $floorplan(signal_layers)
set route(layer_adjustment) {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route(congestion_iterations) 50
set route(antenna_iterations) 5
set route(antenna_margin) 10
set route(end_iteration) 64
set route(drc_report_step) 5

# finishing
set finish(fill_cells) {}
set finish(cell_gds) {}
foreach vt $platform(vts) {
    set tag [string map {VT {}} $vt]
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend finish(fill_cells) ${cell}_ASAP7_75t_$tag
    }
    lappend finish(cell_gds) $kit/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set finish(rcx_rules) $kit/rcx_patterns.rules
set finish(via_layers) {V1 V2 V3 V4 V5 V6 V7 V8}

# post-route repair
set eco(slew_margin) 20
set eco(cap_margin) 20
set eco(setup_margin) 0
set eco(hold_margin) 16
set eco(leaf_slew_limit) 50
set eco(branch_limit) 25
# at most this many buffers come out of late branches; a gated tree of at
# most trim_tree_sinks registers may lose its leaves, as many as the
# builder itself hangs on one leaf buffer
set eco(trim_limit) 20
set eco(trim_tree_sinks) 16

# last repairs on the routed database
set fix(slew_margin) 20
set fix(cap_margin) 20

# hand-off views
set handoff(port_domains) {
    clk_* clock
    scan_clk clock
    fe_* clk_core
    dec_* clk_dec
    cfg_* clk_cfg
    rst_* asynchronous
    scan_* scan_clk
}
# a mode's resolved and committed constraints must time hold at this share of
# func mode's endpoints at least
set handoff(hold_endpoint_share) 0.9
