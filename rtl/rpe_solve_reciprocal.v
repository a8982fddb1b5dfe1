// Reciprocal of the normalized determinant

module rpe_solve_reciprocal (
  input  wire        clk,
  input  wire        load,
  input  wire        run,
  input  wire [15:0] divisor,
  output reg  [16:0] reciprocal
);

  reg [15:0] divisor_held;
  reg [15:0] remainder;

  wire [17:0] scaled;
  wire [18:0] trial1;
  wire [18:0] trial2;
  wire [18:0] trial3;

  // Compare four times the remainder with one, two and three divisors
  assign scaled = {remainder, 2'b00};
  assign trial1 = {1'b0, scaled} - {3'b000, divisor_held};
  assign trial2 = {1'b0, scaled} - {2'b00, divisor_held, 1'b0};
  // The third trial subtracts one and two divisors, so no triple is formed at
  // load, where the divisor arrives from the far end of the solver.
  assign trial3 = trial1 - {2'b00, divisor_held, 1'b0};

  // Start from 2^13, the partial remainder above quotient bit 17, so that nine
  // radix-4 digits give bits 17 to 0 of 2^31 / divisor. Bit 17 is 0 for every
  // divisor of 2^15 or more and leaves the register in the last cycle.
  always @(posedge clk) begin
    if (load) begin
      divisor_held <= divisor;
      remainder <= 16'd8192;
      reciprocal <= 17'd0;
    end else if (run) begin
      if (!trial3[18]) begin
        remainder <= trial3[15:0];
        reciprocal <= {reciprocal[14:0], 2'd3};
      end else if (!trial2[18]) begin
        remainder <= trial2[15:0];
        reciprocal <= {reciprocal[14:0], 2'd2};
      end else if (!trial1[18]) begin
        remainder <= trial1[15:0];
        reciprocal <= {reciprocal[14:0], 2'd1};
      end else begin
        remainder <= scaled[15:0];
        reciprocal <= {reciprocal[14:0], 2'd0};
      end
    end
  end

endmodule
