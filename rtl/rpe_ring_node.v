// Ring node

module rpe_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  input  wire        ring_in_valid,
  input  wire        ring_in_sop,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg         ring_out_sop,
  output reg  [15:0] ring_out_data,

  output wire        link_request,
  input  wire        link_ack,
  input  wire        link_down,
  input  wire        clk_running,
  input  wire        clk_enabled,
  input  wire        clk_idle,

  output reg         update_toggle,
  output reg  [32:0] update_word,
  input  wire        update_ack,

  output reg         readback_toggle,
  output reg  [13:0] readback_request,
  input  wire        readback_ack,
  input  wire [63:0] readback_answer,
  input  wire        readback_refused,

  output wire        fifo_clear,
  output wire        fifo_push,
  output wire [74:0] fifo_data,
  input  wire        fifo_full,
  input  wire        fifo_zero
);

  localparam [3:0] NODE_NUMBER = 4'd3;

  localparam [1:0] ACTION_NONE  = 2'd0;
  localparam [1:0] ACTION_READ  = 2'd1;
  localparam [1:0] ACTION_WRITE = 2'd2;
  localparam [1:0] ACTION_TABLE = 2'd3;

  localparam [1:0] LINK_CLOSED  = 2'b00;
  localparam [1:0] LINK_CLEARED = 2'b01;
  localparam [1:0] LINK_OPENING = 2'b10;
  localparam [1:0] LINK_OPEN    = 2'b11;

  reg        in_valid;
  reg        in_sop;
  reg [15:0] in_data;

  reg [2:0]  position;
  reg [1:0]  action;
  reg [2:0]  target;
  reg [7:0]  table_address;
  reg [63:0] word;
  reg [63:0] read_value;

  reg        enable;
  reg [2:0]  iter;
  reg [15:0] conv;
  reg [12:0] robust;
  reg [13:0] readback_select;
  reg [63:0] readback_data;
  reg        readback_pending;
  reg        readback_sent;
  reg        readback_valid;
  reg        readback_unserved;
  reg        update_dirty;

  reg [1:0]  link_state;

  wire ack_sync;
  wire down_sync;
  wire update_ack_sync;
  wire readback_ack_sync;
  wire running_sync;
  wire enabled_sync;
  wire idle_sync;

  // Link handshake inputs, pessimistic after a ring reset
  rpe_sync #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (link_ack),
    .q     (ack_sync)
  );

  rpe_sync #(.RESET_VALUE(1'b1)) u_sync_down (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (link_down),
    .q     (down_sync)
  );

  rpe_sync u_sync_update_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (update_ack),
    .q     (update_ack_sync)
  );

  rpe_sync u_sync_readback_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (readback_ack),
    .q     (readback_ack_sync)
  );

  // Keep the status flags sampling through a ring reset, so STATUS and the
  // refusal rules are current in the first cycle after it
  rpe_sync u_sync_running (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_running),
    .q     (running_sync)
  );

  rpe_sync u_sync_enabled (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_enabled),
    .q     (enabled_sync)
  );

  rpe_sync u_sync_idle (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_idle),
    .q     (idle_sync)
  );

  // Link state
  //
  // The ring raises link_request, the clk side answers with link_ack once
  // its pointers and toggles are zero, and either side drops its signal to
  // close. The ring clears its own pointer and toggles only after link_ack
  // has fallen, so the clk side never samples them while they jump, and a
  // clk reset (link_down) always forces a full close before the reopen.
  wire link_open = (link_state == LINK_OPEN);
  wire clk_lost = down_sync | (link_open & ~ack_sync);
  wire link_close = link_state[1] & clk_lost;
  wire link_up = link_open & ack_sync & ~down_sync;
  wire channel_clear = ~link_state[1] & ~ack_sync;
  wire clk_side_zero = fifo_zero & ~update_ack_sync & ~readback_ack_sync;

  assign link_request = link_state[1];
  assign fifo_clear = channel_clear;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      link_state <= LINK_CLOSED;
    end else if (link_close) begin
      link_state <= LINK_CLOSED;
    end else if ((link_state == LINK_CLOSED) && !ack_sync) begin
      link_state <= LINK_CLEARED;
    end else if ((link_state == LINK_CLEARED) && !ack_sync && !down_sync) begin
      link_state <= LINK_OPENING;
    end else if ((link_state == LINK_OPENING) && ack_sync && clk_side_zero) begin
      link_state <= LINK_OPEN;
    end
  end

  // Capture the incoming flit
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Decode the header
  wire       header = in_valid & in_sop;
  wire       body = in_valid & ~in_sop;
  wire       addressed = header & (in_data[15:12] == NODE_NUMBER) & ~in_data[11];
  wire [1:0] operation = in_data[9:8];
  wire [7:0] number = in_data[7:0];

  wire read_ok = (operation == 2'd0) & (number < 8'd7);
  wire control_ok = number < 8'd4;
  wire select_ok = (number == 8'd5) & ~readback_pending & running_sync;
  wire write_ok = (operation == 2'd1) & (control_ok | select_ok);
  wire fifo_ok = link_up & ~fifo_full & running_sync & idle_sync & ~enable;
  wire table_ok = (operation == 2'd2) & (number < 8'd5) & fifo_ok;
  wire accepted = read_ok | write_ok | table_ok;

  // Locate the flit in its packet
  wire data_flit = body & (position >= 3'd2) & (position <= 3'd5);
  wire last_flit = body & (position == 3'd5);
  wire [63:0] value = {in_data, word[63:16]};

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 3'd6;
    end else if (header) begin
      position <= 3'd1;
    end else if (body && (position != 3'd6)) begin
      position <= position + 3'd1;
    end
  end

  // Track the accepted operation until its last data flit. A table write
  // is dropped if the link closes before its word reaches the FIFO.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      action <= ACTION_NONE;
    end else if (header) begin
      action <= (addressed & accepted) ? operation + 2'd1 : ACTION_NONE;
    end else if (last_flit || ((action == ACTION_TABLE) && !link_up)) begin
      action <= ACTION_NONE;
    end
  end

  // Sample the register value at the header, then shift the data flits
  wire       update_busy = update_toggle != update_ack_sync;
  wire [7:0] status = {update_dirty | (link_up & update_busy), readback_unserved, readback_valid,
                       readback_pending, link_up, ~running_sync, idle_sync, enabled_sync};

  always @(*) begin
    case (number[2:0])
      3'd0: read_value = {63'd0, enable};
      3'd1: read_value = {61'd0, iter};
      3'd2: read_value = {48'd0, conv};
      3'd3: read_value = {51'd0, robust};
      3'd4: read_value = {56'd0, status};
      3'd5: read_value = {48'd0, readback_select[13:8], 2'd0, readback_select[7:0]};
      3'd6: read_value = readback_data;
      default: read_value = 64'd0;
    endcase
  end

  always @(posedge ring_clk) begin
    if (header) begin
      target <= number[2:0];
      word <= read_value;
    end else if (data_flit) begin
      word <= value;
    end
    if (body && (position == 3'd1)) begin
      table_address <= in_data[7:0];
    end
  end

  // Forward the flit, answering headers and read data
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_sop <= in_sop;
    end
  end

  always @(posedge ring_clk) begin
    if (addressed) begin
      ring_out_data <= {in_data[15:12], 1'b1, ~accepted, in_data[9:0]};
    end else if (data_flit && (action == ACTION_READ)) begin
      ring_out_data <= word[15:0];
    end else begin
      ring_out_data <= in_data;
    end
  end

  // Write the registers
  wire register_write = last_flit & (action == ACTION_WRITE);
  wire control_write = register_write & ~target[2];
  wire select_write = register_write & (target == 3'd5);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      iter <= 3'd6;
      conv <= 16'd4;
      robust <= 13'd128;
      readback_select <= 14'd0;
    end else if (register_write) begin
      if (target == 3'd0) begin
        enable <= value[0];
      end
      if (target == 3'd1) begin
        iter <= value[2:0];
      end
      if (target == 3'd2) begin
        conv <= value[15:0];
      end
      if (target == 3'd3) begin
        robust <= value[12:0];
      end
      if (target == 3'd5) begin
        readback_select <= {value[15:10], value[7:0]};
      end
    end
  end

  // Push an accepted table word
  assign fifo_push = last_flit & (action == ACTION_TABLE);
  assign fifo_data = {target, table_address, value};

  // Send the control values, again after every clk side close, because
  // its shadow copies then hold their reset values
  wire update_start = link_up & update_dirty & ~update_busy;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_dirty <= 1'b0;
    end else if (control_write || link_close) begin
      update_dirty <= 1'b1;
    end else if (update_start) begin
      update_dirty <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (channel_clear) begin
      update_toggle <= 1'b0;
    end else if (update_start) begin
      update_toggle <= ~update_toggle;
    end
    if (update_start) begin
      update_word <= {enable, iter, conv, robust};
    end
  end

  // Run the read-back. A request waits for the link, and a clk reset
  // cancels it and clears RB_DATA.
  wire readback_send = link_up & readback_pending & ~readback_sent;
  wire readback_done = link_up & readback_sent & (readback_toggle == readback_ack_sync);
  wire readback_cancel = readback_pending & clk_lost;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      readback_pending <= 1'b0;
      readback_sent <= 1'b0;
      readback_valid <= 1'b0;
      readback_unserved <= 1'b0;
      readback_data <= 64'd0;
    end else if (select_write) begin
      readback_pending <= 1'b1;
      readback_sent <= 1'b0;
      readback_valid <= 1'b0;
      readback_unserved <= 1'b0;
    end else if (readback_cancel) begin
      readback_pending <= 1'b0;
      readback_sent <= 1'b0;
      readback_unserved <= 1'b1;
      readback_data <= 64'd0;
    end else if (readback_done) begin
      readback_pending <= 1'b0;
      readback_sent <= 1'b0;
      readback_valid <= ~readback_refused;
      readback_unserved <= readback_refused;
      readback_data <= readback_answer;
    end else if (readback_send) begin
      readback_sent <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (channel_clear) begin
      readback_toggle <= 1'b0;
    end else if (readback_send) begin
      readback_toggle <= ~readback_toggle;
    end
    if (readback_send) begin
      readback_request <= readback_select;
    end
  end

endmodule
