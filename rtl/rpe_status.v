// Sticky status word

module rpe_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] set_flags,
  input  wire        clear,
  output reg  [15:0] status_word
);

  // Bits 0 SHORT, 1 LONG, 2 SINGULAR, 4 CLAMP, 5 ANCHOR_NONE, 6 MARK
  localparam [15:0] USED_BITS = 16'h0077;

  // Keep a bit set in the cycle of its clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= 16'd0;
    end else begin
      status_word <= ((clear ? 16'd0 : status_word) | set_flags) & USED_BITS;
    end
  end

endmodule
