// Single-port 256x256 SRAM

module datr_sram_sp (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         scan_en
);

  logic macro_ce;
  logic macro_we;

  // Block the macro during shift
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
