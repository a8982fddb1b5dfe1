// Lane normal-equation accumulators

module rpe_lane_accumulate (
  input  wire        clk,
  input  wire        pass_start,
  input  wire        clamp_hit,
  input  wire        inlier_s10,
  input  wire [14:0] magnitude_s10,
  input  wire [14:0] a11_s10,
  input  wire [15:0] a12_s10,
  input  wire [17:0] a13_s10,
  input  wire [14:0] a22_s10,
  input  wire [17:0] a23_s10,
  input  wire [18:0] a33_s10,
  input  wire [38:0] b1_sum_s10,
  input  wire [38:0] b1_carry_s10,
  input  wire [38:0] b2_sum_s10,
  input  wire [38:0] b2_carry_s10,
  input  wire [40:0] b3_sum_s10,
  input  wire [40:0] b3_carry_s10,
  input  wire        word_load,
  input  wire [3:0]  word_index,
  output reg  [47:0] acc_data
);

  // Every sum adds its low part in one cycle and its high part, with the
  // carry out of the low part, in the next. The inputs are 0 for outliers, so
  // a sum is complete one cycle after its last inlier.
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
  reg        abs_full;
  reg        clamp;
  reg        a11_carry_out;
  reg        a12_carry_out;
  reg        a13_carry_out;
  reg        a22_carry_out;
  reg        a23_carry_out;
  reg        a33_carry_out;
  reg        abs_carry_out;
  reg        a12_negative_s11;
  reg        a13_negative_s11;
  reg        a23_negative_s11;
  reg [1:0]  b1_carry_out;
  reg [1:0]  b2_carry_out;
  reg [1:0]  b3_carry_out;
  reg [18:0] b1_sum_s11;
  reg [18:0] b1_carry_s11;
  reg [18:0] b2_sum_s11;
  reg [18:0] b2_carry_s11;
  reg [20:0] b3_sum_s11;
  reg [20:0] b3_carry_s11;

  // Add the low parts of the normal matrix
  wire [15:0] a11_low = {1'b0, a11[14:0]} + {1'b0, a11_s10};
  wire [16:0] a12_low = {1'b0, a12[15:0]} + {1'b0, a12_s10};
  wire [18:0] a13_low = {1'b0, a13[17:0]} + {1'b0, a13_s10};
  wire [15:0] a22_low = {1'b0, a22[14:0]} + {1'b0, a22_s10};
  wire [18:0] a23_low = {1'b0, a23[17:0]} + {1'b0, a23_s10};
  wire [19:0] a33_low = {1'b0, a33[18:0]} + {1'b0, a33_s10};

  // Reduce the low part of each right-hand side with its weighted pair
  wire [20:0] b1_low_sum;
  wire [20:1] b1_low_carry;
  wire [20:0] b2_low_sum;
  wire [20:1] b2_low_carry;
  wire [20:0] b3_low_sum;
  wire [20:1] b3_low_carry;

  rpe_lane_compress #(.ROWS(3), .WIDTH(21)) u_b1_low (
    .rows  ({1'b0, b1_carry_s10[19:0], 1'b0, b1_sum_s10[19:0], 1'b0, b1[19:0]}),
    .sum   (b1_low_sum),
    .carry (b1_low_carry)
  );

  rpe_lane_compress #(.ROWS(3), .WIDTH(21)) u_b2_low (
    .rows  ({1'b0, b2_carry_s10[19:0], 1'b0, b2_sum_s10[19:0], 1'b0, b2[19:0]}),
    .sum   (b2_low_sum),
    .carry (b2_low_carry)
  );

  rpe_lane_compress #(.ROWS(3), .WIDTH(21)) u_b3_low (
    .rows  ({1'b0, b3_carry_s10[19:0], 1'b0, b3_sum_s10[19:0], 1'b0, b3[19:0]}),
    .sum   (b3_low_sum),
    .carry (b3_low_carry)
  );

  // The low part of three words carries out 0, 1 or 2
  wire [21:0] b1_low = {1'b0, b1_low_sum} + {b1_low_carry, 1'b0};
  wire [21:0] b2_low = {1'b0, b2_low_sum} + {b2_low_carry, 1'b0};
  wire [21:0] b3_low = {1'b0, b3_low_sum} + {b3_low_carry, 1'b0};

  // Reduce the high part with the delayed pair and the carry
  wire [18:0] b1_high_sum;
  wire [18:1] b1_high_carry;
  wire [18:0] b2_high_sum;
  wire [18:1] b2_high_carry;
  wire [20:0] b3_high_sum;
  wire [20:1] b3_high_carry;

  rpe_lane_compress #(.ROWS(4), .WIDTH(19)) u_b1_high (
    .rows  ({17'd0, b1_carry_out, b1_carry_s11, b1_sum_s11, b1[38:20]}),
    .sum   (b1_high_sum),
    .carry (b1_high_carry)
  );

  rpe_lane_compress #(.ROWS(4), .WIDTH(19)) u_b2_high (
    .rows  ({17'd0, b2_carry_out, b2_carry_s11, b2_sum_s11, b2[38:20]}),
    .sum   (b2_high_sum),
    .carry (b2_high_carry)
  );

  rpe_lane_compress #(.ROWS(4), .WIDTH(21)) u_b3_high (
    .rows  ({19'd0, b3_carry_out, b3_carry_s11, b3_sum_s11, b3[40:20]}),
    .sum   (b3_high_sum),
    .carry (b3_high_carry)
  );

  // Add the absolute residual, saturating at 2^32 - 1.
  // The magnitudes are never negative, so a flag that holds the first carry
  // out of bit 31 saturates the finished sum exactly.
  wire [16:0] abs_low = {1'b0, abs_sum[15:0]} + {2'd0, magnitude_s10};
  wire [16:0] abs_high = {1'b0, abs_sum[31:16]} + {16'd0, abs_carry_out};

  // Accumulate the normal matrix
  always @(posedge clk) begin
    if (pass_start) begin
      a11 <= 25'd0;
      a12 <= 26'd0;
      a13 <= 28'd0;
      a22 <= 25'd0;
      a23 <= 28'd0;
      a33 <= 29'd0;
      a11_carry_out <= 1'b0;
      a12_carry_out <= 1'b0;
      a13_carry_out <= 1'b0;
      a22_carry_out <= 1'b0;
      a23_carry_out <= 1'b0;
      a33_carry_out <= 1'b0;
      a12_negative_s11 <= 1'b0;
      a13_negative_s11 <= 1'b0;
      a23_negative_s11 <= 1'b0;
    end else begin
      a11[14:0] <= a11_low[14:0];
      a12[15:0] <= a12_low[15:0];
      a13[17:0] <= a13_low[17:0];
      a22[14:0] <= a22_low[14:0];
      a23[17:0] <= a23_low[17:0];
      a33[18:0] <= a33_low[18:0];
      a11_carry_out <= a11_low[15];
      a12_carry_out <= a12_low[16];
      a13_carry_out <= a13_low[18];
      a22_carry_out <= a22_low[15];
      a23_carry_out <= a23_low[18];
      a33_carry_out <= a33_low[19];
      a12_negative_s11 <= a12_s10[15];
      a13_negative_s11 <= a13_s10[17];
      a23_negative_s11 <= a23_s10[17];
      a11[24:15] <= a11[24:15] + {9'd0, a11_carry_out};
      a12[25:16] <= a12[25:16] + {10{a12_negative_s11}} + {9'd0, a12_carry_out};
      a13[27:18] <= a13[27:18] + {10{a13_negative_s11}} + {9'd0, a13_carry_out};
      a22[24:15] <= a22[24:15] + {9'd0, a22_carry_out};
      a23[27:18] <= a23[27:18] + {10{a23_negative_s11}} + {9'd0, a23_carry_out};
      a33[28:19] <= a33[28:19] + {9'd0, a33_carry_out};
    end
  end

  // Accumulate the right-hand side
  always @(posedge clk) begin
    if (pass_start) begin
      b1 <= 39'd0;
      b2 <= 39'd0;
      b3 <= 41'd0;
      b1_carry_out <= 2'd0;
      b2_carry_out <= 2'd0;
      b3_carry_out <= 2'd0;
      b1_sum_s11 <= 19'd0;
      b1_carry_s11 <= 19'd0;
      b2_sum_s11 <= 19'd0;
      b2_carry_s11 <= 19'd0;
      b3_sum_s11 <= 21'd0;
      b3_carry_s11 <= 21'd0;
    end else begin
      b1[19:0] <= b1_low[19:0];
      b2[19:0] <= b2_low[19:0];
      b3[19:0] <= b3_low[19:0];
      b1_carry_out <= b1_low[21:20];
      b2_carry_out <= b2_low[21:20];
      b3_carry_out <= b3_low[21:20];
      b1_sum_s11 <= b1_sum_s10[38:20];
      b1_carry_s11 <= b1_carry_s10[38:20];
      b2_sum_s11 <= b2_sum_s10[38:20];
      b2_carry_s11 <= b2_carry_s10[38:20];
      b3_sum_s11 <= b3_sum_s10[40:20];
      b3_carry_s11 <= b3_carry_s10[40:20];
      b1[38:20] <= b1_high_sum + {b1_high_carry, 1'b0};
      b2[38:20] <= b2_high_sum + {b2_high_carry, 1'b0};
      b3[40:20] <= b3_high_sum + {b3_high_carry, 1'b0};
    end
  end

  // Count the inliers and add their absolute residuals
  always @(posedge clk) begin
    if (pass_start) begin
      inliers <= 11'd0;
      abs_sum <= 32'd0;
      abs_carry_out <= 1'b0;
      abs_full <= 1'b0;
    end else begin
      inliers <= inliers + {10'd0, inlier_s10};
      abs_sum[15:0] <= abs_low[15:0];
      abs_carry_out <= abs_low[16];
      abs_sum[31:16] <= abs_high[15:0];
      abs_full <= abs_full || abs_high[16];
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
        default: acc_data <= {4'd0, clamp, abs_full ? 32'hFFFF_FFFF : abs_sum, inliers};
      endcase
    end
  end

endmodule
