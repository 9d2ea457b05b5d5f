// Carry-save row reducer

module datr_interp_csa #(
  parameter int WIDTH = 16,
  parameter int ROWS_IN = 3,
  parameter int LEVELS = 1,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);

    logic [ROWS-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = rows_in;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);
      localparam int TRIPLES = ABOVE / 3;

      // Add each triple of rows into a sum row and a carry row
      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].rows[3*triple];
        assign b = g_level[level-1].rows[3*triple+1];
        assign c = g_level[level-1].rows[3*triple+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign rows[2*triple] = a ^ b ^ c;
        assign rows[2*triple+1] = {majority, 1'b0};
      end

      // Pass the rows left over
      for (genvar rest = 3*TRIPLES; rest < ABOVE; rest++) begin : g_rest
        assign rows[rest-TRIPLES] = g_level[level-1].rows[rest];
      end
    end
  end

  assign rows_out = g_level[LEVELS].rows;

endmodule
