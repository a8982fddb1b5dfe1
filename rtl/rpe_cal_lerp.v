// Pipelined linear interpolation

module rpe_cal_lerp #(
  parameter SHIFT = 11,
  parameter OUT_WIDTH = 20,
  parameter SATURATE = 0,
  parameter SPLIT_PRODUCT = 0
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

  // Copy the weight for this interpolator alone
  // Keep stops synthesis from merging the equal copies back into one flop with a wide fanout.
  reg [11:0] weight1;

  (* keep *)
  always @(posedge clk) begin
    weight1 <= weight;
  end

  // Multiply by the two 6-bit digits of the weight. The top digit is at most
  // 32, so its product fits in 26 bits.
  reg signed [26:0] product_low;
  reg signed [25:0] product_high;
  reg signed [19:0] base2;

  generate
    if (SPLIT_PRODUCT) begin : g_split
      // Multiply by 3-bit digits and merge them in pairs a cycle later. The
      // extra cycle halves the depth of the product path.
      wire signed [3:0] digit0 = {1'b0, weight1[2:0]};
      wire signed [3:0] digit1 = {1'b0, weight1[5:3]};
      wire signed [3:0] digit2 = {1'b0, weight1[8:6]};
      wire signed [3:0] digit3 = {1'b0, weight1[11:9]};

      reg signed [23:0] part0;
      reg signed [23:0] part1;
      reg signed [23:0] part2;
      reg signed [23:0] part3;
      reg signed [19:0] base_part;

      always @(posedge clk) begin
        part0 <= difference * digit0;
        part1 <= difference * digit1;
        part2 <= difference * digit2;
        part3 <= difference * digit3;
        base_part <= base1;
      end

      // The top 3-bit digit is at most 4, so its product fits in 23 bits
      wire sign3_unused = part3[23];

      always @(posedge clk) begin
        product_low <= {{3{part0[23]}}, part0} + {part1, 3'd0};
        product_high <= {{2{part2[23]}}, part2} + {part3[22:0], 3'd0};
        base2 <= base_part;
      end
    end else begin : g_single
      wire signed [6:0] weight_low = {1'b0, weight1[5:0]};
      wire signed [6:0] weight_high = {1'b0, weight1[11:6]};

      always @(posedge clk) begin
        product_low <= difference * weight_low;
        product_high <= difference * weight_high;
        base2 <= base1;
      end
    end
  endgenerate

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
