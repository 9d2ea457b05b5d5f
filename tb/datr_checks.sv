// Checks bound into the RTL units

// Clock gates open in reset
module datr_check_gate_reset #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic reset_n,
  input logic enable
);

  longint checked = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checked++;
      if (!enable) datr_tb.fail($sformatf("check %m: gate %s closed while its reset is asserted", NAME));
    end
  end

  always @(posedge datr_tb.tests_done)
    datr_tb.note($sformatf("check %m: gate %s open in %0d reset cycles", NAME, checked));

endmodule

// Timing loop idle outside a pass
module datr_check_loop (
  input logic        clk_core,
  input logic        core_rst_n,
  input logic        loop_active,
  input logic        issue_valid,
  input logic [11:1] group_valid,
  input logic [6:1]  group_first,
  input logic [10:1] group_last
);

  bit     armed = 1'b0;
  longint active_cycles = 0;
  longint idle_cycles = 0;

  // Judge nothing before the first reset, since the bench starts from a random state
  always @(posedge clk_core) begin
    if (!core_rst_n) armed = 1'b1;
    if (armed && core_rst_n) begin
      if (loop_active) begin
        active_cycles++;
        if (!issue_valid && group_valid == '0)
          datr_tb.fail($sformatf("check %m: loop active with no group to issue and none in flight"));
      end else begin
        idle_cycles++;
        if (group_valid != '0 || group_first != '0 || group_last != '0)
          datr_tb.fail($sformatf("check %m: group flags set while the loop is idle"));
      end
    end
  end

  always @(posedge datr_tb.tests_done)
    datr_tb.note($sformatf("check %m: loop active in %0d cycles, idle in %0d", active_cycles, idle_cycles));

endmodule

// Inputs of the fetch that the mutant proofs assume
module datr_check_fetch (
  input logic clk_core,
  input logic core_rst_n,
  input logic pass_start,
  input logic loop_active,
  input logic loop_advance,
  input logic window_ready
);

  localparam int IDLE_BEFORE_START = 6;
  localparam int RESET_CYCLES = 8;

  bit     armed = 1'b0;
  bit     was_reset = 1'b1;
  bit     was_start = 1'b0;
  bit     was_active = 1'b0;
  bit     was_ready = 1'b0;
  int     idle_run = 0;
  int     reset_run = 0;
  int     shortest_idle = 1000000;
  longint starts = 0;
  longint resets = 0;

  always @(posedge clk_core) begin
    // Reset length and the units held in reset
    if (!core_rst_n) armed = 1'b1;
    if (!core_rst_n) begin
      reset_run++;
    end else begin
      if (reset_run > 0) begin
        resets++;
        if (armed && reset_run < RESET_CYCLES)
          datr_tb.fail($sformatf("check %m: core_rst_n low for only %0d cycles", reset_run));
      end
      reset_run = 0;
    end
    if (armed && !was_reset) begin
      if (pass_start || loop_active || loop_advance)
        datr_tb.fail($sformatf("check %m: pass_start, loop_active or loop_advance high after a reset cycle"));
    end

    // Loop handshake outside reset
    if (armed && was_reset) begin
      if (loop_active && !was_start && !was_active)
        datr_tb.fail($sformatf("check %m: loop_active rises without pass_start"));
      if (was_start && !loop_active) datr_tb.fail($sformatf("check %m: loop_active is low after pass_start"));
      if (loop_advance && !(was_active && was_ready && !was_start))
        datr_tb.fail($sformatf("check %m: loop_advance without an active loop and a ready window in the cycle before"));
    end

    // Quiet time of the loop before each pass start
    if (armed && pass_start) begin
      starts++;
      if (loop_active || idle_run < IDLE_BEFORE_START)
        datr_tb.fail($sformatf("check %m: pass_start after the loop was idle for only %0d cycles", idle_run));
      if (idle_run < shortest_idle) shortest_idle = idle_run;
    end
    idle_run = loop_active ? 0 : idle_run + 1;

    was_reset = core_rst_n;
    was_start = pass_start;
    was_active = loop_active;
    was_ready = window_ready;
  end

  always @(posedge datr_tb.tests_done)
    datr_tb.note($sformatf("check %m: %0d pass starts, the shortest after %0d idle cycles, %0d resets", starts,
                           (starts == 0) ? 0 : shortest_idle, resets));

endmodule

// Capture writes and pass reads apart
module datr_check_sample_store (
  input logic clk_core,
  input logic core_rst_n,
  input logic cap_wr_en,
  input logic read_en
);

  bit     armed = 1'b0;
  longint writes = 0;
  longint reads = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) armed = 1'b1;
    if (armed && core_rst_n) begin
      if (cap_wr_en) writes++;
      if (read_en) reads++;
      if (cap_wr_en && read_en) datr_tb.fail($sformatf("check %m: a capture write meets a pass read"));
    end
  end

  always @(posedge datr_tb.tests_done)
    datr_tb.note($sformatf("check %m: %0d capture writes and %0d pass reads, never in one cycle", writes, reads));

endmodule

// Read side of the soft-value store
module datr_check_soft_store (
  input logic clk_core,
  input logic core_rst_n,
  input logic soft_rewind,
  input logic soft_ready,
  input logic shown,
  input logic fetch,
  input logic write_pending,
  input logic take,
  input logic land_low,
  input logic land_high,
  input logic neither_level,
  input logic discard_level
);

  bit     armed = 1'b0;
  bit     rewound = 1'b0;
  bit     landed = 1'b0;
  bit     [1:0] outside = 2'b00;
  longint fetches = 0;
  longint landings = 0;
  longint discards = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed = 1'b1;
      rewound = 1'b0;
      landed = 1'b0;
      outside = 2'b00;
    end else if (armed) begin
      // No macro read before the first pass after a reset
      if (fetch) begin
        fetches++;
        if (!rewound && !soft_rewind)
          datr_tb.fail($sformatf("check %m: macro read before the first pass after a clk_core reset"));
      end

      // A ready group is shown
      if (soft_ready && !shown) datr_tb.fail($sformatf("check %m: soft_ready is high with no group shown"));

      // Next word requested in the cycle after a landing
      if (landed && !(fetch || write_pending || soft_rewind))
        datr_tb.fail($sformatf("check %m: no macro read in the cycle after the staged word landed"));

      // Discard after two whole cycles outside FROZEN and PASS
      if (discard_level) begin
        discards++;
        if (outside != 2'b11)
          datr_tb.fail($sformatf("check %m: discard level raised within two cycles of FROZEN, PASS or a reset"));
      end

      if (soft_rewind) rewound = 1'b1;
      landed = take && (land_low || land_high) && !soft_rewind;
      if (landed) landings++;
      outside = {outside[0], neither_level};
    end
  end

  always @(posedge datr_tb.tests_done)
    datr_tb.note($sformatf("check %m: %0d macro reads, %0d landings with a take, %0d discard cycles", fetches,
                           landings, discards));

endmodule

// Bindings into the RTL units
bind datr_loop datr_check_loop u_check_loop (
  .clk_core    (clk_core),
  .core_rst_n  (core_rst_n),
  .loop_active (loop_active),
  .issue_valid (issue_valid),
  .group_valid (group_valid),
  .group_first (group_first),
  .group_last  (group_last)
);

bind datr_loop datr_check_gate_reset #(.NAME("loop control")) u_check_gate_control (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_control.enable)
);

bind datr_loop datr_check_gate_reset #(.NAME("loop accumulator")) u_check_gate_accumulator (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_accumulator.enable)
);

