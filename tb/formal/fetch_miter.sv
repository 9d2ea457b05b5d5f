// Sample fetch against its mutant

module fetch_miter (
  input logic         clk_core,
  input logic         core_rst_n_any,
  input logic         pass_start_any,
  input logic [15:0]  captured_samples_any,
  input logic         smp_rd_valid_any,
  input logic [255:0] smp_rd_data_any,
  input logic         loop_active_any,
  input logic         loop_advance_any,
  input logic         loop_word_step_any,
  input logic [5:0]   lane_offset_any,
  input logic [4:0]   lane_carry_any
);

  localparam int LANES = 5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_BEFORE_START = 6;

  // Register the inputs, as the units that drive them do
  logic         core_rst_n;
  logic         pass_start;
  logic [15:0]  captured_samples;
  logic         smp_rd_valid;
  logic [255:0] smp_rd_data;
  logic         loop_active;
  logic         loop_advance;
  logic         loop_word_step;
  logic [5:0]   lane_offset;
  logic [4:0]   lane_carry;

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_rst_n_any;
    pass_start <= pass_start_any;
    captured_samples <= captured_samples_any;
    smp_rd_valid <= smp_rd_valid_any;
    smp_rd_data <= smp_rd_data_any;
    loop_active <= loop_active_any;
    loop_advance <= loop_advance_any;
    loop_word_step <= loop_word_step_any;
    lane_offset <= lane_offset_any;
    lane_carry <= lane_carry_any;
  end

  // Original and mutant on the same inputs
  logic                gold_rd_en;
  logic                mutant_rd_en;
  logic [9:0]          gold_rd_addr;
  logic [9:0]          mutant_rd_addr;
  logic                gold_window_ready;
  logic                mutant_window_ready;
  logic [48*LANES-1:0] gold_taps;
  logic [48*LANES-1:0] mutant_taps;

  datr_fetch #(
    .LANES (LANES)
  ) gold (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .captured_samples (captured_samples),
    .smp_rd_en        (gold_rd_en),
    .smp_rd_addr      (gold_rd_addr),
    .smp_rd_valid     (smp_rd_valid),
    .smp_rd_data      (smp_rd_data),
    .loop_active      (loop_active),
    .loop_advance     (loop_advance),
    .loop_word_step   (loop_word_step),
    .lane_offset      (lane_offset),
    .lane_carry       (lane_carry),
    .window_ready     (gold_window_ready),
    .tap_samples      (gold_taps)
  );

  datr_fetch_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .pass_start       (pass_start),
    .captured_samples (captured_samples),
    .smp_rd_en        (mutant_rd_en),
    .smp_rd_addr      (mutant_rd_addr),
    .smp_rd_valid     (smp_rd_valid),
    .smp_rd_data      (smp_rd_data),
    .loop_active      (loop_active),
    .loop_advance     (loop_advance),
    .loop_word_step   (loop_word_step),
    .lane_offset      (lane_offset),
    .lane_carry       (lane_carry),
    .window_ready     (mutant_window_ready),
    .tap_samples      (mutant_taps)
  );

  // Input history
  logic [7:0] cycles = '0;
  logic [7:0] reset_run = '0;
  logic [5:0] active_history = '0;
  logic [5:0] reset_history = '0;
  logic       was_reset_n = 1'b0;
  logic       was_start = 1'b0;
  logic       was_active = 1'b0;
  logic       was_ready = 1'b0;

  always_ff @(posedge clk_core) begin
    if (cycles != 8'hff) cycles <= cycles + 8'd1;
    if (core_rst_n) reset_run <= 8'd0;
    else if (reset_run != 8'hff) reset_run <= reset_run + 8'd1;
    active_history <= {active_history[4:0], loop_active};
    reset_history <= {reset_history[4:0], !core_rst_n};
    was_reset_n <= core_rst_n;
    was_start <= pass_start;
    was_active <= loop_active;
    was_ready <= gold_window_ready;
  end

  logic settled;

  assign settled = cycles > 8'(RESET_CYCLES);

  // Hold the inputs to the rules that the sequencer and the loop keep, which the unit checks watch
  always_ff @(posedge clk_core) begin
    if (!settled) assume (!core_rst_n);
    if (settled && !was_reset_n && reset_run < 8'(RESET_CYCLES)) assume (!core_rst_n);
    if (cycles != 8'd0 && !was_reset_n) begin
      assume (!pass_start);
      assume (!loop_active);
      assume (!loop_advance);
    end
    if (settled && was_reset_n) begin
      if (loop_active) assume (was_start || was_active);
      if (was_start) assume (loop_active);
      if (loop_advance) assume (was_active && was_ready && !was_start);
      if (pass_start) assume (!loop_active && active_history == '0);
    end
  end

  // Equal outputs after the first reset
  always_ff @(posedge clk_core) begin
    if (settled) begin
      assert (gold_rd_en == mutant_rd_en);
      assert (gold_rd_addr == mutant_rd_addr);
      assert (gold_window_ready == mutant_window_ready);
      assert (gold_taps == mutant_taps);
    end
  end

`ifdef HELPERS
  // Equal registers, which make the induction step close. The mutated register
  // differs only where its mutant allows.
  always_ff @(posedge clk_core) begin
    if (settled) begin
`ifdef MUTANT_LINE_VALID
      if (reset_history == '0 || active_history[4:0] == '0) assert (gold.line_valid == mutant.line_valid);
      assert ((gold.line_valid & ~active_history[4:0]) == '0);
      assert ((mutant.line_valid & ~active_history[4:0]) == '0);
`else
      assert (gold.line_valid == mutant.line_valid);
`endif
`ifndef MUTANT_FILL_COUNT
      assert (gold.fill_count == mutant.fill_count);
`endif
      assert (gold.line_count == mutant.line_count);
      assert (gold.lead == mutant.lead);
      assert (gold.left == mutant.left);
      assert (gold.next_word == mutant.next_word);
      assert (gold.queue_valid == mutant.queue_valid);
      assert (gold.queue_write == mutant.queue_write);
      assert (gold.queue_read == mutant.queue_read);
      assert (gold.filled == mutant.filled);
      assert (gold.g_slot[0].word == mutant.g_slot[0].word);
      assert (gold.g_slot[1].word == mutant.g_slot[1].word);
      assert (gold.window_tail == mutant.window_tail);
      assert (gold.window_current == mutant.window_current);
      assert (gold.window_next == mutant.window_next);
      assert (gold.span_q == mutant.span_q);
      assert (gold.carry_q == mutant.carry_q);
    end
  end
`endif

endmodule
