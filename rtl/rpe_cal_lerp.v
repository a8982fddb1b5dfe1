// Three-stage linear interpolation

module rpe_cal_lerp #(
  parameter SHIFT = 11,
  parameter OUT_WIDTH = 20,
  parameter SATURATE = 0
) (
  input  wire                        clk,
  input  wire signed [19:0]          low,
  input  wire signed [19:0]          high,
  input  wire        [11:0]          weight,
  output reg  signed [OUT_WIDTH-1:0] result
);

  localparam signed [31:0] ROUND = 32'sd1 <<< (SHIFT - 1);
  localparam ROUNDED_WIDTH = 32 - SHIFT;

  // Take the difference of the two nodes
  reg signed [20:0] difference;
  reg signed [19:0] base1;

  always @(posedge clk) begin
    difference <= high - low;
    base1 <= low;
  end

  // Multiply by the two 6-bit digits of the weight, which arrives one cycle
  // after the nodes. The top digit is at most 32, so its product fits in 26 bits.
  wire signed [6:0] weight_low = {1'b0, weight[5:0]};
  wire signed [6:0] weight_high = {1'b0, weight[11:6]};

  reg signed [26:0] product_low;
  reg signed [25:0] product_high;
  reg signed [19:0] base2;

  always @(posedge clk) begin
    product_low <= difference * weight_low;
    product_high <= difference * weight_high;
    base2 <= base1;
  end

  // Add the products onto the base and round
  wire signed [31:0] base_term = {base2[19], base2, 11'd0};
  wire signed [31:0] low_term = {{5{product_low[26]}}, product_low};
  wire signed [31:0] high_term = {product_high, 6'd0};
  wire signed [31:0] sum = base_term + low_term + high_term + ROUND;

  wire [ROUNDED_WIDTH-1:0] rounded = sum[31:SHIFT];
  wire [SHIFT-1:0]         fraction_unused = sum[SHIFT-1:0];

  generate
    if (SATURATE) begin : g_saturate
      wire [ROUNDED_WIDTH-OUT_WIDTH:0] top = rounded[ROUNDED_WIDTH-1:OUT_WIDTH-1];
      wire fits = (&top) | ~(|top);
      wire [OUT_WIDTH-1:0] limit = {rounded[ROUNDED_WIDTH-1], {(OUT_WIDTH - 1){~rounded[ROUNDED_WIDTH-1]}}};

      always @(posedge clk) begin
        result <= fits ? rounded[OUT_WIDTH-1:0] : limit;
      end
    end else begin : g_plain
      wire [ROUNDED_WIDTH-OUT_WIDTH-1:0] sign_unused = rounded[ROUNDED_WIDTH-1:OUT_WIDTH];

      always @(posedge clk) begin
        result <= rounded[OUT_WIDTH-1:0];
      end
    end
  endgenerate

endmodule
