// DATR polyphase interpolator

module datr_interp
  import datr_coef_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                loop_advance,
  input  logic [5*LANES-1:0]  lane_phase,
  input  logic [48*LANES-1:0] tap_samples,
  output logic [8*LANES-1:0]  interp_lanes
);

  // Size the lane sum from the largest coefficient magnitude sum and the most negative sample
  function automatic int sum_width();
    int largest;
    int total;
    int coef;
    logic [71:0] row;
    int width;
    largest = 0;
    for (int phase = 0; phase < COEF_PHASES; phase++) begin
      row = coef_row(5'(phase));
      total = 0;
      for (int tap = 0; tap < COEF_TAPS; tap++) begin
        coef = int'($signed(row[9*tap +: 9]));
        total = total + ((coef < 0) ? -coef : coef);
      end
      if (total > largest) begin
        largest = total;
      end
    end
    width = 13;
    while ((1 << (width - 1)) <= 32 * largest + 16) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int SUM_WIDTH = sum_width();

  // Phase and coefficient registers
  logic coef_clk;
  logic [5*LANES-1:0] phase_q;
  logic [72*LANES-1:0] coef_q;
  logic [72*LANES-1:0] coef_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign coef_next[72*lane +: 72] = coef_row(phase_q[5*lane +: 5]);
  end

  datr_clock_gate u_gate_coef (
    .clk         (clk_core),
    .enable      (loop_advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    phase_q <= lane_phase;
    coef_q <= coef_next;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    datr_interp_lane #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_lane (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .advance    (loop_advance),
      .taps       (tap_samples[48*lane +: 48]),
      .coefs      (coef_q[72*lane +: 72]),
      .value      (interp_lanes[8*lane +: 8])
    );
  end

endmodule
