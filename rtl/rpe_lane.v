// Registration lane

module rpe_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        pt_valid,
  input  wire [14:0] pt_y,
  input  wire [14:0] pt_z,
  input  wire [1:0]  pt_q,
  input  wire [9:0]  pt_col,
  input  wire [19:0] pose_ty,
  input  wire [19:0] pose_tz,
  input  wire [15:0] pose_cos,
  input  wire [15:0] pose_sin,
  input  wire        pass_start,
  input  wire        pass_end,
  input  wire [12:0] pass_thresh,
  output reg         acc_valid,
  output wire [47:0] acc_data,
  output wire [14:0] wear_head,
  output wire [9:0]  wear_head_col,
  output wire [14:0] wear_gauge,
  output wire [9:0]  wear_gauge_col,
  input  wire        tw_valid,
  input  wire        tw_write,
  input  wire [1:0]  tw_part,
  input  wire [7:0]  tw_addr,
  input  wire [15:0] tw_data,
  output wire [15:0] tw_rdata
);

  // The sums of the last point are complete 11 cycles after pass_end at the
  // earliest. Starting the count at 5 makes bit 4 mark the ten transfer cycles.
  localparam [4:0] DRAIN_START = 5'd5;
  localparam [4:0] LAST_WORD = 5'd25;

  reg        pass_open;
  reg  [4:0] sequence_count;

  wire        gated_clk;
  wire        access_busy;
  wire        read_valid;
  wire [7:0]  read_index;
  wire        clamp_hit;
  wire        sram_men;
  wire        sram_wen;
  wire        sram_ren;
  wire [7:0]  sram_addr;
  wire [63:0] sram_din;
  wire [63:0] sram_dout;
  wire [15:0] normal_y;
  wire [15:0] normal_z;
  wire [15:0] tree_normal_y;
  wire [15:0] tree_normal_z;
  wire [23:0] offset;
  wire [1:0]  region;
  wire        valid_s6;
  wire        usable_s6;
  wire [9:0]  column_s6;
  wire [20:0] yp_s6;
  wire [20:0] zp_s6;
  wire [18:0] yr_s6;
  wire [19:0] zr_s6;
  wire        valid_s8;
  wire        usable_s8;
  wire [9:0]  column_s8;
  wire [1:0]  region_s8;
  wire [15:0] normal_y_s8;
  wire [15:0] normal_z_s8;
  wire [15:0] residual_s8;
  wire [17:0] slope_s8;
  wire [7:0]  h1_s8;
  wire [7:0]  h2_s8;
  wire [9:0]  h3_s8;
  wire [15:0] magnitude_s9;
  wire        inlier_s10;
  wire [14:0] magnitude_s10;
  wire [14:0] a11_s10;
  wire [15:0] a12_s10;
  wire [17:0] a13_s10;
  wire [14:0] a22_s10;
  wire [17:0] a23_s10;
  wire [18:0] a33_s10;
  wire [38:0] b1_sum_s10;
  wire [38:0] b1_carry_s10;
  wire [38:0] b2_sum_s10;
  wire [38:0] b2_carry_s10;
  wire [40:0] b3_sum_s10;
  wire [40:0] b3_carry_s10;

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

  // Sequence the pass, the drain and the transfer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
    end else if (pass_end) begin
      pass_open <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 5'd0;
    end else if (pass_end) begin
      sequence_count <= DRAIN_START;
    end else if (sequence_count == LAST_WORD) begin
      sequence_count <= 5'd0;
    end else if (sequence_count != 5'd0) begin
      sequence_count <= sequence_count + 5'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= sequence_count[4];
    end
  end

  // Gate the lane clock.
  // Keep it running while sram_rst_n is low, because the SRAM enable flops
  // clear synchronously.
  wire clock_enable = pass_start
                   || pass_open
                   || (sequence_count != 5'd0)
                   || tw_valid
                   || access_busy
                   || !sram_rst_n;

  rpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  rpe_lane_transform u_transform (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .pt_valid   (pt_valid),
    .pt_y       (pt_y),
    .pt_z       (pt_z),
    .pt_q       (pt_q),
    .pt_col     (pt_col),
    .pose_ty    (pose_ty),
    .pose_tz    (pose_tz),
    .pose_cos   (pose_cos),
    .pose_sin   (pose_sin),
    .read_valid (read_valid),
    .read_index (read_index),
    .clamp_hit  (clamp_hit),
    .valid_s6   (valid_s6),
    .usable_s6  (usable_s6),
    .column_s6  (column_s6),
    .yp_s6      (yp_s6),
    .zp_s6      (zp_s6),
    .yr_s6      (yr_s6),
    .zr_s6      (zr_s6)
  );

  rpe_lane_access u_access (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .sram_rst_n    (sram_rst_n),
    .tw_valid      (tw_valid),
    .tw_write      (tw_write),
    .tw_part       (tw_part),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .tw_rdata      (tw_rdata),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .access_busy   (access_busy),
    .sram_men      (sram_men),
    .sram_wen      (sram_wen),
    .sram_ren      (sram_ren),
    .sram_addr     (sram_addr),
    .sram_din      (sram_din),
    .sram_dout     (sram_dout),
    .normal_y      (normal_y),
    .normal_z      (normal_z),
    .tree_normal_y (tree_normal_y),
    .tree_normal_z (tree_normal_z),
    .offset        (offset),
    .region        (region)
  );

  rpe_sram_256x64 u_table (
    .A_CLK  (gated_clk),
    .A_MEN  (sram_men),
    .A_WEN  (sram_wen),
    .A_REN  (sram_ren),
    .A_ADDR (sram_addr),
    .A_DIN  (sram_din),
    .A_BM   ({64{1'b1}}),
    .A_DOUT (sram_dout)
  );

  rpe_lane_residual u_residual (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .valid_s6      (valid_s6),
    .usable_s6     (usable_s6),
    .column_s6     (column_s6),
    .yp_s6         (yp_s6),
    .zp_s6         (zp_s6),
    .yr_s6         (yr_s6),
    .zr_s6         (zr_s6),
    .normal_y      (normal_y),
    .normal_z      (normal_z),
    .tree_normal_y (tree_normal_y),
    .tree_normal_z (tree_normal_z),
    .offset        (offset),
    .region        (region),
    .valid_s8      (valid_s8),
    .usable_s8     (usable_s8),
    .column_s8     (column_s8),
    .region_s8     (region_s8),
    .normal_y_s8   (normal_y_s8),
    .normal_z_s8   (normal_z_s8),
    .residual_s8   (residual_s8),
    .slope_s8      (slope_s8),
    .h1_s8         (h1_s8),
    .h2_s8         (h2_s8),
    .h3_s8         (h3_s8)
  );

  rpe_lane_weight u_weight (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .pass_thresh   (pass_thresh),
    .valid_s8      (valid_s8),
    .usable_s8     (usable_s8),
    .region_s8     (region_s8),
    .normal_y_s8   (normal_y_s8),
    .normal_z_s8   (normal_z_s8),
    .residual_s8   (residual_s8),
    .slope_s8      (slope_s8),
    .h1_s8         (h1_s8),
    .h2_s8         (h2_s8),
    .h3_s8         (h3_s8),
    .magnitude_s9  (magnitude_s9),
    .inlier_s10    (inlier_s10),
    .magnitude_s10 (magnitude_s10),
    .a11_s10       (a11_s10),
    .a12_s10       (a12_s10),
    .a13_s10       (a13_s10),
    .a22_s10       (a22_s10),
    .a23_s10       (a23_s10),
    .a33_s10       (a33_s10),
    .b1_sum_s10    (b1_sum_s10),
    .b1_carry_s10  (b1_carry_s10),
    .b2_sum_s10    (b2_sum_s10),
    .b2_carry_s10  (b2_carry_s10),
    .b3_sum_s10    (b3_sum_s10),
    .b3_carry_s10  (b3_carry_s10)
  );

  rpe_lane_wear u_wear (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .valid_s8       (valid_s8),
    .usable_s8      (usable_s8),
    .column_s8      (column_s8),
    .region_s8      (region_s8),
    .negative_s8    (residual_s8[15]),
    .magnitude_s9   (magnitude_s9),
    .wear_head      (wear_head),
    .wear_head_col  (wear_head_col),
    .wear_gauge     (wear_gauge),
    .wear_gauge_col (wear_gauge_col)
  );

  rpe_lane_accumulate u_accumulate (
    .clk           (gated_clk),
    .pass_start    (pass_start),
    .clamp_hit     (clamp_hit),
    .inlier_s10    (inlier_s10),
    .magnitude_s10 (magnitude_s10),
    .a11_s10       (a11_s10),
    .a12_s10       (a12_s10),
    .a13_s10       (a13_s10),
    .a22_s10       (a22_s10),
    .a23_s10       (a23_s10),
    .a33_s10       (a33_s10),
    .b1_sum_s10    (b1_sum_s10),
    .b1_carry_s10  (b1_carry_s10),
    .b2_sum_s10    (b2_sum_s10),
    .b2_carry_s10  (b2_carry_s10),
    .b3_sum_s10    (b3_sum_s10),
    .b3_carry_s10  (b3_carry_s10),
    .word_load     (sequence_count[4]),
    .word_index    (sequence_count[3:0]),
    .acc_data      (acc_data)
  );

endmodule
