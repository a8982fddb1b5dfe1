// Radix-4 Booth digit encoder

module rpe_lane_booth_encode #(
  parameter DIGITS = 8
) (
  input  wire [2*DIGITS-1:0] multiplier,
  output wire [DIGITS-1:0]   one,
  output wire [DIGITS-1:0]   two,
  output wire [DIGITS-1:0]   negative
);

  wire [2*DIGITS:0] window = {multiplier, 1'b0};

  genvar i;
  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : digit
      wire high = window[2*i+2];
      wire middle = window[2*i+1];
      wire low = window[2*i];

      assign one[i] = middle ^ low;
      assign two[i] = (high & ~middle & ~low) | (~high & middle & low);
      assign negative[i] = high;
    end
  endgenerate

endmodule
