// Ring node and clock-domain crossing

module rpe_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,

  input  wire        ring_in_valid,
  input  wire        ring_in_sop,
  input  wire [15:0] ring_in_data,
  output wire        ring_out_valid,
  output wire        ring_out_sop,
  output wire [15:0] ring_out_data,

  output wire        ctl_enable,
  output wire [2:0]  ctl_max_iter,
  output wire [15:0] ctl_conv,
  output wire [12:0] ctl_robust,
  input  wire        core_idle,

  output wire        cfg_valid,
  output wire        cfg_write,
  output wire [1:0]  cfg_bank,
  output wire [7:0]  cfg_addr,
  output wire [63:0] cfg_wdata,
  input  wire [63:0] cap_word0,
  input  wire [63:0] cap_word1,
  input  wire [63:0] cap_word2,
  input  wire [63:0] cap_word3,

  output wire        tw_valid,
  output wire        tw_write,
  output wire [1:0]  tw_part,
  output wire [7:0]  tw_addr,
  output wire [15:0] tw_data,
  input  wire [15:0] lane0_tw_rdata,
  input  wire [15:0] lane1_tw_rdata,

  input  wire [15:0] status_word,
  output wire        status_clear
);

  wire        link_request;
  wire        link_ack;
  wire        link_down;
  wire        clk_running;
  wire        clk_idle;

  wire        update_toggle;
  wire [32:0] update_word;
  wire        update_ack;

  wire        readback_toggle;
  wire [13:0] readback_request;
  wire        readback_ack;
  wire [63:0] readback_answer;
  wire        readback_refused;

  wire        write_clear;
  wire        push;
  wire [74:0] push_data;
  wire        full;
  wire        write_zero;
  wire        read_clear;
  wire        pop;
  wire        empty;
  wire [74:0] pop_data;
  wire        read_zero;

  rpe_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sop       (ring_in_sop),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sop      (ring_out_sop),
    .ring_out_data     (ring_out_data),
    .link_request      (link_request),
    .link_ack          (link_ack),
    .link_down         (link_down),
    .clk_running       (clk_running),
    .clk_enabled       (ctl_enable),
    .clk_idle          (clk_idle),
    .update_toggle     (update_toggle),
    .update_word       (update_word),
    .update_ack        (update_ack),
    .readback_toggle   (readback_toggle),
    .readback_request  (readback_request),
    .readback_ack      (readback_ack),
    .readback_answer   (readback_answer),
    .readback_refused  (readback_refused),
    .fifo_clear        (write_clear),
    .fifo_push         (push),
    .fifo_data         (push_data),
    .fifo_full         (full),
    .fifo_zero         (write_zero)
  );

  rpe_table_fifo u_fifo (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .write_clear (write_clear),
    .push        (push),
    .push_data   (push_data),
    .full        (full),
    .write_zero  (write_zero),
    .clk         (clk),
    .rst_n       (rst_n),
    .read_clear  (read_clear),
    .pop         (pop),
    .empty       (empty),
    .pop_data    (pop_data),
    .read_zero   (read_zero)
  );

  rpe_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .sram_rst_n       (sram_rst_n),
    .link_request     (link_request),
    .link_ack         (link_ack),
    .link_down        (link_down),
    .running          (clk_running),
    .engine_idle      (clk_idle),
    .update_toggle    (update_toggle),
    .update_word      (update_word),
    .update_ack       (update_ack),
    .readback_toggle  (readback_toggle),
    .readback_request (readback_request),
    .readback_ack     (readback_ack),
    .readback_answer  (readback_answer),
    .readback_refused (readback_refused),
    .fifo_clear       (read_clear),
    .fifo_pop         (pop),
    .fifo_empty       (empty),
    .fifo_data        (pop_data),
    .fifo_zero        (read_zero),
    .ctl_enable       (ctl_enable),
    .ctl_max_iter     (ctl_max_iter),
    .ctl_conv         (ctl_conv),
    .ctl_robust       (ctl_robust),
    .core_idle        (core_idle),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_bank         (cfg_bank),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cap_word0        (cap_word0),
    .cap_word1        (cap_word1),
    .cap_word2        (cap_word2),
    .cap_word3        (cap_word3),
    .tw_valid         (tw_valid),
    .tw_write         (tw_write),
    .tw_part          (tw_part),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .lane0_tw_rdata   (lane0_tw_rdata),
    .lane1_tw_rdata   (lane1_tw_rdata),
    .status_word      (status_word),
    .status_clear     (status_clear)
  );

endmodule
