// Stripe input and profile framing

module rpe_stripe_in (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       stripe_valid,
  input  wire       stripe_sop,
  input  wire [9:0] stripe_row,
  input  wire [9:0] stripe_im,
  input  wire [9:0] stripe_i0,
  input  wire [9:0] stripe_ip,
  output wire       stripe_ready,
  input  wire       ctl_enable,
  input  wire [1:0] buf_release,
  output reg        col_valid,
  output reg  [9:0] col_u,
  output reg  [9:0] col_row,
  output reg  [9:0] col_im,
  output reg  [9:0] col_i0,
  output reg  [9:0] col_ip,
  output reg        col_filler,
  output reg        col_buf,
  output reg        col_sop,
  output reg        col_last,
  output reg  [1:0] col_flags,
  output wire       front_idle
);

  // Skid buffer
  reg        ready_q;
  reg        capture_valid;
  reg        capture_sop;
  reg [39:0] capture_data;
  reg        skid_valid;
  reg        skid_sop;
  reg [39:0] skid_data;

  // Framing state
  reg [9:0]  next_u;
  reg        filling;
  reg        synced;
  reg        long_pending;
  reg        profile_long;
  reg        profile_buf;
  reg [1:0]  buf_busy;

  // Select the oldest held column
  wire        head_valid = capture_valid | skid_valid;
  wire        head_sop = skid_valid ? skid_sop : capture_sop;
  wire [39:0] head_data = skid_valid ? skid_data : capture_data;

  wire in_profile = |next_u;
  wire last_column = &next_u;
  wire buf_free = ~buf_busy[profile_buf];
  wire head_ready = ctl_enable & ~filling & head_valid;

  // Choose the action on the head column
  wire start_fill = head_ready & head_sop & in_profile;
  wire start_profile = head_ready & head_sop & ~in_profile & buf_free;
  wire pass_column = head_ready & ~head_sop & in_profile;
  wire drop_column = head_ready & ~head_sop & ~in_profile;
  wire take = start_profile | pass_column | drop_column;
  wire emit = (ctl_enable & filling) | start_profile | pass_column;
  wire end_profile = emit & last_column;
  wire abandon = ~ctl_enable & in_profile;

  // Advance the skid entries
  wire capture_leaves = ~skid_valid | take;
  wire skid_valid_next = skid_valid ? (~take | capture_valid) : (capture_valid & ~take);
  wire capture_valid_next = ready_q ? stripe_valid : (capture_valid & ~capture_leaves);
  wire filling_next = filling ? ~end_profile : start_fill;

  // Hold ready low while fillers go out, so no column is taken during insertion
  wire ready_next = ~(capture_valid_next & skid_valid_next) & ~filling_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!ctl_enable) begin
      ready_q <= 1'b1;
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  assign stripe_ready = ready_q;

  // Capture the stripe inputs at the port
  always @(posedge clk) begin
    if (ready_q) begin
      capture_sop <= stripe_sop;
      capture_data <= {stripe_row, stripe_im, stripe_i0, stripe_ip};
    end
  end

  // Move a waiting column into the skid entry
  always @(posedge clk) begin
    if (capture_leaves) begin
      skid_sop <= capture_sop;
      skid_data <= capture_data;
    end
  end

  // Count columns and track the profile
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_u <= 10'd0;
      filling <= 1'b0;
      synced <= 1'b0;
      long_pending <= 1'b0;
      profile_long <= 1'b0;
      profile_buf <= 1'b0;
    end else if (!ctl_enable) begin
      next_u <= 10'd0;
      filling <= 1'b0;
      synced <= 1'b0;
      long_pending <= 1'b0;
    end else begin
      if (emit) begin
        next_u <= next_u + 10'd1;
      end
      filling <= filling_next;
      if (start_profile) begin
        synced <= 1'b1;
        long_pending <= 1'b0;
        profile_long <= long_pending;
      end else if (drop_column & synced) begin
        long_pending <= 1'b1;
      end
      if (end_profile) begin
        profile_buf <= ~profile_buf;
      end
    end
  end

  // Mark buffers busy from the first column to the release
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_busy <= 2'b00;
    end else begin
      if (start_profile) begin
        buf_busy[profile_buf] <= 1'b1;
      end
      if (abandon) begin
        buf_busy[profile_buf] <= 1'b0;
      end
      if (buf_release[0]) begin
        buf_busy[0] <= 1'b0;
      end
      if (buf_release[1]) begin
        buf_busy[1] <= 1'b0;
      end
    end
  end

  // Register the column for the fit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= emit;
    end
  end

  always @(posedge clk) begin
    col_u <= next_u;
    col_row <= head_data[39:30];
    col_im <= head_data[29:20];
    col_i0 <= head_data[19:10];
    col_ip <= head_data[9:0];
    col_filler <= filling;
    col_buf <= profile_buf;
    col_sop <= ~in_profile;
    col_last <= last_column;
    col_flags <= {profile_long, filling};
  end

  assign front_idle = ~capture_valid & ~skid_valid & ~col_valid & ~in_profile;

endmodule
