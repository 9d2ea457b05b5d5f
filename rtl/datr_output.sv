// Output packer

module datr_output #(
  parameter int LANES = 4
) (
  input  logic               clk_core,
  input  logic               clk_dec,
  input  logic               core_rst_n,
  input  logic               dec_rst_n,
  input  logic               dec_rst_core_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass_abort,
  input  logic [15:0]        sector_length,
  input  logic               out_valid,
  input  logic [8*LANES-1:0] out_lanes,
  input  logic [LANES-1:0]   out_mask,
  input  logic               out_last,
  output logic               out_space_ok,
  output logic               out_frame_written,
  output logic               out_busy,
  output logic [63:0]        dec_out_data,
  output logic               dec_out_valid,
  input  logic               dec_out_ready
);

  localparam int SPACE = 58;

  // clk_core side
  logic        frame_rst_n;
  logic        active;
  logic        group;
  logic [2:0]  lane_count;
  logic [2:0]  position;
  logic [3:0]  fill;
  logic        complete;
  logic        schedule;
  logic        flush_pending;
  logic [7:0]  held_sample [7];
  logic [7:0]  lane_sample [8];
  logic [63:0] beat_next;
  logic [63:0] write_data;
  logic        write_pending;
  logic [12:0] remaining;
  logic [12:0] frame_length;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] length_round;
  // verilator lint_on UNUSEDSIGNAL
  logic        frame_req;
  logic        frame_abort;
  logic [2:0]  abort_recent;
  logic        busy_sync;
  logic [6:0]  fifo_used;
  logic        pack_gclk;
  logic        write_gclk;
  logic        length_gclk;
  logic [6:0]  held_gclk;

  // clk_dec side
  logic        req_sync;
  logic        abort_sync;
  logic        frame_busy;
  logic        padding;
  logic [1:0]  pad_age;
  logic [12:0] presented;
  logic [12:0] frame_beats;
  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_free;
  logic        pop;
  logic        source_valid;
  logic [63:0] source_data;
  logic        present;
  logic        offer;
  logic        frame_start;
  logic        frame_end;
  logic        data_gclk;
  logic        skid_gclk;
  logic        count_gclk;

  assign frame_rst_n = core_rst_n & dec_rst_core_n;

  datr_cdc_fifo #(
    .FLUSH (1'b1)
  ) u_fifo (
    .write_clk   (clk_core),
    .write_rst_n (dec_rst_core_n),
    .write_en    (write_pending),
    .write_data  (write_data),
    .write_used  (fifo_used),
    .read_clk    (clk_dec),
    .read_rst_n  (dec_rst_n),
    .read_en     (pop),
    .read_flush  (padding),
    .read_valid  (head_valid),
    .read_data   (head_data),
    .scan_en     (scan_en)
  );

  // Cross the frame handshake
  datr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk_dec),
    .d   (frame_req),
    .q   (req_sync)
  );

  datr_sync #(
    .WIDTH (1)
  ) u_abort_sync (
    .clk (clk_dec),
    .d   (frame_abort),
    .q   (abort_sync)
  );

  datr_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (clk_core),
    .d   (frame_busy),
    .q   (busy_sync)
  );

  // Take only the lanes below the sector length
  assign group = active & out_valid;

  always_comb begin
    lane_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + {2'd0, group & out_mask[lane]};
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    if (lane < LANES) begin : g_used
      assign lane_sample[lane] = out_lanes[8*lane+7:8*lane];
    end else begin : g_unused
      assign lane_sample[lane] = 8'd0;
    end
  end

  assign fill = {1'b0, position} + {1'b0, lane_count};
  assign complete = fill[3];
  assign schedule = ((group & (complete | out_last)) | flush_pending) & (remaining != 13'd0);

  // Merge the held samples and the new lanes into a beat, with zeros above
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      beat_next[8*slot+:8] = 8'd0;
      if (slot < 7) begin
        if (3'(slot) < position) begin
          beat_next[8*slot+:8] = held_sample[slot];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ((4'(slot) == {1'b0, position} + 4'(lane)) && (3'(lane) < lane_count)) begin
          beat_next[8*slot+:8] = lane_sample[lane];
        end
      end
    end
  end

  // Hold the lanes that have not yet filled a beat
  for (genvar slot = 0; slot < 7; slot++) begin : g_held
    logic [2:0] lane_index;
    logic       load_held;
    logic [7:0] sample;

    assign lane_index = 3'(slot) - position;
    assign load_held = {1'b0, lane_index} < {1'b0, lane_count};

    datr_clock_gate u_held_gate (
      .clk         (clk_core),
      .enable      (load_held | ~core_rst_n),
      .test_enable (scan_en),
      .gclk        (held_gclk[slot])
    );

    always_ff @(posedge held_gclk[slot]) begin
      sample <= lane_sample[lane_index];
    end

    assign held_sample[slot] = sample;
  end

  // Step the packing position
  datr_clock_gate u_pack_gate (
    .clk         (clk_core),
    .enable      (group | flush_pending | pass_start | pass_abort | ~frame_rst_n),
    .test_enable (scan_en),
    .gclk        (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    if (!frame_rst_n) begin
      position <= 3'd0;
      flush_pending <= 1'b0;
    end else if (pass_start | pass_abort | flush_pending) begin
      position <= 3'd0;
      flush_pending <= 1'b0;
    end else begin
      position <= fill[2:0];
      flush_pending <= out_last & complete & (fill[2:0] != 3'd0);
    end
  end

  // Register the beat for the FIFO write
  datr_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (schedule | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_data <= beat_next;
  end

  always_ff @(posedge clk_core) begin
    if (!frame_rst_n) begin
      write_pending <= 1'b0;
      out_frame_written <= 1'b0;
      active <= 1'b0;
      remaining <= 13'd0;
    end else begin
      write_pending <= schedule;
      out_frame_written <= schedule & (remaining == 13'd1);
      if (pass_start) begin
        active <= 1'b1;
        remaining <= length_round[15:3];
      end else if (pass_abort) begin
        active <= 1'b0;
        remaining <= 13'd0;
      end else if (schedule) begin
        active <= active & (remaining != 13'd1);
        remaining <= remaining - 13'd1;
      end
    end
  end

  // Keep room for two more groups and the beats in flight
  always_ff @(posedge clk_core) begin
    if (!dec_rst_core_n) begin
      out_space_ok <= 1'b0;
    end else begin
      out_space_ok <= fifo_used <= 7'(SPACE);
    end
  end

  // Hold the frame length through a clk_core reset, because clk_dec may be sampling it
  assign length_round = sector_length + 16'd7;

  datr_clock_gate u_length_gate (
    .clk         (clk_core),
    .enable      (pass_start | ~core_rst_n | ~dec_rst_core_n),
    .test_enable (scan_en),
    .gclk        (length_gclk)
  );

  always_ff @(posedge length_gclk) begin
    if (!dec_rst_core_n) begin
      frame_length <= 13'd0;
    end else if (pass_start & core_rst_n) begin
      frame_length <= length_round[15:3];
    end
  end

  // Request the frame and hold the abort until clk_dec has finished it
  always_ff @(posedge clk_core) begin
    if (!frame_rst_n) begin
      frame_req <= 1'b0;
      frame_abort <= 1'b1;
      abort_recent <= 3'b111;
      out_busy <= 1'b1;
    end else begin
      if (pass_start) begin
        frame_req <= 1'b1;
      end else if (busy_sync) begin
        frame_req <= 1'b0;
      end
      if (pass_abort) begin
        frame_abort <= 1'b1;
      end else if (!frame_req && !busy_sync) begin
        frame_abort <= 1'b0;
      end
      abort_recent <= {abort_recent[1:0], frame_abort};
      // Stay busy for three cycles after the abort drops, so that clk_dec sees it low before the next request.
      out_busy <= busy_sync | frame_req | frame_abort | (|abort_recent);
    end
  end

  // Start a frame on a new request
  assign frame_start = ~frame_busy & req_sync;
  assign frame_end = frame_busy & (presented == frame_beats) & ~dec_out_valid & ~req_sync & (~padding | (pad_age == 2'd3));

  always_ff @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      frame_busy <= 1'b0;
      padding <= 1'b0;
      pad_age <= 2'd0;
    end else begin
      if (frame_start) begin
        frame_busy <= 1'b1;
      end else if (frame_end) begin
        frame_busy <= 1'b0;
      end
      if (frame_end) begin
        padding <= 1'b0;
      end else if (frame_busy & abort_sync) begin
        padding <= 1'b1;
      end
      if (!padding) begin
        pad_age <= 2'd0;
      end else if (pad_age != 2'd3) begin
        pad_age <= pad_age + 2'd1;
      end
    end
  end

  datr_clock_gate u_count_gate (
    .clk         (clk_dec),
    .enable      (frame_start | offer | ~dec_rst_n),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!dec_rst_n) begin
      presented <= 13'd0;
      frame_beats <= 13'd0;
    end else if (frame_start) begin
      presented <= 13'd0;
      frame_beats <= frame_length;
    end else if (out_free) begin
      presented <= presented + 13'd1;
    end
  end

  // Present FIFO beats, or zero beats after an abort
  assign out_free = ~dec_out_valid | dec_out_ready;
  assign pop = frame_busy & ~padding & head_valid & ~skid_valid;
  assign source_valid = padding ? (presented != frame_beats) : (skid_valid | pop);
  assign source_data = padding ? 64'd0 : (skid_valid ? skid_data : head_data);
  assign offer = frame_busy & source_valid;
  assign present = offer & out_free;

  // The output gates open on offer alone, and dec_out_ready selects at the
  // registers, because a gate's clock arrives well before the mean register
  // arrival that the port budget counts from.
  datr_clock_gate u_data_gate (
    .clk         (clk_dec),
    .enable      (offer | ~dec_rst_n),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (!dec_rst_n) begin
      dec_out_data <= 64'd0;
    end else if (out_free) begin
      dec_out_data <= source_data;
    end
  end

  always_ff @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      dec_out_valid <= 1'b0;
    end else if (present) begin
      dec_out_valid <= 1'b1;
    end else if (out_free) begin
      dec_out_valid <= 1'b0;
    end
  end

  // Park a popped beat while the presented one waits
  datr_clock_gate u_skid_gate (
    .clk         (clk_dec),
    .enable      (pop | ~dec_rst_n),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= head_data;
  end

  always_ff @(posedge clk_dec) begin
    if (!dec_rst_n) begin
      skid_valid <= 1'b0;
    end else if (padding) begin
      skid_valid <= 1'b0;
    end else if (pop & ~out_free) begin
      skid_valid <= 1'b1;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end
  end

endmodule
