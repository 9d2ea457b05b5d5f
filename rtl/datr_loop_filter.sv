// Loop filter and cycle-slip detector

module datr_loop_filter #(
  parameter int LANES = 4
) (
  input  logic               clk_core,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               advance,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        set_loop_gains,
  input  logic [31:0]        set_slip,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               slip_valid,
  input  logic               slip_last,
  input  logic               integ_valid,
  input  logic               step_valid,
  input  logic signed [12:0] error_sum,
  output logic [18:0]        step,
  output logic [15:0]        slip_counts,
  output logic               slip_counted
);

  localparam int NOMINAL = 73728;
  localparam logic [18:0] GROUP_STEP = 19'(LANES * NOMINAL);

  // Copy the settings at the start of the pass
  logic settings_clk;
  logic [7:0] kp;
  logic [3:0] kp_shift;
  logic [7:0] ki;
  logic [3:0] ki_shift;
  logic [19:0] slip_limit;
  logic [15:0] leak_select;
  logic slip_enable;

  datr_clock_gate u_gate_settings (
    .clk         (clk_core),
    .enable      (pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!core_rst_n) begin
      kp <= '0;
      kp_shift <= '0;
      ki <= '0;
      ki_shift <= '0;
      slip_limit <= '0;
      leak_select <= 16'd1;
      slip_enable <= 1'b0;
    end else begin
      kp <= set_loop_gains[7:0];
      kp_shift <= set_loop_gains[11:8];
      ki <= set_loop_gains[23:16];
      ki_shift <= set_loop_gains[27:24];
      slip_limit <= set_slip[31] ? 20'(set_slip[15:0]) : 20'h7FFFF;
      leak_select <= 16'd1 << set_slip[19:16];
      slip_enable <= set_slip[31];
    end
  end

  // Form the gain products in carry-save form
  logic [7:0][20:0] integ_terms;
  logic [7:0][20:0] prop_terms;
  logic [1:0][20:0] integ_rows;
  logic [1:0][20:0] prop_rows;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_term
    assign integ_terms[bit_index] = {21{ki[bit_index]}} & (21'(error_sum) << bit_index);
    assign prop_terms[bit_index] = {21{kp[bit_index]}} & (21'(error_sum) << bit_index);
  end

  datr_interp_csa #(
    .WIDTH    (21),
    .ROWS_IN  (8),
    .LEVELS   (4),
    .ROWS_OUT (2)
  ) u_integ_product (
    .rows_in  (integ_terms),
    .rows_out (integ_rows)
  );

  datr_interp_csa #(
    .WIDTH    (21),
    .ROWS_IN  (8),
    .LEVELS   (4),
    .ROWS_OUT (2)
  ) u_prop_product (
    .rows_in  (prop_terms),
    .rows_out (prop_rows)
  );

  // Offset the error by the slip limit, so that the limit tests in the loop are sign bits
  logic signed [20:0] error_above;
  logic signed [20:0] error_below;

  assign error_above = 21'(error_sum) - $signed({1'b0, slip_limit}) - 21'sd1;
  assign error_below = 21'(error_sum) + $signed({1'b0, slip_limit});

  // Filter pipeline registers
  logic filter_clk;
  logic [1:0][20:0] integ_rows_q;
  logic [1:0][20:0] prop_rows_q;
  logic signed [12:0] slip_error;
  logic signed [20:0] slip_above;
  logic signed [20:0] slip_below;
  logic signed [20:0] integ_product;
  logic signed [20:0] prop_product;
  logic signed [20:0] integ_input;
  logic signed [20:0] prop_shifted;
  logic [1:0] slip_found;
  logic [1:0] slip_decision;
  logic signed [20:0] prop_delayed;
  logic [1:0] slip_delayed;

  assign integ_product = $signed(integ_rows_q[0] + integ_rows_q[1]);
  assign prop_product = $signed(prop_rows_q[0] + prop_rows_q[1]);

  datr_clock_gate u_gate_filter (
    .clk         (clk_core),
    .enable      (advance | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    integ_rows_q <= integ_rows;
    prop_rows_q <= prop_rows;
    slip_error <= error_sum;
    slip_above <= error_above;
    slip_below <= error_below;
    integ_input <= integ_product >>> ki_shift;
    prop_shifted <= prop_product >>> kp_shift;
    slip_decision <= slip_found;
    prop_delayed <= prop_shifted;
    slip_delayed <= slip_decision;
  end

  // Slip detector. The limit is the threshold with the detector on and the clamp value with it off. A sum beyond the clamp
  // value is always a slip when the detector is on, so the same two sign tests give both the slip and the clamp.
  logic slip_clk;
  logic signed [19:0] slip_sum;
  logic signed [19:0] leak_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] slip_raw;
  logic signed [21:0] slip_over;
  logic signed [21:0] slip_under;
  /* verilator lint_on UNUSEDSIGNAL */
  logic slip_high;
  logic slip_low;
  logic [19:0] slip_sum_next;

  // Shift by the fixed leak
  always_comb begin
    leak_term = '0;
    for (int amount = 0; amount < 16; amount++) begin
      logic signed [19:0] shifted;
      shifted = slip_sum >>> amount;
      leak_term = leak_term | ({20{leak_select[amount]}} & shifted);
    end
  end

  // Add the leaked sum and the error three times in parallel
  datr_loop_adder #(
    .WIDTH (22)
  ) u_slip_raw (
    .a        (22'(slip_sum)),
    .b        (~22'(leak_term)),
    .c        (22'(slip_error)),
    .carry_in (1'b1),
    .sum      (slip_raw)
  );

  datr_loop_adder #(
    .WIDTH (22)
  ) u_slip_over (
    .a        (22'(slip_sum)),
    .b        (~22'(leak_term)),
    .c        (22'(slip_above)),
    .carry_in (1'b1),
    .sum      (slip_over)
  );

  datr_loop_adder #(
    .WIDTH (22)
  ) u_slip_under (
    .a        (22'(slip_sum)),
    .b        (~22'(leak_term)),
    .c        (22'(slip_below)),
    .carry_in (1'b1),
    .sum      (slip_under)
  );

  // Slip, clamp or keep the sum
  assign slip_high = ~slip_over[21];
  assign slip_low = slip_under[21];
  assign slip_found = {slip_enable & slip_high, slip_enable & slip_low};

  always_comb begin
    case ({slip_high, slip_low})
      2'b10: slip_sum_next = slip_enable ? 20'd0 : 20'h7FFFF;
      2'b01: slip_sum_next = slip_enable ? 20'd0 : 20'h80000;
      default: slip_sum_next = slip_raw[19:0];
    endcase
  end

  datr_clock_gate u_gate_slip (
    .clk         (clk_core),
    .enable      ((advance & slip_valid) | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (slip_clk)
  );

  always_ff @(posedge slip_clk) begin
    if (!core_rst_n || pass_start) begin
      slip_sum <= '0;
    end else begin
      slip_sum <= slip_sum_next;
    end
  end

  // Count the slips of the pass from the registered decision, one stage after the detector, because the decision
  // itself settles late in the cycle. The flag marks the pass counted on the edge that adds the slip of its last
  // group, so the counts are final once it is seen.
  logic slip_count_clk;
  logic [7:0] slip_deleted;
  logic [7:0] slip_inserted;
  logic [7:0] deleted_next;
  logic [7:0] inserted_next;

  datr_clock_gate u_gate_slip_count (
    .clk         (clk_core),
    .enable      ((advance & integ_valid) | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (slip_count_clk)
  );

  assign deleted_next = &slip_deleted ? slip_deleted : slip_deleted + 8'd1;
  assign inserted_next = &slip_inserted ? slip_inserted : slip_inserted + 8'd1;

  always_ff @(posedge slip_count_clk) begin
    if (!core_rst_n || pass_start) begin
      slip_deleted <= 8'd0;
      slip_inserted <= 8'd0;
      slip_counted <= 1'b0;
    end else begin
      slip_deleted <= slip_decision[1] ? deleted_next : slip_deleted;
      slip_inserted <= slip_decision[0] ? inserted_next : slip_inserted;
      slip_counted <= slip_counted | slip_last;
    end
  end

  assign slip_counts = {slip_inserted, slip_deleted};

  // Integrate
  logic integ_clk;
  logic signed [15:0] integ;
  logic signed [21:0] integ_raw;
  logic integ_saturate;
  logic signed [15:0] integ_clamped;

  assign integ_raw = 22'(integ) + 22'(integ_input);
  assign integ_saturate = integ_raw[21:15] != {7{integ_raw[21]}};
  assign integ_clamped = integ_saturate ? {integ_raw[21], {15{~integ_raw[21]}}} : integ_raw[15:0];

  datr_clock_gate u_gate_integ (
    .clk         (clk_core),
    .enable      ((advance & integ_valid) | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (integ_clk)
  );

  always_ff @(posedge integ_clk) begin
    if (!core_rst_n || pass_start) begin
      integ <= '0;
    end else begin
      integ <= integ_clamped;
    end
  end

  // Add the proportional path, the slip and the nominal step, with the clamped cases formed in parallel
  logic step_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] corr_raw;
  /* verilator lint_on UNUSEDSIGNAL */
  logic corr_high;
  logic corr_low;
  logic [18:0] step_base;
  logic [18:0] step_sum;
  logic [18:0] step_next;

  assign corr_raw = 22'(integ) + 22'(prop_delayed);
  assign corr_high = ~corr_raw[21] & (corr_raw[20:16] != 5'd0);
  assign corr_low = corr_raw[21] & (corr_raw[20:16] != 5'h1F);
  assign step_base = slip_delayed[1] ? GROUP_STEP + 19'(NOMINAL) : slip_delayed[0] ? GROUP_STEP - 19'(NOMINAL) : GROUP_STEP;
  assign step_sum = 19'(integ) + 19'(prop_delayed) + step_base;
  assign step_next = corr_high ? step_base + 19'd65535 : corr_low ? step_base - 19'd65536 : step_sum;

  datr_clock_gate u_gate_step (
    .clk         (clk_core),
    .enable      (advance | pass_start | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!core_rst_n || pass_start) begin
      step <= GROUP_STEP;
    end else begin
      step <= step_valid ? step_next : GROUP_STEP;
    end
  end

endmodule
