module deskew_bank (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            enable,
  input  logic            test_enable,

  input  logic [1:0][63:0] pair_data,
  input  logic [1:0][5:0]  pair_address,
  input  logic [1:0]       pair_ready,
  input  logic [1:0]       commit,
  input  logic [1:0][3:0]  commit_slot,
  input  logic [1:0]       lane_start,
  input  logic [1:0][3:0]  lane_slot,

  input  logic            boundary,
  input  logic [3:0]      next_slot,
  input  logic [11:0]     cell_stamp,

  output logic [1:0][31:0] word,
  output logic [1:0]       flag,
  output logic [1:0]       match
);

  logic        write_turn;
  logic [1:0]  write_waiting;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic [1:0][15:0] slot_flag;

  logic        read_enable;
  logic [6:0]  read_address;
  logic [2:0]  read_step;
  logic [63:0] read_data;
  logic        sram_valid;
  logic        sram_port;
  logic [1:0]  sram_pair;

  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic [31:0] spare_a;
  logic        capture_a_clock;
  logic        capture_b_clock;
  logic        spare_a_clock;

  logic        word_busy;
  logic [2:0]  word_index;
  logic        word_start;

  // write slot arbiter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_turn <= 1'b0;
      write_waiting <= 2'b00;
    end else begin
      write_turn <= ~write_turn;
      write_waiting[0] <= (pair_ready[0] | write_waiting[0]) & write_turn;
      write_waiting[1] <= (pair_ready[1] | write_waiting[1]) & ~write_turn;
    end
  end

  assign write_enable = write_turn ? pair_ready[1] | write_waiting[1] : pair_ready[0] | write_waiting[0];
  assign write_address = {write_turn, pair_address[write_turn]};
  assign write_data = pair_data[write_turn];

  sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // slot flags
  // A lane that starts into a slot clears its flag, two edges before its first pair is written. Pairs are
  // written ahead of the commit, so a committed lane partly overwritten by a lane that then fails must not read as present.
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      slot_flag <= '0;
      flag <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (commit[port] && commit_slot[port] == 4'(slot)) begin
            slot_flag[port][slot] <= 1'b1;
          end else if (lane_start[port] && lane_slot[port] == 4'(slot)) begin
            slot_flag[port][slot] <= 1'b0;
          end else if (boundary && next_slot == 4'(slot)) begin
            slot_flag[port][slot] <= 1'b0;
          end
        end
        if (boundary) begin
          flag[port] <= slot_flag[port][next_slot] & ~(lane_start[port] && lane_slot[port] == next_slot);
        end
      end
    end
  end

  // read sequencing, port a then port b for each pair
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      read_enable <= 1'b0;
      read_address <= 7'd0;
      read_step <= 3'd0;
    end else if (boundary) begin
      read_enable <= 1'b1;
      read_address <= {1'b0, next_slot, 2'd0};
      read_step <= 3'd1;
    end else if (read_enable && read_step != 3'd0) begin
      read_address <= {read_step[0], cell_stamp[3:0], read_step[2:1]};
      read_step <= read_step + 3'd1;
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sram_port <= read_address[6];
    sram_pair <= read_address[1:0];
    if (!reset_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= read_enable;
    end
  end

  // read capture and stamp compare
  clock_gate u_capture_a_gate (
    .clk         (clk),
    .enable      (sram_valid & ~sram_port),
    .test_enable (test_enable),
    .gated_clk   (capture_a_clock)
  );

  clock_gate u_capture_b_gate (
    .clk         (clk),
    .enable      (sram_valid & sram_port),
    .test_enable (test_enable),
    .gated_clk   (capture_b_clock)
  );

  always_ff @(posedge capture_a_clock) begin
    capture_a <= read_data;
  end

  always_ff @(posedge capture_b_clock) begin
    capture_b <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match <= 2'b00;
    end else if (sram_valid && sram_pair == 2'd0) begin
      match[sram_port] <= read_data[11:0] == cell_stamp;
    end
  end

  // word alignment
  assign word_start = sram_valid & sram_port & (sram_pair == 2'd0);

  always_ff @(posedge clk) begin
    if (word_start) begin
      word_index <= 3'd0;
    end else if (word_busy) begin
      word_index <= word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_busy <= 1'b0;
    end else if (word_start) begin
      word_busy <= 1'b1;
    end else if (word_index == 3'd7) begin
      word_busy <= 1'b0;
    end
  end

  // port a keeps its odd word one cycle longer, because its next pair lands before that word is due
  clock_gate u_spare_a_gate (
    .clk         (clk),
    .enable      (word_busy & ~word_index[0]),
    .test_enable (test_enable),
    .gated_clk   (spare_a_clock)
  );

  always_ff @(posedge spare_a_clock) begin
    spare_a <= capture_a[63:32];
  end

  always_ff @(posedge clk) begin
    if (word_index[0]) begin
      word[0] <= spare_a;
      word[1] <= capture_b[63:32];
    end else begin
      word[0] <= capture_a[31:0];
      word[1] <= capture_b[31:0];
    end
  end

endmodule