bind datr_loop datr_check_gate_reset #(.NAME("loop positions")) u_check_gate_position (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_position.enable)
);

bind datr_loop datr_check_gate_reset #(.NAME("loop groups")) u_check_gate_group (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_group.enable)
);

bind datr_interp_lane datr_check_gate_reset #(.NAME("interpolator lane")) u_check_gate_lane (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_lane.enable)
);

bind datr_fetch datr_check_fetch u_check_fetch (
  .clk_core     (clk_core),
  .core_rst_n   (core_rst_n),
  .pass_start   (pass_start),
  .loop_active  (loop_active),
  .loop_advance (loop_advance),
  .window_ready (window_ready)
);

bind datr_fetch datr_check_gate_reset #(.NAME("fetch control")) u_check_gate_control (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_control.enable)
);

bind datr_fetch datr_check_gate_reset #(.NAME("fetch window")) u_check_gate_window (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_window.enable)
);

bind datr_fetch datr_check_gate_reset #(.NAME("fetch alignment")) u_check_gate_align (
  .clk (clk_core), .reset_n (core_rst_n), .enable (u_gate_align.enable)
);

bind datr_sample_store datr_check_sample_store u_check_sample_store (
  .clk_core   (clk_core),
  .core_rst_n (core_rst_n),
  .cap_wr_en  (cap_wr_en),
  .read_en    (read_en)
);

bind datr_soft_store datr_check_soft_store u_check_soft_store (
  .clk_core      (clk_core),
  .core_rst_n    (core_rst_n),
  .soft_rewind   (soft_rewind),
  .soft_ready    (soft_ready),
  .shown         (shown),
  .fetch         (fetch),
  .write_pending (write_pending),
  .take          (take),
  .land_low      (land_low),
  .land_high     (land_high),
  .neither_level (neither_level),
  .discard_level (discard_level)
);
