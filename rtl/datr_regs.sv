// DATR register file

module datr_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // Address bits 1:0 are ignored, since every register is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic        cfg_irq,
  output logic [15:0] set_sector_length,
  output logic [31:0] set_loop_gains,
  output logic [31:0] set_slip,
  output logic [3:0]  cmd_toggle,
  output logic [7:0]  cmd_tag,
  input  logic [6:0]  evt_level,
  output logic [6:0]  evt_ack,
  input  logic [2:0]  status_state,
  input  logic        status_soft_full,
  input  logic        status_start_pending,
  input  logic        status_out_busy,
  input  logic        status_load_active,
  input  logic [7:0]  status_stored_tag,
  input  logic [7:0]  status_last_tag,
  input  logic [19:0] status_pass_cycles,
  input  logic [15:0] status_captured,
  input  logic [15:0] status_slips
);

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CONTROL       = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_EVENTS        = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE    = 6'h04;
  localparam logic [5:0] ADDR_SECTOR_LENGTH = 6'h05;
  localparam logic [5:0] ADDR_LOOP_GAINS    = 6'h06;
  localparam logic [5:0] ADDR_SLIP          = 6'h07;
  localparam logic [5:0] ADDR_PASS_CYCLES   = 6'h08;
  localparam logic [5:0] ADDR_LANES         = 6'h09;
  localparam logic [5:0] ADDR_CAPTURED      = 6'h0A;
  localparam logic [5:0] ADDR_SLIPS         = 6'h0B;

  localparam logic [31:0] ID_VALUE     = 32'h4441_5452;
  localparam logic [15:0] LENGTH_MAX   = 16'd36864;
  localparam logic [15:0] LENGTH_RESET = 16'd36864;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic [1:0] wake;
  logic [5:0] write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] write_strobe;
  logic [5:0] read_address;

  logic [6:0] events;
  logic [6:0] irq_enable;
  logic [7:0] kp;
  logic [3:0] kp_shift;
  logic [7:0] ki;
  logic [3:0] ki_shift;
  logic [15:0] slip_threshold;
  logic [3:0] slip_leak;
  logic       slip_enable;

  // Track the AXI handshakes
  logic take_aw;
  logic take_w;
  logic take_ar;
  logic write_go;
  logic [1:0] write_response;
  logic [1:0] wake_next;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic awready_next;
  logic wready_next;
  logic bvalid_next;
  logic arready_next;
  logic rvalid_next;
  logic [1:0] bresp_next;
  logic [11:0] handshake_now;
  logic [11:0] handshake_next;
  logic handshake_clk;

  assign take_aw = cfg_awvalid & cfg_awready;
  assign take_w = cfg_wvalid & cfg_wready;
  assign take_ar = cfg_arvalid & cfg_arready;
  assign write_go = aw_full & w_full;

  // Keep every ready low for two cycles after reset, so no transfer is taken within four cycles of the reset pin rising.
  assign wake_next = {wake[0], 1'b1};
  assign aw_full_next = take_aw | (aw_full & ~write_go);
  assign w_full_next = take_w | (w_full & ~write_go);
  assign ar_full_next = take_ar;
  assign bvalid_next = write_go | (cfg_bvalid & ~cfg_bready);
  assign rvalid_next = ar_full | (cfg_rvalid & ~cfg_rready);
  assign awready_next = wake[1] & ~aw_full_next & ~bvalid_next;
  assign wready_next = wake[1] & ~w_full_next & ~bvalid_next;
  assign arready_next = wake[1] & ~ar_full_next & ~rvalid_next;
  assign bresp_next = write_go ? write_response : cfg_bresp;

  assign handshake_now = {wake, aw_full, w_full, ar_full, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_bresp};
  assign handshake_next = {wake_next, aw_full_next, w_full_next, ar_full_next, awready_next, wready_next, bvalid_next, arready_next, rvalid_next, bresp_next};

  datr_clock_gate u_gate_handshake (
    .clk         (clk_cfg),
    .enable      ((handshake_next != handshake_now) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!cfg_rst_n) begin
      wake <= 2'b00;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end else begin
      wake <= wake_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      cfg_awready <= awready_next;
      cfg_wready <= wready_next;
      cfg_bvalid <= bvalid_next;
      cfg_arready <= arready_next;
      cfg_rvalid <= rvalid_next;
      cfg_bresp <= bresp_next;
    end
  end

  // Capture the write address and data
  logic write_address_clk;
  logic write_data_clk;

  datr_clock_gate u_gate_write_address (
    .clk         (clk_cfg),
    .enable      (take_aw | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= cfg_awaddr[7:2];
  end

  datr_clock_gate u_gate_write_data (
    .clk         (clk_cfg),
    .enable      (take_w | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= cfg_wdata;
    write_strobe <= cfg_wstrb;
  end

  // Decode the write
  logic write_control;
  logic write_events;
  logic write_irq_enable;
  logic write_sector_length;
  logic write_loop_gains;
  logic write_slip;
  logic write_mapped;
  logic control_conflict;
  logic length_illegal;
  logic write_error;
  logic [15:0] length_merged;

  assign write_control = write_address == ADDR_CONTROL;
  assign write_events = write_address == ADDR_EVENTS;
  assign write_irq_enable = write_address == ADDR_IRQ_ENABLE;
  assign write_sector_length = write_address == ADDR_SECTOR_LENGTH;
  assign write_loop_gains = write_address == ADDR_LOOP_GAINS;
  assign write_slip = write_address == ADDR_SLIP;
  assign write_mapped = write_control | write_events | write_irq_enable | write_sector_length | write_loop_gains | write_slip;

  assign control_conflict = write_strobe[0] & write_data[0] & write_data[1];

  assign length_merged[7:0] = write_strobe[0] ? write_data[7:0] : set_sector_length[7:0];
  assign length_merged[15:8] = write_strobe[1] ? write_data[15:8] : set_sector_length[15:8];
  assign length_illegal = (length_merged == 16'd0) | (length_merged > LENGTH_MAX);

  // Refuse every CONTROL write while clk_core is in reset, because the sequencer would not see the toggle.
  assign write_error = ~write_mapped | (write_control & (control_conflict | ~core_rst_n)) | (write_sector_length & length_illegal);

  assign write_response = write_error ? RESP_SLVERR : RESP_OKAY;

  // Toggle the commands
  logic command_enable;
  logic command_clk;

  assign command_enable = write_go & write_control & ~write_error;

  datr_clock_gate u_gate_command (
    .clk         (clk_cfg),
    .enable      (command_enable | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!cfg_rst_n) begin
      cmd_toggle <= 4'b0000;
      cmd_tag <= 8'h00;
    end else begin
      if (write_strobe[0]) begin
        cmd_toggle <= cmd_toggle ^ write_data[3:0];
      end
      if (write_strobe[1]) begin
        cmd_tag <= write_data[15:8];
      end
    end
  end

  // Hold the sector length
  logic length_clk;

  datr_clock_gate u_gate_sector_length (
    .clk         (clk_cfg),
    .enable      ((write_go & write_sector_length & ~length_illegal) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!cfg_rst_n) begin
      set_sector_length <= LENGTH_RESET;
    end else begin
      set_sector_length <= length_merged;
    end
  end

  // Hold the loop gains
  logic gains_clk;

  datr_clock_gate u_gate_loop_gains (
    .clk         (clk_cfg),
    .enable      ((write_go & write_loop_gains) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    if (!cfg_rst_n) begin
      kp <= 8'h06;
      kp_shift <= 4'h8;
      ki <= 8'h04;
      ki_shift <= 4'hA;
    end else begin
      if (write_strobe[0]) begin
        kp <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        kp_shift <= write_data[11:8];
      end
      if (write_strobe[2]) begin
        ki <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        ki_shift <= write_data[27:24];
      end
    end
  end

  assign set_loop_gains = {4'h0, ki_shift, ki, 4'h0, kp_shift, kp};

  // Hold the slip settings
  logic slip_clk;

  datr_clock_gate u_gate_slip (
    .clk         (clk_cfg),
    .enable      ((write_go & write_slip) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (slip_clk)
  );

  always_ff @(posedge slip_clk) begin
    if (!cfg_rst_n) begin
      slip_threshold <= 16'h2000;
      slip_leak <= 4'h6;
      slip_enable <= 1'b0;
    end else begin
      if (write_strobe[0]) begin
        slip_threshold[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        slip_threshold[15:8] <= write_data[15:8];
      end
      if (write_strobe[2]) begin
        slip_leak <= write_data[19:16];
      end
      if (write_strobe[3]) begin
        slip_enable <= write_data[31];
      end
    end
  end

  assign set_slip = {slip_enable, 11'h000, slip_leak, slip_threshold};

  // Hold the interrupt enables
  logic [6:0] irq_enable_next;
  logic irq_enable_clk;

  assign irq_enable_next = write_strobe[0] ? write_data[6:0] : irq_enable;

  datr_clock_gate u_gate_irq_enable (
    .clk         (clk_cfg),
    .enable      ((write_go & write_irq_enable) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!cfg_rst_n) begin
      irq_enable <= 7'h00;
    end else begin
      irq_enable <= irq_enable_next;
    end
  end

  // Collect the events and drive the interrupt
  logic [6:0] event_set;
  logic [6:0] event_clear;
  logic [6:0] events_next;
  logic [6:0] irq_enable_seen;
  logic events_enable;
  logic events_clk;

  // The acknowledge is this side's copy of each level. Clearing it in reset reports a level that is still high afterwards.
  assign event_set = evt_level & ~evt_ack;
  assign event_clear = (write_go & write_events & write_strobe[0]) ? write_data[6:0] : 7'h00;
  assign events_next = event_set | (events & ~event_clear);
  assign irq_enable_seen = (write_go & write_irq_enable) ? irq_enable_next : irq_enable;
  assign events_enable = (|(evt_level ^ evt_ack)) | (write_go & (write_events | write_irq_enable));

  datr_clock_gate u_gate_events (
    .clk         (clk_cfg),
    .enable      (events_enable | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  always_ff @(posedge events_clk) begin
    if (!cfg_rst_n) begin
      evt_ack <= 7'h00;
      events <= 7'h00;
      cfg_irq <= 1'b0;
    end else begin
      evt_ack <= evt_level;
      events <= events_next;
      cfg_irq <= |(events_next & irq_enable_seen);
    end
  end

  // Capture the read address
  logic read_address_clk;

  datr_clock_gate u_gate_read_address (
    .clk         (clk_cfg),
    .enable      (take_ar | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= cfg_araddr[7:2];
  end

  // Select the read data
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic read_error;
  logic read_data_clk;

  // Mask the clk_core fields while clk_core is in reset, since its registers clear one cycle later.
  assign status_word[2:0] = core_rst_n ? status_state : 3'd0;
  assign status_word[3] = core_rst_n & status_soft_full;
  assign status_word[4] = core_rst_n & status_start_pending;
  assign status_word[5] = core_rst_n & status_out_busy;
  assign status_word[6] = ~core_rst_n;
  assign status_word[7] = core_rst_n & status_load_active;
  assign status_word[15:8] = core_rst_n ? status_stored_tag : 8'h00;
  assign status_word[23:16] = core_rst_n ? status_last_tag : 8'h00;
  assign status_word[31:24] = 8'h00;

  always_comb begin
    read_value = 32'h0000_0000;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = 32'h0000_0000;
      ADDR_STATUS:        read_value = status_word;
      ADDR_EVENTS:        read_value = {25'h0, events};
      ADDR_IRQ_ENABLE:    read_value = {25'h0, irq_enable};
      ADDR_SECTOR_LENGTH: read_value = {16'h0, set_sector_length};
      ADDR_LOOP_GAINS:    read_value = set_loop_gains;
      ADDR_SLIP:          read_value = set_slip;
      ADDR_PASS_CYCLES:   read_value = core_rst_n ? {12'h000, status_pass_cycles} : 32'h0000_0000;
      ADDR_LANES:         read_value = LANES;
      ADDR_CAPTURED:      read_value = core_rst_n ? {16'h0000, status_captured} : 32'h0000_0000;
      ADDR_SLIPS:         read_value = core_rst_n ? {16'h0000, status_slips} : 32'h0000_0000;
      default:            read_error = 1'b1;
    endcase
  end

  datr_clock_gate u_gate_read_data (
    .clk         (clk_cfg),
    .enable      (ar_full | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= 32'h0000_0000;
      cfg_rresp <= RESP_OKAY;
    end else begin
      cfg_rdata <= read_value;
      cfg_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
