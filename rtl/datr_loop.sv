// DATR timing loop

module datr_loop #(
  parameter int LANES = 4
) (
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               pass_abort,
  input  logic [15:0]        sector_length,
  input  logic [31:0]        set_loop_gains,
  input  logic [31:0]        set_slip,
  input  logic               soft_ready,
  input  logic [3*LANES-1:0] soft_values,
  output logic               soft_take,
  output logic               out_valid,
  output logic [8*LANES-1:0] out_lanes,
  output logic [LANES-1:0]   out_mask,
  output logic               out_last,
  input  logic               out_space_ok,
  input  logic               window_ready,
  output logic               loop_active,
  output logic               loop_advance,
  output logic               loop_word_step,
  output logic [5:0]         lane_offset,
  output logic [LANES-1:0]   lane_carry,
  output logic [5*LANES-1:0] lane_phase,
  input  logic [8*LANES-1:0] interp_lanes,
  output logic [15:0]        slip_counts,
  output logic               slip_counted
);

  localparam int WORD_SAMPLES = 42;
  localparam int STAGES = 11;
  localparam int TAKE_STAGE = 5;
  localparam int ERROR_STAGE = 6;
  localparam int OUTPUT_STAGE = 7;
  localparam int SLIP_STAGE = 9;
  localparam int INTEG_STAGE = 10;

  // Group control through the stages
  logic issue_valid;
  logic [LANES-1:0] issue_mask;
  logic issue_last;
  logic [STAGES:1] group_valid;
  logic [ERROR_STAGE:1] group_first;
  logic [OUTPUT_STAGE:1][LANES-1:0] group_mask;
  logic [INTEG_STAGE:1] group_last;

  // Decide one cycle ahead, from registered state only, whether every stage advances. All stages hold together, so a stall
  // never changes the 13-group delay from a correction to the accumulator, and the outputs never depend on the stalls.
  logic take_next;
  logic deliver_next;
  logic finishing;
  logic active_next;
  logic advance_next;

  assign take_next = loop_advance ? group_valid[TAKE_STAGE-1] : group_valid[TAKE_STAGE];
  assign deliver_next = loop_advance ? group_valid[OUTPUT_STAGE-1] : group_valid[OUTPUT_STAGE];
  assign finishing = loop_advance & group_valid[STAGES] & (group_valid[STAGES-1:1] == '0) & ~issue_valid;
  assign active_next = pass_start | (loop_active & ~pass_abort & ~finishing);
  assign advance_next = loop_active & ~pass_start & ~pass_abort & ~finishing & window_ready & (soft_ready | ~take_next) & (out_space_ok | ~deliver_next);

  logic control_clk;

  datr_clock_gate u_gate_control (
    .clk         (clk_core),
    .enable      (loop_active | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      loop_active <= 1'b0;
      loop_advance <= 1'b0;
      soft_take <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      loop_active <= active_next;
      loop_advance <= advance_next;
      soft_take <= advance_next & take_next;
      out_valid <= advance_next & deliver_next;
    end
  end

  // Phase accumulator
  logic accumulator_clk;
  logic [5:0] acc_offset;
  logic [15:0] acc_fraction;
  logic [15:0] remaining;
  logic first_group;
  logic [18:0] step;

  logic [16:0] fraction_sum;
  logic [5:0] plain_low;
  logic [5:0] plain_high;
  logic [6:0] wrapped_low;
  logic [6:0] wrapped_high;
  logic wrap;
  logic [5:0] offset_next;
  logic [15:0] remaining_next;

  // Add the step, and form the offset for either fraction carry, with and without the wrap at the word length, in parallel
  assign fraction_sum = {1'b0, acc_fraction} + {1'b0, step[15:0]};
  assign plain_low = acc_offset + 6'(step[18:16]);
  assign plain_high = acc_offset + 6'(step[18:16]) + 6'd1;
  assign wrapped_low = 7'(acc_offset) + 7'(step[18:16]) - 7'(WORD_SAMPLES);
  assign wrapped_high = 7'(acc_offset) + 7'(step[18:16]) - 7'(WORD_SAMPLES - 1);
  assign wrap = fraction_sum[16] ? ~wrapped_high[6] : ~wrapped_low[6];

  always_comb begin
    case ({fraction_sum[16], wrap})
      2'b00: offset_next = plain_low;
      2'b01: offset_next = wrapped_low[5:0];
      2'b10: offset_next = plain_high;
      default: offset_next = wrapped_high[5:0];
    endcase
  end

  assign remaining_next = (remaining > 16'(LANES)) ? remaining - 16'(LANES) : 16'd0;

  datr_clock_gate u_gate_accumulator (
    .clk         (clk_core),
    .enable      (loop_advance | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!core_rst_n) begin
      acc_offset <= '0;
      acc_fraction <= '0;
      loop_word_step <= 1'b0;
      remaining <= '0;
      first_group <= 1'b0;
    end else if (pass_start) begin
      acc_offset <= '0;
      acc_fraction <= '0;
      loop_word_step <= 1'b0;
      remaining <= sector_length;
      first_group <= 1'b1;
    end else begin
      acc_offset <= offset_next;
      acc_fraction <= fraction_sum[15:0];
      loop_word_step <= wrap;
      remaining <= remaining_next;
      first_group <= 1'b0;
    end
  end

  // Find the lanes below the sector length
  assign issue_valid = remaining != 16'd0;
  assign issue_last = issue_valid & (remaining <= 16'(LANES));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign issue_mask[lane] = remaining > 16'(lane);
  end

  // Place the lanes one bit period apart
  logic [LANES-1:0] carry_next;
  logic [5*LANES-1:0] phase_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic [3:0] eighths;

    assign eighths = {1'b0, acc_fraction[15:13]} + 4'(lane);
    assign carry_next[lane] = eighths[3];
    assign phase_next[5*lane +: 5] = {eighths[2:0], acc_fraction[12:11]};
  end

  logic position_clk;

  datr_clock_gate u_gate_position (
    .clk         (clk_core),
    .enable      (loop_advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    lane_offset <= acc_offset;
    lane_carry <= carry_next;
    lane_phase <= phase_next;
  end

  // Shift the group control along with the data
  logic group_clk;

  datr_clock_gate u_gate_group (
    .clk         (clk_core),
    .enable      (loop_advance | pass_start | pass_abort | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!core_rst_n || pass_start || pass_abort) begin
      group_valid <= '0;
      group_first <= '0;
      group_mask <= '0;
      group_last <= '0;
    end else begin
      group_valid <= {group_valid[STAGES-1:1], issue_valid};
      group_first <= {group_first[ERROR_STAGE-1:1], first_group};
      group_mask <= {group_mask[OUTPUT_STAGE-1:1], issue_mask};
      group_last <= {group_last[INTEG_STAGE-1:1], issue_last};
    end
  end

  // Deliver the group in the output stage when the pipeline moves past it
  assign out_mask = group_mask[OUTPUT_STAGE];
  assign out_last = group_last[OUTPUT_STAGE];

  // Error detector
  logic signed [12:0] error_sum;

  datr_loop_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .advance      (loop_advance),
    .soft_values  (soft_values),
    .group_first  (group_first[ERROR_STAGE]),
    .group_mask   (group_mask[ERROR_STAGE]),
    .interp_lanes (interp_lanes),
    .out_lanes    (out_lanes),
    .error_sum    (error_sum)
  );

  // Loop filter and slip detector, whose step for group g is added while group g+12 is in the accumulator
  datr_loop_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .advance        (loop_advance),
    .set_loop_gains (set_loop_gains),
    .set_slip       (set_slip),
    .slip_valid     (group_valid[SLIP_STAGE]),
    .slip_last      (group_last[INTEG_STAGE]),
    .integ_valid    (group_valid[INTEG_STAGE]),
    .step_valid     (group_valid[STAGES]),
    .error_sum      (error_sum),
    .step           (step),
    .slip_counts    (slip_counts),
    .slip_counted   (slip_counted)
  );

endmodule
