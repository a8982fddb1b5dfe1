// Radix-4 Booth partial-product rows

module rpe_lane_booth #(
  parameter MULTIPLICAND_WIDTH = 16,
  parameter DIGITS = 8,
  parameter WIDTH = 32
) (
  input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  wire [DIGITS-1:0]             one,
  input  wire [DIGITS-1:0]             two,
  input  wire [DIGITS-1:0]             negative,
  output wire [(DIGITS+1)*WIDTH-1:0]   rows
);

  // Each row keeps its sign bit inverted, and the extra row carries the
  // constant -2^(2i + MULTIPLICAND_WIDTH) of every row. The extra row also
  // holds the +1 of every negated row at bit 2i. The two sets of bits never
  // overlap because MULTIPLICAND_WIDTH is at least 2 * DIGITS - 1.
  function [WIDTH-1:0] sign_constant;
    input integer digits;
    integer k;
    begin
      sign_constant = {WIDTH{1'b0}};
      for (k = 0; k < digits; k = k + 1) begin
        if (2 * k + MULTIPLICAND_WIDTH < WIDTH) begin
          sign_constant[2*k+MULTIPLICAND_WIDTH] = 1'b1;
        end
      end
      sign_constant = ~sign_constant + {{(WIDTH-1){1'b0}}, 1'b1};
    end
  endfunction

  localparam [WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);
  localparam ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  wire [ROW_WIDTH-1:0] single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  wire [ROW_WIDTH-1:0] double = {multiplicand, 1'b0};
  wire [2*DIGITS-1:0]  increments;

  genvar i;
  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : digit
      wire [ROW_WIDTH-1:0] selected = ({ROW_WIDTH{one[i]}} & single) | ({ROW_WIDTH{two[i]}} & double);
      wire [ROW_WIDTH-1:0] signed_row = selected ^ {ROW_WIDTH{negative[i]}};
      wire [WIDTH-1:0] biased = {{(WIDTH-ROW_WIDTH){1'b0}}, ~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]};

      assign rows[i*WIDTH +: WIDTH] = biased << (2 * i);
      assign increments[2*i] = negative[i];
      assign increments[2*i+1] = 1'b0;
    end
  endgenerate

  assign rows[DIGITS*WIDTH +: WIDTH] = SIGN_CONSTANT | {{(WIDTH-2*DIGITS){1'b0}}, increments};

endmodule
