// Two-clock 64x64 register file

module datr_sram_2c (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  logic macro_wen;
  logic macro_ren;

  // Block both ports during shift
  assign macro_wen = wen & ~scan_en;
  assign macro_ren = ren & ~scan_en;

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
