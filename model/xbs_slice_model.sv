package xbs_model_pkg;

  localparam int PORTS = 16;
  localparam int SLOTS = 16;
  localparam int DEPTH = 6;
  localparam int QUEUE_ENTRIES = 8;
  localparam int CELL_CYCLES = 8;
  localparam int EGRESS_LATENCY = 6;
  localparam int STAMP_LAPSE_GAP = 116;
  localparam bit [15:0] SYNC_PATTERN = 16'hA5C3;
  localparam bit [3:0] START_CODE = 4'hA;
  localparam bit [31:0] ID_VALUE = 32'h5842_5302;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0400;
  localparam bit [15:0] PORT_ENABLE_RESET = 16'hFFFF;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_PORT_ENABLE = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_SCH_STATUS = 12'h010;
  localparam bit [11:0] ADDR_SCH_ERRORS = 12'h014;
  localparam bit [11:0] ADDR_SCH_RESYNCS = 12'h018;
  localparam bit [11:0] ADDR_VOTE_FALLS = 12'h01C;
  localparam bit [11:0] ADDR_ING_ERRORS = 12'h100;
  localparam bit [11:0] ADDR_ING_RESYNCS = 12'h140;
  localparam bit [11:0] ADDR_EGR_DROPS = 12'h180;

  // register index: 0 to 7 for the first eight words, then the three counter arrays
  localparam int REGISTERS = 56;

  localparam int INDEX_ING_ERRORS = 8;
  localparam int INDEX_ING_RESYNCS = 24;
  localparam int INDEX_EGR_DROPS = 40;

  localparam longint NEVER = -64'sd1000000;

  function automatic int register_index(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    if (word < 12'h020) begin
      return int'(word[11:2]);
    end
    if (word >= ADDR_ING_ERRORS && word < ADDR_ING_ERRORS + 12'h040) begin
      return INDEX_ING_ERRORS + int'(word[5:2]);
    end
    if (word >= ADDR_ING_RESYNCS && word < ADDR_ING_RESYNCS + 12'h040) begin
      return INDEX_ING_RESYNCS + int'(word[5:2]);
    end
    if (word >= ADDR_EGR_DROPS && word < ADDR_EGR_DROPS + 12'h040) begin
      return INDEX_EGR_DROPS + int'(word[5:2]);
    end
    return -1;
  endfunction

  function automatic bit [11:0] register_address(int index);
    if (index < INDEX_ING_ERRORS) begin
      return 12'(index * 4);
    end
    if (index < INDEX_ING_RESYNCS) begin
      return ADDR_ING_ERRORS + 12'((index - INDEX_ING_ERRORS) * 4);
    end
    if (index < INDEX_EGR_DROPS) begin
      return ADDR_ING_RESYNCS + 12'((index - INDEX_ING_RESYNCS) * 4);
    end
    return ADDR_EGR_DROPS + 12'((index - INDEX_EGR_DROPS) * 4);
  endfunction

  function automatic string register_name(int index);
    case (index)
      0: return "ID";
      1: return "CONTROL";
      2: return "PORT_ENABLE";
      3: return "STATUS";
      4: return "SCH_STATUS";
      5: return "SCH_ERRORS";
      6: return "SCH_RESYNCS";
      7: return "VOTE_FALLS";
      default: ;
    endcase
    if (index < INDEX_ING_RESYNCS) begin
      return $sformatf("ING_ERRORS[%0d]", index - INDEX_ING_ERRORS);
    end
    if (index < INDEX_EGR_DROPS) begin
      return $sformatf("ING_RESYNCS[%0d]", index - INDEX_ING_RESYNCS);
    end
    if (index < REGISTERS) begin
      return $sformatf("EGR_DROPS[%0d]", index - INDEX_EGR_DROPS);
    end
    return "unmapped";
  endfunction

  // counters and status change under traffic, the others only by writes
  function automatic bit register_volatile(int index);
    return index == 3 || index == 4 || index >= 5;
  endfunction

  function automatic bit [15:0] saturating_add(bit [15:0] value, int amount);
    int sum;
    sum = int'(value) + amount;
    if (sum > 65535) begin
      return 16'hFFFF;
    end
    return 16'(sum);
  endfunction

  function automatic bit [3:0] lead_stored(bit [3:0] written);
    if (written == 4'd0) begin
      return 4'd1;
    end
    if (written > 4'd8) begin
      return 4'd8;
    end
    return written;
  endfunction

  function automatic bit [31:0] sync_word(bit [3:0] lane, bit [11:0] stamp);
    return {SYNC_PATTERN, lane, stamp};
  endfunction

  // (stamp - base) mod 4096
  function automatic int stamp_distance(bit [11:0] stamp, bit [11:0] base);
    bit [11:0] difference;
    difference = stamp - base;
    return int'(difference);
  endfunction

  class xbs_checker;
    bit locked;
    int count;
    bit pending;
    bit [11:0] last_stamp;
    bit [31:0] words[8];
    longint first_edge;

    bit commit;
    bit error;
    bit resync;
    bit started;
    bit discarded;
    bit [31:0] commit_words[8];
    longint commit_first_edge;
    bit [11:0] discard_stamp;

    function new();
      locked = 1'b0;
      count = 0;
      pending = 1'b0;
      last_stamp = '0;
      first_edge = NEVER;
      clear_events();
    endfunction

    function void clear_events();
      commit = 1'b0;
      error = 1'b0;
      resync = 1'b0;
      started = 1'b0;
      discarded = 1'b0;
    endfunction

    function bit busy();
      return locked && (count > 0 || pending);
    endfunction

    function bit [11:0] lane_stamp();
      return words[0][11:0];
    endfunction

    function bit is_sync(bit [31:0] data, bit [3:0] lane);
      return data[31:16] == SYNC_PATTERN && data[15:12] == lane;
    endfunction

    // after a long idle gap any stamp passes
    function bit follows(bit [31:0] data, bit [3:0] lane, longint gap);
      int distance;
      distance = stamp_distance(data[11:0], last_stamp);
      return is_sync(data, lane) && ((distance >= 1 && distance <= 15) || gap >= STAMP_LAPSE_GAP);
    endfunction

    function void discard();
      if (busy()) begin
        discarded = 1'b1;
        discard_stamp = words[0][11:0];
      end
      count = 0;
      pending = 1'b0;
    endfunction

    // back to hunt without counting, for a disable or a realignment
    function void hunt();
      discard();
      locked = 1'b0;
    endfunction

    function void start(bit [31:0] data, longint edge_index);
      words[0] = data;
      count = 1;
      locked = 1'b1;
      last_stamp = data[11:0];
      first_edge = edge_index;
      started = 1'b1;
    endfunction

    function void do_commit();
      commit = 1'b1;
      commit_words = words;
      commit_first_edge = first_edge;
      pending = 1'b0;
    endfunction

    function void step(bit valid, bit [31:0] data, bit [3:0] lane, longint edge_index, longint gap);
      clear_events();

      // hunt
      if (!locked) begin
        if (valid && is_sync(data, lane)) begin
          start(data, edge_index);
          resync = 1'b1;
        end
        return;
      end

      // inside a lane
      if (count > 0) begin
        if (valid) begin
          words[count] = data;
          count++;
          if (count == 8) begin
            count = 0;
            pending = 1'b1;
          end
        end else begin
          error = 1'b1;
          hunt();
        end
        return;
      end

      // between lanes
      if (!valid) begin
        if (pending) begin
          do_commit();
        end
        return;
      end
      if (follows(data, lane, gap)) begin
        if (pending) begin
          do_commit();
        end
        start(data, edge_index);
        return;
      end
      error = 1'b1;
      hunt();
      if (is_sync(data, lane)) begin
        start(data, edge_index);
        resync = 1'b1;
      end
    endfunction
  endclass

  class xbs_slot;
    bit flag;
    bit [31:0] words[8];
    longint last_read;
    bit writing;
    longint writing_from;
    longint closed_from;
    longint closed_to;

    function new();
      flag = 1'b0;
      foreach (words[i]) begin
        words[i] = '0;
      end
      last_read = NEVER;
      writing = 1'b0;
      writing_from = NEVER;
      closed_from = NEVER;
      closed_to = NEVER;
    endfunction
  endclass

  class xbs_entry;
    bit [11:0] stamp;
    bit [15:0] enable;
    bit [3:0] select[16];
    longint complete_edge;
  endclass

  class xbs_schedule;
    bit aligned;
    bit [11:0] counter;
    longint next_boundary;
    xbs_entry queue[$];
    int streak;
    bit [3:0] lead_aligned;
    bit realign_pending;
    xbs_entry realign_entry;
    longint realign_edge;

    bit waiting_idle;
    int burst;
    bit [31:0] burst_words[3];
    longint word2_edge;

    bit candidate;
    bit [11:0] candidate_stamp;
    longint candidate_edge;

    int errors;
    bit [3:1] causes;
    int resyncs;
    bit realigned;
    bit boundary;
    bit [11:0] boundary_counter;
    xbs_entry applied;

    function new();
      reset();
    endfunction

    function void reset();
      aligned = 1'b0;
      counter = '0;
      next_boundary = NEVER;
      queue.delete();
      streak = 0;
      lead_aligned = '0;
      realign_pending = 1'b0;
      realign_entry = null;
      realign_edge = NEVER;
      waiting_idle = 1'b1;
      burst = 0;
      word2_edge = NEVER;
      candidate = 1'b0;
      candidate_stamp = '0;
      candidate_edge = NEVER;
      errors = 0;
      causes = '0;
      resyncs = 0;
      realigned = 1'b0;
      boundary = 1'b0;
      boundary_counter = '0;
      applied = null;
    endfunction

    function xbs_entry decode(longint complete_edge);
      xbs_entry entry;
      entry = new();
      entry.stamp = burst_words[0][27:16];
      entry.enable = burst_words[0][15:0];
      for (int o = 0; o < 8; o++) begin
        entry.select[o] = burst_words[1][4*o +: 4];
        entry.select[o + 8] = burst_words[2][4*o +: 4];
      end
      entry.complete_edge = complete_edge;
      return entry;
    endfunction

    function void arrive(xbs_entry entry, bit [3:0] lead);
      int distance;
      bit in_order;
      bit on_phase;

      // alignment
      if (!aligned) begin
        if (candidate && entry.stamp == candidate_stamp + 12'd1 && entry.complete_edge == candidate_edge + CELL_CYCLES) begin
          aligned = 1'b1;
          counter = entry.stamp - 12'(lead);
          lead_aligned = lead;
          next_boundary = entry.complete_edge + CELL_CYCLES;
          queue.delete();
          queue.push_back(entry);
          streak = 0;
          candidate = 1'b0;
        end else begin
          candidate = 1'b1;
          candidate_stamp = entry.stamp;
          candidate_edge = entry.complete_edge;
        end
        return;
      end

      // arrival window and boundary phase
      // an arrival counts toward a realignment unless it is LEAD ahead, with LEAD as the last alignment took it
      distance = stamp_distance(entry.stamp, counter);
      in_order = distance >= 1 && distance <= 8 && queue.size() < QUEUE_ENTRIES;
      on_phase = (entry.complete_edge - next_boundary) % CELL_CYCLES == 0;
      if (in_order && on_phase && distance == int'(lead_aligned)) begin
        queue.push_back(entry);
        streak = 0;
        return;
      end
      streak++;
      if (streak < 4) begin
        if (in_order) begin
          queue.push_back(entry);
        end else begin
          errors++;
          causes[1] = 1'b1;
        end
        return;
      end

      // the fourth realigns two edges after it completes
      streak = 0;
      realign_pending = 1'b1;
      realign_entry = entry;
      realign_edge = entry.complete_edge + 2;
    endfunction

    function void realign(bit [3:0] lead);
      queue.delete();
      queue.push_back(realign_entry);
      counter = realign_entry.stamp - 12'(lead);
      lead_aligned = lead;
      next_boundary = realign_entry.complete_edge + CELL_CYCLES;
      resyncs++;
      realigned = 1'b1;
      realign_pending = 1'b0;
    endfunction

    // the receiver sees the word of this edge; an entry whose word 2 came one edge earlier is judged here
    function void receive(bit valid, bit [31:0] data, longint edge_index, bit [3:0] lead);
      if (waiting_idle) begin
        if (!valid) begin
          waiting_idle = 1'b0;
        end
        return;
      end
      if (valid) begin
        if (burst < 3) begin
          burst_words[burst] = data;
        end
        if (burst == 2) begin
          word2_edge = edge_index;
        end
        burst++;
        return;
      end
      if (burst == 0) begin
        return;
      end
      if (burst == 3 && burst_words[0][31:28] == START_CODE) begin
        arrive(decode(word2_edge), lead);
      end else begin
        errors++;
        causes[2] = 1'b1;
      end
      burst = 0;
    endfunction

    function void cell_boundary();
      int behind;
      boundary = 1'b1;
      counter = counter + 12'd1;
      boundary_counter = counter;
      next_boundary = next_boundary + CELL_CYCLES;
      while (queue.size() > 0) begin
        behind = stamp_distance(counter, queue[0].stamp);
        if (behind >= 1 && behind <= 2048) begin
          void'(queue.pop_front());
          errors++;
          causes[3] = 1'b1;
        end else begin
          break;
        end
      end
      if (queue.size() > 0 && queue[0].stamp == counter) begin
        applied = queue.pop_front();
      end
    endfunction

    function void step(bit valid, bit [31:0] data, longint edge_index, bit [3:0] lead);
      errors = 0;
      causes = '0;
      resyncs = 0;
      realigned = 1'b0;
      boundary = 1'b0;
      applied = null;
      receive(valid, data, edge_index, lead);

      // A boundary one or two edges after the fourth entry completes still uses the old queue and counter
      // and takes its vote, but applies nothing, since the next boundary follows six or seven edges later.
      if (aligned && edge_index == next_boundary) begin
        cell_boundary();
        if (realign_pending && edge_index >= realign_edge - 1) begin
          applied = null;
        end
      end
      if (realign_pending && edge_index == realign_edge) begin
        realign(lead);
      end
    endfunction
  endclass

  typedef struct {
    bit [31:0] data;
    int lane_id;
    int index;
    longint boundary_edge;
  } egress_word_t;

  class xbs_egress;
    egress_word_t buffer[$];
    egress_word_t arrivals[longint];
    int dropping_lane;
    bit dropped;
    bit on_time_start;

    function new();
      flush();
    endfunction

    function void flush();
      buffer.delete();
      arrivals.delete();
      dropping_lane = -1;
      dropped = 1'b0;
      on_time_start = 1'b0;
    endfunction

    function bit valid();
      return buffer.size() > 0;
    endfunction

    function bit [31:0] data();
      if (buffer.size() > 0) begin
        return buffer[0].data;
      end
      return '0;
    endfunction

    // the output register is the head of the buffer, so DEPTH + 1 words are held in all
    function void step(longint edge_index, bit ready);
      egress_word_t word;
      dropped = 1'b0;
      on_time_start = 1'b0;
      if (buffer.size() > 0 && ready) begin
        void'(buffer.pop_front());
      end
      if (!arrivals.exists(edge_index)) begin
        return;
      end
      word = arrivals[edge_index];
      arrivals.delete(edge_index);
      if (word.lane_id == dropping_lane) begin
        return;
      end
      if (buffer.size() >= DEPTH + 1) begin
        dropping_lane = word.lane_id;
        dropped = 1'b1;
        return;
      end
      if (word.index == 0 && buffer.size() == 0) begin
        on_time_start = 1'b1;
      end
      buffer.push_back(word);
    endfunction
  endclass

  typedef struct {
    longint edge_index;
    bit [31:0] value;
  } register_change_t;

  // one class per register, because an array of queues is not handled alike by every simulator
  class xbs_register_history;
    register_change_t changes[$];
  endclass

  typedef struct {
    longint apply_edge;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } register_write_t;

  class xbs_slice_model;
    xbs_checker port_checker[PORTS];
    xbs_slot slot[PORTS][SLOTS];
    xbs_schedule schedule;
    xbs_egress egress[PORTS];

    bit enable;
    bit [3:0] lane;
    bit [3:0] lead;
    bit [15:0] port_enable;
    bit [15:0] ing_errors[PORTS];
    bit [15:0] ing_resyncs[PORTS];
    bit [15:0] egr_drops[PORTS];
    bit [15:0] sch_errors;
    bit [3:1] sch_flags;
    bit [3:1] sch_flags_next;
    bit [15:0] sch_resyncs;
    bit [15:0] vote_falls;
    bit [15:0] held;
    bit [15:0] disagreed;

    register_write_t writes[$];
    xbs_register_history history[REGISTERS];
    bit [31:0] current[REGISTERS];

    bit [15:0] egr_valid;
    bit [31:0] egr_data[PORTS];
    bit [15:0] on_time_start;

    // the last boundary, for the bench
    bit boundary;
    longint boundary_edge;
    bit [11:0] boundary_counter;
    bit stands;
    bit [15:0] flagged;
    bit [15:0] agree;
    bit [15:0] good;
    bit [15:0] driven;
    bit [15:0] realigned;

    longint realign_edge[PORTS];
    longint last_valid_edge[PORTS];
    int lane_serial;
    int lanes_driven;
    int lanes_dropped;
    int boundaries;
    int entries_applied;

    string hazards[$];

    function new();
      xbs_register_history log;
      schedule = new();
      for (int p = 0; p < PORTS; p++) begin
        port_checker[p] = new();
        egress[p] = new();
        for (int s = 0; s < SLOTS; s++) begin
          slot[p][s] = new();
        end
        realign_edge[p] = NEVER;
        last_valid_edge[p] = NEVER;
      end
      lane_serial = 0;
      lanes_driven = 0;
      lanes_dropped = 0;
      boundaries = 0;
      entries_applied = 0;
      reset_state(0);
      for (int i = 0; i < REGISTERS; i++) begin
        log = new();
        history[i] = log;
        current[i] = register_value(i);
        log.changes.push_back('{edge_index: NEVER, value: current[i]});
      end
    endfunction

    function void hazard(longint edge_index, string text);
      hazards.push_back($sformatf("edge %0d: %s", edge_index, text));
    endfunction

    function void reset_state(longint edge_index);
      enable = CONTROL_RESET[0];
      lane = CONTROL_RESET[7:4];
      lead = CONTROL_RESET[11:8];
      port_enable = PORT_ENABLE_RESET;
      sch_errors = '0;
      sch_flags = '0;
      sch_flags_next = '0;
      sch_resyncs = '0;
      vote_falls = '0;
      held = '0;
      disagreed = '0;
      writes.delete();
      schedule.reset();
      for (int p = 0; p < PORTS; p++) begin
        ing_errors[p] = '0;
        ing_resyncs[p] = '0;
        egr_drops[p] = '0;
        port_checker[p].hunt();
        egress[p].flush();
        for (int s = 0; s < SLOTS; s++) begin
          slot[p][s].flag = 1'b0;
          slot[p][s].writing = 1'b0;
        end
        egr_data[p] = '0;
      end
      egr_valid = '0;
      on_time_start = '0;
      boundary = 1'b0;
    endfunction

    function bit [31:0] register_value(int index);
      bit [15:0] lock;
      case (index)
        0: return ID_VALUE;
        1: return {20'd0, lead, lane, 3'd0, enable};
        2: return {16'd0, port_enable};
        3: begin
          for (int p = 0; p < PORTS; p++) begin
            lock[p] = port_checker[p].locked;
          end
          return {held, lock};
        end
        4: return {28'd0, sch_flags, schedule.aligned};
        5: return {16'd0, sch_errors};
        6: return {16'd0, sch_resyncs};
        7: return {16'd0, vote_falls};
        default: ;
      endcase
      if (index < INDEX_ING_RESYNCS) begin
        return {16'd0, ing_errors[index - INDEX_ING_ERRORS]};
      end
      if (index < INDEX_EGR_DROPS) begin
        return {16'd0, ing_resyncs[index - INDEX_ING_RESYNCS]};
      end
      return {16'd0, egr_drops[index - INDEX_EGR_DROPS]};
    endfunction

    // queue methods go through a plain handle, because one simulator loses pushes made through an array element
    function void record_registers(longint edge_index);
      bit [31:0] value;
      xbs_register_history log;
      for (int i = 0; i < REGISTERS; i++) begin
        value = register_value(i);
        if (value != current[i]) begin
          current[i] = value;
          log = history[i];
          log.changes.push_back('{edge_index: edge_index, value: value});
          if (log.changes.size() > 16) begin
            void'(log.changes.pop_front());
          end
        end
      end
    endfunction

    function bit [31:0] value_at(int index, longint edge_index);
      bit [31:0] value;
      xbs_register_history log;
      log = history[index];
      value = log.changes[0].value;
      for (int k = 0; k < log.changes.size(); k++) begin
        if (log.changes[k].edge_index <= edge_index) begin
          value = log.changes[k].value;
        end
      end
      return value;
    endfunction

    // a read acts at one edge between its handshake and its response; counters and status are
    // allowed the pipeline delay of the events that they count as well
    function bit read_matches(bit [11:0] address, longint handshake_edge, longint response_edge, bit [31:0] data,
                              bit any_in_window = 1'b0);
      int index;
      index = register_index(address);
      if (index < 0) begin
        return data == '0;
      end
      if (!register_volatile(index) && !any_in_window) begin
        return data == value_at(index, response_edge);
      end
      return read_matches_index(index, handshake_edge, response_edge, data);
    endfunction

    function bit read_matches_index(int index, longint handshake_edge, longint response_edge, bit [31:0] data);
      longint first_edge;
      longint last_edge;
      xbs_register_history log;
      first_edge = handshake_edge - 12;
      last_edge = response_edge + 2;
      if (data == value_at(index, first_edge)) begin
        return 1'b1;
      end
      log = history[index];
      for (int k = 0; k < log.changes.size(); k++) begin
        if (log.changes[k].edge_index > first_edge && log.changes[k].edge_index <= last_edge && log.changes[k].value == data) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint apply_edge);
      writes.push_back('{apply_edge: apply_edge, address: address, data: data, strobe: strobe});
    endfunction

    function void disable_slice(longint edge_index);
      schedule.reset();
      disagreed = '0;
      for (int p = 0; p < PORTS; p++) begin
        close_lane(p, edge_index);
        port_checker[p].hunt();
        egress[p].flush();
        for (int s = 0; s < SLOTS; s++) begin
          slot[p][s].flag = 1'b0;
        end
      end
    endfunction

    function void apply_write(register_write_t request, longint edge_index);
      int index;
      bit [15:0] previous;
      bit enable_before;
      index = register_index(request.address);
      if (index < 0 || request.strobe == 4'b0000) begin
        return;
      end
      case (index)
        1: begin
          enable_before = enable;
          if (request.strobe[0]) begin
            enable = request.data[0];
            lane = request.data[7:4];
          end
          if (request.strobe[1]) begin
            lead = lead_stored(request.data[11:8]);
          end
          if (enable_before && !enable) begin
            disable_slice(edge_index);
          end
          if (!enable_before && enable) begin
            schedule.reset();
          end
        end
        2: begin
          previous = port_enable;
          if (request.strobe[0]) begin
            port_enable[7:0] = request.data[7:0];
          end
          if (request.strobe[1]) begin
            port_enable[15:8] = request.data[15:8];
          end
          for (int p = 0; p < PORTS; p++) begin
            if (previous[p] && !port_enable[p]) begin
              close_lane(p, edge_index);
              port_checker[p].hunt();
            end
          end
        end
        4: begin
          if (request.strobe[0]) begin
            sch_flags &= ~request.data[3:1];
          end
        end
        5: sch_errors = '0;
        6: sch_resyncs = '0;
        7: vote_falls = '0;
        default: begin
          if (index >= INDEX_EGR_DROPS) begin
            egr_drops[index - INDEX_EGR_DROPS] = '0;
          end else if (index >= INDEX_ING_RESYNCS) begin
            ing_resyncs[index - INDEX_ING_RESYNCS] = '0;
          end else if (index >= INDEX_ING_ERRORS) begin
            ing_errors[index - INDEX_ING_ERRORS] = '0;
          end
        end
      endcase
    endfunction

    // deskew bookkeeping
    function void open_lane(int port, longint edge_index);
      xbs_slot target;
      target = slot[port][port_checker[port].lane_stamp() % SLOTS];
      if (target.last_read + 7 >= edge_index) begin
        hazard(edge_index, $sformatf("port %0d lane %0h starts %0d edges after the read of its slot", port, port_checker[port].lane_stamp(), edge_index - target.last_read));
      end
      target.writing = 1'b1;
      target.writing_from = edge_index;
      target.flag = 1'b0;
    endfunction

    function void close_lane(int port, longint edge_index);
      xbs_slot target;
      if (!port_checker[port].busy()) begin
        return;
      end
      target = slot[port][port_checker[port].lane_stamp() % SLOTS];
      target.writing = 1'b0;
      target.closed_from = target.writing_from;
      target.closed_to = edge_index;
    endfunction

    function void read_slot(int port, int index, longint edge_index);
      xbs_slot target;
      target = slot[port][index];
      if (target.writing && target.writing_from <= edge_index + 7) begin
        hazard(edge_index, $sformatf("port %0d slot %0d read while a lane from edge %0d is written", port, index, target.writing_from));
      end
      if (target.closed_to >= edge_index - 6 && target.closed_from <= edge_index + 7) begin
        hazard(edge_index, $sformatf("port %0d slot %0d read near a lane of edges %0d to %0d", port, index, target.closed_from, target.closed_to));
      end
      target.last_read = edge_index;
    endfunction

    function void ingress_step(int port, bit valid, bit [31:0] data, longint edge_index);
      xbs_checker unit;
      xbs_slot target;
      longint gap;
      unit = port_checker[port];
      gap = edge_index - last_valid_edge[port] - 1;
      if (valid) begin
        last_valid_edge[port] = edge_index;
        if (edge_index <= realign_edge[port] + 16) begin
          hazard(edge_index, $sformatf("port %0d sends %0d edges after its realignment", port, edge_index - realign_edge[port]));
        end
      end
      if (!enable || !port_enable[port]) begin
        close_lane(port, edge_index);
        unit.hunt();
        return;
      end

      // a lane that ends here is closed before another opens
      unit.step(valid, data, lane, edge_index, gap);
      if (unit.commit || unit.discarded) begin
        target = slot[port][(unit.commit ? unit.commit_words[0][11:0] : unit.discard_stamp) % SLOTS];
        target.writing = 1'b0;
        target.closed_from = target.writing_from;
        target.closed_to = edge_index;
      end
      if (unit.commit) begin
        target = slot[port][unit.commit_words[0][11:0] % SLOTS];
        target.flag = 1'b1;
        target.words = unit.commit_words;
      end
      if (unit.started) begin
        open_lane(port, edge_index);
      end
      if (unit.error) begin
        ing_errors[port] = saturating_add(ing_errors[port], 1);
      end
      if (unit.resync) begin
        ing_resyncs[port] = saturating_add(ing_resyncs[port], 1);
      end
    endfunction

    function void vote_and_switch(longint edge_index);
      xbs_entry entry;
      int agreeing;
      int disagreeing;
      bit [11:0] counter;
      int index;
      bit [31:0] lane_words[PORTS][8];
      xbs_egress output_buffer;

      // the counter of this boundary, which a realignment at the same edge does not change
      counter = schedule.boundary_counter;
      index = int'(counter % SLOTS);
      entry = schedule.applied;
      boundary = 1'b1;
      boundary_edge = edge_index;
      boundary_counter = counter;
      boundaries++;
      if (entry != null) begin
        entries_applied++;
      end

      // slot read
      agreeing = 0;
      disagreeing = 0;
      flagged = '0;
      agree = '0;
      for (int p = 0; p < PORTS; p++) begin
        read_slot(p, index, edge_index);
        lane_words[p] = slot[p][index].words;
        if (port_enable[p] && slot[p][index].flag) begin
          flagged[p] = 1'b1;
          agree[p] = slot[p][index].words[0][11:0] == counter;
          if (!held[p] && agree[p]) begin
            agreeing++;
          end else if (!held[p]) begin
            disagreeing++;
          end
        end
        slot[p][index].flag = 1'b0;
      end

      // vote without the held-out ports; one that agrees is released here and good from the next cell time
      stands = !(disagreeing > agreeing);
      good = '0;
      realigned = '0;
      if (!stands) begin
        vote_falls = saturating_add(vote_falls, 1);
        disagreed = '0;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          good[p] = flagged[p] && agree[p] && !held[p];
          if (flagged[p] && agree[p]) begin
            held[p] = 1'b0;
          end
          if (flagged[p] && !agree[p] && !held[p]) begin
            if (disagreed[p]) begin
              held[p] = 1'b1;
              ing_errors[p] = saturating_add(ing_errors[p], 1);
            end else begin
              realigned[p] = 1'b1;
            end
          end
          disagreed[p] = flagged[p] && !agree[p];
        end
      end

      // crossbar
      driven = '0;
      if (entry != null && stands) begin
        for (int o = 0; o < PORTS; o++) begin
          if (entry.enable[o] && good[entry.select[o]]) begin
            driven[o] = 1'b1;
          end
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        if (driven[o]) begin
          lane_serial++;
          lanes_driven++;
          output_buffer = egress[o];
          for (int w = 0; w < 8; w++) begin
            if (output_buffer.arrivals.exists(edge_index + EGRESS_LATENCY + w)) begin
              hazard(edge_index, $sformatf("output %0d carries two lanes at edge %0d", o, edge_index + EGRESS_LATENCY + w));
            end
            output_buffer.arrivals[edge_index + EGRESS_LATENCY + w] = '{data: lane_words[entry.select[o]][w], lane_id: lane_serial, index: w, boundary_edge: edge_index};
          end
        end
      end
    endfunction

    function void realign_ports(longint edge_index);
      for (int p = 0; p < PORTS; p++) begin
        if (realigned[p]) begin
          if (port_checker[p].busy() || last_valid_edge[p] >= edge_index - 2) begin
            hazard(edge_index, $sformatf("port %0d is realigned while a lane is in progress", p));
          end
          close_lane(p, edge_index);
          port_checker[p].hunt();
          realign_edge[p] = edge_index;
        end
      end
    endfunction

    function void step(longint edge_index, bit in_reset, bit [15:0] ing_valid, bit [511:0] ing_data,
                       bit sch_valid, bit [31:0] sch_data, bit [15:0] egr_ready);
      boundary = 1'b0;
      realigned = '0;

      // reset
      if (in_reset) begin
        reset_state(edge_index);
        record_registers(edge_index);
        return;
      end

      // register writes
      while (writes.size() > 0 && writes[0].apply_edge <= edge_index) begin
        apply_write(writes.pop_front(), edge_index);
      end

      // schedule receiver, queue and counter
      // The model judges an arriving or malformed entry one edge before the slice does, so those flags are
      // set one edge late. A stale drop is judged at the boundary edge in both.
      sch_flags |= sch_flags_next;
      sch_flags_next = '0;
      if (enable) begin
        schedule.step(sch_valid, sch_data, edge_index, lead);
        sch_flags |= {schedule.causes[3], 2'b00};
        sch_flags_next = schedule.causes[2:1];
        sch_errors = saturating_add(sch_errors, schedule.errors);
        sch_resyncs = saturating_add(sch_resyncs, schedule.resyncs);
        if (schedule.boundary) begin
          vote_and_switch(edge_index);
        end
      end

      // ingress checkers and deskew slots
      for (int p = 0; p < PORTS; p++) begin
        ingress_step(p, ing_valid[p], ing_data[32*p +: 32], edge_index);
      end
      if (boundary) begin
        realign_ports(edge_index);
      end

      // elastic buffers
      for (int o = 0; o < PORTS; o++) begin
        egress[o].step(edge_index, egr_ready[o]);
        if (egress[o].dropped) begin
          egr_drops[o] = saturating_add(egr_drops[o], 1);
          lanes_dropped++;
        end
        egr_valid[o] = egress[o].valid();
        egr_data[o] = egress[o].data();
        on_time_start[o] = egress[o].on_time_start;
      end

      record_registers(edge_index);
    endfunction
  endclass

endpackage
