// Clock for the proofs

// Every miter input left open here takes any value in every step.
module proof_top;

  reg clk_core = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  `MITER u_miter (
    .clk_core (clk_core)
  );

endmodule
