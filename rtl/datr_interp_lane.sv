// Interpolator lane

module datr_interp_lane #(
  parameter int SUM_WIDTH = 14
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [47:0] taps,
  input  logic [71:0] coefs,
  output logic [7:0]  value
);

  localparam int TAPS = 8;
  localparam int DIGITS = 3;
  localparam int PRODUCT_ROWS = TAPS * DIGITS + 1;
  localparam int UPPER_LEVELS = 3;
  localparam int UPPER_ROWS = 8;
  localparam int LOWER_LEVELS = 4;
  localparam int LOWER_ROWS = 2;

  // Every partial product enters with its sign bit flipped, which adds 512 per row. BIAS takes that back out of the sum.
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(-512 * 21 * TAPS);

  // Booth partial products
  logic [PRODUCT_ROWS-1:0][SUM_WIDTH-1:0] product_rows;
  logic [TAPS-1:0] top_negative;
  logic [3:0] top_count;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam logic ROUND = tap < 2;

    logic [6:0] sample;
    logic [9:0] coef;
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0][9:0] partial;

    assign sample = {taps[6*tap +: 6], 1'b0};
    assign coef = {coefs[9*tap+8], coefs[9*tap +: 9]};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0] bits;
      logic one;
      logic two;
      logic [9:0] magnitude;

      // Encode the radix-4 digit
      assign bits = sample[2*digit +: 3];
      assign negative[digit] = bits[2];
      assign one = bits[1] ^ bits[0];
      assign two = (bits == 3'b100) | (bits == 3'b011);

      // Select 0, C or 2C and invert for a negative digit
      assign magnitude = ({10{one}} & coef) | ({10{two}} & {coef[8:0], 1'b0});
      assign partial[digit] = magnitude ^ {10{negative[digit]}};
    end

    // Place the rows, with the carry-in of each inverted digit in a free low bit of the next row
    assign product_rows[DIGITS*tap] = SUM_WIDTH'({~partial[0][9], partial[0][8:0]});
    assign product_rows[DIGITS*tap+1] = SUM_WIDTH'({~partial[1][9], partial[1][8:0], 1'b0, negative[0]});
    assign product_rows[DIGITS*tap+2] = SUM_WIDTH'({~partial[2][9], partial[2][8:0], ROUND, negative[1], 2'b00});
    assign top_negative[tap] = negative[2];
  end

  // Count the carry-ins of the top digits, which have no free bit
  always_comb begin
    top_count = 4'd0;
    for (int tap = 0; tap < TAPS; tap++) begin
      top_count = top_count + 4'(top_negative[tap]);
    end
  end

  assign product_rows[PRODUCT_ROWS-1] = BIAS | SUM_WIDTH'({top_count, 4'b0000});

  // Reduce the first levels
  logic [UPPER_ROWS-1:0][SUM_WIDTH-1:0] upper_rows;

  datr_interp_csa #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (PRODUCT_ROWS),
    .LEVELS   (UPPER_LEVELS),
    .ROWS_OUT (UPPER_ROWS)
  ) u_upper (
    .rows_in  (product_rows),
    .rows_out (upper_rows)
  );

  // Lane pipeline registers
  logic lane_clk;
  logic [UPPER_ROWS-1:0][SUM_WIDTH-1:0] upper_q;
  logic [LOWER_ROWS-1:0][SUM_WIDTH-1:0] lower_rows;
  logic [LOWER_ROWS-1:0][SUM_WIDTH-1:0] lower_q;
  logic [7:0] value_next;

  datr_clock_gate u_gate_lane (
    .clk         (clk_core),
    .enable      (advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    upper_q <= upper_rows;
    lower_q <= lower_rows;
    value <= value_next;
  end

  // Reduce to two rows
  datr_interp_csa #(
    .WIDTH    (SUM_WIDTH),
    .ROWS_IN  (UPPER_ROWS),
    .LEVELS   (LOWER_LEVELS),
    .ROWS_OUT (LOWER_ROWS)
  ) u_lower (
    .rows_in  (upper_q),
    .rows_out (lower_rows)
  );

  // Add, scale and saturate
  logic [SUM_WIDTH-1:0] total;
  logic overflow;

  assign total = lower_q[0] + lower_q[1];
  assign overflow = total[SUM_WIDTH-1:12] != {(SUM_WIDTH-12){total[SUM_WIDTH-1]}};
  assign value_next = overflow ? {total[SUM_WIDTH-1], {7{~total[SUM_WIDTH-1]}}} : total[12:5];

endmodule
