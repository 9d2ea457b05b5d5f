// Soft-value store

module datr_soft_store #(
  parameter int LANES = 4
) (
  input  logic               clk_core,
  input  logic               clk_dec,
  input  logic               core_rst_n,
  input  logic               dec_rst_n,
  input  logic               dec_rst_core_n,
  input  logic               core_rst_dec_n,
  input  logic               scan_en,
  input  logic [63:0]        dec_soft_data,
  input  logic               dec_soft_valid,
  output logic               dec_soft_ready,
  input  logic               soft_accept,
  input  logic               soft_hold,
  input  logic               soft_clear,
  input  logic               soft_rewind,
  input  logic [15:0]        sector_length,
  output logic               soft_full,
  output logic               load_active,
  output logic               load_done,
  output logic               load_error,
  output logic               soft_ready,
  output logic [3*LANES-1:0] soft_values,
  input  logic               soft_take
);

  localparam int BEAT_VALUES = 21;
  localparam int WORD_VALUES = 84;
  localparam bit SPLIT = (WORD_VALUES % LANES) != 0;
  localparam int CARRY = LANES - 1;
  localparam int STARTS = SPLIT ? LANES : 1;
  localparam int WORD_ROWS = (WORD_VALUES + (SPLIT ? CARRY : 0) + LANES - 1) / LANES;
  localparam int ROW_VALUES = WORD_ROWS * LANES;
  localparam int ROWS = WORD_ROWS + 1;
  localparam int ROOM = 61;

  // clk_dec side
  logic        dec_side_rst_n;
  logic [1:0]  settle;
  logic        settled;
  logic [63:0] beat_data;
  logic        beat_offered;
  logic        beat_window;
  logic        beat_taken;
  logic        beat_mark;
  logic        mid_load;
  logic        discarding;
  logic        discard_now;
  logic        discard_next;
  logic        accept_sync;
  logic        discard_sync;
  logic [6:0]  fifo_used;
  logic        beat_gclk;

  // clk_core side
  logic        core_side_rst_n;
  logic        accept_level;
  logic        neither_level;
  logic        neither_held;
  logic        discard_level;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_mark;
  logic        store_mode;
  logic        first_ready;
  logic        store_pop;
  logic        drop_pop;
  logic        pop;
  logic        store_beat;
  logic        loading;
  logic        skipping;
  logic        soft_full_held;
  logic        first_beat;
  logic [15:0] values_before;
  logic [15:0] values_left;
  logic        last_due;
  logic        load_finish;
  logic        load_fail;
  logic [1:0]  slot_now;
  logic [1:0]  slot_next;
  logic [8:0]  word_now;
  logic [8:0]  word_index;
  logic        write_pending;
  logic [8:0]  write_addr;
  logic [255:0] write_word;
  logic        load_gclk;
  logic        address_gclk;
  logic [3:0]  slot_gclk;

  // Read side
  logic                active;
  logic [4:0]          full_rows;
  logic                shown;
  logic                take;
  logic                staged_at_empty;
  logic                land_low;
  logic                land_high;
  logic                append_taken;
  logic                append;
  logic [4:0]          rows_taken;
  logic [4:0]          rows_idle;
  logic [4:0]          rows_next;
  logic                word_staged;
  logic                staged_next;
  logic                fetch;
  logic                reading;
  logic                stage_load;
  logic [8:0]          read_word;
  logic [8:0]          fetch_word;
  logic [2:0]          start_lane;
  logic [STARTS-1:0]   source [2];
  logic [STARTS-1:0]   source_next [2];
  logic [4:0]          staged_rows;
  logic [3*CARRY-1:0]  carry_values;
  logic [3*ROW_VALUES-1:0] aligned;
  logic [3*LANES-1:0]  staged [WORD_ROWS];
  logic [3*LANES-1:0]  buffer [ROWS];
  logic [3*LANES-1:0]  buffer_next [ROWS];
  logic [255:0]        macro_data [2];
  logic [1:0]          write_hit;
  logic [1:0]          read_hit;
  logic [7:0]          macro_addr;
  logic                fetch_gclk;
  logic                stage_gclk;
  logic                buffer_gclk;

  assign dec_side_rst_n = dec_rst_n & core_rst_dec_n;
  assign core_side_rst_n = core_rst_n & dec_rst_core_n;

  datr_cdc_fifo #(
    .FLUSH (1'b0)
  ) u_fifo (
    .write_clk   (clk_dec),
    .write_rst_n (dec_side_rst_n),
    .write_en    (beat_taken & ~discard_now),
    .write_data  (beat_data),
    .write_used  (fifo_used),
    .read_clk    (clk_core),
    .read_rst_n  (core_side_rst_n),
    .read_en     (pop),
    .read_flush  (1'b0),
    .read_valid  (head_valid),
    .read_data   (head_data),
    .scan_en     (scan_en)
  );

  // Bring the sequencer levels into clk_dec
  datr_sync #(
    .WIDTH (1)
  ) u_accept_sync (
    .clk (clk_dec),
    .d   (accept_level),
    .q   (accept_sync)
  );

  datr_sync #(
    .WIDTH (1)
  ) u_discard_sync (
    .clk (clk_dec),
    .d   (discard_level),
    .q   (discard_sync)
  );

  // Capture the decoder beat
  datr_clock_gate u_beat_gate (
    .clk         (clk_dec),
    .enable      (dec_soft_ready | ~dec_rst_n),
    .test_enable (scan_en),
    .gclk        (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_data <= dec_soft_data;
  end

  always_ff @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      beat_offered <= 1'b0;
      beat_window <= 1'b0;
    end else begin
      beat_offered <= dec_soft_valid;
      beat_window <= dec_soft_ready;
    end
  end

  assign beat_taken = beat_offered & beat_window;
  assign beat_mark = beat_data[63];

  // Discard the rest of an interrupted load up to its last mark
  assign discard_now = discarding | (mid_load & discard_sync);
  assign discard_next = beat_taken ? discard_now & ~beat_mark : discard_now;

  always_ff @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      mid_load <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (beat_taken) begin
        mid_load <= ~beat_mark;
      end
      discarding <= discard_next;
    end
  end

  // Wait four cycles after either reset
  assign settled = settle == 2'd3;

  always_ff @(posedge clk_dec) begin
    if (!dec_side_rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // Offer room only in FROZEN, with space for the beats in flight
  always_ff @(posedge clk_dec) begin
    if (!dec_side_rst_n) begin
      dec_soft_ready <= 1'b0;
    end else if (!settled) begin
      dec_soft_ready <= 1'b0;
    end else if (discard_next) begin
      // Every second cycle, so that the beat after the last mark is never taken.
      dec_soft_ready <= ~dec_soft_ready;
    end else begin
      dec_soft_ready <= accept_sync & (fifo_used <= 7'(ROOM));
    end
  end

  // Send the sequencer levels towards clk_dec
  assign neither_level = ~soft_accept & ~soft_hold;

  // Require two cycles outside FROZEN and PASS, so that a state change is never taken for one.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      accept_level <= 1'b0;
      neither_held <= 1'b0;
      discard_level <= 1'b0;
    end else begin
      accept_level <= soft_accept;
      neither_held <= neither_level;
      discard_level <= neither_level & neither_held;
    end
  end

  // Choose what happens to the head beat
  assign head_mark = head_data[63];
  assign store_mode = soft_accept & ~soft_hold;
  // Clear the flag before the first beat of a load is taken, and wait a cycle, so that a pass started on the old set never sees the new load.
  assign first_ready = ~soft_full & ~soft_full_held;
  assign store_pop = store_mode & head_valid & (loading | skipping | first_ready);
  assign drop_pop = discard_level & head_valid;
  assign pop = store_pop | drop_pop;
  assign store_beat = store_pop & ~skipping;

  // Count values against the sector length
  assign first_beat = ~loading;
  assign values_before = first_beat ? sector_length : values_left;
  assign last_due = values_before <= 16'(BEAT_VALUES);
  assign load_finish = store_beat & head_mark & last_due;
  assign load_fail = store_beat & (head_mark ^ last_due);
  assign slot_now = first_beat ? 2'd0 : slot_next;
  assign word_now = first_beat ? 9'd0 : word_index;

  datr_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (store_beat | ~core_side_rst_n),
    .test_enable (scan_en),
    .gclk        (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (!core_side_rst_n) begin
      values_left <= 16'd0;
      slot_next <= 2'd0;
      word_index <= 9'd0;
    end else begin
      values_left <= values_before - 16'(BEAT_VALUES);
      slot_next <= slot_now + 2'd1;
      word_index <= word_now + {8'd0, slot_now == 2'd3};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      loading <= 1'b0;
      skipping <= 1'b0;
      load_done <= 1'b0;
      load_error <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (discard_level) begin
        loading <= 1'b0;
        skipping <= 1'b0;
      end else if (store_beat) begin
        loading <= ~head_mark & ~last_due;
        skipping <= ~head_mark & last_due;
      end else if (store_pop & head_mark) begin
        skipping <= 1'b0;
      end
      load_done <= load_finish;
      load_error <= load_fail;
      write_pending <= store_beat & ((slot_now == 2'd3) | load_finish);
    end
  end

  assign load_active = loading;

  // Keep the soft-set flag
  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      soft_full <= 1'b0;
      soft_full_held <= 1'b0;
    end else begin
      if (soft_clear) begin
        soft_full <= 1'b0;
      end else if (load_finish) begin
        soft_full <= 1'b1;
      end else if (store_mode & head_valid & first_beat & ~skipping) begin
        soft_full <= 1'b0;
      end
      soft_full_held <= soft_full;
    end
  end

  // Place the beat in its quarter of the word, clearing the rest at a new word
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        load_slot;
    logic [62:0] values;

    if (slot == 0) begin : g_first
      assign load_slot = store_beat & (slot_now == 2'd0);
    end else begin : g_rest
      assign load_slot = store_beat & ((slot_now == 2'(slot)) | (slot_now == 2'd0));
    end

    datr_clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (load_slot | ~core_side_rst_n),
      .test_enable (scan_en),
      .gclk        (slot_gclk[slot])
    );

    always_ff @(posedge slot_gclk[slot]) begin
      if (slot_now == 2'(slot)) begin
        values <= head_data[62:0];
      end else begin
        values <= 63'd0;
      end
    end

    assign write_word[63*slot+62:63*slot] = values;
  end

  assign write_word[255:252] = 4'd0;

  datr_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (store_beat | ~core_side_rst_n),
    .test_enable (scan_en),
    .gclk        (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    write_addr <= word_now;
  end

  // Share both macros between the load and the read
  assign macro_addr = write_pending ? write_addr[7:0] : fetch_word[7:0];

  for (genvar index = 0; index < 2; index++) begin : g_hit
    assign write_hit[index] = write_pending & (write_addr[8] == 1'(index));
    assign read_hit[index] = fetch & (fetch_word[8] == 1'(index));
  end

  datr_sram_sp u_ram0 (
    .clk     (clk_core),
    .ce      (write_hit[0] | read_hit[0]),
    .we      (write_hit[0]),
    .addr    (macro_addr),
    .wdata   (write_word),
    .rdata   (macro_data[0]),
    .scan_en (scan_en)
  );

  datr_sram_sp u_ram1 (
    .clk     (clk_core),
    .ce      (write_hit[1] | read_hit[1]),
    .we      (write_hit[1]),
    .addr    (macro_addr),
    .wdata   (write_word),
    .rdata   (macro_data[1]),
    .scan_en (scan_en)
  );

  // Fetch into an empty stage, from word 0 at a rewind
  assign fetch_word = soft_rewind ? 9'd0 : read_word;
  assign fetch = ~write_pending & (soft_rewind | (active & ~word_staged & ~reading));
  assign stage_load = reading & ~soft_rewind;

  // Select the macro and start lane one-hot
  for (genvar index = 0; index < 2; index++) begin : g_source
    for (genvar lane = 0; lane < STARTS; lane++) begin : g_lane
      assign source_next[index][lane] = (fetch_word[8] == 1'(index)) & (soft_rewind ? (lane == 0) : (start_lane == 3'(lane)));
    end
  end

  datr_clock_gate u_fetch_gate (
    .clk         (clk_core),
    .enable      (fetch | soft_rewind | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (fetch_gclk)
  );

  always_ff @(posedge fetch_gclk) begin
    if (!core_rst_n) begin
      read_word <= 9'd0;
      source[0] <= '0;
      source[1] <= '0;
    end else if (fetch) begin
      read_word <= fetch_word + 9'd1;
      source[0] <= source_next[0];
      source[1] <= source_next[1];
    end else begin
      read_word <= 9'd0;
    end
  end

  // Align the word to whole groups
  always_comb begin
    aligned = '0;
    for (int value = 0; value < ROW_VALUES; value++) begin
      for (int lane = 0; lane < STARTS; lane++) begin
        if (value < lane) begin
          aligned[3*value+:3] |= {3{source[0][lane] | source[1][lane]}} & carry_values[3*(value+CARRY-lane)+:3];
        end else if (value - lane < WORD_VALUES) begin
          aligned[3*value+:3] |= {3{source[0][lane]}} & macro_data[0][3*(value-lane)+:3];
          aligned[3*value+:3] |= {3{source[1][lane]}} & macro_data[1][3*(value-lane)+:3];
        end
      end
    end
  end

  datr_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      (stage_load | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    for (int row = 0; row < WORD_ROWS; row++) begin
      staged[row] <= aligned[3*LANES*row+:3*LANES];
    end
    carry_values <= (|source[1]) ? macro_data[1][3*(WORD_VALUES-CARRY)+:3*CARRY] : macro_data[0][3*(WORD_VALUES-CARRY)+:3*CARRY];
  end

  // Track the start lane of the next word
  if (SPLIT) begin : g_split
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        start_lane <= 3'd0;
        staged_rows <= 5'd0;
      end else if (soft_rewind) begin
        start_lane <= 3'd0;
      end else if (stage_load) begin
        start_lane <= 3'((32'(start_lane) + WORD_VALUES) % LANES);
        staged_rows <= 5'((32'(start_lane) + WORD_VALUES) / LANES);
      end
    end
  end else begin : g_whole
    assign start_lane = 3'd0;
    assign staged_rows = 5'(WORD_VALUES / LANES);
  end

  // Read the set in order, P values per take
  assign take = soft_take & shown;

  // The staged word lands at row 0 or 1, over the partial row. Its first row repeats the values of the partial row, so nothing is lost.
  assign append_taken = land_low | land_high;
  assign append = take ? append_taken : staged_at_empty;
  assign rows_taken = full_rows - 5'd1 + (append_taken ? staged_rows : 5'd0);
  assign rows_idle = full_rows + (staged_at_empty ? staged_rows : 5'd0);
  assign rows_next = soft_rewind ? 5'd0 : take ? rows_taken : rows_idle;

  always_comb begin
    if (soft_rewind) begin
      staged_next = 1'b0;
    end else if (stage_load) begin
      staged_next = 1'b1;
    end else if (append) begin
      staged_next = 1'b0;
    end else begin
      staged_next = word_staged;
    end
  end

  // Update the read state
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      reading <= 1'b0;
      word_staged <= 1'b0;
      full_rows <= 5'd0;
      shown <= 1'b0;
      staged_at_empty <= 1'b0;
      land_low <= 1'b0;
      land_high <= 1'b0;
      soft_ready <= 1'b0;
    end else begin
      active <= active | soft_rewind;
      reading <= fetch;
      word_staged <= staged_next;
      full_rows <= rows_next;
      shown <= rows_next != 5'd0;
      staged_at_empty <= staged_next & (rows_next == 5'd0);
      land_low <= staged_next & (rows_next <= 5'd1);
      land_high <= staged_next & (rows_next == 5'd2);
      soft_ready <= (rows_next >= 5'd2) | (staged_next & (rows_next == 5'd1));
    end
  end

  // Shift out the taken group, or land the staged word
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (row + 1 < ROWS) begin
        buffer_next[row] = buffer[row+1];
      end else begin
        buffer_next[row] = '0;
      end
      if ((row < WORD_ROWS) && land_low) begin
        buffer_next[row] = staged[row];
      end
      if ((row >= 1) && land_high) begin
        buffer_next[row] = staged[row-1];
      end
    end
  end

  // Clock the buffer only on a take or on a landing into an empty buffer. The late soft_take then reaches the clock gate and never the data path.
  datr_clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (soft_take | staged_at_empty | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    for (int row = 0; row < ROWS; row++) begin
      buffer[row] <= buffer_next[row];
    end
  end

  assign soft_values = buffer[0];

endmodule
