module ingress_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        port_enable,
  input  logic        test_enable,
  input  logic [3:0]  lane_number,

  input  logic [31:0] ing_data,
  input  logic        ing_valid,

  input  logic        realign,

  output logic [63:0] pair_data,
  output logic [5:0]  pair_address,
  output logic        pair_ready,
  output logic        commit,
  output logic [3:0]  commit_slot,
  output logic        lane_start,
  output logic [3:0]  lane_slot,

  output logic        lock,
  output logic        error_event,
  output logic        resync_event
);

  localparam logic [15:0] SYNC_PATTERN = 16'hA5C3;

  logic [31:0] data_q;
  logic        valid_q;
  logic [2:0]  position;
  logic        lane_done;
  logic [11:0] last_stamp;
  logic [31:0] even_word;
  logic [6:0]  idle_count;

  logic        active;
  logic        locked;
  logic        sync_word;
  logic [7:0]  next_upper;
  logic        stamp_ahead;
  logic        stamp_lapsed;
  logic        stamp_ok;
  logic        lane_boundary;
  logic        start_lane;
  logic        data_word;
  logic        frame_error;
  logic        load_even;
  logic        load_pair;
  logic        even_clock;
  logic        pair_clock;

  // input register
  always_ff @(posedge clk) begin
    data_q <= ing_data;
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ing_valid;
    end
  end

  // word checks
  assign active = enable & port_enable;
  assign locked = lock & ~realign;
  assign sync_word = (data_q[31:16] == SYNC_PATTERN) & (data_q[15:12] == lane_number);

  // stamp 1 to 15 ahead, compared in two halves to keep a 12-bit subtractor off this path
  assign next_upper = last_stamp[11:4] + 8'd1;
  assign stamp_ahead = ((data_q[11:4] == last_stamp[11:4]) & (data_q[3:0] > last_stamp[3:0]))
                     | ((data_q[11:4] == next_upper) & (data_q[3:0] < last_stamp[3:0]));
  assign lane_boundary = locked & (position == 3'd0);

  // A port idle for 15 cell times sends a stamp 16 or more ahead. The count stops at 116, midway between
  // the gaps before a stamp 15 ahead (112) and 16 ahead (120), so that the link delay may move a little.
  always_ff @(posedge clk) begin
    if (!reset_n || valid_q) begin
      idle_count <= 7'd0;
    end else if (idle_count != 7'd116) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  assign stamp_lapsed = idle_count == 7'd116;
  assign stamp_ok = stamp_ahead | stamp_lapsed;

  // a sync word that fails in lock still opens a lane through the hunt rule
  assign start_lane = active & valid_q & sync_word & (~locked | lane_boundary);
  assign data_word = active & valid_q & locked & (position != 3'd0);
  assign frame_error = active & locked & (valid_q ? lane_boundary & ~(sync_word & stamp_ok) : position != 3'd0);

  // checker state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock <= 1'b0;
      position <= 3'd0;
      lane_done <= 1'b0;
      error_event <= 1'b0;
      resync_event <= 1'b0;
      commit <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      error_event <= frame_error;
      resync_event <= start_lane & ~(lane_boundary & stamp_ok);
      commit <= active & lane_done & locked & (~valid_q | (sync_word & stamp_ahead));
      lane_start <= start_lane;
      lane_done <= data_word & (position == 3'd7);
      if (start_lane) begin
        lock <= 1'b1;
        position <= 3'd1;
      end else if (data_word) begin
        position <= position + 3'd1;
      end else if (!active || frame_error || realign) begin
        lock <= 1'b0;
        position <= 3'd0;
      end
    end
  end

  // stamp of the lane in progress, and of a finished lane until its commit
  always_ff @(posedge clk) begin
    commit_slot <= last_stamp[3:0];
    if (start_lane) begin
      last_stamp <= data_q[11:0];
    end
  end

  assign lane_slot = last_stamp[3:0];

  // pair staging
  assign load_even = start_lane | (data_word & ~position[0]);
  assign load_pair = data_word & position[0];

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (load_even),
    .test_enable (test_enable),
    .gated_clk   (even_clock)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load_pair),
    .test_enable (test_enable),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge even_clock) begin
    even_word <= data_q;
  end

  always_ff @(posedge pair_clock) begin
    pair_data <= {data_q, even_word};
    pair_address <= {last_stamp[3:0], position[2:1]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= load_pair;
    end
  end

endmodule
