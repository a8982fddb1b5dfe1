// Registration sequencer

module rpe_seq #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire               prof_ready,
  input  wire               prof_buf,
  input  wire [9:0]         prof_c_top,
  input  wire [9:0]         prof_field_start,
  input  wire [9:0]         prof_gauge_start,
  input  wire [2:0]         prof_flags,
  input  wire [10:0]        prof_good,
  input  wire [10:0]        prof_weak,
  input  wire [10:0]        prof_sat,
  input  wire [10:0]        prof_reject,
  output reg                prof_taken,

  input  wire [2:0]         ctl_max_iter,
  input  wire [15:0]        ctl_conv,
  input  wire [12:0]        ctl_robust,

  output wire               rd_valid,
  output wire               rd_buf,
  output wire [7:0]         rd_addr,
  input  wire [63:0]        rd_even,
  input  wire [63:0]        rd_odd,

  output reg  [1:0]         buf_release,

  output wire [19:0]        pose_ty,
  output wire [19:0]        pose_tz,
  output wire [15:0]        pose_cos,
  output wire [15:0]        pose_sin,
  output wire               pass_start,
  output wire               pass_end,
  output wire [12:0]        pass_thresh,

  output wire               l0_pt_valid,
  output wire [14:0]        l0_pt_y,
  output wire [14:0]        l0_pt_z,
  output wire [1:0]         l0_pt_q,
  output wire [9:0]         l0_pt_col,
  output wire               l1_pt_valid,
  output wire [14:0]        l1_pt_y,
  output wire [14:0]        l1_pt_z,
  output wire [1:0]         l1_pt_q,
  output wire [9:0]         l1_pt_col,

  input  wire               l0_acc_valid,
  input  wire [47:0]        l0_acc_data,
  input  wire [14:0]        l0_wear_head,
  input  wire [9:0]         l0_wear_head_col,
  input  wire [14:0]        l0_wear_gauge,
  input  wire [9:0]         l0_wear_gauge_col,
  input  wire               l1_acc_valid,
  input  wire [47:0]        l1_acc_data,
  input  wire [14:0]        l1_wear_head,
  input  wire [9:0]         l1_wear_head_col,
  input  wire [14:0]        l1_wear_gauge,
  input  wire [9:0]         l1_wear_gauge_col,

  output wire               solve_start,
  output wire signed [28:0] sum_a11,
  output wire signed [28:0] sum_a12,
  output wire signed [28:0] sum_a13,
  output wire signed [28:0] sum_a22,
  output wire signed [28:0] sum_a23,
  output wire signed [28:0] sum_a33,
  output wire signed [44:0] sum_b1,
  output wire signed [44:0] sum_b2,
  output wire signed [44:0] sum_b3,
  output wire signed [19:0] cur_ty,
  output wire signed [19:0] cur_tz,
  output wire signed [15:0] cur_theta,
  input  wire               solve_done,
  input  wire               solve_singular,
  input  wire signed [17:0] solve_x1,
  input  wire signed [17:0] solve_x2,
  input  wire signed [15:0] solve_x3,
  input  wire signed [19:0] new_ty,
  input  wire signed [19:0] new_tz,
  input  wire signed [15:0] new_theta,
  input  wire signed [15:0] new_cos,
  input  wire signed [15:0] new_sin,

  output reg                res_load,
  output wire [63:0]        res_word0,
  output wire [63:0]        res_word1,
  output wire [63:0]        res_word2,
  output wire [63:0]        res_word3,
  output wire [63:0]        res_word4,
  output wire [63:0]        res_word5,
  output wire [63:0]        res_word6,
  output wire [63:0]        res_word7,
  input  wire               res_free,

  output reg  [15:0]        status_set,
  output wire               seq_idle
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] WINDOW = 3'd1;
  localparam [2:0] SOLVE  = 3'd2;
  localparam [2:0] LAST   = 3'd3;
  localparam [2:0] LOAD   = 3'd4;

  reg  [2:0]  state;
  reg         pass_go;
  reg         pass_last;
  reg  [15:0] profile_number;
  reg  [2:0]  iterations;
  reg         flag_singular;
  reg         flag_converged;
  reg         flag_clamp;

  // Profile and control copies
  reg         buffer;
  reg  [9:0]  c_top;
  reg  [9:0]  field_start;
  reg  [9:0]  gauge_start;
  reg         flag_short;
  reg         flag_long;
  reg         flag_anchor_none;
  reg  [10:0] count_good;
  reg  [10:0] count_weak;
  reg  [10:0] count_sat;
  reg  [10:0] count_reject;
  reg  [2:0]  max_iter;
  reg  [15:0] conv;
  reg  [12:0] robust;

  // Pose and last step
  reg  [19:0] ty;
  reg  [19:0] tz;
  reg  [15:0] theta;
  reg  [15:0] cosine;
  reg  [15:0] sine;
  reg  [15:0] step_x1;
  reg  [15:0] step_x2;
  reg  [15:0] step_x3;

  // Wear of the profile
  reg  [14:0] head_wear;
  reg  [9:0]  head_col;
  reg  [14:0] gauge_loss;
  reg  [9:0]  gauge_col;

  wire [10:0] window_inliers;
  wire [10:0] last_inliers;
  wire [31:0] last_abs_sum;
  wire        stats_ready;
  wire        stats_clamp;

  // Decide the next pass after a solve. The decision is registered and the
  // pass starts one cycle later, to keep the step compare off the slot logic.
  wire        take     = (state == IDLE) & prof_ready;
  wire        solved   = (state == SOLVE) & solve_done;
  wire        update   = solved & ~solve_singular;
  wire [2:0]  iter_next = iterations + 3'd1;

  wire [17:0] abs_x1 = solve_x1[17] ? -solve_x1 : solve_x1;
  wire [17:0] abs_x2 = solve_x2[17] ? -solve_x2 : solve_x2;
  wire [15:0] abs_x3 = solve_x3[15] ? -solve_x3 : solve_x3;
  wire        converged = (abs_x1 < {2'b00, conv}) & (abs_x2 < {2'b00, conv}) & (abs_x3 < conv);

  wire        stop      = solve_singular | converged | (iter_next == max_iter);

  // Step the registration
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pass_go     <= 1'b0;
      pass_last   <= 1'b0;
      prof_taken  <= 1'b0;
      res_load    <= 1'b0;
      status_set  <= 16'd0;
      buf_release <= 2'b00;
      profile_number <= 16'd0;
    end else begin
      prof_taken  <= take;
      pass_go     <= take | solved;
      pass_last   <= solved & stop;
      res_load    <= (state == LOAD) & res_free;
      status_set  <= 16'd0;

      // Free the point buffer only once the words are loaded. The anchor
      // holds one closed profile, and the profile that would refill this
      // buffer must not close before that one is taken.
      buf_release <= {2{(state == LOAD) & res_free}} & {buffer, ~buffer};

      if (res_load) begin
        profile_number <= profile_number + 16'd1;
      end
      case (state)
        IDLE: begin
          if (prof_ready) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (solve_start) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            state <= stop ? LAST : WINDOW;
          end
        end
        LAST: begin
          if (stats_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (res_free) begin
            state      <= IDLE;
            status_set <= {10'd0, flag_anchor_none, flag_clamp, 1'b0, flag_singular, flag_long, flag_short};
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count iterations and set the flags
  always @(posedge clk) begin
    if (take) begin
      iterations     <= 3'd0;
      flag_singular  <= 1'b0;
      flag_converged <= 1'b0;
      flag_clamp     <= 1'b0;
    end else begin
      if (update) begin
        iterations <= iter_next;
      end
      if (solved & solve_singular) begin
        flag_singular <= 1'b1;
      end
      if (update & converged) begin
        flag_converged <= 1'b1;
      end
      if (stats_ready & stats_clamp) begin
        flag_clamp <= 1'b1;
      end
    end
  end

  // Copy the profile and the controls
  wire profile_clk;

  rpe_clock_gate u_gate_profile (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always @(posedge profile_clk) begin
    buffer           <= prof_buf;
    c_top            <= prof_c_top;
    field_start      <= prof_field_start;
    gauge_start      <= prof_gauge_start;
    flag_short       <= prof_flags[0];
    flag_long        <= prof_flags[1];
    flag_anchor_none <= prof_flags[2];
    count_good       <= prof_good;
    count_weak       <= prof_weak;
    count_sat        <= prof_sat;
    count_reject     <= prof_reject;
    max_iter         <= ctl_max_iter;
    conv             <= ctl_conv;
    robust           <= ctl_robust;
  end

  // Reset or update the pose
  wire        pose_clk;
  wire [15:0] x1_sat = (solve_x1[17:15] == 3'b000) | (solve_x1[17:15] == 3'b111) ? solve_x1[15:0] : {solve_x1[17], {15{~solve_x1[17]}}};
  wire [15:0] x2_sat = (solve_x2[17:15] == 3'b000) | (solve_x2[17:15] == 3'b111) ? solve_x2[15:0] : {solve_x2[17], {15{~solve_x2[17]}}};

  rpe_clock_gate u_gate_pose (
    .clk         (clk),
    .enable      (take | update),
    .test_enable (scan_en),
    .gated_clk   (pose_clk)
  );

  always @(posedge pose_clk) begin
    if (take) begin
      ty      <= 20'd0;
      tz      <= 20'd0;
      theta   <= 16'd0;
      cosine  <= 16'd16384;
      sine    <= 16'd0;
      step_x1 <= 16'd0;
      step_x2 <= 16'd0;
      step_x3 <= 16'd0;
    end else begin
      ty      <= new_ty;
      tz      <= new_tz;
      theta   <= new_theta;
      cosine  <= new_cos;
      sine    <= new_sin;
      step_x1 <= x1_sat;
      step_x2 <= x2_sat;
      step_x3 <= solve_x3;
    end
  end

  // Take the larger wear of the two lanes, the lower column on a tie
  wire wear_clk;
  wire head_odd  = (LANES == 2) & ((l1_wear_head > l0_wear_head) | ((l1_wear_head == l0_wear_head) & (l1_wear_head_col < l0_wear_head_col)));
  wire gauge_odd = (LANES == 2) & ((l1_wear_gauge > l0_wear_gauge) | ((l1_wear_gauge == l0_wear_gauge) & (l1_wear_gauge_col < l0_wear_gauge_col)));

  rpe_clock_gate u_gate_wear (
    .clk         (clk),
    .enable      ((state == LAST) & stats_ready),
    .test_enable (scan_en),
    .gated_clk   (wear_clk)
  );

  always @(posedge wear_clk) begin
    head_wear  <= head_odd ? l1_wear_head : l0_wear_head;
    head_col   <= head_odd ? l1_wear_head_col : l0_wear_head_col;
    gauge_loss <= gauge_odd ? l1_wear_gauge : l0_wear_gauge;
    gauge_col  <= gauge_odd ? l1_wear_gauge_col : l0_wear_gauge_col;
  end

  // Stream the points
  rpe_seq_points #(
    .LANES (LANES)
  ) u_points (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pass_go),
    .last_pass   (pass_last),
    .buffer      (buffer),
    .field_start (field_start),
    .gauge_start (gauge_start),
    .rd_valid    (rd_valid),
    .rd_buf      (rd_buf),
    .rd_addr     (rd_addr),
    .rd_even     (rd_even),
    .rd_odd      (rd_odd),
    .pass_start  (pass_start),
    .pass_end    (pass_end),
    .l0_pt_valid (l0_pt_valid),
    .l0_pt_y     (l0_pt_y),
    .l0_pt_z     (l0_pt_z),
    .l0_pt_q     (l0_pt_q),
    .l0_pt_col   (l0_pt_col),
    .l1_pt_valid (l1_pt_valid),
    .l1_pt_y     (l1_pt_y),
    .l1_pt_z     (l1_pt_z),
    .l1_pt_q     (l1_pt_q),
    .l1_pt_col   (l1_pt_col)
  );

  // Sum the accumulators
  rpe_seq_acc #(
    .LANES (LANES)
  ) u_acc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .window         (state == WINDOW),
    .l0_acc_valid   (l0_acc_valid),
    .l0_acc_data    (l0_acc_data),
    .l1_acc_valid   (l1_acc_valid),
    .l1_acc_data    (l1_acc_data),
    .sum_a11        (sum_a11),
    .sum_a12        (sum_a12),
    .sum_a13        (sum_a13),
    .sum_a22        (sum_a22),
    .sum_a23        (sum_a23),
    .sum_a33        (sum_a33),
    .sum_b1         (sum_b1),
    .sum_b2         (sum_b2),
    .sum_b3         (sum_b3),
    .window_inliers (window_inliers),
    .last_inliers   (last_inliers),
    .last_abs_sum   (last_abs_sum),
    .sums_ready     (solve_start),
    .stats_ready    (stats_ready),
    .stats_clamp    (stats_clamp)
  );

  // Halve the robust threshold on each of the first three passes
  wire [3:0] pass_index = {1'b0, iterations} + {3'd0, flag_singular};
  wire [1:0] thresh_shift = (pass_index > 4'd3) ? 2'd3 : pass_index[1:0];

  // Drive the lanes and the solver
  assign pose_ty     = ty;
  assign pose_tz     = tz;
  assign pose_cos    = cosine;
  assign pose_sin    = sine;
  assign pass_thresh = robust >> thresh_shift;
  assign cur_ty      = ty;
  assign cur_tz      = tz;
  assign cur_theta   = theta;
  assign seq_idle    = (state == IDLE);

  // Assemble the result words
  assign res_word0 = {profile_number, 10'd0, flag_anchor_none, flag_clamp, flag_converged, flag_singular, flag_long, flag_short,
                      6'd0, c_top, 12'd0, 1'b0, iterations};
  assign res_word1 = {{12{ty[19]}}, ty, {12{tz[19]}}, tz};
  assign res_word2 = {theta, cosine, sine, 5'd0, window_inliers};
  assign res_word3 = {1'b0, head_wear, 6'd0, head_col, 1'b0, gauge_loss, 6'd0, gauge_col};
  assign res_word4 = {last_abs_sum, 21'd0, last_inliers};
  assign res_word5 = {5'd0, count_good, 5'd0, count_weak, 5'd0, count_sat, 5'd0, count_reject};
  assign res_word6 = {6'd0, field_start, 6'd0, gauge_start, 32'd0};
  assign res_word7 = {16'd0, step_x1, step_x2, step_x3};

endmodule
