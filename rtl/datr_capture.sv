// Capture packer

module datr_capture (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  fe_sample,
  input  logic         fe_valid,
  input  logic         fe_sector_start,
  input  logic         fe_sector_end,
  input  logic         cap_enable,
  input  logic [15:0]  set_sector_length,
  output logic         cap_wr_en,
  output logic [9:0]   cap_wr_addr,
  output logic [255:0] cap_wr_data,
  output logic         cap_active,
  output logic         cap_done,
  output logic         cap_error,
  output logic [13:0]  cap_beats,
  output logic [7:0]   cap_tag,
  output logic [7:0]   cap_last_tag,
  output logic [15:0]  cap_length
);

  localparam int PAIRS = 21;

  // Input stage
  logic        input_valid;
  logic        input_start;
  logic        input_end;
  logic        input_listen;
  logic [23:0] input_sample;
  logic [15:0] input_length;
  logic        input_gclk;

  // Bound stage
  logic        middle_valid;
  logic        middle_start;
  logic        middle_end;
  logic        middle_listen;
  logic [23:0] middle_sample;
  logic [15:0] middle_length;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] nine_length;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] expected_beats;
  logic        middle_sample_gclk;
  logic        middle_bound_gclk;

  // Packing stage
  logic        beat_valid;
  logic        beat_start;
  logic        beat_end;
  logic        beat_listen;
  logic [23:0] beat_sample;
  logic [15:0] beat_length;
  logic [13:0] lower_bound;
  logic [13:0] upper_bound;
  logic [6:0]  tolerance_base;
  logic        beat_sample_gclk;
  logic        beat_bound_gclk;

  // Capture state
  logic                 capturing;
  logic                 waiting;
  logic [13:0]          next_number;
  logic [PAIRS-1:0]     pair_select;
  logic [9:0]           word_index;
  logic [11:0]          carry_data;
  logic                 carry_pending;
  logic                 flush_pending;
  logic [7:0]           last_tag;
  logic                 state_gclk;
  logic                 address_gclk;
  logic                 result_gclk;
  logic                 tag_gclk;
  logic                 carry_gclk;
  logic [PAIRS-1:0]     pair_gclk;

  // Per-beat decisions
  logic                 present;
  logic                 begin_capture;
  logic                 taken;
  logic [13:0]          number;
  logic [PAIRS-1:0]     select;
  logic                 reached_lower;
  logic                 at_upper;
  logic                 finish_done;
  logic                 finish_error;
  logic                 finish;
  logic                 word_complete;
  logic                 clear_word;
  logic [9:0]           index_now;
  logic [7:0]           tag_next;

  // Register the front-end beat
  datr_clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (cap_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    input_sample <= fe_sample;
    input_length <= set_sector_length;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_end <= 1'b0;
      input_listen <= 1'b0;
    end else begin
      input_valid <= fe_valid;
      input_start <= fe_sector_start;
      input_end <= fe_sector_end;
      input_listen <= cap_enable;
    end
  end

  // Compute B = ceil(9L/32) for a start beat
  assign nine_length = {1'b0, input_length, 3'b000} + {4'b0000, input_length} + 20'd31;

  datr_clock_gate u_middle_sample_gate (
    .clk         (clk_core),
    .enable      ((input_valid & input_listen) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (middle_sample_gclk)
  );

  always_ff @(posedge middle_sample_gclk) begin
    middle_sample <= input_sample;
  end

  datr_clock_gate u_middle_bound_gate (
    .clk         (clk_core),
    .enable      ((input_valid & input_listen & input_start) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (middle_bound_gclk)
  );

  always_ff @(posedge middle_bound_gclk) begin
    middle_length <= input_length;
    expected_beats <= nine_length[18:5];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      middle_valid <= 1'b0;
      middle_start <= 1'b0;
      middle_end <= 1'b0;
      middle_listen <= 1'b0;
    end else begin
      middle_valid <= input_valid;
      middle_start <= input_start;
      middle_end <= input_end;
      middle_listen <= input_listen;
    end
  end

  // Compute the window B - T to B + T with T = floor(B/128) + 1
  assign tolerance_base = expected_beats[13:7];

  datr_clock_gate u_beat_sample_gate (
    .clk         (clk_core),
    .enable      ((middle_valid & middle_listen) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (beat_sample_gclk)
  );

  always_ff @(posedge beat_sample_gclk) begin
    beat_sample <= middle_sample;
  end

  datr_clock_gate u_beat_bound_gate (
    .clk         (clk_core),
    .enable      ((middle_valid & middle_listen & middle_start) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (beat_bound_gclk)
  );

  always_ff @(posedge beat_bound_gclk) begin
    beat_length <= middle_length;
    lower_bound <= expected_beats + {7'h7f, ~tolerance_base};
    upper_bound <= expected_beats + {7'h00, tolerance_base} + 14'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
      beat_listen <= 1'b0;
    end else begin
      beat_valid <= middle_valid;
      beat_start <= middle_start;
      beat_end <= middle_end;
      beat_listen <= middle_listen;
    end
  end

  // Decide what the beat does
  assign present = beat_valid & beat_listen;
  assign begin_capture = present & beat_start & ~waiting;
  assign taken = begin_capture | (present & capturing);
  assign number = begin_capture ? 14'd1 : next_number;
  assign select = begin_capture ? {{(PAIRS - 1){1'b0}}, 1'b1} : pair_select;
  assign index_now = begin_capture ? 10'd0 : word_index;

  // Check the end marker against the window
  assign reached_lower = begin_capture ? (lower_bound <= 14'd1) : (next_number >= lower_bound);
  assign at_upper = ~begin_capture & (next_number == upper_bound);
  assign finish_done = taken & beat_end & reached_lower;
  assign finish_error = taken & ((beat_end & ~reached_lower) | (~beat_end & at_upper));
  assign finish = finish_done | finish_error;

  // Close a word when the beat fills its last pair
  assign word_complete = select[PAIRS-2] | select[PAIRS-1];
  assign clear_word = cap_wr_en | begin_capture;

  // Step the capture state
  datr_clock_gate u_state_gate (
    .clk         (clk_core),
    .enable      (taken | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (!core_rst_n) begin
      next_number <= 14'd0;
      pair_select <= {{(PAIRS - 1){1'b0}}, 1'b1};
      word_index <= 10'd0;
    end else begin
      next_number <= number + 14'd1;
      pair_select <= {select[PAIRS-3:0], select[PAIRS-1:PAIRS-2]};
      word_index <= index_now + {9'd0, word_complete};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      capturing <= 1'b0;
      waiting <= 1'b0;
      carry_pending <= 1'b0;
      flush_pending <= 1'b0;
      cap_wr_en <= 1'b0;
      cap_done <= 1'b0;
      cap_error <= 1'b0;
    end else begin
      if (!beat_listen) begin
        capturing <= 1'b0;
        waiting <= 1'b0;
      end else if (taken) begin
        capturing <= ~finish;
        waiting <= finish_done;
      end
      carry_pending <= taken & select[PAIRS-1];
      flush_pending <= finish & select[PAIRS-1];
      cap_wr_en <= (taken & (word_complete | finish)) | flush_pending;
      cap_done <= finish_done;
      cap_error <= finish_error;
    end
  end

  // Hold the write address for the write cycle
  datr_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      ((taken & (word_complete | finish)) | flush_pending | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (!core_rst_n) begin
      cap_wr_addr <= 10'd0;
    end else begin
      cap_wr_addr <= index_now;
    end
  end

  // Place samples 0 and 1 in the selected pair and samples 2 and 3 in the next
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        load_low;
    logic        load_high;
    logic [11:0] start_value;
    logic [11:0] samples;

    // Start the next word with the carried pair and zeros above
    if (pair == 0) begin : g_first
      assign load_high = 1'b0;
      assign start_value = carry_pending ? carry_data : 12'd0;
    end else begin : g_next
      assign load_high = taken & select[pair-1];
      assign start_value = 12'd0;
    end

    assign load_low = taken & select[pair];

    datr_clock_gate u_pair_gate (
      .clk         (clk_core),
      .enable      (load_low | load_high | clear_word | ~core_rst_n),
      .test_enable (scan_en),
      .gclk        (pair_gclk[pair])
    );

    always_ff @(posedge pair_gclk[pair]) begin
      if (load_low) begin
        samples <= beat_sample[11:0];
      end else if (load_high) begin
        samples <= beat_sample[23:12];
      end else begin
        samples <= start_value;
      end
    end

    assign cap_wr_data[12*pair+11:12*pair] = samples;
  end

  assign cap_wr_data[255:252] = 4'd0;

  // Carry samples 2 and 3 of a beat that straddles two words
  datr_clock_gate u_carry_gate (
    .clk         (clk_core),
    .enable      ((taken & select[PAIRS-1]) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    carry_data <= beat_sample[23:12];
  end

  // Count every start marker
  assign tag_next = last_tag + 8'd1;

  datr_clock_gate u_tag_gate (
    .clk         (clk_core),
    .enable      ((beat_valid & beat_start) | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    if (!core_rst_n) begin
      last_tag <= 8'd0;
    end else begin
      last_tag <= tag_next;
    end
  end

  assign cap_last_tag = last_tag;

  // Keep the result of the held sector
  datr_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (finish_done | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (!core_rst_n) begin
      cap_beats <= 14'd0;
      cap_tag <= 8'd0;
      cap_length <= 16'd0;
    end else begin
      cap_beats <= number;
      cap_tag <= beat_start ? tag_next : last_tag;
      cap_length <= beat_length;
    end
  end

  assign cap_active = capturing;

endmodule
