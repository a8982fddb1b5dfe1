// Lane residual and angle derivative

module rpe_lane_residual (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid_s6,
  input  wire        usable_s6,
  input  wire [9:0]  column_s6,
  input  wire [20:0] yp_s6,
  input  wire [20:0] zp_s6,
  input  wire [18:0] yr_s6,
  input  wire [19:0] zr_s6,
  input  wire [15:0] normal_y,
  input  wire [15:0] normal_z,
  input  wire [15:0] tree_normal_y,
  input  wire [15:0] tree_normal_z,
  input  wire [23:0] offset,
  input  wire [1:0]  region,
  output reg         valid_s8,
  output reg         usable_s8,
  output reg  [9:0]  column_s8,
  output reg  [1:0]  region_s8,
  output reg  [15:0] normal_y_s8,
  output reg  [15:0] normal_z_s8,
  output reg  [15:0] residual_s8,
  output reg  [17:0] slope_s8,
  output reg  [7:0]  h1_s8,
  output reg  [7:0]  h2_s8,
  output reg  [9:0]  h3_s8
);

  reg        valid_s7;
  reg        usable_s7;
  reg [9:0]  column_s7;
  reg [1:0]  region_s7;
  reg [15:0] normal_y_s7;
  reg [15:0] normal_z_s7;
  reg [38:0] residual_sum_s7;
  reg [38:1] residual_carry_s7;
  reg [34:0] slope_sum_s7;
  reg [34:1] slope_carry_s7;

  // Delay the valid bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
    end else begin
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
    end
  end

  // Encode the table normal once for each tree
  wire [7:0] tree_ny_one;
  wire [7:0] tree_ny_two;
  wire [7:0] tree_ny_negative;
  wire [7:0] tree_nz_one;
  wire [7:0] tree_nz_two;
  wire [7:0] tree_nz_negative;
  wire [7:0] ny_one;
  wire [7:0] ny_two;
  wire [7:0] ny_negative;
  wire [7:0] nz_one;
  wire [7:0] nz_two;
  wire [7:0] nz_negative;

  rpe_lane_booth_encode #(.DIGITS(8)) u_tree_ny_digits (
    .multiplier (tree_normal_y),
    .one        (tree_ny_one),
    .two        (tree_ny_two),
    .negative   (tree_ny_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(8)) u_tree_nz_digits (
    .multiplier (tree_normal_z),
    .one        (tree_nz_one),
    .two        (tree_nz_two),
    .negative   (tree_nz_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(8)) u_ny_digits (
    .multiplier (normal_y),
    .one        (ny_one),
    .two        (ny_two),
    .negative   (ny_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(8)) u_nz_digits (
    .multiplier (normal_z),
    .one        (nz_one),
    .two        (nz_two),
    .negative   (nz_negative)
  );

  // Form the rows of ny * yp + nz * zp
  wire [9*39-1:0] ny_yp_rows;
  wire [9*39-1:0] nz_zp_rows;

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(21), .DIGITS(8), .WIDTH(39)) u_ny_yp (
    .multiplicand (yp_s6),
    .one          (tree_ny_one),
    .two          (tree_ny_two),
    .negative     (tree_ny_negative),
    .rows         (ny_yp_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(21), .DIGITS(8), .WIDTH(39)) u_nz_zp (
    .multiplicand (zp_s6),
    .one          (tree_nz_one),
    .two          (tree_nz_two),
    .negative     (tree_nz_negative),
    .rows         (nz_zp_rows)
  );

  // Subtract d << 14 as its complement plus 2^14, and round with 2^13
  wire [38:0] offset_row = {~offset[23], ~offset, 14'd0};

  wire [38:0] residual_sum;
  wire [38:1] residual_carry;

  rpe_lane_compress #(.ROWS(20), .WIDTH(39)) u_residual_tree (
    .rows  ({39'd24576, offset_row, nz_zp_rows, ny_yp_rows}),
    .sum   (residual_sum),
    .carry (residual_carry)
  );

  // Form the rows of nz * yr - ny * zr
  wire [9*35-1:0] nz_yr_rows;
  wire [9*35-1:0] ny_zr_rows;

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(19), .DIGITS(8), .WIDTH(35)) u_nz_yr (
    .multiplicand (yr_s6),
    .one          (nz_one),
    .two          (nz_two),
    .negative     (nz_negative),
    .rows         (nz_yr_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(20), .DIGITS(8), .WIDTH(35)) u_ny_zr (
    .multiplicand (zr_s6),
    .one          (ny_one),
    .two          (ny_two),
    .negative     (~ny_negative),
    .rows         (ny_zr_rows)
  );

  wire [34:0] slope_sum;
  wire [34:1] slope_carry;

  rpe_lane_compress #(.ROWS(19), .WIDTH(35)) u_slope_tree (
    .rows  ({35'd32768, ny_zr_rows, nz_yr_rows}),
    .sum   (slope_sum),
    .carry (slope_carry)
  );

  always @(posedge clk) begin
    residual_sum_s7 <= residual_sum;
    residual_carry_s7 <= residual_carry;
    slope_sum_s7 <= slope_sum;
    slope_carry_s7 <= slope_carry;
    usable_s7 <= usable_s6;
    column_s7 <= column_s6;
    region_s7 <= region;
    normal_y_s7 <= normal_y;
    normal_z_s7 <= normal_z;
  end

  // Add, drop the rounded bits and saturate.
  // The dropped bits give only a carry, so the kept bits are added with and
  // without it and one sum is selected. The carry enters as an extra low bit
  // of both operands, which keeps synthesis from merging the two adders.
  wire [14:0] residual_low = {1'b0, residual_sum_s7[13:0]} + {1'b0, residual_carry_s7[13:1], 1'b0};
  wire [24:0] residual_high = residual_sum_s7[38:14] + residual_carry_s7[38:14];
  wire [25:0] residual_high_carry = {residual_sum_s7[38:14], 1'b1} + {residual_carry_s7[38:14], 1'b1};
  wire [24:0] residual_wide = residual_low[14] ? residual_high_carry[25:1] : residual_high;
  wire residual_fits = (residual_wide[24:15] == {10{residual_wide[15]}});

  wire [16:0] slope_low = {1'b0, slope_sum_s7[15:0]} + {1'b0, slope_carry_s7[15:1], 1'b0};
  wire [18:0] slope_high = slope_sum_s7[34:16] + slope_carry_s7[34:16];
  wire [19:0] slope_high_carry = {slope_sum_s7[34:16], 1'b1} + {slope_carry_s7[34:16], 1'b1};
  wire [18:0] slope_wide = slope_low[16] ? slope_high_carry[19:1] : slope_high;
  wire slope_fits = (slope_wide[18] == slope_wide[17]);
  wire [17:0] slope = slope_fits ? slope_wide[17:0] : {slope_wide[18], {17{~slope_wide[18]}}};

  always @(posedge clk) begin
    if (residual_fits) begin
      residual_s8 <= residual_wide[15:0];
    end else begin
      residual_s8 <= {residual_wide[24], {15{~residual_wide[24]}}};
    end
    slope_s8 <= slope;
    usable_s8 <= usable_s7;
    column_s8 <= column_s7;
    region_s8 <= region_s7;
    normal_y_s8 <= normal_y_s7;
    normal_z_s8 <= normal_z_s7;
  end

  // Round h(g) to nearest, held below the top of its range
  wire [8:0] h1_round = {normal_y_s7[15], normal_y_s7[15:8]} + {8'd0, normal_y_s7[7]};
  wire [8:0] h2_round = {normal_z_s7[15], normal_z_s7[15:8]} + {8'd0, normal_z_s7[7]};
  wire [10:0] h3_round = {slope[17], slope[17:8]} + {10'd0, slope[7]};

  always @(posedge clk) begin
    h1_s8 <= (h1_round == 9'h080) ? 8'h7f : h1_round[7:0];
    h2_s8 <= (h2_round == 9'h080) ? 8'h7f : h2_round[7:0];
    h3_s8 <= (h3_round == 11'h200) ? 10'h1ff : h3_round[9:0];
  end

endmodule
