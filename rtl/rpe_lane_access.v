// Lane table access port

module rpe_lane_access (
  input  wire        clk,
  input  wire        gated_clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,
  input  wire        tw_valid,
  input  wire        tw_write,
  input  wire [1:0]  tw_part,
  input  wire [7:0]  tw_addr,
  input  wire [15:0] tw_data,
  output reg  [15:0] tw_rdata,
  input  wire        read_valid,
  input  wire [7:0]  read_index,
  output wire        access_busy,
  output reg         sram_men,
  output reg         sram_wen,
  output reg         sram_ren,
  output reg  [7:0]  sram_addr,
  output reg  [63:0] sram_din,
  input  wire [63:0] sram_dout,
  output wire [15:0] normal_y,
  output wire [15:0] normal_z,
  output wire [15:0] tree_normal_y,
  output wire [15:0] tree_normal_z,
  output wire [23:0] offset,
  output wire [1:0]  region
);

  reg        access_s1;
  reg        port_read_s1;
  reg        port_read_s2;
  reg [1:0]  part_s1;
  reg [1:0]  part_s2;
  reg [1:0]  part_select;
  reg [63:0] table_word;
  reg [31:0] tree_normals;

  wire port_write = tw_valid && tw_write;
  wire port_read = tw_valid && !tw_write;
  wire word_write = port_write && (tw_part == 2'd3);

  // Track port accesses on the free clock for the clock enable
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_s1 <= 1'b0;
      port_read_s1 <= 1'b0;
      port_read_s2 <= 1'b0;
    end else begin
      access_s1 <= tw_valid;
      port_read_s1 <= port_read;
      port_read_s2 <= port_read_s1;
    end
  end

  assign access_busy = access_s1 || port_read_s2;

  // Drive the SRAM enables and address
  always @(posedge gated_clk) begin
    if (!sram_rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= 8'd0;
    end else begin
      sram_men <= tw_valid ? (port_read || word_write) : read_valid;
      sram_wen <= word_write;
      sram_ren <= tw_valid ? port_read : read_valid;
      sram_addr <= tw_valid ? tw_addr : read_index;
    end
  end

  // Assemble the word, part 3 arrives with the SRAM write
  always @(posedge gated_clk) begin
    if (port_write && (tw_part == 2'd0)) begin
      sram_din[15:0] <= tw_data;
    end
    if (port_write && (tw_part == 2'd1)) begin
      sram_din[31:16] <= tw_data;
    end
    if (port_write && (tw_part == 2'd2)) begin
      sram_din[47:32] <= tw_data;
    end
    if (word_write) begin
      sram_din[63:48] <= tw_data;
    end
  end

  // Capture the read word at the macro pins
  always @(posedge gated_clk) begin
    table_word <= sram_dout;
  end

  assign normal_y = table_word[15:0];
  assign normal_z = table_word[31:16];
  assign offset = table_word[55:32];
  assign region = table_word[57:56];

  // Capture the normals again for the residual tree, so table_word keeps a
  // light load. The copy is stored inverted because synthesis merges flops
  // that capture the same signal.
  always @(posedge gated_clk) begin
    tree_normals <= ~sram_dout[31:0];
  end

  assign tree_normal_y = ~tree_normals[15:0];
  assign tree_normal_z = ~tree_normals[31:16];

  // Select the read part when its word is captured
  always @(posedge gated_clk) begin
    part_s1 <= tw_part;
    part_s2 <= part_s1;
    if (port_read_s2) begin
      part_select <= part_s2;
    end
  end

  // Drive tw_rdata from the capture flops, so a read returns in three cycles.
  // It holds until the next SRAM read, because the macro keeps its output
  // through writes and idle cycles.
  always @(*) begin
    case (part_select)
      2'd0: tw_rdata = table_word[15:0];
      2'd1: tw_rdata = table_word[31:16];
      2'd2: tw_rdata = table_word[47:32];
      default: tw_rdata = table_word[63:48];
    endcase
  end

endmodule
