// Reset synchronizer

module datr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage0;
  logic stage1;

  // Scan flops have no asynchronous reset, so assertion also waits two edges.
  always_ff @(posedge clk) begin
    stage0 <= rst_in_n;
    stage1 <= stage0;
  end

  assign rst_out_n = stage1;

endmodule
