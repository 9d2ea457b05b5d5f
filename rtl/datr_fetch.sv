// DATR sample fetch and alignment window

module datr_fetch #(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                pass_start,
  input  logic [15:0]         captured_samples,
  output logic                smp_rd_en,
  output logic [9:0]          smp_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                smp_rd_valid,
  input  logic [255:0]        smp_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                loop_active,
  input  logic                loop_advance,
  input  logic                loop_word_step,
  input  logic [5:0]          lane_offset,
  input  logic [LANES-1:0]    lane_carry,
  output logic                window_ready,
  output logic [48*LANES-1:0] tap_samples
);

  localparam int WORD_SAMPLES = 42;
  localparam int WORD_BITS = 6 * WORD_SAMPLES;
  localparam int READ_LATENCY = 4;
  localparam int TAIL_SAMPLES = 3;
  localparam int HEAD_SAMPLES = LANES + 4;
  localparam int WINDOW_SAMPLES = TAIL_SAMPLES + WORD_SAMPLES + HEAD_SAMPLES;
  localparam int SPAN_SAMPLES = LANES + 8;
  localparam int FILL_SHIFTS = 3;

  // Read and queue state
  logic [READ_LATENCY:0] line_valid;
  logic [READ_LATENCY:0][5:0] line_count;
  logic lead;
  logic [17:0] left;
  logic [9:0] next_word;
  logic [1:0] queue_valid;
  logic queue_write;
  logic queue_read;
  logic [1:0] fill_count;
  logic filled;

  // Count the words that are queued or on their way, and keep at most two. The pointer takes at least five groups to cross
  // a word, which covers the four-cycle read, so the window never waits once the pass runs.
  logic arrive;
  logic fill_shift;
  logic shift;
  logic [2:0] held;
  logic [2:0] held_next;
  logic issue;

  // Time each arrival from the request line, since the store answers exactly four cycles after a request
  assign arrive = line_valid[READ_LATENCY];

  // Fill the window with three shifts from the zero word before the sector, because the first span starts at sample -3
  assign fill_shift = loop_active & ~filled & (|queue_valid);
  assign shift = fill_shift | (loop_advance & loop_word_step);

  always_comb begin
    held = 3'(queue_valid[0]) + 3'(queue_valid[1]);
    for (int stage = 0; stage <= READ_LATENCY; stage++) begin
      held = held + 3'(line_valid[stage]);
    end
  end

  assign held_next = held - 3'(shift);
  assign issue = loop_active & (held_next < 3'd2);

  // Size the next word against the samples left in the sector
  logic real_word;
  logic [5:0] count;

  assign real_word = ~lead & ~left[17] & (left != 18'd0);
  assign count = ~real_word ? 6'd0 : (left[16:0] >= 17'(WORD_SAMPLES)) ? 6'(WORD_SAMPLES) : left[5:0];

  // Request words in order, and send the lead word and words past the sector down the line without a read
  logic control_clk;

  datr_clock_gate u_gate_control (
    .clk         (clk_core),
    .enable      (loop_active | pass_start | (|line_valid) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_rst_n || pass_start) begin
      line_valid <= '0;
      line_count <= '0;
      lead <= 1'b1;
      left <= {2'b00, captured_samples};
      next_word <= '0;
      smp_rd_en <= 1'b0;
      smp_rd_addr <= '0;
      queue_valid <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      fill_count <= '0;
      filled <= 1'b0;
    end else begin
      line_valid <= {line_valid[READ_LATENCY-1:0], issue};
      line_count <= {line_count[READ_LATENCY-1:0], count};
      smp_rd_en <= issue & real_word;
      smp_rd_addr <= next_word;
      if (issue) begin
        lead <= 1'b0;
      end
      if (issue & ~lead) begin
        left <= left - 18'(WORD_SAMPLES);
      end
      if (issue & real_word) begin
        next_word <= next_word + 10'd1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (arrive & (queue_write == 1'(slot))) begin
          queue_valid[slot] <= 1'b1;
        end else if (shift & (queue_read == 1'(slot))) begin
          queue_valid[slot] <= 1'b0;
        end
      end
      queue_write <= queue_write ^ arrive;
      queue_read <= queue_read ^ shift;
      fill_count <= fill_count + 2'(fill_shift);
      filled <= filled | (fill_shift & (fill_count == 2'(FILL_SHIFTS - 1)));
    end
  end

  // Tell the loop whether the window can follow it in the next cycle
  logic [1:0] queue_count_next;
  logic filled_next;

  assign queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(arrive) - 2'(shift);
  assign filled_next = filled | (fill_shift & (fill_count == 2'(FILL_SHIFTS - 1)));
  assign window_ready = filled_next & (queue_count_next != 2'd0);

  // Clear the samples at or beyond the captured count
  logic [WORD_BITS-1:0] arrival;

  for (genvar index = 0; index < WORD_SAMPLES; index++) begin : g_arrival
    assign arrival[6*index +: 6] = (6'(index) < line_count[READ_LATENCY]) ? smp_rd_data[6*index +: 6] : 6'd0;
  end

  // Queue slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;
    logic [WORD_BITS-1:0] word;

    datr_clock_gate u_gate_slot (
      .clk         (clk_core),
      .enable      ((arrive & (queue_write == 1'(slot))) | ~core_rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= arrival;
    end
  end

  // Window of the previous word's tail, the current word and the next word
  logic window_clk;
  logic [6*TAIL_SAMPLES-1:0] window_tail;
  logic [WORD_BITS-1:0] window_current;
  logic [WORD_BITS-1:0] window_next;

  datr_clock_gate u_gate_window (
    .clk         (clk_core),
    .enable      (shift | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_tail <= window_current[WORD_BITS-1 -: 6*TAIL_SAMPLES];
    window_current <= window_next;
    window_next <= queue_read ? g_slot[1].word : g_slot[0].word;
  end

  // Select the common span of the group, one bit plane at a time
  logic [6*WINDOW_SAMPLES-1:0] window;
  logic [6*SPAN_SAMPLES-1:0] span_next;

  assign window = {window_next[6*HEAD_SAMPLES-1:0], window_current, window_tail};

  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    logic [WINDOW_SAMPLES-1:0] plane_bits;
    logic [SPAN_SAMPLES-1:0] plane_shifted;

    for (genvar index = 0; index < WINDOW_SAMPLES; index++) begin : g_gather
      assign plane_bits[index] = window[6*index+plane];
    end

    assign plane_shifted = SPAN_SAMPLES'(plane_bits >> lane_offset);

    for (genvar index = 0; index < SPAN_SAMPLES; index++) begin : g_scatter
      assign span_next[6*index+plane] = plane_shifted[index];
    end
  end

  // Span and tap registers
  logic align_clk;
  logic [6*SPAN_SAMPLES-1:0] span_q;
  logic [LANES-1:0] carry_q;
  logic [48*LANES-1:0] tap_next;

  datr_clock_gate u_gate_align (
    .clk         (clk_core),
    .enable      (loop_advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (align_clk)
  );

  always_ff @(posedge align_clk) begin
    span_q <= span_next;
    carry_q <= lane_carry;
    tap_samples <= tap_next;
  end

  // Pick the eight taps of every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign tap_next[48*lane +: 48] = carry_q[lane] ? span_q[6*(lane+1) +: 48] : span_q[6*lane +: 48];
  end

endmodule
