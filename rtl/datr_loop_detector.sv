// Timing error detector

module datr_loop_detector #(
  parameter int LANES = 4
) (
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [3*LANES-1:0] soft_values,
  input  logic               group_first,
  input  logic [LANES-1:0]   group_mask,
  input  logic [8*LANES-1:0] interp_lanes,
  output logic [8*LANES-1:0] out_lanes,
  output logic [12:0]        error_sum
);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic logic [12:0] term(input logic [7:0] value, input logic select, input logic negate);
    return ({13{select}} & {{5{value[7]}}, value}) ^ {13{negate}};
  endfunction

  localparam int TERM_ROWS = 4 * LANES + 1;
  localparam int UPPER_LEVELS = 4;
  localparam int UPPER_ROWS = rows_after(TERM_ROWS, UPPER_LEVELS);
  localparam int LOWER_LEVELS = levels_to_two(UPPER_ROWS);

  // Detector registers
  logic detector_clk;
  logic [3*LANES-1:0] soft_q;
  logic [2:0] last_soft_q;
  logic [UPPER_ROWS-1:0][12:0] upper_rows;
  logic [UPPER_ROWS-1:0][12:0] upper_q;
  logic [1:0][12:0] lower_rows;

  datr_clock_gate u_gate_detector (
    .clk         (clk_core),
    .enable      (advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    soft_q <= soft_values;
    last_soft_q <= soft_q[3*LANES-1 -: 3];
    out_lanes <= interp_lanes;
    upper_q <= upper_rows;
    error_sum <= lower_rows[0] + lower_rows[1];
  end

  // Write e = y[j] d[j-1] - y[j-1] d[j] as four signed terms per lane, with lane 0 taking the previous group's last lane
  logic [TERM_ROWS-1:0][12:0] term_rows;
  logic [2*LANES-1:0] negated;
  logic [3:0] negated_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] value;
    logic [7:0] previous;
    logic [2:0] value_soft;
    logic [2:0] previous_soft;
    logic [1:0] forward_select;
    logic [1:0] backward_select;
    logic forward_negate;
    logic backward_negate;
    logic [11:0] forward_double;
    logic [11:0] backward_double;

    assign value = interp_lanes[8*lane +: 8];
    assign value_soft = soft_q[3*lane +: 3];

    if (lane == 0) begin : g_first
      assign previous = group_first ? 8'd0 : out_lanes[8*LANES-1 -: 8];
      assign previous_soft = group_first ? 3'd0 : last_soft_q;
    end else begin : g_next
      assign previous = interp_lanes[8*(lane-1) +: 8];
      assign previous_soft = soft_q[3*(lane-1) +: 3];
    end

    // Clear every term of a lane at or beyond the sector length
    assign forward_select = previous_soft[1:0] & {2{group_mask[lane]}};
    assign forward_negate = previous_soft[2] & group_mask[lane];
    assign backward_select = value_soft[1:0] & {2{group_mask[lane]}};
    assign backward_negate = ~value_soft[2] & group_mask[lane];

    // Invert negated terms here and add their carry-ins in the last row, since they depend on the decisions only
    assign forward_double = 12'(term(value, forward_select[1], forward_negate));
    assign backward_double = 12'(term(previous, backward_select[1], backward_negate));
    assign term_rows[4*lane] = term(value, forward_select[0], forward_negate);
    assign term_rows[4*lane+1] = {forward_double, 1'b0};
    assign term_rows[4*lane+2] = term(previous, backward_select[0], backward_negate);
    assign term_rows[4*lane+3] = {backward_double, 1'b0};
    assign negated[2*lane] = forward_negate;
    assign negated[2*lane+1] = backward_negate;
  end

  // Add 3 for every negated pair, 1 for the single and 2 for the doubled term
  always_comb begin
    negated_count = 4'd0;
    for (int index = 0; index < 2 * LANES; index++) begin
      negated_count = negated_count + 4'(negated[index]);
    end
  end

  assign term_rows[TERM_ROWS-1] = 13'(negated_count) + {8'd0, negated_count, 1'b0};

  // Reduce the terms of all lanes
  datr_interp_csa #(
    .WIDTH    (13),
    .ROWS_IN  (TERM_ROWS),
    .LEVELS   (UPPER_LEVELS),
    .ROWS_OUT (UPPER_ROWS)
  ) u_upper (
    .rows_in  (term_rows),
    .rows_out (upper_rows)
  );

  datr_interp_csa #(
    .WIDTH    (13),
    .ROWS_IN  (UPPER_ROWS),
    .LEVELS   (LOWER_LEVELS),
    .ROWS_OUT (2)
  ) u_lower (
    .rows_in  (upper_q),
    .rows_out (lower_rows)
  );

endmodule
