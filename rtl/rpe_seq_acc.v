// Lane accumulator sums

module rpe_seq_acc #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire               pass_start,
  input  wire               window,

  // Bits 47:45 of a word only repeat its sign
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire               l0_acc_valid,
  input  wire [47:0]        l0_acc_data,
  input  wire               l1_acc_valid,
  input  wire [47:0]        l1_acc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg  signed [28:0] sum_a11,
  output reg  signed [28:0] sum_a12,
  output reg  signed [28:0] sum_a13,
  output reg  signed [28:0] sum_a22,
  output reg  signed [28:0] sum_a23,
  output reg  signed [28:0] sum_a33,
  output reg  signed [44:0] sum_b1,
  output reg  signed [44:0] sum_b2,
  output reg  signed [44:0] sum_b3,
  output reg  [10:0]        window_inliers,
  output reg  [10:0]        last_inliers,
  output reg  [31:0]        last_abs_sum,
  output reg                sums_ready,
  output reg                stats_ready,
  output reg                stats_clamp
);

  reg        word_valid;
  reg [3:0]  word_count;
  reg [3:0]  word_index;
  reg [44:0] word0;
  reg [44:0] word1;

  // Count the words of a pass
  wire       acc_valid = l0_acc_valid & ((LANES == 1) | l1_acc_valid);
  wire [3:0] count_next = (word_count == 4'd9) ? 4'd0 : word_count + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_count  <= 4'd0;
      sums_ready  <= 1'b0;
      stats_ready <= 1'b0;
    end else begin
      word_valid  <= acc_valid;
      sums_ready  <= word_valid & window & (word_index == 4'd8);
      stats_ready <= word_valid & (word_index == 4'd9);
      if (pass_start) begin
        word_count <= 4'd0;
      end else if (acc_valid) begin
        word_count <= count_next;
      end
    end
  end

  // Capture both lanes' words
  always @(posedge clk) begin
    word_index <= word_count;
    word0      <= l0_acc_data[44:0];
    word1      <= (LANES == 2) ? l1_acc_data[44:0] : 45'd0;
  end

  // Add the lanes. Word 9 holds CLAMP in bit 43, which is kept out of the
  // sum so that the carry of the two abs_sum fields lands there.
  wire        stats = (word_index == 4'd9);
  wire [44:0] addend0 = {word0[44], word0[43] & ~stats, word0[42:0]};
  wire [44:0] addend1 = {word1[44], word1[43] & ~stats, word1[42:0]};
  wire [44:0] sum = addend0 + addend1;
  wire [31:0] abs_sum = sum[43] ? 32'hffffffff : sum[42:11];

  always @(posedge clk) begin
    if (word_valid & stats) begin
      stats_clamp <= word0[43] | word1[43];
    end
  end

  // Gate each held sum on its own word
  wire       store = word_valid & window;
  wire [8:0] store_word;
  wire [8:0] store_clk;
  wire [1:0] stats_clk;

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : g_word
      assign store_word[k] = store & (word_index == k);

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_word[k]),
        .test_enable (scan_en),
        .gated_clk   (store_clk[k])
      );
    end
  endgenerate

  rpe_clock_gate u_gate_window_stats (
    .clk         (clk),
    .enable      (store & stats),
    .test_enable (scan_en),
    .gated_clk   (stats_clk[0])
  );

  rpe_clock_gate u_gate_last_stats (
    .clk         (clk),
    .enable      (word_valid & ~window & stats),
    .test_enable (scan_en),
    .gated_clk   (stats_clk[1])
  );

  // Hold the normal matrix
  always @(posedge store_clk[0]) begin
    sum_a11 <= sum[28:0];
  end

  always @(posedge store_clk[1]) begin
    sum_a12 <= sum[28:0];
  end

  always @(posedge store_clk[2]) begin
    sum_a13 <= sum[28:0];
  end

  always @(posedge store_clk[3]) begin
    sum_a22 <= sum[28:0];
  end

  always @(posedge store_clk[4]) begin
    sum_a23 <= sum[28:0];
  end

  always @(posedge store_clk[5]) begin
    sum_a33 <= sum[28:0];
  end

  // Hold the right-hand side
  always @(posedge store_clk[6]) begin
    sum_b1 <= sum;
  end

  always @(posedge store_clk[7]) begin
    sum_b2 <= sum;
  end

  always @(posedge store_clk[8]) begin
    sum_b3 <= sum;
  end

  // Hold the pass statistics
  always @(posedge stats_clk[0]) begin
    window_inliers <= sum[10:0];
  end

  always @(posedge stats_clk[1]) begin
    last_inliers <= sum[10:0];
    last_abs_sum <= abs_sum;
  end

endmodule
