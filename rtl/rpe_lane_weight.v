// Lane robust weight and products

module rpe_lane_weight (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [12:0] pass_thresh,
  input  wire        valid_s8,
  input  wire        usable_s8,
  input  wire [1:0]  region_s8,
  input  wire [15:0] normal_y_s8,
  input  wire [15:0] normal_z_s8,
  input  wire [15:0] residual_s8,
  input  wire [17:0] slope_s8,
  input  wire [7:0]  h1_s8,
  input  wire [7:0]  h2_s8,
  input  wire [9:0]  h3_s8,
  output reg  [15:0] magnitude_s9,
  output reg         inlier_s10,
  output reg  [14:0] magnitude_s10,
  output reg  [14:0] a11_s10,
  output reg  [15:0] a12_s10,
  output reg  [17:0] a13_s10,
  output reg  [14:0] a22_s10,
  output reg  [17:0] a23_s10,
  output reg  [18:0] a33_s10,
  output reg  [38:0] b1_sum_s10,
  output reg  [38:0] b1_carry_s10,
  output reg  [38:0] b2_sum_s10,
  output reg  [38:0] b2_carry_s10,
  output reg  [40:0] b3_sum_s10,
  output reg  [40:0] b3_carry_s10
);

  reg [12:0] threshold;
  reg        inlier_s9;
  reg        weight_half_s9;
  reg        weight_quarter_s9;
  reg [14:0] a11_sum_s9;
  reg [14:1] a11_carry_s9;
  reg [15:0] a12_sum_s9;
  reg [15:1] a12_carry_s9;
  reg [17:0] a13_sum_s9;
  reg [17:1] a13_carry_s9;
  reg [14:0] a22_sum_s9;
  reg [14:1] a22_carry_s9;
  reg [17:0] a23_sum_s9;
  reg [17:1] a23_carry_s9;
  reg [18:0] a33_sum_s9;
  reg [18:1] a33_carry_s9;
  reg [15:0] residual_s9;
  reg [15:0] normal_y_s9;
  reg [15:0] normal_z_s9;
  reg [17:0] slope_s9;

  // Capture the robust threshold
  always @(posedge clk) begin
    threshold <= pass_thresh;
  end

  // Compare the absolute residual with T, 2T and 4T
  wire [15:0] magnitude = residual_s8[15] ? (16'd0 - residual_s8) : residual_s8;
  wire below_1t = (magnitude < {3'd0, threshold});
  wire below_2t = (magnitude < {2'd0, threshold, 1'b0});
  wire below_4t = (magnitude < {1'b0, threshold, 2'b0});
  wire inlier = valid_s8 && usable_s8 && (region_s8 != 2'd3) && below_4t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inlier_s9 <= 1'b0;
      inlier_s10 <= 1'b0;
    end else begin
      inlier_s9 <= inlier;
      inlier_s10 <= inlier_s9;
    end
  end

  // Register the weight shift, so only flops drive its wide fanout
  always @(posedge clk) begin
    weight_half_s9 <= below_2t && !below_1t;
    weight_quarter_s9 <= !below_2t;
  end

  // Keep the magnitude for the sums and the wear
  always @(posedge clk) begin
    magnitude_s9 <= magnitude;
  end

  // Encode h(g)
  wire [3:0] h1_one;
  wire [3:0] h1_two;
  wire [3:0] h1_negative;
  wire [3:0] h2_one;
  wire [3:0] h2_two;
  wire [3:0] h2_negative;
  wire [4:0] h3_one;
  wire [4:0] h3_two;
  wire [4:0] h3_negative;

  rpe_lane_booth_encode #(.DIGITS(4)) u_h1_digits (
    .multiplier (h1_s8),
    .one        (h1_one),
    .two        (h1_two),
    .negative   (h1_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(4)) u_h2_digits (
    .multiplier (h2_s8),
    .one        (h2_one),
    .two        (h2_two),
    .negative   (h2_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(5)) u_h3_digits (
    .multiplier (h3_s8),
    .one        (h3_one),
    .two        (h3_two),
    .negative   (h3_negative)
  );

  // Form the normal-matrix products at their exact widths
  wire [5*15-1:0] a11_rows;
  wire [5*16-1:0] a12_rows;
  wire [5*18-1:0] a13_rows;
  wire [5*15-1:0] a22_rows;
  wire [5*18-1:0] a23_rows;
  wire [6*19-1:0] a33_rows;

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(8), .DIGITS(4), .WIDTH(15)) u_a11 (
    .multiplicand (h1_s8),
    .one          (h1_one),
    .two          (h1_two),
    .negative     (h1_negative),
    .rows         (a11_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(8), .DIGITS(4), .WIDTH(16)) u_a12 (
    .multiplicand (h2_s8),
    .one          (h1_one),
    .two          (h1_two),
    .negative     (h1_negative),
    .rows         (a12_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(10), .DIGITS(4), .WIDTH(18)) u_a13 (
    .multiplicand (h3_s8),
    .one          (h1_one),
    .two          (h1_two),
    .negative     (h1_negative),
    .rows         (a13_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(8), .DIGITS(4), .WIDTH(15)) u_a22 (
    .multiplicand (h2_s8),
    .one          (h2_one),
    .two          (h2_two),
    .negative     (h2_negative),
    .rows         (a22_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(10), .DIGITS(4), .WIDTH(18)) u_a23 (
    .multiplicand (h3_s8),
    .one          (h2_one),
    .two          (h2_two),
    .negative     (h2_negative),
    .rows         (a23_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(10), .DIGITS(5), .WIDTH(19)) u_a33 (
    .multiplicand (h3_s8),
    .one          (h3_one),
    .two          (h3_two),
    .negative     (h3_negative),
    .rows         (a33_rows)
  );

  wire [14:0] a11_sum;
  wire [14:1] a11_carry;
  wire [15:0] a12_sum;
  wire [15:1] a12_carry;
  wire [17:0] a13_sum;
  wire [17:1] a13_carry;
  wire [14:0] a22_sum;
  wire [14:1] a22_carry;
  wire [17:0] a23_sum;
  wire [17:1] a23_carry;
  wire [18:0] a33_sum;
  wire [18:1] a33_carry;

  rpe_lane_compress #(.ROWS(5), .WIDTH(15)) u_a11_tree (
    .rows  (a11_rows),
    .sum   (a11_sum),
    .carry (a11_carry)
  );

  rpe_lane_compress #(.ROWS(5), .WIDTH(16)) u_a12_tree (
    .rows  (a12_rows),
    .sum   (a12_sum),
    .carry (a12_carry)
  );

  rpe_lane_compress #(.ROWS(5), .WIDTH(18)) u_a13_tree (
    .rows  (a13_rows),
    .sum   (a13_sum),
    .carry (a13_carry)
  );

  rpe_lane_compress #(.ROWS(5), .WIDTH(15)) u_a22_tree (
    .rows  (a22_rows),
    .sum   (a22_sum),
    .carry (a22_carry)
  );

  rpe_lane_compress #(.ROWS(5), .WIDTH(18)) u_a23_tree (
    .rows  (a23_rows),
    .sum   (a23_sum),
    .carry (a23_carry)
  );

  rpe_lane_compress #(.ROWS(6), .WIDTH(19)) u_a33_tree (
    .rows  (a33_rows),
    .sum   (a33_sum),
    .carry (a33_carry)
  );

  // Hold the products as sum and carry
  always @(posedge clk) begin
    a11_sum_s9 <= a11_sum;
    a11_carry_s9 <= a11_carry;
    a12_sum_s9 <= a12_sum;
    a12_carry_s9 <= a12_carry;
    a13_sum_s9 <= a13_sum;
    a13_carry_s9 <= a13_carry;
    a22_sum_s9 <= a22_sum;
    a22_carry_s9 <= a22_carry;
    a23_sum_s9 <= a23_sum;
    a23_carry_s9 <= a23_carry;
    a33_sum_s9 <= a33_sum;
    a33_carry_s9 <= a33_carry;
  end

  // Hold the operands of g * r for a stage
  always @(posedge clk) begin
    residual_s9 <= residual_s8;
    normal_y_s9 <= normal_y_s8;
    normal_z_s9 <= normal_z_s8;
    slope_s9 <= slope_s8;
  end

  // Add the normal-matrix products
  wire [14:0] a11_product = a11_sum_s9 + {a11_carry_s9, 1'b0};
  wire [15:0] a12_product = a12_sum_s9 + {a12_carry_s9, 1'b0};
  wire [17:0] a13_product = a13_sum_s9 + {a13_carry_s9, 1'b0};
  wire [14:0] a22_product = a22_sum_s9 + {a22_carry_s9, 1'b0};
  wire [17:0] a23_product = a23_sum_s9 + {a23_carry_s9, 1'b0};
  wire [18:0] a33_product = a33_sum_s9 + {a33_carry_s9, 1'b0};

  // Keep 15 bits of the magnitude, enough for every inlier
  always @(posedge clk) begin
    magnitude_s10 <= inlier_s9 ? magnitude_s9[14:0] : 15'd0;
  end

  // Weight the products and clear them for an outlier, so the accumulators
  // can add on every cycle
  always @(posedge clk) begin
    if (!inlier_s9) begin
      a11_s10 <= 15'd0;
      a12_s10 <= 16'd0;
      a13_s10 <= 18'd0;
      a22_s10 <= 15'd0;
      a23_s10 <= 18'd0;
      a33_s10 <= 19'd0;
    end else if (weight_quarter_s9) begin
      a11_s10 <= {2'd0, a11_product[14:2]};
      a12_s10 <= {{2{a12_product[15]}}, a12_product[15:2]};
      a13_s10 <= {{2{a13_product[17]}}, a13_product[17:2]};
      a22_s10 <= {2'd0, a22_product[14:2]};
      a23_s10 <= {{2{a23_product[17]}}, a23_product[17:2]};
      a33_s10 <= {2'd0, a33_product[18:2]};
    end else if (weight_half_s9) begin
      a11_s10 <= {1'b0, a11_product[14:1]};
      a12_s10 <= {a12_product[15], a12_product[15:1]};
      a13_s10 <= {a13_product[17], a13_product[17:1]};
      a22_s10 <= {1'b0, a22_product[14:1]};
      a23_s10 <= {a23_product[17], a23_product[17:1]};
      a33_s10 <= {1'b0, a33_product[18:1]};
    end else begin
      a11_s10 <= a11_product;
      a12_s10 <= a12_product;
      a13_s10 <= a13_product;
      a22_s10 <= a22_product;
      a23_s10 <= a23_product;
      a33_s10 <= a33_product;
    end
  end

  // Encode the residual
  wire [7:0] residual_one;
  wire [7:0] residual_two;
  wire [7:0] residual_negative;

  rpe_lane_booth_encode #(.DIGITS(8)) u_residual_digits (
    .multiplier (residual_s9),
    .one        (residual_one),
    .two        (residual_two),
    .negative   (residual_negative)
  );

  // Form g * r as sum and carry, two bits wider than its accumulator, so the
  // wrap of the carry-save pair stays out of the accumulator after the shift.
  wire [9*41-1:0] b1_rows;
  wire [9*41-1:0] b2_rows;
  wire [9*43-1:0] b3_rows;

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(16), .DIGITS(8), .WIDTH(41)) u_b1 (
    .multiplicand (normal_y_s9),
    .one          (residual_one),
    .two          (residual_two),
    .negative     (residual_negative),
    .rows         (b1_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(16), .DIGITS(8), .WIDTH(41)) u_b2 (
    .multiplicand (normal_z_s9),
    .one          (residual_one),
    .two          (residual_two),
    .negative     (residual_negative),
    .rows         (b2_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(18), .DIGITS(8), .WIDTH(43)) u_b3 (
    .multiplicand (slope_s9),
    .one          (residual_one),
    .two          (residual_two),
    .negative     (residual_negative),
    .rows         (b3_rows)
  );

  wire [40:0] b1_sum;
  wire [40:1] b1_carry;
  wire [40:0] b2_sum;
  wire [40:1] b2_carry;
  wire [42:0] b3_sum;
  wire [42:1] b3_carry;

  rpe_lane_compress #(.ROWS(9), .WIDTH(41)) u_b1_tree (
    .rows  (b1_rows),
    .sum   (b1_sum),
    .carry (b1_carry)
  );

  rpe_lane_compress #(.ROWS(9), .WIDTH(41)) u_b2_tree (
    .rows  (b2_rows),
    .sum   (b2_sum),
    .carry (b2_carry)
  );

  rpe_lane_compress #(.ROWS(9), .WIDTH(43)) u_b3_tree (
    .rows  (b3_rows),
    .sum   (b3_sum),
    .carry (b3_carry)
  );

  // Weight the right-hand side.
  // (sum + carry) >> s equals (sum >> s) + (carry >> s) only while no carry
  // leaves the low s bits. Bits 0 and 1 of each carry word are always 0 here,
  // because the only two bits of column 0 (bit 0 of the first row and its
  // increment) meet before the last level of the tree. Keep that in mind
  // before the row order or count of these trees is changed.
  always @(posedge clk) begin
    if (!inlier_s9) begin
      b1_sum_s10 <= 39'd0;
      b1_carry_s10 <= 39'd0;
      b2_sum_s10 <= 39'd0;
      b2_carry_s10 <= 39'd0;
      b3_sum_s10 <= 41'd0;
      b3_carry_s10 <= 41'd0;
    end else if (weight_quarter_s9) begin
      b1_sum_s10 <= b1_sum[40:2];
      b1_carry_s10 <= b1_carry[40:2];
      b2_sum_s10 <= b2_sum[40:2];
      b2_carry_s10 <= b2_carry[40:2];
      b3_sum_s10 <= b3_sum[42:2];
      b3_carry_s10 <= b3_carry[42:2];
    end else if (weight_half_s9) begin
      b1_sum_s10 <= b1_sum[39:1];
      b1_carry_s10 <= b1_carry[39:1];
      b2_sum_s10 <= b2_sum[39:1];
      b2_carry_s10 <= b2_carry[39:1];
      b3_sum_s10 <= b3_sum[41:1];
      b3_carry_s10 <= b3_carry[41:1];
    end else begin
      b1_sum_s10 <= b1_sum[38:0];
      b1_carry_s10 <= {b1_carry[38:1], 1'b0};
      b2_sum_s10 <= b2_sum[38:0];
      b2_carry_s10 <= {b2_carry[38:1], 1'b0};
      b3_sum_s10 <= b3_sum[40:0];
      b3_carry_s10 <= {b3_carry[40:1], 1'b0};
    end
  end

endmodule
