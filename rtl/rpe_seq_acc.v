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
  reg [8:0]  store_word;
  reg [1:0]  store_stats;

  // Count the words of a pass
  // Decide the store of each held sum a cycle ahead and register it, because
  // a word is summed over two cycles.
  wire       acc_valid = l0_acc_valid & ((LANES == 1) | l1_acc_valid);
  wire [3:0] count_next = (word_count == 4'd9) ? 4'd0 : word_count + 4'd1;
  wire       store = word_valid & window;
  wire       stats = (word_index == 4'd9);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_count  <= 4'd0;
      store_word  <= 9'd0;
      store_stats <= 2'd0;
      sums_ready  <= 1'b0;
      stats_ready <= 1'b0;
    end else begin
      word_valid  <= acc_valid;
      store_word  <= {9{store}} & (9'd1 << word_index);
      store_stats <= {word_valid & ~window & stats, store & stats};
      sums_ready  <= store_word[8];
      stats_ready <= |store_stats;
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

  // Flag a clamp in either lane
  always @(posedge clk) begin
    if (word_valid & stats) begin
      stats_clamp <= word0[43] | word1[43];
    end
  end

  // Add the low halves of the lanes' words. Word 9 holds CLAMP in bit 43,
  // which is kept out of the sum so that the carry of the two abs_sum fields
  // lands there.
  wire [44:0] addend0 = {word0[44], word0[43] & ~stats, word0[42:0]};
  wire [44:0] addend1 = {word1[44], word1[43] & ~stats, word1[42:0]};
  wire [23:0] low_sum = {1'b0, addend0[22:0]} + {1'b0, addend1[22:0]};

  reg [22:0] sum_low;
  reg        low_carry;
  reg [21:0] high0;
  reg [21:0] high1;

  always @(posedge clk) begin
    sum_low   <= low_sum[22:0];
    low_carry <= low_sum[23];
    high0     <= addend0[44:23];
    high1     <= addend1[44:23];
  end

  // Add the high halves with the carry
  // The carry enters below both halves, so that synthesis builds one adder
  // with a carry input and not two adders in a row.
  wire [22:0] sum_high = {high0, 1'b1} + {high1, low_carry};
  wire [44:0] sum = {sum_high[22:1], sum_low};
  wire [31:0] abs_sum = sum[43] ? 32'hffffffff : sum[42:11];

  // Gate each held sum on its own word
  wire [8:0] store_clk;
  wire [1:0] stats_clk;

  genvar k;
  generate
    for (k = 0; k < 9; k = k + 1) begin : g_word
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
    .enable      (store_stats[0]),
    .test_enable (scan_en),
    .gated_clk   (stats_clk[0])
  );

  rpe_clock_gate u_gate_last_stats (
    .clk         (clk),
    .enable      (store_stats[1]),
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
