// Sub-pixel peak fit

module rpe_fit #(
  parameter TAG_WIDTH = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire                 in_filler,
  input  wire [9:0]           in_row,
  input  wire [9:0]           in_im,
  input  wire [9:0]           in_i0,
  input  wire [9:0]           in_ip,
  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire [15:0]          out_v,
  output wire [1:0]           out_q
);

  localparam FIT_LATENCY = 6;
  localparam SIDE_WIDTH = TAG_WIDTH + 13;

  localparam [1:0] GOOD = 2'd0;
  localparam [1:0] WEAK = 2'd1;
  localparam [1:0] SATURATED = 2'd2;
  localparam [1:0] REJECT = 2'd3;

  reg  [FIT_LATENCY-1:0] valid_pipe;
  wire                   gated_clk;

  // Track the columns in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= {FIT_LATENCY{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[FIT_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[FIT_LATENCY-1];

  // Clock the datapath only while a column is in flight
  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_pipe[FIT_LATENCY-2:0])),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 1 registers
  reg [12:0]          log_minus;
  reg [12:0]          log_center;
  reg [12:0]          log_plus;
  reg [9:0]           row1;
  reg [TAG_WIDTH-1:0] tag1;
  reg                 filler1;
  reg                 saturated_peak1;
  reg                 weak_peak1;

  wire [12:0] in_log_minus;
  wire [12:0] in_log_center;
  wire [12:0] in_log_plus;

  // Take the logarithms
  rpe_log2 u_log_minus (
    .value (in_im),
    .log2  (in_log_minus)
  );

  rpe_log2 u_log_center (
    .value (in_i0),
    .log2  (in_log_center)
  );

  rpe_log2 u_log_plus (
    .value (in_ip),
    .log2  (in_log_plus)
  );

  // Register the logarithms, with row 0 for a filler column
  always @(posedge gated_clk) begin
    log_minus <= in_log_minus;
    log_center <= in_log_center;
    log_plus <= in_log_plus;
    row1 <= in_filler ? 10'd0 : in_row;
    tag1 <= in_tag;
    filler1 <= in_filler;
    saturated_peak1 <= (in_im == 10'd1023) | (in_i0 == 10'd1023) | (in_ip == 10'd1023);
    weak_peak1 <= (in_i0 < 10'd64);
  end

  // Stage 2 registers
  reg [12:0]          numerator2;
  reg                 numerator_positive2;
  reg [13:0]          denominator2;
  reg [1:0]           quality2;
  reg [9:0]           row2;
  reg [TAG_WIDTH-1:0] tag2;

  wire [13:0] difference_forward;
  wire [12:0] difference_backward;
  wire [14:0] curvature;
  wire        reject;

  // Form N and -D of the parabola
  assign difference_forward = {1'b0, log_minus} - {1'b0, log_plus};
  assign difference_backward = log_plus - log_minus;
  assign curvature = {1'b0, log_center, 1'b0} - {2'b00, log_minus} - {2'b00, log_plus};
  assign reject = filler1 | curvature[14] | (curvature == 15'd0);

  always @(posedge gated_clk) begin
    numerator2 <= difference_forward[13] ? difference_backward : difference_forward[12:0];
    numerator_positive2 <= ~difference_forward[13] & (difference_forward != 14'd0);
    denominator2 <= curvature[13:0];
    row2 <= row1;
    tag2 <= tag1;
    if (reject) begin
      quality2 <= REJECT;
    end else if (saturated_peak1) begin
      quality2 <= SATURATED;
    end else if (weak_peak1) begin
      quality2 <= WEAK;
    end else begin
      quality2 <= GOOD;
    end
  end

  // Divide in the next three stages
  wire [5:0]            quotient;
  wire [SIDE_WIDTH-1:0] side_out;
  wire                  numerator_positive5;
  wire [1:0]            quality5;
  wire [9:0]            row5;
  wire [TAG_WIDTH-1:0]  tag5;

  rpe_divider #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_divider (
    .clk         (gated_clk),
    .numerator   (numerator2),
    .denominator (denominator2),
    .side_in     ({tag2, row2, quality2, numerator_positive2}),
    .quotient    (quotient),
    .side_out    (side_out)
  );

  assign {tag5, row5, quality5, numerator_positive5} = side_out;

  // Output registers
  reg [15:0]          row_out;
  reg [1:0]           quality_out;
  reg [TAG_WIDTH-1:0] tag_out;

  wire [6:0]  offset;
  wire [16:0] position;

  // Apply the offset and clamp to the image
  assign offset = (quality5 == REJECT) ? 7'd0 : numerator_positive5 ? -{1'b0, quotient} : {1'b0, quotient};
  assign position = {1'b0, row5, 6'd0} + {{10{offset[6]}}, offset};

  always @(posedge gated_clk) begin
    if (position[16]) begin
      row_out <= 16'd0;
    end else if (position > 17'd65472) begin
      row_out <= 16'd65472;
    end else begin
      row_out <= position[15:0];
    end
    quality_out <= quality5;
    tag_out <= tag5;
  end

  assign out_v = row_out;
  assign out_q = quality_out;
  assign out_tag = tag_out;

endmodule
