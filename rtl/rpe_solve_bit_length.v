// Bit length of a magnitude

module rpe_solve_bit_length #(
  parameter WIDTH = 64,
  parameter LEVELS = 6
) (
  input  wire [WIDTH-1:0] value,
  output wire [LEVELS:0]  length
);

  localparam SPAN = 1 << LEVELS;

  // Search the complement of a negative value, which is one less than its
  // magnitude. The magnitude is one bit longer exactly when the complement
  // is all ones up to its leading one.
  wire [WIDTH-1:0] folded;
  wire             negative;

  assign negative = value[WIDTH-1];
  assign folded = value ^ {WIDTH{negative}};

  // Build the search tree in heap order
  // Node n has children 2n and 2n + 1, leaf SPAN + i holds bit i, and the
  // upper child covers the higher bits.
  wire              found [1:2*SPAN-1];
  wire              filled [1:2*SPAN-1];
  wire              ones [1:2*SPAN-1];
  wire [LEVELS-1:0] index [1:2*SPAN-1];

  genvar depth;
  genvar node;
  generate
    for (node = 0; node < SPAN; node = node + 1) begin : g_leaf
      if (node < WIDTH) begin : g_bit
        assign found[SPAN+node] = folded[node];
        assign ones[SPAN+node] = folded[node];
      end else begin : g_pad
        assign found[SPAN+node] = 1'b0;
        assign ones[SPAN+node] = 1'b0;
      end
      assign filled[SPAN+node] = 1'b1;
      assign index[SPAN+node] = {LEVELS{1'b0}};
    end

    for (depth = 0; depth < LEVELS; depth = depth + 1) begin : g_level
      localparam [LEVELS-1:0] LEVEL_BIT = 1 << (LEVELS - 1 - depth);
      for (node = (1 << depth); node < (2 << depth); node = node + 1) begin : g_node
        assign found[node] = found[2*node] | found[2*node+1];
        assign filled[node] = found[2*node+1] ? (filled[2*node+1] & ones[2*node]) : filled[2*node];
        assign ones[node] = ones[2*node] & ones[2*node+1];
        assign index[node] = found[2*node+1] ? (index[2*node+1] | LEVEL_BIT) : index[2*node];
      end
    end
  endgenerate

  wire [LEVELS:0] folded_length;
  wire            carry;

  assign folded_length = found[1] ? {1'b0, index[1]} + 1'b1 : {(LEVELS+1){1'b0}};
  assign carry = negative & filled[1];
  assign length = folded_length + {{LEVELS{1'b0}}, carry};

endmodule
