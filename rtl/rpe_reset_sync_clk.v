// Reset synchronizer, synchronous assertion and release

module rpe_reset_sync_clk (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire sram_rst_n,
  output wire logic_rst_n
);

  reg stage1;
  reg stage2;
  reg stage3;

  // Sample the raw reset on the clock, so every flop sees it at one edge.
  // The SRAM enables clear one cycle before the logic that feeds them.
  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign sram_rst_n  = test_mode ? rst_n : stage2;
  assign logic_rst_n = test_mode ? rst_n : stage3;

endmodule
