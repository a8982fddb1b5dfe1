// Rail profile engine top level

module rpe_top #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        ring_clk,
  input  wire        rst_n,
  input  wire        ring_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  // Chains 4 to 7 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out,
  input  wire        stripe_valid,
  input  wire        stripe_sop,
  input  wire [9:0]  stripe_row,
  input  wire [9:0]  stripe_im,
  input  wire [9:0]  stripe_i0,
  input  wire [9:0]  stripe_ip,
  output wire        stripe_ready,
  output wire        res_valid,
  output wire        res_last,
  output wire [63:0] res_data,
  input  wire        res_ready,
  input  wire        ring_in_valid,
  input  wire        ring_in_sop,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire        ring_out_sop,
  output wire [15:0] ring_out_data
);

  // Longest fit plus calibration latency that the units allow
  localparam [5:0] PIPE_CYCLES = 6'd35;

  // Resets
  wire sram_rst_n;
  wire logic_rst_n;
  wire ring_logic_rst_n;

  rpe_reset_sync_clk u_reset_clk (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .sram_rst_n  (sram_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  rpe_reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_logic_rst_n)
  );

  // Control from the ring
  wire        ctl_enable;
  wire [2:0]  ctl_max_iter;
  wire [15:0] ctl_conv;
  wire [12:0] ctl_robust;
  wire        core_idle;
  wire        cfg_valid;
  wire        cfg_write;
  wire [1:0]  cfg_bank;
  wire [7:0]  cfg_addr;
  wire [63:0] cfg_wdata;
  wire [63:0] cap_word0;
  wire [63:0] cap_word1;
  wire [63:0] cap_word2;
  wire [63:0] cap_word3;
  wire        tw_valid;
  wire        tw_write;
  wire [1:0]  tw_part;
  wire [7:0]  tw_addr;
  wire [15:0] tw_data;
  wire [15:0] lane0_tw_rdata;
  wire [15:0] lane1_tw_rdata;
  wire [15:0] status_word;
  wire        status_clear;

  rpe_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_logic_rst_n),
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .sram_rst_n     (sram_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ctl_enable     (ctl_enable),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_conv       (ctl_conv),
    .ctl_robust     (ctl_robust),
    .core_idle      (core_idle),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_bank       (cfg_bank),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cap_word0      (cap_word0),
    .cap_word1      (cap_word1),
    .cap_word2      (cap_word2),
    .cap_word3      (cap_word3),
    .tw_valid       (tw_valid),
    .tw_write       (tw_write),
    .tw_part        (tw_part),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .lane0_tw_rdata (lane0_tw_rdata),
    .lane1_tw_rdata (lane1_tw_rdata),
    .status_word    (status_word),
    .status_clear   (status_clear)
  );

  // Stripe input
  wire       col_valid;
  wire [9:0] col_u;
  wire [9:0] col_row;
  wire [9:0] col_im;
  wire [9:0] col_i0;
  wire [9:0] col_ip;
  wire       col_filler;
  wire       col_buf;
  wire       col_sop;
  wire       col_last;
  wire [1:0] col_flags;
  wire       front_idle;
  wire [1:0] buf_release;

  rpe_stripe_in u_stripe_in (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .stripe_valid (stripe_valid),
    .stripe_sop   (stripe_sop),
    .stripe_row   (stripe_row),
    .stripe_im    (stripe_im),
    .stripe_i0    (stripe_i0),
    .stripe_ip    (stripe_ip),
    .stripe_ready (stripe_ready),
    .ctl_enable   (ctl_enable),
    .buf_release  (buf_release),
    .col_valid    (col_valid),
    .col_u        (col_u),
    .col_row      (col_row),
    .col_im       (col_im),
    .col_i0       (col_i0),
    .col_ip       (col_ip),
    .col_filler   (col_filler),
    .col_buf      (col_buf),
    .col_sop      (col_sop),
    .col_last     (col_last),
    .col_flags    (col_flags),
    .front_idle   (front_idle)
  );

  // Peak fit
  wire        fit_valid;
  wire [14:0] fit_tag;
  wire [15:0] fit_v;
  wire [1:0]  fit_q;

  rpe_fit #(
    .TAG_WIDTH (15)
  ) u_fit (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .scan_en   (scan_en),
    .in_valid  (col_valid),
    .in_tag    ({col_buf, col_sop, col_last, col_flags, col_u}),
    .in_filler (col_filler),
    .in_row    (col_row),
    .in_im     (col_im),
    .in_i0     (col_i0),
    .in_ip     (col_ip),
    .out_valid (fit_valid),
    .out_tag   (fit_tag),
    .out_v     (fit_v),
    .out_q     (fit_q)
  );

  // Calibration and its banks
  wire        pt_valid;
  wire [14:0] pt_tag;
  wire [14:0] pt_y;
  wire [14:0] pt_z;
  wire [1:0]  pt_q;
  wire        cal0_men;
  wire        cal0_wen;
  wire        cal0_ren;
  wire [7:0]  cal0_addr;
  wire [63:0] cal0_din;
  wire [63:0] cal0_bm;
  wire [63:0] cal0_dout;
  wire        cal1_men;
  wire        cal1_wen;
  wire        cal1_ren;
  wire [7:0]  cal1_addr;
  wire [63:0] cal1_din;
  wire [63:0] cal1_bm;
  wire [63:0] cal1_dout;
  wire        cal2_men;
  wire        cal2_wen;
  wire        cal2_ren;
  wire [7:0]  cal2_addr;
  wire [63:0] cal2_din;
  wire [63:0] cal2_bm;
  wire [63:0] cal2_dout;
  wire        cal3_men;
  wire        cal3_wen;
  wire        cal3_ren;
  wire [7:0]  cal3_addr;
  wire [63:0] cal3_din;
  wire [63:0] cal3_bm;
  wire [63:0] cal3_dout;

  rpe_cal u_cal (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .sram_rst_n (sram_rst_n),
    .scan_en    (scan_en),
    .in_valid   (fit_valid),
    .in_tag     (fit_tag),
    .in_v       (fit_v),
    .in_q       (fit_q),
    .pt_valid   (pt_valid),
    .pt_tag     (pt_tag),
    .pt_y       (pt_y),
    .pt_z       (pt_z),
    .pt_q       (pt_q),
    .cal0_men   (cal0_men),
    .cal0_wen   (cal0_wen),
    .cal0_ren   (cal0_ren),
    .cal0_addr  (cal0_addr),
    .cal0_din   (cal0_din),
    .cal0_bm    (cal0_bm),
    .cal0_dout  (cal0_dout),
    .cal1_men   (cal1_men),
    .cal1_wen   (cal1_wen),
    .cal1_ren   (cal1_ren),
    .cal1_addr  (cal1_addr),
    .cal1_din   (cal1_din),
    .cal1_bm    (cal1_bm),
    .cal1_dout  (cal1_dout),
    .cal2_men   (cal2_men),
    .cal2_wen   (cal2_wen),
    .cal2_ren   (cal2_ren),
    .cal2_addr  (cal2_addr),
    .cal2_din   (cal2_din),
    .cal2_bm    (cal2_bm),
    .cal2_dout  (cal2_dout),
    .cal3_men   (cal3_men),
    .cal3_wen   (cal3_wen),
    .cal3_ren   (cal3_ren),
    .cal3_addr  (cal3_addr),
    .cal3_din   (cal3_din),
    .cal3_bm    (cal3_bm),
    .cal3_dout  (cal3_dout),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_bank   (cfg_bank),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cap_word0  (cap_word0),
    .cap_word1  (cap_word1),
    .cap_word2  (cap_word2),
    .cap_word3  (cap_word3)
  );

  rpe_sram_256x64 u_cal_bank0 (
    .A_CLK  (clk),
    .A_MEN  (cal0_men),
    .A_WEN  (cal0_wen),
    .A_REN  (cal0_ren),
    .A_ADDR (cal0_addr),
    .A_DIN  (cal0_din),
    .A_BM   (cal0_bm),
    .A_DOUT (cal0_dout)
  );

  rpe_sram_256x64 u_cal_bank1 (
    .A_CLK  (clk),
    .A_MEN  (cal1_men),
    .A_WEN  (cal1_wen),
    .A_REN  (cal1_ren),
    .A_ADDR (cal1_addr),
    .A_DIN  (cal1_din),
    .A_BM   (cal1_bm),
    .A_DOUT (cal1_dout)
  );

  rpe_sram_256x64 u_cal_bank2 (
    .A_CLK  (clk),
    .A_MEN  (cal2_men),
    .A_WEN  (cal2_wen),
    .A_REN  (cal2_ren),
    .A_ADDR (cal2_addr),
    .A_DIN  (cal2_din),
    .A_BM   (cal2_bm),
    .A_DOUT (cal2_dout)
  );

  rpe_sram_256x64 u_cal_bank3 (
    .A_CLK  (clk),
    .A_MEN  (cal3_men),
    .A_WEN  (cal3_wen),
    .A_REN  (cal3_ren),
    .A_ADDR (cal3_addr),
    .A_DIN  (cal3_din),
    .A_BM   (cal3_bm),
    .A_DOUT (cal3_dout)
  );

  // Point buffers and their banks
  wire        rd_valid;
  wire        rd_buf;
  wire [7:0]  rd_addr;
  wire [63:0] rd_even;
  wire [63:0] rd_odd;
  wire        pb0_men;
  wire        pb0_wen;
  wire        pb0_ren;
  wire [7:0]  pb0_addr;
  wire [63:0] pb0_din;
  wire [63:0] pb0_bm;
  wire [63:0] pb0_dout;
  wire        pb1_men;
  wire        pb1_wen;
  wire        pb1_ren;
  wire [7:0]  pb1_addr;
  wire [63:0] pb1_din;
  wire [63:0] pb1_bm;
  wire [63:0] pb1_dout;
  wire        pb2_men;
  wire        pb2_wen;
  wire        pb2_ren;
  wire [7:0]  pb2_addr;
  wire [63:0] pb2_din;
  wire [63:0] pb2_bm;
  wire [63:0] pb2_dout;
  wire        pb3_men;
  wire        pb3_wen;
  wire        pb3_ren;
  wire [7:0]  pb3_addr;
  wire [63:0] pb3_din;
  wire [63:0] pb3_bm;
  wire [63:0] pb3_dout;

  rpe_pbuf u_pbuf (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .sram_rst_n (sram_rst_n),
    .pt_valid   (pt_valid),
    .pt_tag     (pt_tag),
    .pt_y       (pt_y),
    .pt_z       (pt_z),
    .pt_q       (pt_q),
    .rd_valid   (rd_valid),
    .rd_buf     (rd_buf),
    .rd_addr    (rd_addr),
    .rd_even    (rd_even),
    .rd_odd     (rd_odd),
    .pb0_men    (pb0_men),
    .pb0_wen    (pb0_wen),
    .pb0_ren    (pb0_ren),
    .pb0_addr   (pb0_addr),
    .pb0_din    (pb0_din),
    .pb0_bm     (pb0_bm),
    .pb0_dout   (pb0_dout),
    .pb1_men    (pb1_men),
    .pb1_wen    (pb1_wen),
    .pb1_ren    (pb1_ren),
    .pb1_addr   (pb1_addr),
    .pb1_din    (pb1_din),
    .pb1_bm     (pb1_bm),
    .pb1_dout   (pb1_dout),
    .pb2_men    (pb2_men),
    .pb2_wen    (pb2_wen),
    .pb2_ren    (pb2_ren),
    .pb2_addr   (pb2_addr),
    .pb2_din    (pb2_din),
    .pb2_bm     (pb2_bm),
    .pb2_dout   (pb2_dout),
    .pb3_men    (pb3_men),
    .pb3_wen    (pb3_wen),
    .pb3_ren    (pb3_ren),
    .pb3_addr   (pb3_addr),
    .pb3_din    (pb3_din),
    .pb3_bm     (pb3_bm),
    .pb3_dout   (pb3_dout)
  );

  rpe_sram_256x64 u_pbuf0_bank0 (
    .A_CLK  (clk),
    .A_MEN  (pb0_men),
    .A_WEN  (pb0_wen),
    .A_REN  (pb0_ren),
    .A_ADDR (pb0_addr),
    .A_DIN  (pb0_din),
    .A_BM   (pb0_bm),
    .A_DOUT (pb0_dout)
  );

  rpe_sram_256x64 u_pbuf0_bank1 (
    .A_CLK  (clk),
    .A_MEN  (pb1_men),
    .A_WEN  (pb1_wen),
    .A_REN  (pb1_ren),
    .A_ADDR (pb1_addr),
    .A_DIN  (pb1_din),
    .A_BM   (pb1_bm),
    .A_DOUT (pb1_dout)
  );

  rpe_sram_256x64 u_pbuf1_bank0 (
    .A_CLK  (clk),
    .A_MEN  (pb2_men),
    .A_WEN  (pb2_wen),
    .A_REN  (pb2_ren),
    .A_ADDR (pb2_addr),
    .A_DIN  (pb2_din),
    .A_BM   (pb2_bm),
    .A_DOUT (pb2_dout)
  );

  rpe_sram_256x64 u_pbuf1_bank1 (
    .A_CLK  (clk),
    .A_MEN  (pb3_men),
    .A_WEN  (pb3_wen),
    .A_REN  (pb3_ren),
    .A_ADDR (pb3_addr),
    .A_DIN  (pb3_din),
    .A_BM   (pb3_bm),
    .A_DOUT (pb3_dout)
  );

  // Anchoring
  wire        prof_ready;
  wire        prof_buf;
  wire [9:0]  prof_c_top;
  wire [9:0]  prof_field_start;
  wire [9:0]  prof_gauge_start;
  wire [2:0]  prof_flags;
  wire [10:0] prof_good;
  wire [10:0] prof_weak;
  wire [10:0] prof_sat;
  wire [10:0] prof_reject;
  wire        prof_taken;
  wire        anchor_idle;

  rpe_anchor u_anchor (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .pt_valid         (pt_valid),
    .pt_tag           (pt_tag),
    .pt_z             (pt_z),
    .pt_q             (pt_q),
    .prof_ready       (prof_ready),
    .prof_buf         (prof_buf),
    .prof_c_top       (prof_c_top),
    .prof_field_start (prof_field_start),
    .prof_gauge_start (prof_gauge_start),
    .prof_flags       (prof_flags),
    .prof_good        (prof_good),
    .prof_weak        (prof_weak),
    .prof_sat         (prof_sat),
    .prof_reject      (prof_reject),
    .prof_taken       (prof_taken),
    .anchor_idle      (anchor_idle)
  );

  // Sequencer
  wire [19:0] pose_ty;
  wire [19:0] pose_tz;
  wire [15:0] pose_cos;
  wire [15:0] pose_sin;
  wire        pass_start;
  wire        pass_end;
  wire [12:0] pass_thresh;
  wire        l0_pt_valid;
  wire [14:0] l0_pt_y;
  wire [14:0] l0_pt_z;
  wire [1:0]  l0_pt_q;
  wire [9:0]  l0_pt_col;
  wire        l0_acc_valid;
  wire [47:0] l0_acc_data;
  wire [14:0] l0_wear_head;
  wire [9:0]  l0_wear_head_col;
  wire [14:0] l0_wear_gauge;
  wire [9:0]  l0_wear_gauge_col;
  // Only lane 1 reads these, and LANES = 1 has no lane 1
  /* verilator lint_off UNUSEDSIGNAL */
  wire        l1_pt_valid;
  wire [14:0] l1_pt_y;
  wire [14:0] l1_pt_z;
  wire [1:0]  l1_pt_q;
  wire [9:0]  l1_pt_col;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        l1_acc_valid;
  wire [47:0] l1_acc_data;
  wire [14:0] l1_wear_head;
  wire [9:0]  l1_wear_head_col;
  wire [14:0] l1_wear_gauge;
  wire [9:0]  l1_wear_gauge_col;
  wire               solve_start;
  wire signed [28:0] sum_a11;
  wire signed [28:0] sum_a12;
  wire signed [28:0] sum_a13;
  wire signed [28:0] sum_a22;
  wire signed [28:0] sum_a23;
  wire signed [28:0] sum_a33;
  wire signed [44:0] sum_b1;
  wire signed [44:0] sum_b2;
  wire signed [44:0] sum_b3;
  wire signed [19:0] cur_ty;
  wire signed [19:0] cur_tz;
  wire signed [15:0] cur_theta;
  wire               solve_done;
  wire               solve_singular;
  wire signed [17:0] solve_x1;
  wire signed [17:0] solve_x2;
  wire signed [15:0] solve_x3;
  wire signed [19:0] new_ty;
  wire signed [19:0] new_tz;
  wire signed [15:0] new_theta;
  wire signed [15:0] new_cos;
  wire signed [15:0] new_sin;
  wire               res_load;
  wire [63:0]        res_word0;
  wire [63:0]        res_word1;
  wire [63:0]        res_word2;
  wire [63:0]        res_word3;
  wire [63:0]        res_word4;
  wire [63:0]        res_word5;
  wire [63:0]        res_word6;
  wire [63:0]        res_word7;
  wire               res_free;
  wire [15:0]        status_set;
  wire               seq_idle;

  rpe_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .scan_en           (scan_en),
    .prof_ready        (prof_ready),
    .prof_buf          (prof_buf),
    .prof_c_top        (prof_c_top),
    .prof_field_start  (prof_field_start),
    .prof_gauge_start  (prof_gauge_start),
    .prof_flags        (prof_flags),
    .prof_good         (prof_good),
    .prof_weak         (prof_weak),
    .prof_sat          (prof_sat),
    .prof_reject       (prof_reject),
    .prof_taken        (prof_taken),
    .ctl_max_iter      (ctl_max_iter),
    .ctl_conv          (ctl_conv),
    .ctl_robust        (ctl_robust),
    .rd_valid          (rd_valid),
    .rd_buf            (rd_buf),
    .rd_addr           (rd_addr),
    .rd_even           (rd_even),
    .rd_odd            (rd_odd),
    .buf_release       (buf_release),
    .pose_ty           (pose_ty),
    .pose_tz           (pose_tz),
    .pose_cos          (pose_cos),
    .pose_sin          (pose_sin),
    .pass_start        (pass_start),
    .pass_end          (pass_end),
    .pass_thresh       (pass_thresh),
    .l0_pt_valid       (l0_pt_valid),
    .l0_pt_y           (l0_pt_y),
    .l0_pt_z           (l0_pt_z),
    .l0_pt_q           (l0_pt_q),
    .l0_pt_col         (l0_pt_col),
    .l1_pt_valid       (l1_pt_valid),
    .l1_pt_y           (l1_pt_y),
    .l1_pt_z           (l1_pt_z),
    .l1_pt_q           (l1_pt_q),
    .l1_pt_col         (l1_pt_col),
    .l0_acc_valid      (l0_acc_valid),
    .l0_acc_data       (l0_acc_data),
    .l0_wear_head      (l0_wear_head),
    .l0_wear_head_col  (l0_wear_head_col),
    .l0_wear_gauge     (l0_wear_gauge),
    .l0_wear_gauge_col (l0_wear_gauge_col),
    .l1_acc_valid      (l1_acc_valid),
    .l1_acc_data       (l1_acc_data),
    .l1_wear_head      (l1_wear_head),
    .l1_wear_head_col  (l1_wear_head_col),
    .l1_wear_gauge     (l1_wear_gauge),
    .l1_wear_gauge_col (l1_wear_gauge_col),
    .solve_start       (solve_start),
    .sum_a11           (sum_a11),
    .sum_a12           (sum_a12),
    .sum_a13           (sum_a13),
    .sum_a22           (sum_a22),
    .sum_a23           (sum_a23),
    .sum_a33           (sum_a33),
    .sum_b1            (sum_b1),
    .sum_b2            (sum_b2),
    .sum_b3            (sum_b3),
    .cur_ty            (cur_ty),
    .cur_tz            (cur_tz),
    .cur_theta         (cur_theta),
    .solve_done        (solve_done),
    .solve_singular    (solve_singular),
    .solve_x1          (solve_x1),
    .solve_x2          (solve_x2),
    .solve_x3          (solve_x3),
    .new_ty            (new_ty),
    .new_tz            (new_tz),
    .new_theta         (new_theta),
    .new_cos           (new_cos),
    .new_sin           (new_sin),
    .res_load          (res_load),
    .res_word0         (res_word0),
    .res_word1         (res_word1),
    .res_word2         (res_word2),
    .res_word3         (res_word3),
    .res_word4         (res_word4),
    .res_word5         (res_word5),
    .res_word6         (res_word6),
    .res_word7         (res_word7),
    .res_free          (res_free),
    .status_set        (status_set),
    .seq_idle          (seq_idle)
  );

  // Solver
  rpe_solve u_solve (
    .clk      (clk),
    .rst_n    (logic_rst_n),
    .scan_en  (scan_en),
    .start    (solve_start),
    .a11      (sum_a11),
    .a12      (sum_a12),
    .a13      (sum_a13),
    .a22      (sum_a22),
    .a23      (sum_a23),
    .a33      (sum_a33),
    .b1       (sum_b1),
    .b2       (sum_b2),
    .b3       (sum_b3),
    .ty_in    (cur_ty),
    .tz_in    (cur_tz),
    .theta_in (cur_theta),
    .done     (solve_done),
    .singular (solve_singular),
    .step_x1  (solve_x1),
    .step_x2  (solve_x2),
    .step_x3  (solve_x3),
    .ty       (new_ty),
    .tz       (new_tz),
    .theta    (new_theta),
    .cos_out  (new_cos),
    .sin_out  (new_sin)
  );

  // Registration lanes
  rpe_lane u_lane0 (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .sram_rst_n     (sram_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .pt_valid       (l0_pt_valid),
    .pt_y           (l0_pt_y),
    .pt_z           (l0_pt_z),
    .pt_q           (l0_pt_q),
    .pt_col         (l0_pt_col),
    .pose_ty        (pose_ty),
    .pose_tz        (pose_tz),
    .pose_cos       (pose_cos),
    .pose_sin       (pose_sin),
    .pass_start     (pass_start),
    .pass_end       (pass_end),
    .pass_thresh    (pass_thresh),
    .acc_valid      (l0_acc_valid),
    .acc_data       (l0_acc_data),
    .wear_head      (l0_wear_head),
    .wear_head_col  (l0_wear_head_col),
    .wear_gauge     (l0_wear_gauge),
    .wear_gauge_col (l0_wear_gauge_col),
    .tw_valid       (tw_valid),
    .tw_write       (tw_write),
    .tw_part        (tw_part),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tw_rdata       (lane0_tw_rdata)
  );

  generate
    if (LANES == 2) begin : g_lane1
      rpe_lane u_lane1 (
        .clk            (clk),
        .rst_n          (logic_rst_n),
        .sram_rst_n     (sram_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2]),
        .pt_valid       (l1_pt_valid),
        .pt_y           (l1_pt_y),
        .pt_z           (l1_pt_z),
        .pt_q           (l1_pt_q),
        .pt_col         (l1_pt_col),
        .pose_ty        (pose_ty),
        .pose_tz        (pose_tz),
        .pose_cos       (pose_cos),
        .pose_sin       (pose_sin),
        .pass_start     (pass_start),
        .pass_end       (pass_end),
        .pass_thresh    (pass_thresh),
        .acc_valid      (l1_acc_valid),
        .acc_data       (l1_acc_data),
        .wear_head      (l1_wear_head),
        .wear_head_col  (l1_wear_head_col),
        .wear_gauge     (l1_wear_gauge),
        .wear_gauge_col (l1_wear_gauge_col),
        .tw_valid       (tw_valid),
        .tw_write       (tw_write),
        .tw_part        (tw_part),
        .tw_addr        (tw_addr),
        .tw_data        (tw_data),
        .tw_rdata       (lane1_tw_rdata)
      );
    end else begin : g_no_lane1
      // A read-back of the lane 1 table returns the one table there is
      assign l1_acc_valid      = 1'b0;
      assign l1_acc_data       = 48'd0;
      assign l1_wear_head      = 15'd0;
      assign l1_wear_head_col  = 10'd0;
      assign l1_wear_gauge     = 15'd0;
      assign l1_wear_gauge_col = 10'd0;
      assign lane1_tw_rdata    = lane0_tw_rdata;
      assign scan_out[3:2]     = 2'b00;
    end
  endgenerate

  assign scan_out[7:4] = 4'b0000;

  // Results
  rpe_result u_result (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .res_load  (res_load),
    .res_word0 (res_word0),
    .res_word1 (res_word1),
    .res_word2 (res_word2),
    .res_word3 (res_word3),
    .res_word4 (res_word4),
    .res_word5 (res_word5),
    .res_word6 (res_word6),
    .res_word7 (res_word7),
    .res_free  (res_free),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // Sticky status. Revision A never sets MARK (bit 6).
  rpe_status u_status (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .set_flags   (status_set),
    .clear       (status_clear),
    .status_word (status_word)
  );

  // Count out the fit and calibration pipelines after the last column
  reg [5:0] pipe_count;

  always @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      pipe_count <= 6'd0;
    end else if (col_valid) begin
      pipe_count <= PIPE_CYCLES;
    end else if (pipe_count != 6'd0) begin
      pipe_count <= pipe_count - 6'd1;
    end
  end

  assign core_idle = front_idle & ~col_valid & (pipe_count == 6'd0) & anchor_idle & seq_idle;

endmodule
