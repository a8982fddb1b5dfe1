// Point buffer banks

module rpe_pbuf (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,
  input  wire        pt_valid,
  input  wire [14:0] pt_tag,
  input  wire [14:0] pt_y,
  input  wire [14:0] pt_z,
  input  wire [1:0]  pt_q,
  input  wire        rd_valid,
  input  wire        rd_buf,
  input  wire [7:0]  rd_addr,
  output wire [63:0] rd_even,
  output wire [63:0] rd_odd,
  output wire        pb0_men,
  output wire        pb0_wen,
  output wire        pb0_ren,
  output wire [7:0]  pb0_addr,
  output wire [63:0] pb0_din,
  output wire [63:0] pb0_bm,
  input  wire [63:0] pb0_dout,
  output wire        pb1_men,
  output wire        pb1_wen,
  output wire        pb1_ren,
  output wire [7:0]  pb1_addr,
  output wire [63:0] pb1_din,
  output wire [63:0] pb1_bm,
  input  wire [63:0] pb1_dout,
  output wire        pb2_men,
  output wire        pb2_wen,
  output wire        pb2_ren,
  output wire [7:0]  pb2_addr,
  output wire [63:0] pb2_din,
  output wire [63:0] pb2_bm,
  input  wire [63:0] pb2_dout,
  output wire        pb3_men,
  output wire        pb3_wen,
  output wire        pb3_ren,
  output wire [7:0]  pb3_addr,
  output wire [63:0] pb3_din,
  output wire [63:0] pb3_bm,
  input  wire [63:0] pb3_dout
);

  // Decode the written bank and the read buffer
  wire [9:0] column = pt_tag[9:0];
  wire [3:0] tag_flags_unused = pt_tag[13:10];
  wire       write_buf1 = pt_valid & pt_tag[14];
  wire       write_buf0 = pt_valid & ~pt_tag[14];
  wire [3:0] write_bank = {write_buf1 & column[0], write_buf1 & ~column[0], write_buf0 & column[0], write_buf0 & ~column[0]};
  wire [3:0] read_bank = {{2{rd_valid & rd_buf}}, {2{rd_valid & ~rd_buf}}};

  // Share the address flops of a buffer between the writer and the reader
  wire [7:0] buf0_addr = write_buf0 ? column[9:2] : rd_addr;
  wire [7:0] buf1_addr = write_buf1 ? column[9:2] : rd_addr;

  reg [3:0]  sram_men;
  reg [3:0]  sram_wen;
  reg [3:0]  sram_ren;
  reg [31:0] sram_addr;
  reg [31:0] write_point;
  reg        write_upper;

  always @(posedge clk) begin
    if (!sram_rst_n) begin
      sram_men <= 4'd0;
      sram_wen <= 4'd0;
      sram_ren <= 4'd0;
      sram_addr <= 32'd0;
    end else begin
      sram_men <= write_bank | read_bank;
      sram_wen <= write_bank;
      sram_ren <= read_bank;
      sram_addr <= {buf1_addr, buf1_addr, buf0_addr, buf0_addr};
    end
  end

  // Place the point in the half given by column bit 1
  always @(posedge clk) begin
    write_point <= {pt_q, pt_z, pt_y};
    write_upper <= column[1];
  end

  wire [63:0] write_data = {write_point, write_point};
  wire [63:0] write_mask = {{32{write_upper}}, {32{~write_upper}}};

  assign pb0_men = sram_men[0];
  assign pb0_wen = sram_wen[0];
  assign pb0_ren = sram_ren[0];
  assign pb0_addr = sram_addr[7:0];
  assign pb0_din = write_data;
  assign pb0_bm = write_mask;
  assign pb1_men = sram_men[1];
  assign pb1_wen = sram_wen[1];
  assign pb1_ren = sram_ren[1];
  assign pb1_addr = sram_addr[15:8];
  assign pb1_din = write_data;
  assign pb1_bm = write_mask;
  assign pb2_men = sram_men[2];
  assign pb2_wen = sram_wen[2];
  assign pb2_ren = sram_ren[2];
  assign pb2_addr = sram_addr[23:16];
  assign pb2_din = write_data;
  assign pb2_bm = write_mask;
  assign pb3_men = sram_men[3];
  assign pb3_wen = sram_wen[3];
  assign pb3_ren = sram_ren[3];
  assign pb3_addr = sram_addr[31:24];
  assign pb3_din = write_data;
  assign pb3_bm = write_mask;

  // Capture every bank at its pins. The banks hold A_DOUT between reads, so
  // the capture holds the last read word without an enable.
  reg [63:0] capture0;
  reg [63:0] capture1;
  reg [63:0] capture2;
  reg [63:0] capture3;

  always @(posedge clk) begin
    capture0 <= pb0_dout;
    capture1 <= pb1_dout;
    capture2 <= pb2_dout;
    capture3 <= pb3_dout;
  end

  // Follow the read buffer to the output select
  reg read_valid2;
  reg read_buf2;
  reg read_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid2 <= 1'b0;
      read_buf2 <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_valid2 <= |sram_ren;
      read_buf2 <= sram_ren[2];
      if (read_valid2) begin
        read_select <= read_buf2;
      end
    end
  end

  assign rd_even = read_select ? capture2 : capture0;
  assign rd_odd = read_select ? capture3 : capture1;

endmodule
