// Lane point transform

module rpe_lane_transform (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pt_valid,
  input  wire [14:0] pt_y,
  input  wire [14:0] pt_z,
  input  wire [1:0]  pt_q,
  input  wire [9:0]  pt_col,
  input  wire [19:0] pose_ty,
  input  wire [19:0] pose_tz,
  input  wire [15:0] pose_cos,
  input  wire [15:0] pose_sin,
  output wire        read_valid,
  output wire [7:0]  read_index,
  output reg         clamp_hit,
  output reg         valid_s6,
  output reg         usable_s6,
  output reg  [9:0]  column_s6,
  output reg  [20:0] yp_s6,
  output reg  [20:0] zp_s6,
  output reg  [18:0] yr_s6,
  output reg  [19:0] zr_s6
);

  reg        valid_s1;
  reg        valid_s2;
  reg        valid_s3;
  reg        valid_s4;
  reg        valid_s5;
  reg        usable_s1;
  reg        usable_s2;
  reg        usable_s3;
  reg        usable_s4;
  reg        usable_s5;
  reg [9:0]  column_s1;
  reg [9:0]  column_s2;
  reg [9:0]  column_s3;
  reg [9:0]  column_s4;
  reg [9:0]  column_s5;
  reg [14:0] y_s1;
  reg [14:0] z_s1;
  reg [15:0] cosine;
  reg [15:0] sine;
  reg [19:0] translate_y;
  reg [19:0] translate_z;
  reg [30:0] yr_sum_s2;
  reg [30:1] yr_carry_s2;
  reg [31:0] zr_sum_s2;
  reg [31:1] zr_carry_s2;
  reg [18:0] yr_s3;
  reg [19:0] zr_s3;
  reg [20:0] yp_s4;
  reg [20:0] zp_s4;
  reg [18:0] yr_s4;
  reg [19:0] zr_s4;
  reg [20:0] yp_s5;
  reg [20:0] zp_s5;
  reg [18:0] yr_s5;
  reg [19:0] zr_s5;

  // Delay the valid bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_s1 <= pt_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
    end
  end

  // Capture the point and the pose
  always @(posedge clk) begin
    usable_s1 <= (pt_q != 2'd3);
    column_s1 <= pt_col;
    y_s1 <= pt_y;
    z_s1 <= pt_z;
    cosine <= pose_cos;
    sine <= pose_sin;
    translate_y <= pose_ty;
    translate_z <= pose_tz;
  end

  // Encode the pose angle
  wire [7:0] cos_one;
  wire [7:0] cos_two;
  wire [7:0] cos_negative;
  wire [7:0] sin_one;
  wire [7:0] sin_two;
  wire [7:0] sin_negative;

  rpe_lane_booth_encode #(.DIGITS(8)) u_cos_digits (
    .multiplier (cosine),
    .one        (cos_one),
    .two        (cos_two),
    .negative   (cos_negative)
  );

  rpe_lane_booth_encode #(.DIGITS(8)) u_sin_digits (
    .multiplier (sine),
    .one        (sin_one),
    .two        (sin_two),
    .negative   (sin_negative)
  );

  // Form the rows of cos * y - sin * z and sin * y + cos * z
  wire [9*31-1:0] cos_y_rows;
  wire [9*31-1:0] sin_z_rows;
  wire [9*32-1:0] sin_y_rows;
  wire [9*32-1:0] cos_z_rows;

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(15), .DIGITS(8), .WIDTH(31)) u_cos_y (
    .multiplicand (y_s1),
    .one          (cos_one),
    .two          (cos_two),
    .negative     (cos_negative),
    .rows         (cos_y_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(15), .DIGITS(8), .WIDTH(31)) u_sin_z (
    .multiplicand (z_s1),
    .one          (sin_one),
    .two          (sin_two),
    .negative     (~sin_negative),
    .rows         (sin_z_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(15), .DIGITS(8), .WIDTH(32)) u_sin_y (
    .multiplicand (y_s1),
    .one          (sin_one),
    .two          (sin_two),
    .negative     (sin_negative),
    .rows         (sin_y_rows)
  );

  rpe_lane_booth #(.MULTIPLICAND_WIDTH(15), .DIGITS(8), .WIDTH(32)) u_cos_z (
    .multiplicand (z_s1),
    .one          (cos_one),
    .two          (cos_two),
    .negative     (cos_negative),
    .rows         (cos_z_rows)
  );

  // Reduce each coordinate and its rounding constant to sum and carry.
  // sin * y + cos * z reaches 2^30 when sine, cosine, y and z are all at their
  // negative limits, so zr is one bit wider than yr.
  wire [30:0] yr_sum;
  wire [30:1] yr_carry;
  wire [31:0] zr_sum;
  wire [31:1] zr_carry;

  rpe_lane_compress #(.ROWS(19), .WIDTH(31)) u_yr_tree (
    .rows  ({31'd2048, sin_z_rows, cos_y_rows}),
    .sum   (yr_sum),
    .carry (yr_carry)
  );

  rpe_lane_compress #(.ROWS(19), .WIDTH(32)) u_zr_tree (
    .rows  ({32'd2048, cos_z_rows, sin_y_rows}),
    .sum   (zr_sum),
    .carry (zr_carry)
  );

  always @(posedge clk) begin
    yr_sum_s2 <= yr_sum;
    yr_carry_s2 <= yr_carry;
    zr_sum_s2 <= zr_sum;
    zr_carry_s2 <= zr_carry;
    usable_s2 <= usable_s1;
    column_s2 <= column_s1;
  end

  // Add and keep the 1/512 mm part
  wire [30:0] yr_total = yr_sum_s2 + {yr_carry_s2, 1'b0};
  wire [31:0] zr_total = zr_sum_s2 + {zr_carry_s2, 1'b0};

  always @(posedge clk) begin
    yr_s3 <= yr_total[30:12];
    zr_s3 <= zr_total[31:12];
    usable_s3 <= usable_s2;
    column_s3 <= column_s2;
  end

  // Translate the rotated point
  wire [20:0] yp = {{2{yr_s3[18]}}, yr_s3} + {translate_y[19], translate_y};
  wire [20:0] zp = {zr_s3[19], zr_s3} + {translate_z[19], translate_z};

  // Clamp the table index to 0..255
  wire index_in_range = (yp[20:15] == 6'b000000) || (yp[20:15] == 6'b111111);

  assign read_valid = valid_s3 && usable_s3;
  assign read_index = index_in_range ? {~yp[15], yp[14:8]} : {8{~yp[20]}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_hit <= 1'b0;
    end else begin
      clamp_hit <= read_valid && !index_in_range;
    end
  end

  // Hold the point while the table is read
  always @(posedge clk) begin
    yp_s4 <= yp;
    zp_s4 <= zp;
    yr_s4 <= yr_s3;
    zr_s4 <= zr_s3;
    usable_s4 <= usable_s3;
    column_s4 <= column_s3;
    yp_s5 <= yp_s4;
    zp_s5 <= zp_s4;
    yr_s5 <= yr_s4;
    zr_s5 <= zr_s4;
    usable_s5 <= usable_s4;
    column_s5 <= column_s4;
    yp_s6 <= yp_s5;
    zp_s6 <= zp_s5;
    yr_s6 <= yr_s5;
    zr_s6 <= zr_s5;
    usable_s6 <= usable_s5;
    column_s6 <= column_s5;
  end

endmodule
