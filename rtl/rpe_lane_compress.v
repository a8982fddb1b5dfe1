// Carry-save adder tree

module rpe_lane_compress #(
  parameter ROWS = 10,
  parameter WIDTH = 32
) (
  input  wire [ROWS*WIDTH-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:1]      carry
);

  // Count the rows left after a number of 3:2 levels
  function integer level_rows;
    input integer rows_in;
    input integer level;
    integer k;
    begin
      level_rows = rows_in;
      for (k = 0; k < level; k = k + 1) begin
        level_rows = level_rows - level_rows / 3;
      end
    end
  endfunction

  function integer level_count;
    input integer rows_in;
    integer k;
    begin
      level_count = 0;
      for (k = 0; k < 16; k = k + 1) begin
        if (level_rows(rows_in, k) > 2) begin
          level_count = k + 1;
        end
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  // The last level always reduces three rows, so it drives sum and carry.
  // Its carry word is shifted up one bit and has no bit 0.
  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : tree
      localparam COUNT = level_rows(ROWS, level);
      wire [COUNT*WIDTH-1:0] partial;

      if (level == 0) begin : inputs
        assign partial = rows;
      end else begin : reduce
        localparam PREVIOUS = level_rows(ROWS, level - 1);
        localparam PREVIOUS_GROUPS = PREVIOUS / 3;

        for (group = 0; group < PREVIOUS_GROUPS; group = group + 1) begin : adder
          wire [WIDTH-1:0] a = tree[level-1].partial[(3*group)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] b = tree[level-1].partial[(3*group+1)*WIDTH +: WIDTH];
          wire [WIDTH-1:0] c = tree[level-1].partial[(3*group+2)*WIDTH +: WIDTH];
          wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

          assign partial[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
          assign partial[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
        end

        if (PREVIOUS > 3 * PREVIOUS_GROUPS) begin : pass
          assign partial[COUNT*WIDTH-1:2*PREVIOUS_GROUPS*WIDTH] = tree[level-1].partial[PREVIOUS*WIDTH-1:3*PREVIOUS_GROUPS*WIDTH];
        end
      end

      if (level == LEVELS - 1) begin : last
        wire [WIDTH-1:0] a = partial[WIDTH-1:0];
        wire [WIDTH-1:0] b = partial[2*WIDTH-1:WIDTH];
        wire [WIDTH-1:0] c = partial[3*WIDTH-1:2*WIDTH];

        assign sum = a ^ b ^ c;
        assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      end
    end
  endgenerate

endmodule
