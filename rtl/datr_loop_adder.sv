// Three-operand prefix adder

module datr_loop_adder #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Add the three operands into a sum row and a carry row
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] whole;

  assign half = a ^ b ^ c;
  assign whole = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), carry_in};

  // Build the carry tree by hand as a Sklansky tree, because an inferred adder is mapped to ripple chains that are too slow
  // for the one-cycle slip loop
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = half & whole;
  assign propagate_bits[0] = half ^ whole;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if ((index >> level) % 2 == 1) begin : g_merge
        localparam int SOURCE = ((index >> level) << level) - 1;

        assign generate_bits[level+1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][SOURCE]);
        if (level < LEVELS - 1) begin : g_propagate
          assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][SOURCE];
        end
      end else begin : g_keep
        assign generate_bits[level+1][index] = generate_bits[level][index];
        if (level < LEVELS - 1) begin : g_propagate
          assign propagate_bits[level+1][index] = propagate_bits[level][index];
        end
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
