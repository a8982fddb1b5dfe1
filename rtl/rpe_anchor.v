// Profile anchoring and quality counts

module rpe_anchor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pt_valid,
  input  wire [14:0] pt_tag,
  input  wire [14:0] pt_z,
  input  wire [1:0]  pt_q,
  output reg         prof_ready,
  output reg         prof_buf,
  output reg  [9:0]  prof_c_top,
  output reg  [9:0]  prof_field_start,
  output reg  [9:0]  prof_gauge_start,
  output reg  [2:0]  prof_flags,
  output reg  [10:0] prof_good,
  output reg  [10:0] prof_weak,
  output reg  [10:0] prof_sat,
  output reg  [10:0] prof_reject,
  input  wire        prof_taken,
  output wire        anchor_idle
);

  localparam [1:0] QUALITY_GOOD = 2'd0;
  localparam [1:0] QUALITY_WEAK = 2'd1;
  localparam [1:0] QUALITY_SAT = 2'd2;
  localparam [1:0] QUALITY_REJECT = 2'd3;

  wire signed [14:0] point_z = pt_z;
  wire [9:0]         column = pt_tag[9:0];
  wire               first = pt_tag[13];
  wire               last = pt_tag[12];
  wire               usable = pt_q != QUALITY_REJECT;

  // Running maximum and counts of the filling profile
  reg               found;
  reg signed [14:0] top_z;
  reg [9:0]         top_column;
  reg [10:0]        count_good;
  reg [10:0]        count_weak;
  reg [10:0]        count_sat;
  reg [10:0]        count_reject;

  // Replace only on a strictly larger z, so a tie keeps the lower column
  wire higher = point_z > top_z;
  wire replace = usable & (first | ~found | higher);

  always @(posedge clk) begin
    if (pt_valid) begin
      if (first) begin
        found <= usable;
      end else if (usable) begin
        found <= 1'b1;
      end
      if (replace) begin
        top_z <= pt_z;
        top_column <= column;
      end
      count_good <= (first ? 11'd0 : count_good) + {10'd0, pt_q == QUALITY_GOOD};
      count_weak <= (first ? 11'd0 : count_weak) + {10'd0, pt_q == QUALITY_WEAK};
      count_sat <= (first ? 11'd0 : count_sat) + {10'd0, pt_q == QUALITY_SAT};
      count_reject <= (first ? 11'd0 : count_reject) + {10'd0, pt_q == QUALITY_REJECT};
    end
  end

  // Remember the last point's buffer and flags
  reg       closing;
  reg       closing_buf;
  reg [1:0] closing_flags;

  always @(posedge clk) begin
    closing_buf <= pt_tag[14];
    closing_flags <= pt_tag[11:10];
  end

  // Place the windows around the top column. With c_top at most 1023 only the
  // lower clamp of the field window and the upper clamp of the gauge window apply.
  wire [9:0] c_top = found ? top_column : 10'd512;
  wire [9:0] field_start = (c_top < 10'd192) ? 10'd0 : c_top - 10'd192;
  wire [9:0] gauge_start = (c_top > 10'd832) ? 10'd896 : c_top + 10'd64;

  always @(posedge clk) begin
    if (closing) begin
      prof_buf <= closing_buf;
      prof_c_top <= c_top;
      prof_field_start <= field_start;
      prof_gauge_start <= gauge_start;
      prof_flags <= {~found, closing_flags};
      prof_good <= count_good;
      prof_weak <= count_weak;
      prof_sat <= count_sat;
      prof_reject <= count_reject;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      prof_ready <= 1'b0;
    end else begin
      closing <= pt_valid & last;
      prof_ready <= closing | (prof_ready & ~prof_taken);
    end
  end

  assign anchor_idle = ~closing & ~prof_ready;

endmodule
