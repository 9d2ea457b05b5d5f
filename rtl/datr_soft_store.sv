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
  localparam int SLOTS = SPLIT ? WORD_VALUES + LANES - 1 : WORD_VALUES;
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
  logic [6:0]          count;
  logic                shown;
  logic                take;
  logic [6:0]          count_taken;
  logic [6:0]          after_take;
  logic                append_idle;
  logic                append_taken;
  logic                append;
  logic                fetch;
  logic [2:0]          position_idle;
  logic [2:0]          position_taken;
  logic [6:0]          count_next;
  logic                next_valid;
  logic                next_valid_next;
  logic                next_select;
  logic [8:0]          read_word;
  logic [255:0]        next_word;
  logic [2:0]          buffer [SLOTS];
  logic [2:0]          buffer_idle [SLOTS];
  logic [2:0]          buffer_taken [SLOTS];
  logic [255:0]        macro_data [2];
  logic [1:0]          write_hit;
  logic [1:0]          read_hit;
  logic [7:0]          macro_addr;
  logic                fetch_gclk;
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
  assign macro_addr = write_pending ? write_addr[7:0] : read_word[7:0];

  for (genvar index = 0; index < 2; index++) begin : g_hit
    assign write_hit[index] = write_pending & (write_addr[8] == 1'(index));
    assign read_hit[index] = fetch & (read_word[8] == 1'(index));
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

  // Read the set in order, P values per take
  assign shown = count >= 7'(LANES);
  assign take = soft_take & shown;
  assign count_taken = count - 7'(LANES);

  // Prepare both outcomes from registers, so that soft_take only selects
  assign append_idle = active & next_valid & ~shown;
  assign append_taken = active & next_valid & (count < 7'(2 * LANES));
  assign position_idle = SPLIT ? count[2:0] : 3'd0;
  assign position_taken = SPLIT ? count_taken[2:0] : 3'd0;
  assign append = take ? append_taken : append_idle;
  assign after_take = take ? count_taken : count;
  // Fetch the following word a cycle after the append, which keeps soft_take away from the macro pins.
  assign fetch = active & ~next_valid & ~soft_rewind & ~write_pending;
  assign count_next = soft_rewind ? 7'd0 : after_take + (append ? 7'(WORD_VALUES) : 7'd0);
  assign next_word = next_select ? macro_data[1] : macro_data[0];

  always_comb begin
    if (soft_rewind) begin
      next_valid_next = 1'b0;
    end else if (fetch) begin
      next_valid_next = 1'b1;
    end else if (append) begin
      next_valid_next = 1'b0;
    end else begin
      next_valid_next = next_valid;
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
      next_select <= 1'b0;
    end else if (soft_rewind) begin
      read_word <= 9'd0;
    end else begin
      read_word <= read_word + 9'd1;
      next_select <= read_word[8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      count <= 7'd0;
      next_valid <= 1'b0;
      soft_ready <= 1'b0;
    end else begin
      active <= active | soft_rewind;
      count <= count_next;
      next_valid <= next_valid_next;
      soft_ready <= (active | soft_rewind) & (count_next >= 7'(LANES)) & ((count_next >= 7'(2 * LANES)) | next_valid_next);
    end
  end

  // Shift out the taken group and append the next word behind the rest
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      buffer_idle[slot] = buffer[slot];
      if (slot + LANES < SLOTS) begin
        buffer_taken[slot] = buffer[slot+LANES];
      end else begin
        buffer_taken[slot] = 3'd0;
      end
      for (int shift = 0; shift < LANES; shift++) begin
        if ((slot >= shift) && (slot - shift < WORD_VALUES)) begin
          if (append_idle && (position_idle == 3'(shift))) begin
            buffer_idle[slot] = next_word[3*(slot-shift)+:3];
          end
          if (append_taken && (position_taken == 3'(shift))) begin
            buffer_taken[slot] = next_word[3*(slot-shift)+:3];
          end
        end
      end
    end
  end

  datr_clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (take | append | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      buffer[slot] <= take ? buffer_taken[slot] : buffer_idle[slot];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign soft_values[3*lane+2:3*lane] = buffer[lane];
  end

endmodule
