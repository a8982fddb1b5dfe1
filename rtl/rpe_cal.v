// Calibration grid look-up and interpolation

module rpe_cal (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [14:0] in_tag,
  input  wire [15:0] in_v,
  input  wire [1:0]  in_q,
  output wire        pt_valid,
  output reg  [14:0] pt_tag,
  output wire [14:0] pt_y,
  output wire [14:0] pt_z,
  output reg  [1:0]  pt_q,
  output wire        cal0_men,
  output wire        cal0_wen,
  output wire        cal0_ren,
  output wire [7:0]  cal0_addr,
  output wire [63:0] cal0_din,
  output wire [63:0] cal0_bm,
  input  wire [63:0] cal0_dout,
  output wire        cal1_men,
  output wire        cal1_wen,
  output wire        cal1_ren,
  output wire [7:0]  cal1_addr,
  output wire [63:0] cal1_din,
  output wire [63:0] cal1_bm,
  input  wire [63:0] cal1_dout,
  output wire        cal2_men,
  output wire        cal2_wen,
  output wire        cal2_ren,
  output wire [7:0]  cal2_addr,
  output wire [63:0] cal2_din,
  output wire [63:0] cal2_bm,
  input  wire [63:0] cal2_dout,
  output wire        cal3_men,
  output wire        cal3_wen,
  output wire        cal3_ren,
  output wire [7:0]  cal3_addr,
  output wire [63:0] cal3_din,
  output wire [63:0] cal3_bm,
  input  wire [63:0] cal3_dout,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [1:0]  cfg_bank,
  input  wire [7:0]  cfg_addr,
  input  wire [63:0] cfg_wdata,
  output reg  [63:0] cap_word0,
  output reg  [63:0] cap_word1,
  output reg  [63:0] cap_word2,
  output reg  [63:0] cap_word3
);

  // Stage valid bits
  reg [10:0] stage_valid;
  reg       capture_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 11'd0;
    end else begin
      stage_valid <= {stage_valid[9:0], in_valid};
    end
  end

  assign pt_valid = stage_valid[10];

  // Datapath clock gate
  wire gate_enable = in_valid | (|stage_valid[9:0]) | cfg_valid | capture_pending;
  wire gated_clk;

  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Find the cell on each axis, dividing by 33 as a multiply by 993 / 2^15
  wire [9:0]  column = in_tag[9:0];
  wire [9:0]  row = in_v[15:6];
  wire [4:0]  column_quotient;
  wire [4:0]  row_quotient;
  wire [14:0] column_scaled_unused;
  wire [14:0] row_scaled_unused;

  assign {column_quotient, column_scaled_unused} = {column, 10'd0} - {5'd0, column, 5'd0} + {10'd0, column};
  assign {row_quotient, row_scaled_unused} = {row, 10'd0} - {5'd0, row, 5'd0} + {10'd0, row};

  // Clamp pixel 1023 into cell 30
  wire [4:0] column_cell = (column_quotient == 5'd31) ? 5'd30 : column_quotient;
  wire [4:0] row_cell = (row_quotient == 5'd31) ? 5'd30 : row_quotient;

  reg [14:0] tag1;
  reg [1:0]  quality1;
  reg [11:0] row_fraction1;
  reg [4:0]  column_cell1;
  reg [4:0]  row_cell1;

  always @(posedge gated_clk) begin
    tag1 <= in_tag;
    quality1 <= in_q;
    row_fraction1 <= in_v[11:0];
    column_cell1 <= column_cell;
    row_cell1 <= row_cell;
  end

  // Address the four nodes of the cell
  wire [3:0] column_even_node = column_cell1[4:1] + {3'd0, column_cell1[0]};
  wire [3:0] column_odd_node = column_cell1[4:1];
  wire [3:0] row_even_node = row_cell1[4:1] + {3'd0, row_cell1[0]};
  wire [3:0] row_odd_node = row_cell1[4:1];
  wire [31:0] node_addr = {row_odd_node, column_odd_node, row_odd_node, column_even_node, row_even_node, column_odd_node, row_even_node, column_even_node};

  wire [3:0] cfg_select = 4'b0001 << cfg_bank;

  // Drive the bank inputs, the ring taking them while the engine is idle
  reg [3:0]  sram_men;
  reg [3:0]  sram_wen;
  reg [3:0]  sram_ren;
  reg [31:0] sram_addr;
  reg [63:0] sram_din;

  always @(posedge clk) begin
    if (!sram_rst_n) begin
      sram_men <= 4'd0;
      sram_wen <= 4'd0;
      sram_ren <= 4'd0;
      sram_addr <= 32'd0;
    end else if (cfg_valid) begin
      sram_men <= cfg_select;
      sram_wen <= cfg_select & {4{cfg_write}};
      sram_ren <= cfg_select & {4{~cfg_write}};
      sram_addr <= {4{cfg_addr}};
    end else begin
      sram_men <= {4{stage_valid[0]}};
      sram_wen <= 4'd0;
      sram_ren <= {4{stage_valid[0]}};
      sram_addr <= node_addr;
    end
  end

  always @(posedge gated_clk) begin
    sram_din <= cfg_wdata;
  end

  assign cal0_men = sram_men[0];
  assign cal0_wen = sram_wen[0];
  assign cal0_ren = sram_ren[0];
  assign cal0_addr = sram_addr[7:0];
  assign cal0_din = sram_din;
  assign cal0_bm = {64{1'b1}};
  assign cal1_men = sram_men[1];
  assign cal1_wen = sram_wen[1];
  assign cal1_ren = sram_ren[1];
  assign cal1_addr = sram_addr[15:8];
  assign cal1_din = sram_din;
  assign cal1_bm = {64{1'b1}};
  assign cal2_men = sram_men[2];
  assign cal2_wen = sram_wen[2];
  assign cal2_ren = sram_ren[2];
  assign cal2_addr = sram_addr[23:16];
  assign cal2_din = sram_din;
  assign cal2_bm = {64{1'b1}};
  assign cal3_men = sram_men[3];
  assign cal3_wen = sram_wen[3];
  assign cal3_ren = sram_ren[3];
  assign cal3_addr = sram_addr[31:24];
  assign cal3_din = sram_din;
  assign cal3_bm = {64{1'b1}};

  // Keep the gated clock running for the capture of a ring read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= |(sram_men & sram_ren);
    end
  end

  // Take the fraction on each axis
  wire [5:0]  column_remainder = tag1[5:0] - {column_cell1[0], 5'd0} - {1'b0, column_cell1};
  wire [11:0] row_remainder = row_fraction1 - {row_cell1[0], row_cell1, 6'd0};

  reg [14:0] tag2;
  reg [1:0]  quality2;
  reg [5:0]  column_remainder2;
  reg [11:0] row_remainder2;
  reg        column_odd2;
  reg        row_odd2;

  always @(posedge gated_clk) begin
    tag2 <= tag1;
    quality2 <= quality1;
    column_remainder2 <= column_remainder;
    row_remainder2 <= row_remainder;
    column_odd2 <= column_cell1[0];
    row_odd2 <= row_cell1[0];
  end

  // Scale the fractions by 63551 / 2^16, the column fraction being in whole pixels
  wire [11:0] column_weight;
  wire [11:0] row_weight;
  wire [9:0]  column_product_unused;
  wire [15:0] row_product_unused;

  assign {column_weight, column_product_unused} = {column_remainder2, 16'd0} - {5'd0, column_remainder2, 11'd0} + {10'd0, column_remainder2, 6'd0} - {16'd0, column_remainder2};
  assign {row_weight, row_product_unused} = {row_remainder2, 16'd0} - {5'd0, row_remainder2, 11'd0} + {10'd0, row_remainder2, 6'd0} - {16'd0, row_remainder2};

  reg [14:0] tag3;
  reg [1:0]  quality3;
  reg [11:0] column_weight3;
  reg [11:0] row_weight3;
  reg        column_odd3;
  reg        row_odd3;

  always @(posedge gated_clk) begin
    tag3 <= tag2;
    quality3 <= quality2;
    column_weight3 <= column_weight;
    row_weight3 <= row_weight;
    column_odd3 <= column_odd2;
    row_odd3 <= row_odd2;
  end

  // Capture the node words at the bank pins. The banks hold A_DOUT between
  // reads, so capturing on every gated cycle keeps the last read word.
  always @(posedge gated_clk) begin
    cap_word0 <= cal0_dout;
    cap_word1 <= cal1_dout;
    cap_word2 <= cal2_dout;
    cap_word3 <= cal3_dout;
  end

  // Complement the weights of an odd cell index. Banks 0 and 2 then always act
  // as the lower column and banks 0 and 1 as the lower row, so the captured
  // words need no swap.
  reg [14:0] tag4;
  reg [1:0]  quality4;
  reg [11:0] column_weight4;
  reg [11:0] row_weight4;

  always @(posedge gated_clk) begin
    tag4 <= tag3;
    quality4 <= quality3;
    column_weight4 <= column_odd3 ? 12'd2048 - column_weight3 : column_weight3;
    row_weight4 <= row_odd3 ? 12'd2048 - row_weight3 : row_weight3;
  end

  // Quality register, taken over by the unusable-node mark in revision B
  reg [14:0] tag5;
  reg [1:0]  quality5;
  reg [11:0] row_weight5;

  always @(posedge gated_clk) begin
    tag5 <= tag4;
    quality5 <= quality4;
    row_weight5 <= row_weight4;
  end

  // Interpolate along the column in each bank pair. The result stays between
  // its two nodes, so it needs no saturation.
  wire signed [19:0] even_y;
  wire signed [19:0] even_z;
  wire signed [19:0] odd_y;
  wire signed [19:0] odd_z;

  rpe_cal_lerp #(
    .SHIFT     (11),
    .OUT_WIDTH (20),
    .SATURATE  (0)
  ) u_lerp_even_y (
    .clk    (gated_clk),
    .low    (cap_word0[19:0]),
    .high   (cap_word1[19:0]),
    .weight (column_weight4),
    .result (even_y)
  );

  rpe_cal_lerp #(
    .SHIFT     (11),
    .OUT_WIDTH (20),
    .SATURATE  (0)
  ) u_lerp_even_z (
    .clk    (gated_clk),
    .low    (cap_word0[39:20]),
    .high   (cap_word1[39:20]),
    .weight (column_weight4),
    .result (even_z)
  );

  rpe_cal_lerp #(
    .SHIFT     (11),
    .OUT_WIDTH (20),
    .SATURATE  (0)
  ) u_lerp_odd_y (
    .clk    (gated_clk),
    .low    (cap_word2[19:0]),
    .high   (cap_word3[19:0]),
    .weight (column_weight4),
    .result (odd_y)
  );

  rpe_cal_lerp #(
    .SHIFT     (11),
    .OUT_WIDTH (20),
    .SATURATE  (0)
  ) u_lerp_odd_z (
    .clk    (gated_clk),
    .low    (cap_word2[39:20]),
    .high   (cap_word3[39:20]),
    .weight (column_weight4),
    .result (odd_z)
  );

  // Carry the row weight and the tag past the column interpolation
  reg [14:0] tag6;
  reg [1:0]  quality6;
  reg [11:0] row_weight6;
  reg [14:0] tag7;
  reg [1:0]  quality7;
  reg [11:0] row_weight7;
  reg [14:0] tag8;
  reg [1:0]  quality8;

  always @(posedge gated_clk) begin
    tag6 <= tag5;
    quality6 <= quality5;
    row_weight6 <= row_weight5;
    tag7 <= tag6;
    quality7 <= quality6;
    row_weight7 <= row_weight6;
    tag8 <= tag7;
    quality8 <= quality7;
  end

  // Interpolate along the row and saturate to the point format
  rpe_cal_lerp #(
    .SHIFT         (15),
    .OUT_WIDTH     (15),
    .SATURATE      (1),
    .SPLIT_PRODUCT (1)
  ) u_lerp_y (
    .clk    (gated_clk),
    .low    (even_y),
    .high   (odd_y),
    .weight (row_weight7),
    .result (pt_y)
  );

  rpe_cal_lerp #(
    .SHIFT         (15),
    .OUT_WIDTH     (15),
    .SATURATE      (1),
    .SPLIT_PRODUCT (1)
  ) u_lerp_z (
    .clk    (gated_clk),
    .low    (even_z),
    .high   (odd_z),
    .weight (row_weight7),
    .result (pt_z)
  );

  reg [14:0] tag9;
  reg [1:0]  quality9;
  reg [14:0] tag10;
  reg [1:0]  quality10;

  always @(posedge gated_clk) begin
    tag9 <= tag8;
    quality9 <= quality8;
    tag10 <= tag9;
    quality10 <= quality9;
    pt_tag <= tag10;
    pt_q <= quality10;
  end

endmodule
