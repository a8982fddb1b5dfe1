// Lane wear and gauge-face loss

module rpe_lane_wear (
  input  wire        clk,
  input  wire        pass_start,
  input  wire        valid_s8,
  input  wire        usable_s8,
  input  wire [9:0]  column_s8,
  input  wire [1:0]  region_s8,
  input  wire [15:0] residual_s8,
  output wire [15:0] wear_head,
  output reg  [9:0]  wear_head_col,
  output wire [15:0] wear_gauge,
  output reg  [9:0]  wear_gauge_col
);

  reg [14:0] head_loss;
  reg [14:0] gauge_loss;

  // Limit the loss to 32767 and consider only positive losses
  wire [15:0] negated = 16'd0 - residual_s8;
  wire [14:0] loss = negated[15] ? 15'h7FFF : negated[14:0];
  wire candidate = valid_s8 && usable_s8 && residual_s8[15];
  wire head_record = candidate && (region_s8 == 2'd1) && (loss > head_loss);
  wire gauge_record = candidate && (region_s8 == 2'd2) && (loss > gauge_loss);

  // Keep the largest loss and its first column
  always @(posedge clk) begin
    if (pass_start) begin
      head_loss <= 15'd0;
      wear_head_col <= 10'd0;
    end else if (head_record) begin
      head_loss <= loss;
      wear_head_col <= column_s8;
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      gauge_loss <= 15'd0;
      wear_gauge_col <= 10'd0;
    end else if (gauge_record) begin
      gauge_loss <= loss;
      wear_gauge_col <= column_s8;
    end
  end

  assign wear_head = {1'b0, head_loss};
  assign wear_gauge = {1'b0, gauge_loss};

endmodule
