// Intensity log2

module rpe_log2 (
  input  wire [9:0]  value,
  output wire [12:0] log2
);

  wire [9:0] clipped;
  wire [9:0] shifted8;
  wire [9:0] shifted4;
  wire [9:0] shifted2;
  wire [8:0] mantissa;
  wire [3:0] zeros;
  wire [3:0] exponent;

  // Count zero as one
  assign clipped = (value == 10'd0) ? 10'd1 : value;

  // Move the leading one to bit 9
  assign zeros[3] = (clipped[9:2] == 8'd0);
  assign shifted8 = zeros[3] ? {clipped[1:0], 8'd0} : clipped;
  assign zeros[2] = (shifted8[9:6] == 4'd0);
  assign shifted4 = zeros[2] ? {shifted8[5:0], 4'd0} : shifted8;
  assign zeros[1] = (shifted4[9:8] == 2'd0);
  assign shifted2 = zeros[1] ? {shifted4[7:0], 2'd0} : shifted4;
  assign zeros[0] = ~shifted2[9];
  assign mantissa = zeros[0] ? {shifted2[7:0], 1'b0} : shifted2[8:0];

  // Join exponent and mantissa
  assign exponent = 4'd9 - zeros;
  assign log2 = {exponent, mantissa};

endmodule
