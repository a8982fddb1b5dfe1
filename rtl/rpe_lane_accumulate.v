// Lane normal-equation accumulators

module rpe_lane_accumulate (
  input  wire        clk,
  input  wire        pass_start,
  input  wire        clamp_hit,
  input  wire        inlier_s9,
  input  wire [14:0] magnitude_s9,
  input  wire [14:0] a11_s9,
  input  wire [15:0] a12_s9,
  input  wire [17:0] a13_s9,
  input  wire [14:0] a22_s9,
  input  wire [17:0] a23_s9,
  input  wire [18:0] a33_s9,
  input  wire [38:0] b1_sum_s9,
  input  wire [38:0] b1_carry_s9,
  input  wire [38:0] b2_sum_s9,
  input  wire [38:0] b2_carry_s9,
  input  wire [40:0] b3_sum_s9,
  input  wire [40:0] b3_carry_s9,
  input  wire        word_load,
  input  wire [3:0]  word_index,
  output reg  [47:0] acc_data
);

  reg [24:0] a11;
  reg [25:0] a12;
  reg [27:0] a13;
  reg [24:0] a22;
  reg [27:0] a23;
  reg [28:0] a33;
  reg [38:0] b1;
  reg [38:0] b2;
  reg [40:0] b3;
  reg [10:0] inliers;
  reg [31:0] abs_sum;
  reg        clamp;

  // Reduce each right-hand side sum with its weighted pair
  wire [38:0] b1_next_sum;
  wire [38:1] b1_next_carry;
  wire [38:0] b2_next_sum;
  wire [38:1] b2_next_carry;
  wire [40:0] b3_next_sum;
  wire [40:1] b3_next_carry;

  rpe_lane_compress #(.ROWS(3), .WIDTH(39)) u_b1_tree (
    .rows  ({b1_carry_s9, b1_sum_s9, b1}),
    .sum   (b1_next_sum),
    .carry (b1_next_carry)
  );

  rpe_lane_compress #(.ROWS(3), .WIDTH(39)) u_b2_tree (
    .rows  ({b2_carry_s9, b2_sum_s9, b2}),
    .sum   (b2_next_sum),
    .carry (b2_next_carry)
  );

  rpe_lane_compress #(.ROWS(3), .WIDTH(41)) u_b3_tree (
    .rows  ({b3_carry_s9, b3_sum_s9, b3}),
    .sum   (b3_next_sum),
    .carry (b3_next_carry)
  );

  // Saturate the absolute sum at 2^32 - 1
  wire [32:0] abs_total = {1'b0, abs_sum} + {18'd0, magnitude_s9};

  // Accumulate the inliers
  always @(posedge clk) begin
    if (pass_start) begin
      a11 <= 25'd0;
      a12 <= 26'd0;
      a13 <= 28'd0;
      a22 <= 25'd0;
      a23 <= 28'd0;
      a33 <= 29'd0;
      b1 <= 39'd0;
      b2 <= 39'd0;
      b3 <= 41'd0;
      inliers <= 11'd0;
      abs_sum <= 32'd0;
    end else if (inlier_s9) begin
      a11 <= a11 + {10'd0, a11_s9};
      a12 <= a12 + {{10{a12_s9[15]}}, a12_s9};
      a13 <= a13 + {{10{a13_s9[17]}}, a13_s9};
      a22 <= a22 + {10'd0, a22_s9};
      a23 <= a23 + {{10{a23_s9[17]}}, a23_s9};
      a33 <= a33 + {10'd0, a33_s9};
      b1 <= b1_next_sum + {b1_next_carry, 1'b0};
      b2 <= b2_next_sum + {b2_next_carry, 1'b0};
      b3 <= b3_next_sum + {b3_next_carry, 1'b0};
      inliers <= inliers + 11'd1;
      abs_sum <= abs_total[32] ? 32'hFFFF_FFFF : abs_total[31:0];
    end
  end

  // Flag clamped table indices
  always @(posedge clk) begin
    if (pass_start) begin
      clamp <= 1'b0;
    end else if (clamp_hit) begin
      clamp <= 1'b1;
    end
  end

  // Send the ten words sign-extended to 48 bits
  always @(posedge clk) begin
    if (word_load) begin
      case (word_index)
        4'd0: acc_data <= {23'd0, a11};
        4'd1: acc_data <= {{22{a12[25]}}, a12};
        4'd2: acc_data <= {{20{a13[27]}}, a13};
        4'd3: acc_data <= {23'd0, a22};
        4'd4: acc_data <= {{20{a23[27]}}, a23};
        4'd5: acc_data <= {19'd0, a33};
        4'd6: acc_data <= {{9{b1[38]}}, b1};
        4'd7: acc_data <= {{9{b2[38]}}, b2};
        4'd8: acc_data <= {{7{b3[40]}}, b3};
        default: acc_data <= {4'd0, clamp, abs_sum, inliers};
      endcase
    end
  end

endmodule
