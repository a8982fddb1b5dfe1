// Result words and east output register

module rpe_result (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        res_load,
  input  wire [63:0] res_word0,
  input  wire [63:0] res_word1,
  input  wire [63:0] res_word2,
  input  wire [63:0] res_word3,
  input  wire [63:0] res_word4,
  input  wire [63:0] res_word5,
  input  wire [63:0] res_word6,
  input  wire [63:0] res_word7,
  output wire        res_free,

  output reg         res_valid,
  output reg         res_last,
  output reg  [63:0] res_data,
  input  wire        res_ready
);

  reg  [63:0] word0;
  reg  [63:0] word1;
  reg  [63:0] word2;
  reg  [63:0] word3;
  reg  [63:0] word4;
  reg  [63:0] word5;
  reg  [63:0] word6;
  reg  [63:0] word7;

  reg         ready_seen;
  reg         valid_seen;
  reg         word_seen;
  reg  [3:0]  index_seen;

  // Hold the words of one profile
  always @(posedge clk) begin
    if (res_load) begin
      word0 <= res_word0;
      word1 <= res_word1;
      word2 <= res_word2;
      word3 <= res_word3;
      word4 <= res_word4;
      word5 <= res_word5;
      word6 <= res_word6;
      word7 <= res_word7;
    end
  end

  // res_ready is seen one cycle late, so the index of the next word is
  // the one kept last cycle, plus one if the output register took a word
  // last cycle.
  wire        moved     = (~valid_seen | ready_seen) & word_seen;
  wire [3:0]  index     = index_seen + {3'd0, moved};
  wire        word_here = ~index[3];
  reg  [63:0] word;

  always @(*) begin
    case (index[2:0])
      3'd0:    word = word0;
      3'd1:    word = word1;
      3'd2:    word = word2;
      3'd3:    word = word3;
      3'd4:    word = word4;
      3'd5:    word = word5;
      3'd6:    word = word6;
      default: word = word7;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      word_seen  <= 1'b0;
      index_seen <= 4'd8;
    end else begin
      ready_seen <= res_ready;
      valid_seen <= res_valid;
      word_seen  <= word_here;
      index_seen <= res_load ? 4'd0 : index;
    end
  end

  // Offer the next word when the output register is empty or taken.
  // Only this enable uses res_ready before a flop.
  wire offer = ~res_valid | res_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else if (offer) begin
      res_valid <= word_here;
      res_last  <= word_here & (index[2:0] == 3'd7);
    end
  end

  always @(posedge clk) begin
    if (offer & word_here) begin
      res_data <= word;
    end
  end

  assign res_free = ~word_here & ~res_valid;

endmodule
