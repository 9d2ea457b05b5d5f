// DATR sequencer

module datr_ctrl (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        dec_rst_core_n,
  input  logic        scan_en,
  input  logic [3:0]  cmd_toggle,
  input  logic [7:0]  cmd_tag,
  output logic [6:0]  evt_level,
  input  logic [6:0]  evt_ack,
  output logic        cap_enable,
  input  logic        cap_active,
  input  logic        cap_done,
  input  logic        cap_error,
  input  logic [13:0] cap_beats,
  input  logic [7:0]  cap_tag,
  input  logic [7:0]  cap_last_tag,
  input  logic [15:0] cap_length,
  output logic        soft_accept,
  output logic        soft_hold,
  output logic        soft_clear,
  output logic        soft_rewind,
  input  logic        soft_full,
  input  logic        load_active,
  input  logic        load_done,
  input  logic        load_error,
  output logic        pass_start,
  output logic        pass_abort,
  input  logic        out_busy,
  input  logic        out_frame_written,
  input  logic [15:0] slip_counts,
  input  logic        slip_counted,
  output logic [15:0] sector_length,
  output logic [15:0] captured_samples,
  output logic [2:0]  status_state,
  output logic        status_soft_full,
  output logic        status_start_pending,
  output logic        status_out_busy,
  output logic        status_load_active,
  output logic [7:0]  status_stored_tag,
  output logic [7:0]  status_last_tag,
  output logic [19:0] status_pass_cycles,
  output logic [15:0] status_captured,
  output logic [15:0] status_slips
);

  localparam logic [2:0] ARMED   = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] HELD    = 3'd2;
  localparam logic [2:0] FROZEN  = 3'd3;
  localparam logic [2:0] PASS    = 3'd4;

  localparam int RELEASE = 0;
  localparam int FREEZE  = 1;
  localparam int START   = 2;
  localparam int ABORT   = 3;

  localparam int CAPTURE_DONE  = 0;
  localparam int CAPTURE_ERROR = 1;
  localparam int PASS_DONE     = 2;
  localparam int PASS_ABORTED  = 3;
  localparam int CMD_REJECTED  = 4;
  localparam int LOAD_DONE     = 5;
  localparam int LOAD_ERROR    = 6;

  logic [2:0]  state;
  logic        start_pending;
  logic        release_pending;
  logic        soft_ready_seen;
  logic        pass_complete;
  logic [7:0]  stored_tag;
  logic [3:0]  command_copy;
  logic [3:0]  command_fire;
  logic        command_tag_match;
  logic        reset_block;
  logic [19:0] pass_count;
  logic [6:0]  event_pending;

  // Accept a capture result
  logic capture_states;
  logic capture_accept;
  logic [7:0] stored_tag_next;

  assign capture_states = (state == ARMED) | (state == CAPTURE);
  assign capture_accept = capture_states & cap_done;
  assign stored_tag_next = capture_accept ? cap_tag : stored_tag;

  // Detect command toggles
  logic [3:0] command_change;
  logic detector_enable;
  logic detector_clk;

  assign command_change = cmd_toggle ^ command_copy;
  assign detector_enable = (|command_change) | (|command_fire) | ~cfg_rst_n | reset_block;

  datr_clock_gate u_gate_detector (
    .clk         (clk_core),
    .enable      (detector_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  // Load the copy without firing while either side is in reset and for one cycle after, so a reset never creates a command.
  always_ff @(posedge detector_clk) begin
    if (!core_rst_n) begin
      command_copy <= cmd_toggle;
      command_fire <= 4'b0000;
      command_tag_match <= 1'b0;
      reset_block <= 1'b1;
    end else begin
      command_copy <= cmd_toggle;
      command_fire <= (~cfg_rst_n | reset_block) ? 4'b0000 : command_change;
      command_tag_match <= cmd_tag == stored_tag_next;
      reset_block <= ~cfg_rst_n;
    end
  end

  // Apply commands and unit results
  logic [2:0] state_next;
  logic start_pending_next;
  logic release_pending_next;
  logic soft_ready_seen_next;
  logic slips_write;
  logic clear_now;
  logic start_now;
  logic pass_done_now;
  logic pass_aborted_now;
  logic rejected;

  always_comb begin
    state_next = state;
    start_pending_next = start_pending;
    release_pending_next = release_pending;
    clear_now = 1'b0;
    start_now = 1'b0;
    pass_done_now = 1'b0;
    pass_aborted_now = 1'b0;
    rejected = 1'b0;

    // End the pass
    if (state == PASS) begin
      if (!dec_rst_core_n) begin
        pass_aborted_now = 1'b1;
      end else if (out_frame_written) begin
        pass_done_now = 1'b1;
      end else if (command_fire[ABORT]) begin
        pass_aborted_now = 1'b1;
      end
    end

    if (pass_done_now | pass_aborted_now) begin
      release_pending_next = 1'b0;
      if (release_pending) begin
        state_next = ARMED;
        clear_now = 1'b1;
      end else begin
        state_next = FROZEN;
      end
    end

    // Abort
    if (command_fire[ABORT]) begin
      start_pending_next = 1'b0;
    end

    // Release
    if (command_fire[RELEASE]) begin
      if (!command_tag_match) begin
        rejected = 1'b1;
      end else if ((state_next == HELD) | (state_next == FROZEN)) begin
        state_next = ARMED;
        start_pending_next = 1'b0;
        clear_now = 1'b1;
      end else if (state_next == PASS) begin
        release_pending_next = 1'b1;
      end else begin
        rejected = 1'b1;
      end
    end

    // Freeze
    if (command_fire[FREEZE]) begin
      if (!command_tag_match) begin
        rejected = 1'b1;
      end else if ((state_next == HELD) | (state_next == FROZEN)) begin
        state_next = FROZEN;
        clear_now = 1'b1;
      end else if (state_next != PASS) begin
        rejected = 1'b1;
      end
    end

    // Start
    if (command_fire[START]) begin
      if (state_next == FROZEN) begin
        start_pending_next = 1'b1;
      end else begin
        rejected = 1'b1;
      end
    end

    // Follow the capture packer
    if (capture_states) begin
      if (cap_done) begin
        state_next = HELD;
      end else if (cap_active) begin
        state_next = CAPTURE;
      end else begin
        state_next = ARMED;
      end
    end

    // Start a pass only in a cycle without a command, so a command written before the start is applied first.
    if ((state == FROZEN) & start_pending & soft_full & soft_ready_seen & ~out_busy & dec_rst_core_n & ~(|command_fire)) begin
      start_now = 1'b1;
      state_next = PASS;
      start_pending_next = 1'b0;
      clear_now = 1'b1;
    end
  end

  // Clear a local copy of the soft-set flag in the cycle of the decision, because the store's flag falls only after soft_clear reaches it.
  assign soft_ready_seen_next = dec_rst_core_n & ~clear_now & (soft_ready_seen | load_done);

  // Write SLIPS once the counts of a complete pass are final, which is after the last beat is written.
  assign slips_write = pass_complete & slip_counted;

  // Register the sequencer state
  logic [11:0] sequencer_now;
  logic [11:0] sequencer_next;
  logic sequencer_clk;

  assign sequencer_now = {state, start_pending, release_pending, soft_ready_seen, cap_enable, soft_accept, soft_hold, pass_start, pass_abort, soft_clear};
  assign sequencer_next[11:9] = state_next;
  assign sequencer_next[8] = start_pending_next;
  assign sequencer_next[7] = release_pending_next;
  assign sequencer_next[6] = soft_ready_seen_next;
  assign sequencer_next[5] = (state_next == ARMED) | (state_next == CAPTURE);
  assign sequencer_next[4] = state_next == FROZEN;
  assign sequencer_next[3] = state_next == PASS;
  assign sequencer_next[2] = start_now;
  assign sequencer_next[1] = pass_aborted_now;
  assign sequencer_next[0] = clear_now;

  datr_clock_gate u_gate_sequencer (
    .clk         (clk_core),
    .enable      ((sequencer_next != sequencer_now) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!core_rst_n) begin
      state <= ARMED;
      start_pending <= 1'b0;
      release_pending <= 1'b0;
      soft_ready_seen <= 1'b0;
      cap_enable <= 1'b0;
      soft_accept <= 1'b0;
      soft_hold <= 1'b0;
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      soft_clear <= 1'b0;
    end else begin
      state <= state_next;
      start_pending <= start_pending_next;
      release_pending <= release_pending_next;
      soft_ready_seen <= soft_ready_seen_next;
      cap_enable <= sequencer_next[5];
      soft_accept <= sequencer_next[4];
      soft_hold <= sequencer_next[3];
      pass_start <= start_now;
      pass_abort <= pass_aborted_now;
      soft_clear <= clear_now;
    end
  end

  assign soft_rewind = pass_start;

  // Hold the sector description
  logic sector_clk;

  datr_clock_gate u_gate_sector (
    .clk         (clk_core),
    .enable      (capture_accept | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    if (!core_rst_n) begin
      stored_tag <= 8'h00;
      sector_length <= 16'd0;
      captured_samples <= 16'd0;
    end else begin
      stored_tag <= cap_tag;
      sector_length <= cap_length;
      captured_samples <= {cap_beats, 2'b00};
    end
  end

  // Count the pass cycles
  logic counter_clk;
  logic record_clk;

  datr_clock_gate u_gate_pass_counter (
    .clk         (clk_core),
    .enable      (start_now | (state == PASS) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  // Saturate the count, since a decoder that stalls the output stream can stretch a pass without limit.
  always_ff @(posedge counter_clk) begin
    if (!core_rst_n) begin
      pass_count <= 20'd0;
    end else if (start_now) begin
      pass_count <= 20'd1;
    end else if (~&pass_count) begin
      pass_count <= pass_count + 20'd1;
    end
  end

  datr_clock_gate u_gate_pass_cycles (
    .clk         (clk_core),
    .enable      (pass_done_now | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!core_rst_n) begin
      status_pass_cycles <= 20'd0;
    end else begin
      status_pass_cycles <= pass_count;
    end
  end

  // Hold a complete pass until its slip counts are final, in a bank of its own so that the sequencer's clock-gate
  // enable stays as short as before
  logic complete_clk;

  datr_clock_gate u_gate_complete (
    .clk         (clk_core),
    .enable      (pass_done_now | slips_write | start_now | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    if (!core_rst_n) begin
      pass_complete <= 1'b0;
    end else begin
      pass_complete <= pass_done_now | (pass_complete & ~slips_write & ~start_now);
    end
  end

  // Record the slip counts
  logic slips_clk;

  datr_clock_gate u_gate_slips (
    .clk         (clk_core),
    .enable      (slips_write | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (slips_clk)
  );

  always_ff @(posedge slips_clk) begin
    if (!core_rst_n) begin
      status_slips <= 16'h0000;
    end else begin
      status_slips <= slip_counts;
    end
  end

  // Raise event levels
  logic [6:0] event_now;
  logic [6:0] event_waiting;
  logic [6:0] event_raise;
  logic events_clk;

  assign event_now[CAPTURE_DONE] = capture_accept;
  assign event_now[CAPTURE_ERROR] = capture_states & cap_error;
  assign event_now[PASS_DONE] = slips_write;
  assign event_now[PASS_ABORTED] = pass_aborted_now;
  assign event_now[CMD_REJECTED] = rejected;
  assign event_now[LOAD_DONE] = load_done;
  assign event_now[LOAD_ERROR] = load_error;

  // A level that is high and not yet acknowledged absorbs a new event of its kind. Any other new event waits until the handshake is idle.
  assign event_waiting = evt_level & ~evt_ack;
  assign event_raise = (event_now | event_pending) & ~evt_level & ~evt_ack;

  datr_clock_gate u_gate_events (
    .clk         (clk_core),
    .enable      ((|event_now) | (|event_pending) | (|evt_level) | (|evt_ack) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  always_ff @(posedge events_clk) begin
    if (!core_rst_n) begin
      evt_level <= 7'h00;
      event_pending <= 7'h00;
    end else begin
      evt_level <= event_raise | event_waiting;
      event_pending <= (event_pending | (event_now & ~event_waiting)) & ~event_raise;
    end
  end

  // Report status
  assign status_state = state;
  assign status_soft_full = soft_full;
  assign status_start_pending = start_pending;
  assign status_out_busy = out_busy;
  assign status_load_active = load_active;
  assign status_stored_tag = stored_tag;
  assign status_last_tag = cap_last_tag;
  assign status_captured = captured_samples;

endmodule
