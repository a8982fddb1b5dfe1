// Core clock control and table access

module rpe_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,

  input  wire        link_request,
  output reg         link_ack,
  output reg         link_down,
  output reg         running,
  output reg         engine_idle,

  input  wire        update_toggle,
  input  wire [32:0] update_word,
  output reg         update_ack,

  input  wire        readback_toggle,
  input  wire [13:0] readback_request,
  output reg         readback_ack,
  output reg  [63:0] readback_answer,
  output reg         readback_refused,

  output wire        fifo_clear,
  output wire        fifo_pop,
  input  wire        fifo_empty,
  input  wire [74:0] fifo_data,
  input  wire        fifo_zero,

  output reg         ctl_enable,
  output reg  [2:0]  ctl_max_iter,
  output reg  [15:0] ctl_conv,
  output reg  [12:0] ctl_robust,
  input  wire        core_idle,

  output reg         cfg_valid,
  output wire        cfg_write,
  output reg  [1:0]  cfg_bank,
  output wire [7:0]  cfg_addr,
  output wire [63:0] cfg_wdata,
  input  wire [63:0] cap_word0,
  input  wire [63:0] cap_word1,
  input  wire [63:0] cap_word2,
  input  wire [63:0] cap_word3,

  output reg         tw_valid,
  output wire        tw_write,
  output reg  [1:0]  tw_part,
  output wire [7:0]  tw_addr,
  output wire [15:0] tw_data,
  input  wire [15:0] lane0_tw_rdata,
  input  wire [15:0] lane1_tw_rdata,

  input  wire [15:0] status_word,
  output reg         status_clear
);

  localparam [2:0] JOB_CAL_WRITE  = 3'd0;
  localparam [2:0] JOB_LANE_WRITE = 3'd1;
  localparam [2:0] JOB_CAL_READ   = 3'd2;
  localparam [2:0] JOB_LANE0_READ = 3'd3;
  localparam [2:0] JOB_LANE1_READ = 3'd4;
  localparam [2:0] JOB_NODE_WORD  = 3'd5;
  localparam [2:0] JOB_STATUS     = 3'd6;
  localparam [2:0] JOB_REFUSE     = 3'd7;

  reg        update_late;
  reg        readback_late;
  reg        enable_request;
  reg        job_active;
  reg [2:0]  job;
  reg [2:0]  step;
  reg [2:0]  start_job;
  reg        access_write;
  reg [7:0]  access_address;
  reg [63:0] write_data;
  reg [63:0] node_word;

  wire request_sync;
  wire update_sync;
  wire readback_sync;

  // Synchronize the link request, pessimistic after a clk reset
  rpe_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_request),
    .q     (request_sync)
  );

  rpe_sync u_sync_update (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_toggle),
    .q     (update_sync)
  );

  rpe_sync u_sync_readback (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (readback_toggle),
    .q     (readback_sync)
  );

  // Delay the toggles one stage more than the link request. A ring reset
  // can corrupt a transfer started at its first edge, and this way the
  // request is seen to drop no later than that toggle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_late <= 1'b0;
      readback_late <= 1'b0;
    end else begin
      update_late <= update_sync;
      readback_late <= readback_sync;
    end
  end

  // Link state
  //
  // After a clk reset link_down stays 1 until the ring has dropped its
  // request, so the ring always sees the close however short the reset.
  // link_ack rises only with the pointers and toggles of both sides at
  // zero, and falls as soon as the request drops.
  wire link_up = link_ack & request_sync;
  wire clk_side_zero = ~update_ack & ~readback_ack & ~job_active;
  wire ring_side_zero = fifo_zero & ~update_late & ~readback_late;

  assign fifo_clear = ~link_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_down <= 1'b1;
      link_ack <= 1'b0;
    end else if (link_down) begin
      link_down <= request_sync;
    end else if (!link_ack) begin
      link_ack <= request_sync & ring_side_zero & clk_side_zero;
    end else begin
      link_ack <= request_sync;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Take the control values into the shadow copies
  wire update_seen = link_up & (update_late != update_ack);
  wire readback_seen = link_up & (readback_late != readback_ack);
  wire enable_next = update_seen ? update_word[32] : enable_request;
  wire [2:0] iter_written = update_word[31:29];

  always @(posedge clk) begin
    if (fifo_clear) begin
      update_ack <= 1'b0;
    end else if (update_seen) begin
      update_ack <= ~update_ack;
    end
  end

  // Disable at once. Enable waits until no table word or read-back is
  // left, because both need the engine disabled.
  wire enable_allowed = ~job_active & (~link_ack | (fifo_empty & ~readback_seen));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request <= 1'b0;
      ctl_enable <= 1'b0;
      engine_idle <= 1'b0;
      ctl_max_iter <= 3'd6;
      ctl_conv <= 16'd4;
      ctl_robust <= 13'd128;
    end else begin
      enable_request <= enable_next;
      ctl_enable <= enable_next & (ctl_enable | enable_allowed);
      engine_idle <= ~ctl_enable & ~enable_request & core_idle;
      if (update_seen) begin
        ctl_max_iter <= (iter_written == 3'd0) ? 3'd1 : ((iter_written == 3'd7) ? 3'd6 : iter_written);
        ctl_conv <= update_word[28:13];
        ctl_robust <= update_word[12:0];
      end
    end
  end

  // Choose the next job, table words first
  wire disabled_idle = ~ctl_enable & core_idle;
  wire [2:0] source = readback_request[13:11];

  assign fifo_pop = link_up & ~fifo_empty & disabled_idle & ~job_active;

  wire readback_start = readback_seen & ~job_active & ~fifo_pop;
  wire job_start = fifo_pop | readback_start;

  always @(*) begin
    if (fifo_pop) begin
      start_job = fifo_data[74] ? JOB_LANE_WRITE : JOB_CAL_WRITE;
    end else if ((source == 3'd0) && disabled_idle) begin
      start_job = JOB_CAL_READ;
    end else if ((source == 3'd1) && disabled_idle) begin
      start_job = JOB_LANE0_READ;
    end else if ((source == 3'd2) && disabled_idle) begin
      start_job = JOB_LANE1_READ;
    end else if (source == 3'd3) begin
      start_job = JOB_NODE_WORD;
    end else if (source == 3'd4) begin
      start_job = JOB_STATUS;
    end else begin
      start_job = JOB_REFUSE;
    end
  end

  // Step through the job
  wire lane_read = (job == JOB_LANE0_READ) | (job == JOB_LANE1_READ);
  wire four_steps = (job == JOB_LANE_WRITE) | (job == JOB_CAL_READ);
  wire [2:0] last_step = lane_read ? 3'd6 : (four_steps ? 3'd3 : 3'd0);
  wire job_done = job_active & (step == last_step);
  wire read_job = (job != JOB_CAL_WRITE) & (job != JOB_LANE_WRITE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job <= JOB_CAL_WRITE;
      step <= 3'd0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job <= start_job;
      step <= 3'd0;
    end else if (job_active) begin
      job_active <= ~job_done;
      step <= step + 3'd1;
    end
  end

  // Drive the table ports
  wire start_cal = job_start & ((start_job == JOB_CAL_WRITE) | (start_job == JOB_CAL_READ));
  wire start_lane = job_start & ((start_job == JOB_LANE_WRITE) | (start_job == JOB_LANE0_READ) | (start_job == JOB_LANE1_READ));

  always @(posedge clk) begin
    if (!sram_rst_n) begin
      cfg_valid <= 1'b0;
      tw_valid <= 1'b0;
      access_write <= 1'b0;
      cfg_bank <= 2'd0;
      tw_part <= 2'd0;
      access_address <= 8'd0;
    end else begin
      cfg_valid <= start_cal;
      tw_valid <= start_lane | (tw_valid & (tw_part != 2'd3));
      if (job_start) begin
        access_write <= fifo_pop;
        cfg_bank <= fifo_pop ? fifo_data[73:72] : readback_request[9:8];
        access_address <= fifo_pop ? fifo_data[71:64] : readback_request[7:0];
        tw_part <= 2'd0;
      end else if (tw_valid) begin
        tw_part <= tw_part + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      write_data <= fifo_data[63:0];
    end else if (tw_valid) begin
      write_data <= {16'd0, write_data[63:16]};
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr = access_address;
  assign cfg_wdata = write_data;
  assign tw_write = access_write;
  assign tw_addr = access_address;
  assign tw_data = write_data[15:0];

  // Copy the status word in the cycle of its clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= readback_start & (start_job == JOB_STATUS) & readback_request[10];
    end
  end

  // Collect the answer and post it
  always @(*) begin
    case (cfg_bank)
      2'd0: node_word = cap_word0;
      2'd1: node_word = cap_word1;
      2'd2: node_word = cap_word2;
      default: node_word = cap_word3;
    endcase
  end

  wire [15:0] lane_rdata = (job == JOB_LANE1_READ) ? lane1_tw_rdata : lane0_tw_rdata;

  always @(posedge clk) begin
    if (job_active && lane_read && (step >= 3'd3)) begin
      readback_answer <= {lane_rdata, readback_answer[63:16]};
    end else if (job_done && read_job) begin
      if (job == JOB_STATUS) begin
        readback_answer <= {48'd0, status_word};
      end else if (job == JOB_REFUSE) begin
        readback_answer <= 64'd0;
      end else begin
        readback_answer <= node_word;
      end
    end
    if (job_done && read_job) begin
      readback_refused <= job == JOB_REFUSE;
    end
  end

  always @(posedge clk) begin
    if (fifo_clear) begin
      readback_ack <= 1'b0;
    end else if (job_done && read_job) begin
      readback_ack <= ~readback_ack;
    end
  end

endmodule
