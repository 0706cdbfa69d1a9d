module schedule_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [3:0]  lead,
  input  logic [31:0] sch_data,
  input  logic        sch_valid,
  output logic        boundary,
  output logic [11:0] counter_next,
  output logic [11:0] cell_stamp,
  output logic        cell_apply,
  output logic [15:0] cell_enable,
  output logic [63:0] cell_select,
  output logic        aligned,
  output logic [3:0]  error_increment,
  output logic [3:1]  error_causes,
  output logic        resync_event
);

  localparam logic [3:0] START_CODE = 4'hA;

  // input register
  logic        word_valid;
  logic [31:0] word_data;

  // receiver
  logic        armed;
  logic        run_live;
  logic [2:0]  run_length;
  logic        first_start_ok;
  logic [11:0] first_stamp;
  logic [15:0] first_enable;
  logic [31:0] second_select;
  logic [31:0] third_select;
  logic        entry_end;
  logic        entry_good;
  logic        entry_malformed;

  // arrival checks, registered the cycle after word 2
  logic        arrival_in_window;
  logic        arrival_queue_full;
  logic        arrival_pairs;
  logic        arrival_on_lead;
  logic [11:0] arriving_distance;

  // alignment
  logic        candidate_valid;
  logic [11:0] candidate_expected;
  logic [3:0]  candidate_age;
  logic [1:0]  drop_run;
  logic [3:0]  lead_aligned;
  logic        align;
  logic        in_order;
  logic        on_phase;
  logic        strike;
  logic        accept;
  logic        dropped;
  logic        realign;
  logic        cut_cell;
  logic        restart;
  logic        push;
  logic [11:0] restart_counter_next;

  // cell-time counter
  logic        boundary_pending;
  logic [2:0]  phase;
  logic [2:0]  phase_following;
  logic        aligned_following;

  // queue
  logic [11:0] slot_stamp [8];
  logic [15:0] slot_enable [8];
  logic [63:0] slot_select [8];
  logic [7:0]  slot_older;
  logic [7:0]  slot_equal;
  logic [2:0]  head;
  logic [3:0]  count;
  logic [2:0]  push_slot;
  logic        push_equal;
  logic [3:0]  pops;

  // boundary plan
  logic [7:0]  older_ordered;
  logic [7:0]  equal_ordered;
  logic [7:0]  valid_ordered;
  logic [7:0]  dropping;
  logic [7:0]  drop_prefix;
  logic [7:0]  first_kept;
  logic [3:0]  drops;
  logic        apply_queued;
  logic        apply_pushed;
  logic [3:0]  plan_drops;
  logic        plan_apply;
  logic        plan_empty;
  logic [2:0]  plan_slot;

  // entries that complete in the two cycles before a boundary
  logic        word_two_arriving;
  logic        bypass_early;
  logic        bypass_late;
  logic        bypass_taken;
  logic        bypass_cancel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sch_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= sch_data;
  end

  // framing
  // a run of valid words is an entry only when it starts after an idle cycle seen while enabled
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      armed <= 1'b0;
      run_live <= 1'b0;
      run_length <= 3'd0;
    end else if (word_valid) begin
      if (run_length == 3'd0) begin
        run_live <= armed;
      end
      if (run_length != 3'd4) begin
        run_length <= run_length + 3'd1;
      end
    end else begin
      armed <= 1'b1;
      run_live <= 1'b0;
      run_length <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && run_length == 3'd0) begin
      first_start_ok <= word_data[31:28] == START_CODE;
      first_stamp <= word_data[27:16];
      first_enable <= word_data[15:0];
    end
    if (word_valid && run_length == 3'd1) begin
      second_select <= word_data;
    end
    if (word_valid && run_length == 3'd2) begin
      third_select <= word_data;
    end
  end

  // the entry is judged at the idle cycle after word 2, two edges after it completes
  assign entry_end = enable && !word_valid && run_live;
  assign entry_good = entry_end && run_length == 3'd3 && first_start_ok;
  assign entry_malformed = entry_end && !entry_good;

  // arrival checks use the counter and queue as they stood at the completion edge
  always_ff @(posedge clk) begin
    arrival_in_window <= arriving_distance[11:3] == 9'd0;
    arrival_queue_full <= count[3];
    arrival_pairs <= candidate_valid && candidate_age == 4'd7 && first_stamp == candidate_expected;
    arrival_on_lead <= arriving_distance == {8'd0, lead_aligned} - 12'd1;
  end

  // alignment and realignment
  // an entry on the boundary phase is judged at phase 1, a whole number of cell times after the one that set the phase
  assign align = entry_good && !aligned && arrival_pairs;
  assign in_order = arrival_in_window && !arrival_queue_full;
  assign on_phase = phase == 3'd1;
  // an arrival in order and on phase but not LEAD ahead strikes too, so that a scheduler restarted on the
  // old phase with other stamps moves the slice to a fresh alignment
  assign strike = entry_good && aligned && !(in_order && on_phase && arrival_on_lead);
  assign realign = strike && drop_run == 2'd3;
  assign accept = entry_good && aligned && in_order && !realign;
  assign dropped = entry_good && aligned && !in_order;
  assign restart = align || realign;
  assign push = (accept && !bypass_early && !bypass_taken) || restart;
  assign restart_counter_next = first_stamp - {8'd0, lead} + 12'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      candidate_valid <= 1'b0;
    end else if (entry_malformed || align) begin
      candidate_valid <= 1'b0;
    end else if (entry_good && !aligned) begin
      candidate_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_good && !aligned) begin
      candidate_expected <= first_stamp + 12'd1;
      candidate_age <= 4'd1;
    end else if (candidate_age != 4'd15) begin
      candidate_age <= candidate_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !enable || !aligned) begin
      drop_run <= 2'd0;
    end else if (realign) begin
      drop_run <= 2'd0;
    end else if (strike) begin
      drop_run <= drop_run + 2'd1;
    end else if (accept) begin
      drop_run <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      aligned <= 1'b0;
    end else if (align) begin
      aligned <= 1'b1;
    end
  end

  // a new lead acts from the next alignment or realignment
  always_ff @(posedge clk) begin
    if (restart) begin
      lead_aligned <= lead;
    end
  end

  // cell-time counter and boundary phase
  // a restart puts the phase two cycles into the cell time, so boundaries fall eight cycles after word 2
  assign phase_following = restart ? 3'd2 : phase + 3'd1;
  assign aligned_following = enable && (aligned || align);

  // the enable gate keeps a boundary out of the cycle in which the slice is disabled
  assign boundary = boundary_pending && enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 3'd0;
      boundary_pending <= 1'b0;
      counter_next <= 12'd0;
    end else begin
      phase <= phase_following;
      boundary_pending <= aligned_following && phase_following == 3'd7;
      if (restart) begin
        counter_next <= restart_counter_next;
      end else if (boundary) begin
        counter_next <= counter_next + 12'd1;
      end
    end
  end

  // queue pointers
  // a restart keeps only the entry that caused it, so the head moves to the slot that it is written to
  assign push_slot = head + count[2:0];
  assign pops = boundary ? plan_drops + {3'd0, plan_apply} : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      head <= 3'd0;
      count <= 4'd0;
    end else if (restart) begin
      head <= push_slot;
      count <= 4'd1;
    end else begin
      head <= head + pops[2:0];
      count <= count - pops + {3'd0, push};
    end
  end

  // queue entries and their compare against the next boundary
  // the flags trail the counter by a cycle, which is safe because a boundary is at least six edges after any counter change
  assign arriving_distance = first_stamp - counter_next;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        write_slot;
    logic [11:0] stored_distance;
    logic [11:0] distance;

    assign write_slot = push && push_slot == i;
    assign stored_distance = slot_stamp[i] - counter_next;
    assign distance = write_slot ? arriving_distance : stored_distance;

    always_ff @(posedge clk) begin
      if (write_slot) begin
        slot_stamp[i] <= first_stamp;
        slot_enable[i] <= first_enable;
        slot_select[i] <= {third_select, second_select};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_older[i] <= 1'b0;
        slot_equal[i] <= 1'b0;
      end else begin
        slot_older[i] <= distance[11];
        slot_equal[i] <= distance == 12'd0;
      end
    end
  end

  // boundary plan
  // worked out every cycle for a boundary at the following edge, including an entry pushed at this edge
  for (genvar k = 0; k < 8; k++) begin : g_order
    logic [2:0] slot;

    assign slot = head + 3'(k);
    assign older_ordered[k] = slot_older[slot];
    assign equal_ordered[k] = slot_equal[slot];
    assign valid_ordered[k] = count > 4'(k);
  end

  assign push_equal = arriving_distance == 12'd0;
  assign dropping = valid_ordered & older_ordered;

  assign drop_prefix[0] = dropping[0];
  assign first_kept[0] = !dropping[0];

  for (genvar k = 1; k < 8; k++) begin : g_prefix
    assign drop_prefix[k] = drop_prefix[k-1] && dropping[k];
    assign first_kept[k] = drop_prefix[k-1] && !dropping[k];
  end

  always_comb begin
    drops = {drop_prefix[7], 3'd0};
    for (int k = 1; k < 8; k++) begin
      if (first_kept[k]) begin
        drops = drops | k[3:0];
      end
    end
  end

  assign apply_queued = |(first_kept & valid_ordered & equal_ordered);
  assign apply_pushed = !(|(first_kept & valid_ordered)) && push && !restart && push_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_drops <= 4'd0;
      plan_apply <= 1'b0;
      plan_empty <= 1'b0;
      plan_slot <= 3'd0;
    end else begin
      plan_drops <= drops;
      plan_apply <= apply_queued || apply_pushed;
      plan_empty <= !(|(first_kept & valid_ordered)) && !push;
      plan_slot <= head + drops[2:0];
    end
  end

  // an entry that completes one or two edges before a boundary is not yet in the queue there,
  // so it is applied from the receiver registers when it would be the head
  assign word_two_arriving = enable && aligned && word_valid && run_live && run_length == 3'd2 && first_start_ok;
  // such an entry is off phase, so it is held back when it will be the fourth in a run and realign instead
  assign bypass_late = boundary && plan_empty && word_two_arriving && !count[3] && push_equal && drop_run != 2'd3;
  assign bypass_early = boundary && plan_empty && accept && push_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_taken <= 1'b0;
    end else begin
      bypass_taken <= bypass_late;
    end
  end

  // A word after word 2 makes that entry malformed, so its cell is idled again at the next edge. The
  // crossbar takes the cell's enables and selects only four edges after the boundary.
  assign bypass_cancel = bypass_taken && word_valid;

  // A realignment one or two edges after a boundary puts the next one only six or seven edges later, which
  // would cut that cell's lanes, so the cell idles. The judging cycle then has phase 0 or 7.
  assign cut_cell = realign && (phase == 3'd7 || phase == 3'd0);

  // cell outputs, loaded at the boundary edge
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      cell_stamp <= 12'd0;
      cell_apply <= 1'b0;
      cell_enable <= 16'd0;
      cell_select <= 64'd0;
    end else if (cut_cell || bypass_cancel) begin
      if (boundary) begin
        cell_stamp <= counter_next;
      end
      cell_apply <= 1'b0;
      cell_enable <= 16'd0;
      cell_select <= 64'd0;
    end else if (bypass_late) begin
      cell_stamp <= counter_next;
      cell_apply <= 1'b1;
      cell_enable <= first_enable;
      cell_select <= {word_data, second_select};
    end else if (bypass_early) begin
      cell_stamp <= counter_next;
      cell_apply <= 1'b1;
      cell_enable <= first_enable;
      cell_select <= {third_select, second_select};
    end else if (boundary) begin
      cell_stamp <= counter_next;
      cell_apply <= plan_apply;
      cell_enable <= plan_apply ? slot_enable[plan_slot] : 16'd0;
      cell_select <= plan_apply ? slot_select[plan_slot] : 64'd0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_increment <= 4'd0;
      resync_event <= 1'b0;
    end else begin
      error_increment <= (boundary ? plan_drops : 4'd0) + {3'd0, entry_malformed || (dropped && !realign)};
      resync_event <= realign;
    end
  end

  // the causes that error_increment adds up, in the cycle that judges them:
  // 3 stale entries dropped at a boundary, 2 a malformed entry, 1 an arriving entry dropped out of order
  assign error_causes = {boundary && plan_drops != 4'd0, entry_malformed, dropped && !realign};

endmodule
