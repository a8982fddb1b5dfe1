// Table write FIFO

module rpe_table_fifo (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        write_clear,
  input  wire        push,
  input  wire [74:0] push_data,
  output wire        full,
  output wire        write_zero,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_clear,
  input  wire        pop,
  output wire        empty,
  output wire [74:0] pop_data,
  output wire        read_zero
);

  // Pointers and slots hold data across the crossing, so they have no
  // reset. Each side clears its own pointer under the link handshake.
  reg [74:0] slot [0:3];
  reg [2:0]  write_gray;
  reg [2:0]  read_gray;
  reg [2:0]  write_gray_late;

  wire [2:0] read_gray_sync;
  wire [2:0] write_gray_sync;

  // Advance the write pointer
  wire [2:0] write_binary = {write_gray[2],
                             write_gray[2] ^ write_gray[1],
                             write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  wire [2:0] write_next = write_binary + 3'd1;

  always @(posedge ring_clk) begin
    if (write_clear) begin
      write_gray <= 3'd0;
    end else if (push) begin
      write_gray <= write_next ^ {1'b0, write_next[2:1]};
    end
  end

  always @(posedge ring_clk) begin
    if (push) begin
      slot[write_binary[1:0]] <= push_data;
    end
  end

  // Bring the read pointer to the ring side
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_read_sync
      rpe_sync u_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_sync[bit_index])
      );
    end
  endgenerate

  assign full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign write_zero = (write_gray == 3'd0) & (read_gray_sync == 3'd0);

  // Bring the write pointer to the clk side
  generate
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_write_sync
      rpe_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // Delay the write pointer one stage more than the link request. A ring
  // reset can corrupt a push at its first edge, and this way the clk side
  // always sees the request drop before it sees that push.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= 3'd0;
    end else begin
      write_gray_late <= write_gray_sync;
    end
  end

  // Advance the read pointer
  wire [2:0] read_binary = {read_gray[2],
                            read_gray[2] ^ read_gray[1],
                            read_gray[2] ^ read_gray[1] ^ read_gray[0]};
  wire [2:0] read_next = read_binary + 3'd1;

  always @(posedge clk) begin
    if (read_clear) begin
      read_gray <= 3'd0;
    end else if (pop) begin
      read_gray <= read_next ^ {1'b0, read_next[2:1]};
    end
  end

  assign empty = read_gray == write_gray_late;
  assign read_zero = (read_gray == 3'd0) & (write_gray_late == 3'd0);
  assign pop_data = slot[read_binary[1:0]];

endmodule
