// Point-buffer reads for the lanes

module rpe_seq_points #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        start,
  input  wire        last_pass,
  input  wire        buffer,
  input  wire [9:0]  field_start,
  input  wire [9:0]  gauge_start,

  output reg         rd_valid,
  output reg         rd_buf,
  output reg  [7:0]  rd_addr,
  input  wire [63:0] rd_even,
  input  wire [63:0] rd_odd,

  output reg         pass_start,
  output reg         pass_end,

  output reg         l0_pt_valid,
  output reg  [14:0] l0_pt_y,
  output reg  [14:0] l0_pt_z,
  output reg  [1:0]  l0_pt_q,
  output reg  [9:0]  l0_pt_col,

  output wire        l1_pt_valid,
  output wire [14:0] l1_pt_y,
  output wire [14:0] l1_pt_z,
  output wire [1:0]  l1_pt_q,
  output wire [9:0]  l1_pt_col
);

  // With two lanes a slot carries a column pair and slot_col is its upper
  // column. With one lane a slot carries one column.
  localparam [9:0] WINDOW_LAST = 10'd127 >> (LANES - 1);
  localparam [9:0] ALL_LAST    = 10'd1023 >> (LANES - 1);
  localparam [9:0] STEP        = LANES;

  reg        slot_active;
  reg        slot_point;
  reg        slot_all;
  reg        slot_gauge;
  reg [9:0]  slot_col;
  reg [9:0]  slot_left;

  reg        b_valid;
  reg        b_final;
  reg [9:0]  b_col;
  reg        c_valid;
  reg        c_final;
  reg [9:0]  c_col;
  reg        d_valid;
  reg        d_final;
  reg [9:0]  d_col;

  wire       slot_final = slot_point & (slot_left == 10'd0) & (slot_all | slot_gauge);
  wire       next_gauge = slot_active & slot_point & (slot_left == 10'd0) & ~slot_all & ~slot_gauge;
  wire       advance    = slot_active & slot_point & (slot_left != 10'd0);
  wire       load       = start | next_gauge;

  // Pick the start of the next segment
  wire [9:0] segment_col  = start ? (last_pass ? 10'd0 : field_start) : gauge_start;
  wire [9:0] lead_col     = segment_col + (STEP - 10'd1);
  // A window that starts at a column 3 mod 4 gives lane 1 its first point
  // from the word before lane 0's, so the segment opens with a read of
  // that word and no point.
  wire       segment_pre  = (LANES == 2) & (segment_col[1:0] == 2'b11);
  wire [9:0] next_col     = slot_col + STEP;
  wire       next_read    = (LANES == 2) ? ~next_col[1] : (next_col[1:0] == 2'b00);

  // Step the slots
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_point  <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      if (load) begin
        slot_active <= 1'b1;
        slot_point  <= ~segment_pre;
        rd_valid    <= 1'b1;
      end else if (slot_active & ~slot_point) begin
        slot_point <= 1'b1;
        rd_valid   <= 1'b1;
      end else if (advance) begin
        rd_valid <= next_read;
      end else begin
        slot_active <= 1'b0;
        slot_point  <= 1'b0;
        rd_valid    <= 1'b0;
      end
    end
  end

  // Load the segment and the read address
  always @(posedge clk) begin
    if (start) begin
      slot_all   <= last_pass;
      slot_gauge <= 1'b0;
      rd_buf     <= buffer;
    end else if (next_gauge) begin
      slot_gauge <= 1'b1;
    end

    if (load) begin
      slot_col  <= lead_col;
      slot_left <= (start & last_pass) ? ALL_LAST : WINDOW_LAST;
      rd_addr   <= segment_pre ? segment_col[9:2] : lead_col[9:2];
    end else if (slot_active & ~slot_point) begin
      rd_addr <= slot_col[9:2];
    end else if (advance) begin
      slot_col  <= next_col;
      slot_left <= slot_left - 10'd1;
      rd_addr   <= next_col[9:2];
    end
  end

  // Wait for the read data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid     <= 1'b0;
      c_valid     <= 1'b0;
      d_valid     <= 1'b0;
      pass_start  <= 1'b0;
      pass_end    <= 1'b0;
      l0_pt_valid <= 1'b0;
    end else begin
      b_valid     <= slot_active & slot_point;
      c_valid     <= b_valid;
      d_valid     <= c_valid;
      pass_start  <= start;
      pass_end    <= d_valid & d_final;
      l0_pt_valid <= d_valid;
    end
  end

  always @(posedge clk) begin
    b_final <= slot_final;
    b_col   <= slot_col;
    c_final <= b_final;
    c_col   <= b_col;
    d_final <= c_final;
    d_col   <= c_col;
  end

  // Select each lane's half word
  generate
    if (LANES == 2) begin : g_two
      reg  [31:0] prev_odd_high;
      reg         l1_valid;
      reg  [31:0] l1_point;
      reg  [9:0]  l1_col;
      wire [31:0] even_point = d_col[1] ? rd_even[63:32] : rd_even[31:0];
      reg  [31:0] odd_point;

      // Keep the upper odd point of the previous word for pairs that straddle two words
      always @(posedge clk) begin
        prev_odd_high <= rd_odd[63:32];
      end

      always @(*) begin
        case (d_col[1:0])
          2'b00:   odd_point = prev_odd_high;
          2'b11:   odd_point = rd_odd[63:32];
          default: odd_point = rd_odd[31:0];
        endcase
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          l1_valid <= 1'b0;
        end else begin
          l1_valid <= d_valid;
        end
      end

      always @(posedge clk) begin
        l0_pt_y   <= even_point[14:0];
        l0_pt_z   <= even_point[29:15];
        l0_pt_q   <= even_point[31:30];
        l0_pt_col <= {d_col[9:1], 1'b0};
        l1_point  <= odd_point;
        l1_col    <= {d_col[9:1] - {8'd0, ~d_col[0]}, 1'b1};
      end

      assign l1_pt_valid = l1_valid;
      assign l1_pt_y     = l1_point[14:0];
      assign l1_pt_z     = l1_point[29:15];
      assign l1_pt_q     = l1_point[31:30];
      assign l1_pt_col   = l1_col;
    end else begin : g_one
      wire [63:0] word  = d_col[0] ? rd_odd : rd_even;
      wire [31:0] point = d_col[1] ? word[63:32] : word[31:0];

      always @(posedge clk) begin
        l0_pt_y   <= point[14:0];
        l0_pt_z   <= point[29:15];
        l0_pt_q   <= point[31:30];
        l0_pt_col <= d_col;
      end

      assign l1_pt_valid = 1'b0;
      assign l1_pt_y     = 15'd0;
      assign l1_pt_z     = 15'd0;
      assign l1_pt_q     = 2'd0;
      assign l1_pt_col   = 10'd0;
    end
  endgenerate

endmodule
