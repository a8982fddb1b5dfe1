// Pipelined vertex offset divider

module rpe_divider #(
  parameter SIDE_WIDTH = 1
) (
  input  wire                  clk,
  input  wire [12:0]           numerator,
  input  wire [13:0]           denominator,
  input  wire [SIDE_WIDTH-1:0] side_in,
  output reg  [5:0]            quotient,
  output reg  [SIDE_WIDTH-1:0] side_out
);

  reg                  limit1;
  reg                  bit4;
  reg [13:0]           remainder1;
  reg [13:0]           divisor1;
  reg [SIDE_WIDTH-1:0] side1;
  reg                  limit2;
  reg [2:0]            bits2;
  reg [13:0]           remainder2;
  reg [13:0]           divisor2;
  reg [SIDE_WIDTH-1:0] side2;

  wire [14:0] trial4;
  wire [14:0] trial3;
  wire [13:0] partial3;
  wire [14:0] trial2;
  wire [13:0] partial2;
  wire [14:0] trial1;
  wire [13:0] partial1;
  wire        bit0;

  // Test the limit and take bit 4
  // A numerator of at least the denominator gives 32, and so does a zero
  // denominator. The fit rejects that column before it uses the quotient.
  assign trial4 = {1'b0, numerator, 1'b0} - {1'b0, denominator};

  always @(posedge clk) begin
    limit1 <= ({1'b0, numerator} >= denominator);
    bit4 <= ~trial4[14];
    remainder1 <= trial4[14] ? {numerator, 1'b0} : trial4[13:0];
    divisor1 <= denominator;
    side1 <= side_in;
  end

  // Take bits 3 and 2
  assign trial3 = {remainder1, 1'b0} - {1'b0, divisor1};
  assign partial3 = trial3[14] ? {remainder1[12:0], 1'b0} : trial3[13:0];
  assign trial2 = {partial3, 1'b0} - {1'b0, divisor1};
  assign partial2 = trial2[14] ? {partial3[12:0], 1'b0} : trial2[13:0];

  always @(posedge clk) begin
    limit2 <= limit1;
    bits2 <= {bit4, ~trial3[14], ~trial2[14]};
    remainder2 <= partial2;
    divisor2 <= divisor1;
    side2 <= side1;
  end

  // Take bits 1 and 0
  assign trial1 = {remainder2, 1'b0} - {1'b0, divisor2};
  assign partial1 = trial1[14] ? {remainder2[12:0], 1'b0} : trial1[13:0];
  assign bit0 = ({partial1, 1'b0} >= {1'b0, divisor2});

  always @(posedge clk) begin
    quotient <= limit2 ? 6'd32 : {1'b0, bits2, ~trial1[14], bit0};
    side_out <= side2;
  end

endmodule
