// Four-state reset check of rpe_top

`timescale 1ns/1ps

module rpe_xcheck_tb;

  localparam RESET_RING_CYCLES = 8;
  localparam RUN_CYCLES = 1000;
  localparam CONTROLS = 7;

  // Clocks at their functional periods
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #3.5 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  // Inputs at defined idle values from time 0
  reg        rst_n = 1'b0;
  reg        ring_rst_n = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  reg        stripe_valid = 1'b0;
  reg        stripe_sop = 1'b0;
  reg  [9:0] stripe_row = 10'd0;
  reg  [9:0] stripe_im = 10'd0;
  reg  [9:0] stripe_i0 = 10'd0;
  reg  [9:0] stripe_ip = 10'd0;
  reg        res_ready = 1'b1;
  reg        ring_in_valid = 1'b0;
  reg        ring_in_sop = 1'b0;
  reg [15:0] ring_in_data = 16'd0;

  wire [7:0]  scan_out;
  wire        stripe_ready;
  wire        res_valid;
  wire        res_last;
  wire [63:0] res_data;
  wire        ring_out_valid;
  wire        ring_out_sop;
  wire [15:0] ring_out_data;

  rpe_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stripe_valid   (stripe_valid),
    .stripe_sop     (stripe_sop),
    .stripe_row     (stripe_row),
    .stripe_im      (stripe_im),
    .stripe_i0      (stripe_i0),
    .stripe_ip      (stripe_ip),
    .stripe_ready   (stripe_ready),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data)
  );

  // Control outputs, port by port.
  // res_last and ring_out_sop frame their streams and count as control,
  // because a receiver may decode them without masking them with the valid.
  wire [CONTROLS-1:0] control = {
    stripe_ready,
    res_valid,
    res_last,
    ring_out_valid,
    ring_out_sop,
    dut.u_lane0.acc_valid,
    dut.g_lane1.u_lane1.acc_valid
  };

  function [8*32-1:0] control_name(input integer index);
    case (index)
      6: control_name = "stripe_ready";
      5: control_name = "res_valid";
      4: control_name = "res_last";
      3: control_name = "ring_out_valid";
      2: control_name = "ring_out_sop";
      1: control_name = "u_lane0.acc_valid";
      0: control_name = "u_lane1.acc_valid";
      default: control_name = "?";
    endcase
  endfunction

  // Watch from the first clock edge after release
  reg checking = 1'b0;
  reg released = 1'b0;
  integer bad_samples [0:CONTROLS-1];
  real    first_bad [0:CONTROLS-1];
  integer samples = 0;
  integer index;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      bad_samples[index] = 0;
      first_bad[index] = -1;
    end
  end

  always @(posedge clk or posedge ring_clk) begin
    if (released) begin
      checking <= 1'b1;
    end
  end

  // Sample shortly after every edge of either clock
  task sample_controls;
    integer bit_index;
    begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          bad_samples[bit_index] = bad_samples[bit_index] + 1;
          if (first_bad[bit_index] < 0) begin
            first_bad[bit_index] = $realtime;
            $display("xcheck: %0.1f ns %0s is %b", $realtime, control_name(bit_index),
                     control[bit_index]);
          end
        end
      end
    end
  endtask

  always @(clk) begin
    #0.2;
    if (checking) sample_controls;
  end

  always @(ring_clk) begin
    #0.2;
    if (checking) sample_controls;
  end

  // Catch an X between samples as well
  always @(control) begin
    if (checking && ((^control) !== 1'b0) && ((^control) !== 1'b1)) begin
      sample_controls;
    end
  end

  // Count unknown bits of a data output
  function integer unknown_bits(input [63:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  task report_data(input [8*32-1:0] name, input [63:0] value, input integer width);
    begin
      $display("  %-24s data     not counted  %0d of %0d bits unknown at the end", name,
               unknown_bits(value, width), width);
    end
  endtask

  // Reset, release, run
  integer failures;

  initial begin
    $display("xcheck: resets low with all state unknown");
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    $display("xcheck: control outputs during reset %b", control);

    // Release between edges of both clocks
    @(negedge ring_clk);
    #1.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    repeat (RUN_CYCLES / 4) @(posedge clk);
    $display("xcheck: %0d clk cycles run", RUN_CYCLES / 4);
    repeat (RUN_CYCLES - RUN_CYCLES / 4) @(posedge clk);
    $display("xcheck: %0d clk cycles run, %0d samples taken", RUN_CYCLES, samples);

    // Per-port table
    failures = 0;
    $display("  %-24s %-8s %-12s %s", "port", "class", "verdict", "state");
    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      if (bad_samples[index] == 0 && samples > 0) begin
        $display("  %-24s control  PASS         0/1 throughout, %b at the end",
                 control_name(index), control[index]);
      end else begin
        failures = failures + 1;
        $display("  %-24s control  FAIL         unknown in %0d of %0d samples from %0.1f ns, %b at the end",
                 control_name(index), bad_samples[index], samples, first_bad[index],
                 control[index]);
      end
    end
    report_data("res_data", res_data, 64);
    report_data("ring_out_data", ring_out_data, 16);
    report_data("u_lane0.acc_data", dut.u_lane0.acc_data, 48);
    report_data("u_lane0.wear_head", dut.u_lane0.wear_head, 16);
    report_data("u_lane0.wear_head_col", dut.u_lane0.wear_head_col, 10);
    report_data("u_lane0.wear_gauge", dut.u_lane0.wear_gauge, 16);
    report_data("u_lane0.wear_gauge_col", dut.u_lane0.wear_gauge_col, 10);
    report_data("u_lane0.tw_rdata", dut.u_lane0.tw_rdata, 16);
    report_data("u_lane1.acc_data", dut.g_lane1.u_lane1.acc_data, 48);
    report_data("u_lane1.wear_head", dut.g_lane1.u_lane1.wear_head, 16);
    report_data("u_lane1.wear_head_col", dut.g_lane1.u_lane1.wear_head_col, 10);
    report_data("u_lane1.wear_gauge", dut.g_lane1.u_lane1.wear_gauge, 16);
    report_data("u_lane1.wear_gauge_col", dut.g_lane1.u_lane1.wear_gauge_col, 10);
    report_data("u_lane1.tw_rdata", dut.g_lane1.u_lane1.tw_rdata, 16);
    $display("  %-24s test     not counted  %0d of 8 bits unknown at the end", "scan_out",
             unknown_bits({56'd0, scan_out}, 8));

    $display("xcheck: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
