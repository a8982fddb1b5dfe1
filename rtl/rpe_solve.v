// Normal equation solver and pose update

module rpe_solve (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               start,
  input  wire signed [28:0] a11,
  input  wire signed [28:0] a12,
  input  wire signed [28:0] a13,
  input  wire signed [28:0] a22,
  input  wire signed [28:0] a23,
  input  wire signed [28:0] a33,
  input  wire signed [44:0] b1,
  input  wire signed [44:0] b2,
  input  wire signed [44:0] b3,
  input  wire signed [19:0] ty_in,
  input  wire signed [19:0] tz_in,
  input  wire signed [15:0] theta_in,
  output reg                done,
  output reg                singular,
  output reg  signed [17:0] step_x1,
  output reg  signed [17:0] step_x2,
  output reg  signed [15:0] step_x3,
  output reg  signed [19:0] ty,
  output reg  signed [19:0] tz,
  output reg  signed [15:0] theta,
  output reg  signed [15:0] cos_out,
  output reg  signed [15:0] sin_out
);

  localparam [5:0] DETERMINANT_STEP = 6'd19;
  localparam [5:0] LAST_STEP = 6'd47;

  // Multiplicand sources
  localparam [2:0] X_SCALED = 3'd0;
  localparam [2:0] X_COFACTOR = 3'd1;
  localparam [2:0] X_TRACE = 3'd2;
  localparam [2:0] X_TRACE_SQUARE = 3'd3;
  localparam [2:0] X_RECIPROCAL = 3'd4;
  localparam [2:0] X_THETA = 3'd5;
  localparam [2:0] X_PRODUCT = 3'd6;

  // Multiplier sources
  localparam [2:0] Y_SCALED = 3'd0;
  localparam [2:0] Y_ONE = 3'd1;
  localparam [2:0] Y_TRACE = 3'd2;
  localparam [2:0] Y_NUMERATOR = 3'd3;
  localparam [2:0] Y_THETA = 3'd4;
  localparam [2:0] Y_PRODUCT = 3'd5;
  localparam [2:0] Y_COSINE_FACTOR = 3'd6;
  localparam [2:0] Y_SINE_FACTOR = 3'd7;

  // Matrix and right-hand side entries
  localparam [3:0] E11 = 4'd0;
  localparam [3:0] E12 = 4'd1;
  localparam [3:0] E13 = 4'd2;
  localparam [3:0] E22 = 4'd3;
  localparam [3:0] E23 = 4'd4;
  localparam [3:0] E33 = 4'd5;
  localparam [3:0] EB1 = 4'd6;
  localparam [3:0] EB2 = 4'd7;
  localparam [3:0] EB3 = 4'd8;

  // Product flags: negate, first of a sum, issue
  localparam [2:0] ADD_FIRST = 3'b011;
  localparam [2:0] ADD = 3'b001;
  localparam [2:0] SUBTRACT = 3'b101;

  reg        busy;
  reg  [5:0] step;
  reg  [5:0] step_next;
  reg  [1:0] measure_select;
  reg        determinant_step;
  reg        scale_step;
  wire       launch;
  wire       gated_clk;
  wire       singular_test;

  assign launch = start & ~busy;

  // Step through the schedule
  always @(*) begin
    if (launch) begin
      step_next = 6'd1;
    end else if (busy & (step != LAST_STEP)) begin
      step_next = step + 6'd1;
    end else begin
      step_next = 6'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      done <= 1'b0;
      singular <= 1'b0;
    end else begin
      busy <= (step_next != 6'd0);
      step <= step_next;
      done <= (step == LAST_STEP);
      if (determinant_step) begin
        singular <= singular_test;
      end
    end
  end

  // Clock the datapath only while solving
  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Copy the inputs
  // The inputs are held from start to done, so local copies let the solver
  // be placed away from the sequencer that sums them. The copies have their
  // own clock gate, which saves a hold multiplexer on each of them.
  wire copy_clk;

  rpe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  reg signed [28:0] a11_copy;
  reg signed [28:0] a12_copy;
  reg signed [28:0] a13_copy;
  reg signed [28:0] a22_copy;
  reg signed [28:0] a23_copy;
  reg signed [28:0] a33_copy;
  reg signed [44:0] b1_copy;
  reg signed [44:0] b2_copy;
  reg signed [44:0] b3_copy;
  reg signed [19:0] ty_copy;
  reg signed [19:0] tz_copy;
  reg signed [15:0] theta_copy;

  always @(posedge copy_clk) begin
    a11_copy <= a11;
    a12_copy <= a12;
    a13_copy <= a13;
    a22_copy <= a22;
    a23_copy <= a23;
    a33_copy <= a33;
    b1_copy <= b1;
    b2_copy <= b2;
    b3_copy <= b3;
    ty_copy <= ty_in;
    tz_copy <= tz_in;
    theta_copy <= theta_in;
  end

  // Product schedule
  // Each sum occupies consecutive issue slots, because the accumulator keeps
  // one running sum. A result is in the accumulator three steps after its last
  // product is issued and stays there for exactly one step unless no product
  // follows. An entry is looked up two steps before its issue. One step
  // before the issue, the scaled entry of A or b is registered and the sources
  // are decoded into one-hot selects, so that the operand multiplexers only
  // pick among registers. The first product issues at step 3, after the
  // inputs are copied and the shift of A is found. Step 35 stays empty while
  // the angle step passes the increment register on its way to theta.
  reg  [16:0] plan_next;
  wire [5:0]  plan_step;
  wire [2:0]  next_x_source;
  wire [3:0]  next_x_entry;
  wire [2:0]  next_y_source;
  wire [3:0]  next_y_entry;
  wire [2:0]  next_flags;

  assign plan_step = step + 6'd2;

  always @(*) begin
    case (plan_step)
      6'd3:    plan_next = {X_SCALED, E11, Y_ONE, E11, ADD_FIRST};
      6'd4:    plan_next = {X_SCALED, E22, Y_ONE, E11, ADD};
      6'd5:    plan_next = {X_SCALED, E33, Y_ONE, E11, ADD};
      6'd6:    plan_next = {X_SCALED, E22, Y_SCALED, E33, ADD_FIRST};
      6'd7:    plan_next = {X_SCALED, E23, Y_SCALED, E23, SUBTRACT};
      6'd8:    plan_next = {X_SCALED, E13, Y_SCALED, E23, ADD_FIRST};
      6'd9:    plan_next = {X_SCALED, E12, Y_SCALED, E33, SUBTRACT};
      6'd10:   plan_next = {X_SCALED, E12, Y_SCALED, E23, ADD_FIRST};
      6'd11:   plan_next = {X_SCALED, E13, Y_SCALED, E22, SUBTRACT};
      6'd12:   plan_next = {X_TRACE, E11, Y_TRACE, E11, ADD_FIRST};
      6'd13:   plan_next = {X_COFACTOR, E11, Y_SCALED, E11, ADD_FIRST};
      6'd14:   plan_next = {X_COFACTOR, E12, Y_SCALED, E12, ADD};
      6'd15:   plan_next = {X_COFACTOR, E13, Y_SCALED, E13, ADD};
      6'd16:   plan_next = {X_TRACE_SQUARE, E11, Y_TRACE, E11, ADD_FIRST};
      6'd17:   plan_next = {X_SCALED, E12, Y_SCALED, E13, ADD_FIRST};
      6'd18:   plan_next = {X_SCALED, E11, Y_SCALED, E23, SUBTRACT};
      6'd19:   plan_next = {X_SCALED, E11, Y_SCALED, E22, ADD_FIRST};
      6'd20:   plan_next = {X_SCALED, E12, Y_SCALED, E12, SUBTRACT};
      6'd21:   plan_next = {X_SCALED, E11, Y_SCALED, E33, ADD_FIRST};
      6'd22:   plan_next = {X_SCALED, E13, Y_SCALED, E13, SUBTRACT};
      6'd23:   plan_next = {X_COFACTOR, E13, Y_SCALED, EB1, ADD_FIRST};
      6'd24:   plan_next = {X_COFACTOR, E23, Y_SCALED, EB2, ADD};
      6'd25:   plan_next = {X_COFACTOR, E33, Y_SCALED, EB3, ADD};
      6'd26:   plan_next = {X_COFACTOR, E11, Y_SCALED, EB1, ADD_FIRST};
      6'd27:   plan_next = {X_COFACTOR, E12, Y_SCALED, EB2, ADD};
      6'd28:   plan_next = {X_COFACTOR, E13, Y_SCALED, EB3, ADD};
      6'd30:   plan_next = {X_RECIPROCAL, E11, Y_NUMERATOR, E11, ADD_FIRST};
      6'd31:   plan_next = {X_COFACTOR, E12, Y_SCALED, EB1, ADD_FIRST};
      6'd32:   plan_next = {X_COFACTOR, E22, Y_SCALED, EB2, ADD};
      6'd33:   plan_next = {X_COFACTOR, E23, Y_SCALED, EB3, ADD};
      6'd36:   plan_next = {X_RECIPROCAL, E11, Y_NUMERATOR, E11, ADD_FIRST};
      6'd37:   plan_next = {X_THETA, E11, Y_THETA, E11, ADD_FIRST};
      6'd39:   plan_next = {X_RECIPROCAL, E11, Y_NUMERATOR, E11, ADD_FIRST};
      6'd40:   plan_next = {X_PRODUCT, E11, Y_PRODUCT, E11, ADD_FIRST};
      6'd41:   plan_next = {X_THETA, E11, Y_PRODUCT, E11, ADD_FIRST};
      6'd43:   plan_next = {X_PRODUCT, E11, Y_COSINE_FACTOR, E11, ADD_FIRST};
      6'd44:   plan_next = {X_PRODUCT, E11, Y_SINE_FACTOR, E11, ADD_FIRST};
      default: plan_next = 17'd0;
    endcase
  end

  assign {next_x_source, next_x_entry, next_y_source, next_y_entry, next_flags} = plan_next;

  reg  [2:0]  plan_x_source;
  reg  [3:0]  plan_x_entry;
  reg  [2:0]  plan_y_source;
  reg  [2:0]  plan_flags;

  // Decode the sources into one-hot selects
  wire [10:0] x_select_next;
  wire [6:0]  y_select_next;

  assign x_select_next[0] = (plan_x_source == X_SCALED) | (plan_x_source == X_TRACE);
  assign x_select_next[1] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E11);
  assign x_select_next[2] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E12);
  assign x_select_next[3] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E13);
  assign x_select_next[4] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E22);
  assign x_select_next[5] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E23);
  assign x_select_next[6] = (plan_x_source == X_COFACTOR) & (plan_x_entry == E33);
  assign x_select_next[7] = (plan_x_source == X_TRACE_SQUARE);
  assign x_select_next[8] = (plan_x_source == X_RECIPROCAL);
  assign x_select_next[9] = (plan_x_source == X_THETA);
  assign x_select_next[10] = (plan_x_source == X_PRODUCT);

  assign y_select_next[0] = (plan_y_source == Y_SCALED) | (plan_y_source == Y_TRACE);
  assign y_select_next[1] = (plan_y_source == Y_NUMERATOR);
  assign y_select_next[2] = (plan_y_source == Y_THETA);
  assign y_select_next[3] = (plan_y_source == Y_PRODUCT);
  assign y_select_next[4] = (plan_y_source == Y_ONE);
  assign y_select_next[5] = (plan_y_source == Y_COSINE_FACTOR);
  assign y_select_next[6] = (plan_y_source == Y_SINE_FACTOR);

  reg  [10:0] x_select;
  reg  [6:0]  y_select;
  reg         issue_negate;
  reg         issue_first;
  reg         issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_x_source <= 3'd0;
      plan_x_entry <= 4'd0;
      plan_y_source <= 3'd0;
      plan_flags <= 3'd0;
      x_select <= 11'd0;
      y_select <= 7'd0;
      issue_negate <= 1'b0;
      issue_first <= 1'b0;
      issue <= 1'b0;
      measure_select <= 2'd0;
      determinant_step <= 1'b0;
      scale_step <= 1'b0;
    end else begin
      plan_x_source <= next_x_source;
      plan_x_entry <= next_x_entry;
      plan_y_source <= next_y_source;
      plan_flags <= next_flags;
      x_select <= x_select_next;
      y_select <= y_select_next;
      {issue_negate, issue_first, issue} <= plan_flags;
      measure_select <= (step_next < 6'd4) ? step_next[1:0] : 2'd0;
      determinant_step <= (step_next == DETERMINANT_STEP);
      scale_step <= (step_next == 6'd33) | (step_next == 6'd39) | (step_next == 6'd42);
    end
  end

  // Find the shift of A
  reg [3:0] shift_a;

  wire [28:0] diagonal_bits;
  wire [5:0]  diagonal_length;

  // A negative diagonal entry counts as 0
  assign diagonal_bits = (a11_copy[28] ? 29'd0 : a11_copy) | (a22_copy[28] ? 29'd0 : a22_copy) | (a33_copy[28] ? 29'd0 : a33_copy);

  rpe_solve_bit_length #(
    .WIDTH  (30),
    .LEVELS (5)
  ) u_diagonal_length (
    .value  ({1'b0, diagonal_bits}),
    .length (diagonal_length)
  );

  always @(posedge gated_clk) begin
    if (step == 6'd1) begin
      shift_a <= (diagonal_length > 6'd15) ? diagonal_length[3:0] - 4'd15 : 4'd0;
    end
  end

  // Test each entry of A for the 16-bit range after its shift
  // The test reads only the held copies and shift_a, so it runs beside the
  // entry multiplexers and the shifters and not after them.
  function fits_after_shift;
    input [28:0] entry;
    input [3:0]  shift;
    reg   [13:0] kept;
    begin
      kept = ~((14'd1 << shift) - 14'd1);
      fits_after_shift = ~|((entry[28:15] ^ {14{entry[28]}}) & kept);
    end
  endfunction

  wire [5:0] entry_fits;

  assign entry_fits[0] = fits_after_shift(a11_copy, shift_a);
  assign entry_fits[1] = fits_after_shift(a12_copy, shift_a);
  assign entry_fits[2] = fits_after_shift(a13_copy, shift_a);
  assign entry_fits[3] = fits_after_shift(a22_copy, shift_a);
  assign entry_fits[4] = fits_after_shift(a23_copy, shift_a);
  assign entry_fits[5] = fits_after_shift(a33_copy, shift_a);

  // Scale the multiplicand entry of A
  reg  signed [28:0] x_matrix;
  wire               x_in_range;
  wire signed [28:0] x_shifted;
  wire signed [15:0] x_scaled;

  // The entry select is decoded with the plan, so the placed mux starts
  // at a register and not behind a decoder with a wide fanout.
  reg  [5:0] x_entry_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_entry_select <= 6'd0;
    end else begin
      x_entry_select[0] <= (next_x_entry == E11);
      x_entry_select[1] <= (next_x_entry == E12);
      x_entry_select[2] <= (next_x_entry == E13);
      x_entry_select[3] <= (next_x_entry == E22);
      x_entry_select[4] <= (next_x_entry == E23);
      x_entry_select[5] <= (next_x_entry != E11) & (next_x_entry != E12) & (next_x_entry != E13) &
                           (next_x_entry != E22) & (next_x_entry != E23);
    end
  end

  always @(*) begin
    x_matrix = ({29{x_entry_select[0]}} & a11_copy) |
               ({29{x_entry_select[1]}} & a12_copy) |
               ({29{x_entry_select[2]}} & a13_copy) |
               ({29{x_entry_select[3]}} & a22_copy) |
               ({29{x_entry_select[4]}} & a23_copy) |
               ({29{x_entry_select[5]}} & a33_copy);
  end

  assign x_in_range = ~|(x_entry_select & ~entry_fits);
  assign x_shifted = x_matrix >>> shift_a;
  assign x_scaled = x_in_range ? x_shifted[15:0] : {x_matrix[28], {15{~x_matrix[28]}}};

  // Scale the multiplier entry of A or b
  // The entry select, the range flag and the shift are decoded along with
  // the plan, a step before the entry is scaled.
  reg         [5:0]  rhs_length;
  reg         [8:0]  y_entry_select;
  reg                y_from_matrix;
  reg                y_in_range;
  reg         [4:0]  y_shift;
  wire        [4:0]  shift_b;
  wire signed [44:0] y_input;
  wire signed [44:0] y_shifted;
  wire signed [23:0] y_scaled;

  assign shift_b = (rhs_length > 6'd23) ? rhs_length[4:0] - 5'd23 : 5'd0;

  always @(posedge gated_clk) begin
    y_entry_select <= 9'd1 << next_y_entry;
    y_from_matrix <= (next_y_entry < EB1);
    y_in_range <= ~|((6'd1 << next_y_entry) & ~entry_fits);
    y_shift <= (next_y_entry < EB1) ? {1'b0, shift_a} : shift_b;
  end

  assign y_input = ({45{y_entry_select[E11]}} & {{16{a11_copy[28]}}, a11_copy}) |
                   ({45{y_entry_select[E12]}} & {{16{a12_copy[28]}}, a12_copy}) |
                   ({45{y_entry_select[E13]}} & {{16{a13_copy[28]}}, a13_copy}) |
                   ({45{y_entry_select[E22]}} & {{16{a22_copy[28]}}, a22_copy}) |
                   ({45{y_entry_select[E23]}} & {{16{a23_copy[28]}}, a23_copy}) |
                   ({45{y_entry_select[E33]}} & {{16{a33_copy[28]}}, a33_copy}) |
                   ({45{y_entry_select[EB1]}} & b1_copy) |
                   ({45{y_entry_select[EB2]}} & b2_copy) |
                   ({45{y_entry_select[EB3]}} & b3_copy);

  assign y_shifted = y_input >>> y_shift;
  assign y_scaled = !y_from_matrix ? y_shifted[23:0] :
                    y_in_range ? {{8{y_shifted[15]}}, y_shifted[15:0]} :
                    {{9{y_input[44]}}, {15{~y_input[44]}}};

  // Stored sums
  reg signed [31:0] cofactor11;
  reg signed [31:0] cofactor12;
  reg signed [31:0] cofactor13;
  reg signed [31:0] cofactor22;
  reg signed [31:0] cofactor23;
  reg signed [31:0] cofactor33;
  reg signed [17:0] trace;
  reg signed [34:0] trace_square;
  reg        [13:0] theta_square_half;

  reg  signed [39:0] shifted;
  wire signed [58:0] accumulator;
  wire        [16:0] reciprocal;
  wire signed [15:0] product_high;

  assign product_high = accumulator[31:16];

  // Register the scaled entries and the trace
  reg signed [17:0] x_entry_value;
  reg signed [23:0] y_entry_value;

  always @(posedge gated_clk) begin
    x_entry_value <= (plan_x_source == X_TRACE) ? trace : {{2{x_scaled[15]}}, x_scaled};
    y_entry_value <= (plan_y_source == Y_TRACE) ? {{6{trace[17]}}, trace} : y_scaled;
  end

  // Select the multiplicand
  wire signed [34:0] multiplicand;

  assign multiplicand = ({35{x_select[0]}} & {{17{x_entry_value[17]}}, x_entry_value}) |
                        ({35{x_select[1]}} & {{3{cofactor11[31]}}, cofactor11}) |
                        ({35{x_select[2]}} & {{3{cofactor12[31]}}, cofactor12}) |
                        ({35{x_select[3]}} & {{3{cofactor13[31]}}, cofactor13}) |
                        ({35{x_select[4]}} & {{3{cofactor22[31]}}, cofactor22}) |
                        ({35{x_select[5]}} & {{3{cofactor23[31]}}, cofactor23}) |
                        ({35{x_select[6]}} & {{3{cofactor33[31]}}, cofactor33}) |
                        ({35{x_select[7]}} & trace_square) |
                        ({35{x_select[8]}} & {18'd0, reciprocal}) |
                        ({35{x_select[9]}} & {{19{theta[15]}}, theta}) |
                        ({35{x_select[10]}} & {{19{product_high[15]}}, product_high});

  // Select the multiplier
  wire signed [23:0] multiplier;

  assign multiplier = ({24{y_select[0]}} & y_entry_value) |
                      ({24{y_select[1]}} & shifted[23:0]) |
                      ({24{y_select[2]}} & {{8{theta[15]}}, theta}) |
                      ({24{y_select[3]}} & {{8{product_high[15]}}, product_high}) |
                      ({24{y_select[4]}} & 24'sd1) |
                      ({24{y_select[5]}} & 24'sd2731) |
                      ({24{y_select[6]}} & 24'sd10923);

  // Shared multiplier and accumulator
  rpe_solve_mac u_mac (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .issue_first  (issue_first),
    .issue_negate (issue_negate),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .accumulator  (accumulator)
  );

  // Store the cofactors and the trace terms
  always @(posedge gated_clk) begin
    if (step == 6'd8) begin
      trace <= accumulator[17:0];
    end
    if (step == 6'd10) begin
      cofactor11 <= accumulator[31:0];
    end
    if (step == 6'd12) begin
      cofactor12 <= accumulator[31:0];
    end
    if (step == 6'd14) begin
      cofactor13 <= accumulator[31:0];
    end
    if (step == 6'd15) begin
      trace_square <= accumulator[34:0];
    end
    if (step == 6'd21) begin
      cofactor23 <= accumulator[31:0];
    end
    if (step == 6'd23) begin
      cofactor33 <= accumulator[31:0];
    end
    if (step == 6'd25) begin
      cofactor22 <= accumulator[31:0];
    end
  end

  // Measure b in the first three steps, then each sum
  reg signed [56:0] sum_value;
  reg        [5:0]  sum_length;
  reg        [56:0] measure_input;

  wire [6:0] measure_length;

  always @(*) begin
    case (measure_select)
      2'd1:    measure_input = {{12{b1_copy[44]}}, b1_copy};
      2'd2:    measure_input = {{12{b2_copy[44]}}, b2_copy};
      2'd3:    measure_input = {{12{b3_copy[44]}}, b3_copy};
      default: measure_input = accumulator[56:0];
    endcase
  end

  rpe_solve_bit_length #(
    .WIDTH  (57),
    .LEVELS (6)
  ) u_measure_length (
    .value  (measure_input),
    .length (measure_length)
  );

  always @(posedge gated_clk) begin
    if (step == 6'd1) begin
      rhs_length <= measure_length[5:0];
    end
    if (((step == 6'd2) | (step == 6'd3)) & (measure_length[5:0] > rhs_length)) begin
      rhs_length <= measure_length[5:0];
    end
    if ((step == 6'd18) | (step == 6'd28) | (step == 6'd31) | (step == 6'd36)) begin
      sum_value <= accumulator[56:0];
      sum_length <= measure_length[5:0];
    end
  end

  // Test the determinant against the cubed trace
  // A determinant of 0 or less also counts as near-singular, which only a
  // negative trace allows.
  wire signed [58:0] cube_limit;
  wire signed [58:0] determinant;

  assign cube_limit = accumulator >>> 16;
  assign determinant = {{2{sum_value[56]}}, sum_value};
  assign singular_test = (trace == 18'sd0) | (determinant <= 59'sd0) | (determinant <= cube_limit);

  // Share one right shifter between normalizing and scaling
  // Appending 16 zero bits lets the right shift also cover the left shift of
  // a determinant shorter than 16 bits. The result is registered, and the
  // reciprocal and the multiplier take the normalized determinant and the
  // numerators from the register a step later.
  reg signed [7:0] exponent_base;
  reg signed [7:0] exponent;

  wire [5:0]         numerator_excess;
  wire [5:0]         scale_amount;
  wire signed [39:0] limited_product;
  wire [5:0]         shift_amount;
  wire signed [72:0] shift_input;
  wire signed [72:0] shift_output;

  assign numerator_excess = (sum_length > 6'd23) ? sum_length - 6'd23 : 6'd0;
  assign shift_amount = scale_step ? scale_amount : determinant_step ? sum_length : numerator_excess + 6'd16;
  assign shift_input = scale_step ? {{14{~limited_product[39]}}, ~limited_product, 19'h7ffff} : {sum_value, 16'd0};
  assign shift_output = shift_input >>> shift_amount;

  always @(posedge gated_clk) begin
    if (determinant_step) begin
      exponent_base <= {2'b00, sum_length} + 8'sd17 + {4'd0, shift_a} - {3'd0, shift_b};
    end
    if ((step == 6'd30) | (step == 6'd36) | (step == 6'd39)) begin
      exponent <= exponent_base - {2'b00, numerator_excess};
    end
  end

  rpe_solve_reciprocal u_reciprocal (
    .clk        (gated_clk),
    .load       (step == 6'd20),
    .run        ((step > 6'd20) & (step < 6'd30)),
    .divisor    (shifted[15:0]),
    .reciprocal (reciprocal)
  );

  // Scale and negate each step
  // The product p is shifted right by 19 + k, where k < 0 is a left shift.
  // A left shift past 19 places saturates any nonzero product, so the product
  // is first limited to 20 bits. Shifting its complement with ones below
  // gives -(p >> k) - 1, which leaves an increment for the next stage.
  wire signed [39:0] product;
  wire signed [8:0]  scale_offset;

  assign product = accumulator[39:0];
  assign limited_product = (~exponent[7] | (product[39:19] == {21{product[19]}})) ? product :
                           {{21{product[39]}}, {19{~product[39]}}};
  assign scale_offset = {exponent[7], exponent} + 9'sd19;
  assign scale_amount = scale_offset[8] ? 6'd0 : (scale_offset > 9'sd59) ? 6'd59 : scale_offset[5:0];

  always @(posedge gated_clk) begin
    shifted <= shift_output[39:0];
  end

  // Increment and saturate the steps
  // Register the increment and the range tests a step before the select, so
  // that the carry chain and the wide fanout of the select fall in different
  // cycles. An increment that overflows counts as out of range, where the
  // sign bit is 0.
  reg [17:0] step_increment;
  reg        step_sign;
  reg        wide_limit;
  reg        narrow_limit;

  always @(posedge gated_clk) begin
    step_increment <= shifted[17:0] + 18'd1;
    step_sign <= shifted[39];
    wide_limit <= (shifted[39:17] != {23{shifted[17]}}) | (shifted[17:0] == 18'h1ffff);
    narrow_limit <= (shifted[39:15] != {25{shifted[15]}}) | (shifted[15:0] == 16'h7fff);
  end

  wire [17:0] step_wide;
  wire [15:0] step_narrow;

  assign step_wide = wide_limit ? {step_sign, {17{~step_sign}}} : step_increment;
  assign step_narrow = narrow_limit ? {step_sign, {15{~step_sign}}} : step_increment[15:0];

  always @(posedge gated_clk) begin
    if (step == 6'd35) begin
      step_x3 <= singular ? 16'sd0 : step_narrow;
    end
    if (step == 6'd41) begin
      step_x1 <= singular ? 18'sd0 : step_wide;
    end
    if (step == 6'd44) begin
      step_x2 <= singular ? 18'sd0 : step_wide;
    end
  end

  // Update the pose
  // A singular solve keeps theta_in as it is, without the clamp.
  wire signed [20:0] ty_sum;
  wire signed [20:0] tz_sum;
  wire signed [16:0] theta_sum;

  assign ty_sum = {ty_copy[19], ty_copy} + {{3{step_x1[17]}}, step_x1};
  assign tz_sum = {tz_copy[19], tz_copy} + {{3{step_x2[17]}}, step_x2};
  assign theta_sum = {theta_copy[15], theta_copy} + {step_x3[15], step_x3};

  always @(posedge gated_clk) begin
    if (step == 6'd36) begin
      if (singular) begin
        theta <= theta_copy;
      end else if (theta_sum > 17'sd16384) begin
        theta <= 16'sd16384;
      end else if (theta_sum < -17'sd16384) begin
        theta <= -16'sd16384;
      end else begin
        theta <= theta_sum[15:0];
      end
    end
    if (step == 6'd42) begin
      ty <= (ty_sum[20] == ty_sum[19]) ? ty_sum[19:0] : {ty_sum[20], {19{~ty_sum[20]}}};
    end
    if (step == 6'd45) begin
      tz <= (tz_sum[20] == tz_sum[19]) ? tz_sum[19:0] : {tz_sum[20], {19{~tz_sum[20]}}};
    end
  end

  // Finish cosine and sine
  // The constant 65538 holds the rounding term, and the cosine product is
  // positive and below 2^26.
  wire [17:0]        cosine_sum;
  wire signed [17:0] sine_sum;

  assign cosine_sum = 18'd65538 - {4'd0, theta_square_half} + {8'd0, accumulator[25:16]};
  assign sine_sum = {{2{theta[15]}}, theta} - {{2{product_high[15]}}, product_high} + 18'sd2;

  always @(posedge gated_clk) begin
    if (step == 6'd40) begin
      theta_square_half <= accumulator[30:17];
    end
    if (step == 6'd46) begin
      cos_out <= cosine_sum[17:2];
    end
    if (step == 6'd47) begin
      sin_out <= sine_sum[17:2];
    end
  end

endmodule
