// Sample store against its mutant

// Every macro of both copies returns the same free word. That is enough
// because the miter also proves that both copies drive every macro pin alike.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = sample_store_miter.macro_read;

endmodule

module sample_store_miter (
  input logic         clk_core,
  input logic         core_rst_n_any,
  input logic         cap_wr_en_any,
  input logic [9:0]   cap_wr_addr_any,
  input logic [255:0] cap_wr_data_any,
  input logic         smp_rd_en_any,
  input logic [9:0]   smp_rd_addr_any,
  input logic [255:0] macro_read_any
);

  localparam int RESET_CYCLES = 8;

  // Register the inputs, as the units that drive them do
  logic         core_rst_n;
  logic         cap_wr_en;
  logic [9:0]   cap_wr_addr;
  logic [255:0] cap_wr_data;
  logic         smp_rd_en;
  logic [9:0]   smp_rd_addr;
  logic [255:0] macro_read;

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_rst_n_any;
    cap_wr_en <= cap_wr_en_any;
    cap_wr_addr <= cap_wr_addr_any;
    cap_wr_data <= cap_wr_data_any;
    smp_rd_en <= smp_rd_en_any;
    smp_rd_addr <= smp_rd_addr_any;
    macro_read <= macro_read_any;
  end

  // Original and mutant on the same inputs
  logic         gold_rd_valid;
  logic         mutant_rd_valid;
  logic [255:0] gold_rd_data;
  logic [255:0] mutant_rd_data;

  datr_sample_store gold (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .smp_rd_valid (gold_rd_valid),
    .smp_rd_data  (gold_rd_data)
  );

  datr_sample_store_mutant mutant (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .smp_rd_en    (smp_rd_en),
    .smp_rd_addr  (smp_rd_addr),
    .smp_rd_valid (mutant_rd_valid),
    .smp_rd_data  (mutant_rd_data)
  );

  // Input history
  logic [7:0] cycles = '0;
  logic [7:0] reset_run = '0;
  logic       was_reset_n = 1'b0;
  logic       was_read = 1'b0;

  always_ff @(posedge clk_core) begin
    if (cycles != 8'hff) cycles <= cycles + 8'd1;
    if (core_rst_n) reset_run <= 8'd0;
    else if (reset_run != 8'hff) reset_run <= reset_run + 8'd1;
    was_reset_n <= core_rst_n;
    was_read <= smp_rd_en;
  end

  logic settled;

  assign settled = cycles > 8'(RESET_CYCLES);

  // Keep capture writes and pass reads apart, as the unit checks watch
  always_ff @(posedge clk_core) begin
    if (!settled) assume (!core_rst_n);
    if (settled && !was_reset_n && reset_run < 8'(RESET_CYCLES)) assume (!core_rst_n);
`ifndef FREE_ACCESS
    if (cap_wr_en) assume (!(was_read && was_reset_n));
`endif
  end

  // Equal outputs and macro pins after the first reset
  always_ff @(posedge clk_core) begin
    if (settled) begin
      assert (gold_rd_valid == mutant_rd_valid);
      assert (gold_rd_data == mutant_rd_data);
      assert (gold.u_ram0.u_macro.ce_in == mutant.u_ram0.u_macro.ce_in);
      assert (gold.u_ram1.u_macro.ce_in == mutant.u_ram1.u_macro.ce_in);
      assert (gold.u_ram2.u_macro.ce_in == mutant.u_ram2.u_macro.ce_in);
      assert (gold.u_ram3.u_macro.ce_in == mutant.u_ram3.u_macro.ce_in);
      assert (gold.u_ram0.u_macro.we_in == mutant.u_ram0.u_macro.we_in);
      assert (gold.u_ram1.u_macro.we_in == mutant.u_ram1.u_macro.we_in);
      assert (gold.u_ram2.u_macro.we_in == mutant.u_ram2.u_macro.we_in);
      assert (gold.u_ram3.u_macro.we_in == mutant.u_ram3.u_macro.we_in);
      assert (gold.u_ram0.u_macro.addr_in == mutant.u_ram0.u_macro.addr_in);
      assert (gold.u_ram1.u_macro.addr_in == mutant.u_ram1.u_macro.addr_in);
      assert (gold.u_ram2.u_macro.addr_in == mutant.u_ram2.u_macro.addr_in);
      assert (gold.u_ram3.u_macro.addr_in == mutant.u_ram3.u_macro.addr_in);
      assert (gold.u_ram0.u_macro.wd_in == mutant.u_ram0.u_macro.wd_in);
      assert (gold.u_ram1.u_macro.wd_in == mutant.u_ram1.u_macro.wd_in);
      assert (gold.u_ram2.u_macro.wd_in == mutant.u_ram2.u_macro.wd_in);
      assert (gold.u_ram3.u_macro.wd_in == mutant.u_ram3.u_macro.wd_in);
    end
  end

`ifdef HELPERS
  // Equal registers, which make the induction step close
  always_ff @(posedge clk_core) begin
    if (settled) begin
      assert (gold.read_en == mutant.read_en);
      assert (gold.read_addr == mutant.read_addr);
      assert (gold.access_valid == mutant.access_valid);
      assert (gold.access_pair == mutant.access_pair);
      assert (gold.access_half == mutant.access_half);
      assert (gold.pair_valid == mutant.pair_valid);
      assert (gold.pair_select == mutant.pair_select);
      assert (gold.g_pair[0].word == mutant.g_pair[0].word);
      assert (gold.g_pair[1].word == mutant.g_pair[1].word);
    end
  end
`endif

endmodule
