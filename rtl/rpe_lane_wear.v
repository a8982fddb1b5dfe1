// Lane wear and gauge-face loss

module rpe_lane_wear (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pass_start,
  input  wire        valid_s8,
  input  wire        usable_s8,
  input  wire [9:0]  column_s8,
  input  wire [1:0]  region_s8,
  input  wire        negative_s8,
  input  wire [15:0] magnitude_s9,
  output wire [14:0] wear_head,
  output reg  [9:0]  wear_head_col,
  output wire [14:0] wear_gauge,
  output reg  [9:0]  wear_gauge_col
);

  reg [14:0] head_loss;
  reg [14:0] gauge_loss;
  reg        candidate_s9;
  reg [1:0]  region_s9;
  reg [9:0]  column_s9;

  // Consider only positive losses, a stage behind the weight's magnitude
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_s9 <= 1'b0;
    end else begin
      candidate_s9 <= valid_s8 && usable_s8 && negative_s8;
    end
  end

  always @(posedge clk) begin
    region_s9 <= region_s8;
    column_s9 <= column_s8;
  end

  // Limit the loss to 32767
  wire [14:0] loss = magnitude_s9[15] ? 15'h7FFF : magnitude_s9[14:0];
  wire head_record = candidate_s9 && (region_s9 == 2'd1) && (loss > head_loss);
  wire gauge_record = candidate_s9 && (region_s9 == 2'd2) && (loss > gauge_loss);

  // Keep the largest loss and its first column
  always @(posedge clk) begin
    if (pass_start) begin
      head_loss <= 15'd0;
      wear_head_col <= 10'd0;
    end else if (head_record) begin
      head_loss <= loss;
      wear_head_col <= column_s9;
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      gauge_loss <= 15'd0;
      wear_gauge_col <= 10'd0;
    end else if (gauge_record) begin
      gauge_loss <= loss;
      wear_gauge_col <= column_s9;
    end
  end

  assign wear_head = head_loss;
  assign wear_gauge = gauge_loss;

endmodule
