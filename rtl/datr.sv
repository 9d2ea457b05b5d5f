// DATR top level

module datr #(
  parameter int LANES = 5
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_dec,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_dec_n,
  input  logic [23:0] fe_sample,
  input  logic        fe_valid,
  input  logic        fe_sector_start,
  input  logic        fe_sector_end,
  input  logic [63:0] dec_soft_data,
  input  logic        dec_soft_valid,
  output logic        dec_soft_ready,
  output logic [63:0] dec_out_data,
  output logic        dec_out_valid,
  input  logic        dec_out_ready,
  input  logic [7:0]  cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [7:0]  cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,
  // The flow stitches the chains, so the inputs stay unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // Select the scan clock at every root
  logic clk_core_int;
  logic clk_cfg_int;
  logic clk_dec_int;

  datr_clock_mux u_clk_core_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_core_int)
  );

  datr_clock_mux u_clk_cfg_mux (
    .clk_func    (clk_cfg),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_cfg_int)
  );

  datr_clock_mux u_clk_dec_mux (
    .clk_func    (clk_dec),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_dec_int)
  );

  // Synchronize the resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic dec_rst_n;
  logic dec_rst_core_n;
  logic core_rst_dec_n;

  datr_reset_sync u_rst_core_sync (
    .clk       (clk_core_int),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  datr_reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg_int),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  datr_reset_sync u_rst_dec_sync (
    .clk       (clk_dec_int),
    .rst_in_n  (rst_dec_n),
    .rst_out_n (dec_rst_n)
  );

  datr_reset_sync u_rst_dec_core_sync (
    .clk       (clk_core_int),
    .rst_in_n  (rst_dec_n),
    .rst_out_n (dec_rst_core_n)
  );

  datr_reset_sync u_rst_core_dec_sync (
    .clk       (clk_dec_int),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_dec_n)
  );

  // Register file and sequencer signals
  logic [15:0] set_sector_length;
  logic [31:0] set_loop_gains;
  logic [31:0] set_slip;
  logic [3:0]  cmd_toggle;
  logic [7:0]  cmd_tag;
  logic [6:0]  evt_level;
  logic [6:0]  evt_ack;
  logic [2:0]  status_state;
  logic        status_soft_full;
  logic        status_start_pending;
  logic        status_out_busy;
  logic        status_load_active;
  logic [7:0]  status_stored_tag;
  logic [7:0]  status_last_tag;
  logic [19:0] status_pass_cycles;
  logic [15:0] status_captured;
  logic [15:0] status_slips;

  // Capture and sample store signals
  logic         cap_enable;
  logic         cap_wr_en;
  logic [9:0]   cap_wr_addr;
  logic [255:0] cap_wr_data;
  logic         cap_active;
  logic         cap_done;
  logic         cap_error;
  logic [13:0]  cap_beats;
  logic [7:0]   cap_tag;
  logic [7:0]   cap_last_tag;
  logic [15:0]  cap_length;
  logic         smp_rd_en;
  logic [9:0]   smp_rd_addr;
  logic         smp_rd_valid;
  logic [255:0] smp_rd_data;

  // Soft store signals
  logic               soft_accept;
  logic               soft_hold;
  logic               soft_clear;
  logic               soft_rewind;
  logic               soft_full;
  logic               load_active;
  logic               load_done;
  logic               load_error;
  logic               soft_ready;
  logic [3*LANES-1:0] soft_values;
  logic               soft_take;

  // Pass signals
  logic                pass_start;
  logic                pass_abort;
  logic [15:0]         sector_length;
  logic [15:0]         captured_samples;
  logic                loop_active;
  logic                loop_advance;
  logic                loop_word_step;
  logic [5:0]          lane_offset;
  logic [LANES-1:0]    lane_carry;
  logic [5*LANES-1:0]  lane_phase;
  logic                window_ready;
  logic [48*LANES-1:0] tap_samples;
  logic [8*LANES-1:0]  interp_lanes;
  logic                out_valid;
  logic [8*LANES-1:0]  out_lanes;
  logic [LANES-1:0]    out_mask;
  logic                out_last;
  logic                out_space_ok;
  logic                out_frame_written;
  logic                out_busy;
  logic [15:0]         slip_counts;
  logic                slip_counted;

  datr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_cfg              (clk_cfg_int),
    .cfg_rst_n            (cfg_rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_bresp            (cfg_bresp),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_araddr           (cfg_araddr),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_irq              (cfg_irq),
    .set_sector_length    (set_sector_length),
    .set_loop_gains       (set_loop_gains),
    .set_slip             (set_slip),
    .cmd_toggle           (cmd_toggle),
    .cmd_tag              (cmd_tag),
    .evt_level            (evt_level),
    .evt_ack              (evt_ack),
    .status_state         (status_state),
    .status_soft_full     (status_soft_full),
    .status_start_pending (status_start_pending),
    .status_out_busy      (status_out_busy),
    .status_load_active   (status_load_active),
    .status_stored_tag    (status_stored_tag),
    .status_last_tag      (status_last_tag),
    .status_pass_cycles   (status_pass_cycles),
    .status_captured      (status_captured),
    .status_slips         (status_slips)
  );

  datr_ctrl u_ctrl (
    .clk_core             (clk_core_int),
    .core_rst_n           (core_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .dec_rst_core_n       (dec_rst_core_n),
    .scan_en              (scan_en),
    .cmd_toggle           (cmd_toggle),
    .cmd_tag              (cmd_tag),
    .evt_level            (evt_level),
    .evt_ack              (evt_ack),
    .cap_enable           (cap_enable),
    .cap_active           (cap_active),
    .cap_done             (cap_done),
    .cap_error            (cap_error),
    .cap_beats            (cap_beats),
    .cap_tag              (cap_tag),
    .cap_last_tag         (cap_last_tag),
    .cap_length           (cap_length),
    .soft_accept          (soft_accept),
    .soft_hold            (soft_hold),
    .soft_clear           (soft_clear),
    .soft_rewind          (soft_rewind),
    .soft_full            (soft_full),
    .load_active          (load_active),
    .load_done            (load_done),
    .load_error           (load_error),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .out_busy             (out_busy),
    .out_frame_written    (out_frame_written),
    .slip_counts          (slip_counts),
    .slip_counted         (slip_counted),
    .sector_length        (sector_length),
    .captured_samples     (captured_samples),
    .status_state         (status_state),
    .status_soft_full     (status_soft_full),
    .status_start_pending (status_start_pending),
    .status_out_busy      (status_out_busy),
    .status_load_active   (status_load_active),
    .status_stored_tag    (status_stored_tag),
    .status_last_tag      (status_last_tag),
    .status_pass_cycles   (status_pass_cycles),
    .status_captured      (status_captured),
    .status_slips         (status_slips)
  );

  datr_capture u_capture (
    .clk_core          (clk_core_int),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .fe_sample         (fe_sample),
    .fe_valid          (fe_valid),
    .fe_sector_start   (fe_sector_start),
    .fe_sector_end     (fe_sector_end),
    .cap_enable        (cap_enable),
    .set_sector_length (set_sector_length),
    .cap_wr_en         (cap_wr_en),
    .cap_wr_addr       (cap_wr_addr),
    .cap_wr_data       (cap_wr_data),
    .cap_active        (cap_active),
    .cap_done          (cap_done),
    .cap_error         (cap_error),
    .cap_beats         (cap_beats),
    .cap_tag           (cap_tag),
    .cap_last_tag      (cap_last_tag),
    .cap_length        (cap_length)
  );

  datr_sample_store u_sample_store (
    .clk_core     (clk_core_int),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .smp_rd_valid (smp_rd_valid),
    .smp_rd_data  (smp_rd_data)
  );

  datr_soft_store #(
    .LANES (LANES)
  ) u_soft_store (
    .clk_core       (clk_core_int),
    .clk_dec        (clk_dec_int),
    .core_rst_n     (core_rst_n),
    .dec_rst_n      (dec_rst_n),
    .dec_rst_core_n (dec_rst_core_n),
    .core_rst_dec_n (core_rst_dec_n),
    .scan_en        (scan_en),
    .dec_soft_data  (dec_soft_data),
    .dec_soft_valid (dec_soft_valid),
    .dec_soft_ready (dec_soft_ready),
    .soft_accept    (soft_accept),
    .soft_hold      (soft_hold),
    .soft_clear     (soft_clear),
    .soft_rewind    (soft_rewind),
    .sector_length  (sector_length),
    .soft_full      (soft_full),
    .load_active    (load_active),
    .load_done      (load_done),
    .load_error     (load_error),
    .soft_ready     (soft_ready),
    .soft_values    (soft_values),
    .soft_take      (soft_take)
  );

  datr_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk_core         (clk_core_int),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .captured_samples (captured_samples),
    .smp_rd_en        (smp_rd_en),
    .smp_rd_addr      (smp_rd_addr),
    .smp_rd_valid     (smp_rd_valid),
    .smp_rd_data      (smp_rd_data),
    .loop_active      (loop_active),
    .loop_advance     (loop_advance),
    .loop_word_step   (loop_word_step),
    .lane_offset      (lane_offset),
    .lane_carry       (lane_carry),
    .window_ready     (window_ready),
    .tap_samples      (tap_samples)
  );

  datr_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk_core     (clk_core_int),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .loop_advance (loop_advance),
    .lane_phase   (lane_phase),
    .tap_samples  (tap_samples),
    .interp_lanes (interp_lanes)
  );

  datr_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk_core       (clk_core_int),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .sector_length  (sector_length),
    .set_loop_gains (set_loop_gains),
    .set_slip       (set_slip),
    .soft_ready     (soft_ready),
    .soft_values    (soft_values),
    .soft_take      (soft_take),
    .out_valid      (out_valid),
    .out_lanes      (out_lanes),
    .out_mask       (out_mask),
    .out_last       (out_last),
    .out_space_ok   (out_space_ok),
    .window_ready   (window_ready),
    .loop_active    (loop_active),
    .loop_advance   (loop_advance),
    .loop_word_step (loop_word_step),
    .lane_offset    (lane_offset),
    .lane_carry     (lane_carry),
    .lane_phase     (lane_phase),
    .interp_lanes   (interp_lanes),
    .slip_counts    (slip_counts),
    .slip_counted   (slip_counted)
  );

  datr_output #(
    .LANES (LANES)
  ) u_output (
    .clk_core          (clk_core_int),
    .clk_dec           (clk_dec_int),
    .core_rst_n        (core_rst_n),
    .dec_rst_n         (dec_rst_n),
    .dec_rst_core_n    (dec_rst_core_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .sector_length     (sector_length),
    .out_valid         (out_valid),
    .out_lanes         (out_lanes),
    .out_mask          (out_mask),
    .out_last          (out_last),
    .out_space_ok      (out_space_ok),
    .out_frame_written (out_frame_written),
    .out_busy          (out_busy),
    .dec_out_data      (dec_out_data),
    .dec_out_valid     (dec_out_valid),
    .dec_out_ready     (dec_out_ready)
  );

  assign scan_out = 16'h0000;

endmodule
