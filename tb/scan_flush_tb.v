// Scan shift bench for rpe_lane and rpe_top

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 8;
`else
  localparam CHAINS = 2;
`endif

  // Tester clocks, 25 MHz. ring_clk runs in phase with clk, which is
  // harmless because no chain mixes the clocks.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #20.0 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Shift mode with resets held inactive and every functional input idle
  rpe_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stripe_valid   (1'b0),
    .stripe_sop     (1'b0),
    .stripe_row     (10'd0),
    .stripe_im      (10'd0),
    .stripe_i0      (10'd0),
    .stripe_ip      (10'd0),
    .stripe_ready   (),
    .res_valid      (),
    .res_last       (),
    .res_data       (),
    .res_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_sop   (),
    .ring_out_data  ()
  );
`else
  rpe_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sram_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pt_valid       (1'b0),
    .pt_y           (15'd0),
    .pt_z           (15'd0),
    .pt_q           (2'd0),
    .pt_col         (10'd0),
    .pose_ty        (20'd0),
    .pose_tz        (20'd0),
    .pose_cos       (16'd0),
    .pose_sin       (16'd0),
    .pass_start     (1'b0),
    .pass_end       (1'b0),
    .pass_thresh    (13'd0),
    .acc_valid      (),
    .acc_data       (),
    .wear_head      (),
    .wear_head_col  (),
    .wear_gauge     (),
    .wear_gauge_col (),
    .tw_valid       (1'b0),
    .tw_write       (1'b0),
    .tw_part        (2'd0),
    .tw_addr        (8'd0),
    .tw_data        (16'd0),
    .tw_rdata       ()
  );
`endif

  // One 31-bit PRBS per chain, each from its own seed.
  // A periodic pattern would leave the measured length ambiguous.
  reg [30:0] prbs [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      prbs[chain] = 31'h1234567 + chain * 31'h0135_7531;
    end
    $display("SHIFT start chains %0d cycles %0d", CHAINS, cycles);

    // Present the next bit between rising edges, then sample scan_out,
    // so out[n] = in[n - length] on a chain of length flops
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        scan_in[chain] = prbs[chain][0];
      end
      #1.0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 2000 == 1999) begin
        $display("SHIFT progress %0d of %0d cycles", cycle + 1, cycles);
      end
    end
    $display("SHIFT done");
    $finish;
  end

endmodule

// Clock gate of the kit. The cell models made from the liberty views have
// no clock gates, so this one is written out: a latch open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
