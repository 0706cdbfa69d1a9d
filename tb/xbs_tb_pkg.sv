package xbs_tb_pkg;

  import xbs_model_pkg::*;

  class xbs_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == '0) begin
        state = 64'd1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      return low + int'(value[40:9] % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function void permutation(output bit [3:0] select[16]);
      int order[16];
      int pick;
      int swap;
      foreach (order[i]) begin
        order[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        pick = range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      foreach (order[i]) begin
        select[i] = 4'(order[i]);
      end
    endfunction
  endclass

  // timing of one run of schedule entries, sent every cell time from stamp first_stamp
  class xbs_stream;
    longint first_complete;
    bit [11:0] first_stamp;
    int lead;

    function new(longint first_complete, bit [11:0] first_stamp, int lead);
      this.first_complete = first_complete;
      this.first_stamp = first_stamp;
      this.lead = lead;
    endfunction

    function int offset(bit [11:0] stamp);
      int distance;
      distance = stamp_distance(stamp, first_stamp);
      if (distance >= 2048) begin
        distance -= 4096;
      end
      return distance;
    endfunction

    function longint complete_edge(bit [11:0] stamp);
      return first_complete + longint'(CELL_CYCLES * offset(stamp));
    endfunction

    function longint boundary_edge(bit [11:0] stamp);
      return complete_edge(stamp) + longint'(CELL_CYCLES * lead);
    endfunction

    // the first cell time whose slots are read after alignment
    function bit [11:0] first_read();
      return first_stamp + 12'd2 - 12'(lead);
    endfunction
  endclass

  class xbs_stimulus;
    bit [31:0] ingress[longint];
    bit [31:0] schedule[longint];
    bit stall[longint];
    xbs_random random;
    bit [3:0] lane;
    string conflicts[$];

    function new(xbs_random random);
      this.random = random;
      lane = 4'd0;
    endfunction

    function longint key(longint edge_index, int index);
      return edge_index * 16 + longint'(index);
    endfunction

    function bit [31:0] payload();
      bit [31:0] value;
      value = random.word();
      if (value[31:16] == SYNC_PATTERN) begin
        value[31] = !value[31];
      end
      return value;
    endfunction

    function void put_word(int port, longint edge_index, bit [31:0] data);
      if (ingress.exists(key(edge_index, port))) begin
        conflicts.push_back($sformatf("port %0d edge %0d planned twice", port, edge_index));
      end
      ingress[key(edge_index, port)] = data;
    endfunction

    function void lane_words(bit [11:0] stamp, output bit [31:0] words[8]);
      words[0] = sync_word(lane, stamp);
      for (int i = 1; i < 8; i++) begin
        words[i] = payload();
      end
    endfunction

    function void put_lane(int port, longint first_edge, bit [11:0] stamp);
      bit [31:0] words[8];
      lane_words(stamp, words);
      for (int i = 0; i < 8; i++) begin
        put_word(port, first_edge + i, words[i]);
      end
    endfunction

    // words in a row from first_edge; an idle cycle is given by skipping an edge
    function void put_sequence(int port, longint first_edge, bit [31:0] words[$], bit gaps[$]);
      longint edge_index;
      edge_index = first_edge;
      foreach (words[i]) begin
        if (i < gaps.size() && gaps[i]) begin
          edge_index++;
        end
        put_word(port, edge_index, words[i]);
        edge_index++;
      end
    endfunction

    function void put_schedule_word(longint edge_index, bit [31:0] data);
      if (schedule.exists(edge_index)) begin
        conflicts.push_back($sformatf("schedule edge %0d planned twice", edge_index));
      end
      schedule[edge_index] = data;
    endfunction

    function void entry_words(bit [11:0] stamp, bit [15:0] enable, bit [3:0] select[16], output bit [31:0] words[3]);
      words[0] = {START_CODE, stamp, enable};
      for (int o = 0; o < 8; o++) begin
        words[1][4*o +: 4] = select[o];
        words[2][4*o +: 4] = select[o + 8];
      end
    endfunction

    function void put_entry(longint complete_edge, bit [11:0] stamp, bit [15:0] enable, bit [3:0] select[16]);
      bit [31:0] words[3];
      entry_words(stamp, enable, select, words);
      for (int i = 0; i < 3; i++) begin
        put_schedule_word(complete_edge - 2 + i, words[i]);
      end
    endfunction

    // a schedule burst too short to be an entry, whose last word is received at edge last_edge
    function void put_malformed(longint last_edge, int words);
      for (int i = 0; i < words; i++) begin
        put_schedule_word(last_edge - longint'(words - 1 - i), random.word());
      end
    endfunction

    function void put_burst(longint first_edge, bit [31:0] words[$]);
      foreach (words[i]) begin
        put_schedule_word(first_edge + i, words[i]);
      end
    endfunction

    function void put_stall(int port, longint first_edge, int cycles);
      for (int i = 0; i < cycles; i++) begin
        stall[key(first_edge + i, port)] = 1'b1;
      end
    endfunction

    // a planned word, or a random one with valid low
    function void take(ref bit [31:0] planned[longint], input longint index, output bit valid, output bit [31:0] data);
      valid = planned.exists(index);
      if (valid) begin
        data = planned[index];
        planned.delete(index);
      end else begin
        data = random.word();
      end
    endfunction

    function void take_ingress(longint edge_index, int port, output bit valid, output bit [31:0] data);
      take(ingress, key(edge_index, port), valid, data);
    endfunction

    function void take_schedule(longint edge_index, output bit valid, output bit [31:0] data);
      take(schedule, edge_index, valid, data);
    endfunction

    function bit take_ready(longint edge_index, int port);
      longint index;
      index = key(edge_index, port);
      if (stall.exists(index)) begin
        stall.delete(index);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // no schedule word and no stall planned from edge_index on; ports may go on sending
    function bit quiet_after(longint edge_index);
      longint index;
      if (stall.last(index) && index >= key(edge_index, 0)) begin
        return 1'b0;
      end
      if (schedule.last(index) && index >= edge_index) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void clear_from(longint edge_index);
      longint index;
      while (ingress.last(index) && index >= key(edge_index, 0)) begin
        ingress.delete(index);
      end
      while (schedule.last(index) && index >= edge_index) begin
        schedule.delete(index);
      end
      while (stall.last(index) && index >= key(edge_index, 0)) begin
        stall.delete(index);
      end
    endfunction
  endclass

  // Full load with every output stalled for tens of thousands of cell times, long enough to saturate the
  // drop counters. Its words are made up edge by edge, because planned words and the model would take
  // more than half a minute over that many edges. Entry k has stamp first_stamp + k and completes at
  // first_complete + 8k, and its lanes leave the outputs only if driven(k).
  class xbs_long_stall;
    longint first_complete;
    bit [11:0] first_stamp;
    int lead;
    bit [3:0] lane;
    int skew[PORTS];
    bit [3:0] select[16];
    int full_entries;
    int quiet_entries;
    int last_entry;
    longint stall_from;
    longint stall_to;

    function new(longint first_complete, bit [11:0] first_stamp, int lead, bit [3:0] lane, int full_entries,
                 int quiet_entries);
      this.first_complete = first_complete;
      this.first_stamp = first_stamp;
      this.lead = lead;
      this.lane = lane;
      this.full_entries = full_entries;
      this.quiet_entries = quiet_entries;
      last_entry = full_entries + 3 * quiet_entries + 2;
      stall_from = NEVER;
      stall_to = NEVER;
    endfunction

    // entries 1 to full_entries, then one more after each of the first two quiet runs
    function bit driven(longint k);
      return (k >= 1 && k <= full_entries) || k == full_entries + quiet_entries + 1
             || k == full_entries + 2 * quiet_entries + 2;
    endfunction

    function longint boundary_edge(longint k);
      return first_complete + CELL_CYCLES * (k + lead);
    endfunction

    function bit [31:0] payload(int word_index, int port, bit [11:0] stamp);
      return {4'(word_index), 4'(port), stamp, ~stamp};
    endfunction

    function void schedule_word(longint edge_index, output bit valid, output bit [31:0] data);
      longint offset;
      longint k;
      bit [11:0] stamp;
      offset = edge_index - (first_complete - 2);
      k = offset / CELL_CYCLES;
      valid = offset >= 0 && k <= last_entry && offset % CELL_CYCLES < 3;
      data = '0;
      if (!valid) begin
        return;
      end
      stamp = first_stamp + 12'(k);
      case (offset % CELL_CYCLES)
        0: data = {START_CODE, stamp, driven(k) ? 16'hFFFF : 16'h0000};
        1: begin
          for (int o = 0; o < 8; o++) begin
            data[4*o +: 4] = select[o];
          end
        end
        default: begin
          for (int o = 0; o < 8; o++) begin
            data[4*o +: 4] = select[o + 8];
          end
        end
      endcase
    endfunction

    // every port sends a lane for each cell time that the entries read
    function void ingress_word(longint edge_index, int port, output bit valid, output bit [31:0] data);
      longint offset;
      longint k;
      int word_index;
      bit [11:0] stamp;
      offset = edge_index - (boundary_edge(2 - lead) - skew[port]);
      k = 2 - lead + offset / CELL_CYCLES;
      valid = offset >= 0 && k <= last_entry;
      data = '0;
      if (!valid) begin
        return;
      end
      word_index = int'(offset % CELL_CYCLES);
      stamp = first_stamp + 12'(k);
      data = word_index == 0 ? sync_word(lane, stamp) : payload(word_index, port, stamp);
    endfunction

    function bit ready(longint edge_index);
      return edge_index < stall_from || edge_index >= stall_to;
    endfunction
  endclass

  typedef struct {
    longint edge_index;
    int output_index;
    bit valid;
    bit [31:0] data;
    string what;
  } pin_check_t;

  // expected words and idle cycles at the egress pins, against the selects of each planned entry
  class xbs_pin_plan;
    pin_check_t checks[$];
    bit [15:0] entry_enable[bit [11:0]];
    bit [63:0] entry_select[bit [11:0]];
    string problems[$];

    function void record_entry(bit [11:0] stamp, bit [15:0] enable, bit [3:0] select[16]);
      bit [63:0] selects;
      for (int o = 0; o < PORTS; o++) begin
        selects[4*o +: 4] = select[o];
      end
      entry_enable[stamp] = enable;
      entry_select[stamp] = selects;
    endfunction

    function bit selects_port(bit [11:0] stamp, int output_index, int port);
      bit [63:0] selects;
      if (!entry_select.exists(stamp)) begin
        return 1'b0;
      end
      selects = entry_select[stamp];
      return entry_enable[stamp][output_index] && selects[4*output_index +: 4] == 4'(port);
    endfunction

    function void expect_pins(longint edge_index, int output_index, bit valid, bit [31:0] data, string what);
      checks.push_back('{edge_index: edge_index, output_index: output_index, valid: valid, data: data, what: what});
    endfunction

    // word 0 of the port's lane at e0+6 on every output that selects it
    function void expect_switched(longint boundary_edge, bit [11:0] stamp, int port, bit [3:0] lane, string what);
      int outputs;
      outputs = 0;
      for (int o = 0; o < PORTS; o++) begin
        if (selects_port(stamp, o, port)) begin
          expect_pins(boundary_edge + EGRESS_LATENCY, o, 1'b1, sync_word(lane, stamp), what);
          outputs++;
        end
      end
      if (outputs == 0) begin
        problems.push_back($sformatf("%s: no output selects port %0d in cell time %h", what, port, stamp));
      end
    endfunction

    // nothing for the whole cell time on every output that selects the port, or on all outputs
    function void expect_idle(longint boundary_edge, bit [11:0] stamp, int port, string what);
      int outputs;
      outputs = 0;
      for (int o = 0; o < PORTS; o++) begin
        if (port < 0 || selects_port(stamp, o, port)) begin
          for (int w = 0; w < 8; w++) begin
            expect_pins(boundary_edge + EGRESS_LATENCY + w, o, 1'b0, '0, what);
          end
          outputs++;
        end
      end
      if (outputs == 0) begin
        problems.push_back($sformatf("%s: no output selects port %0d in cell time %h", what, port, stamp));
      end
    endfunction

    // the checks due at an edge leave the plan
    function void take(longint edge_index, ref pin_check_t due[$]);
      due.delete();
      for (int i = checks.size() - 1; i >= 0; i--) begin
        if (checks[i].edge_index == edge_index) begin
          due.push_back(checks[i]);
          checks.delete(i);
        end
      end
    endfunction
  endclass

  // a cause in a schedule stream, an access timed against the edge where the cause sets its flag, and
  // what the registers must read
  class xbs_flag_trial;
    string kind;
    string access;
    int offset;
    bit [3:1] written;
    bit [31:0] expected;
    int expected_errors;
    bit [3:1] cleared_before;
    bit errors_cleared_before;
    int cell_index;

    function new(string kind, string access, int offset, bit [3:1] written, bit [31:0] expected);
      this.kind = kind;
      this.access = access;
      this.offset = offset;
      this.written = written;
      this.expected = expected;
      expected_errors = -1;
      cleared_before = '0;
      errors_cleared_before = 1'b0;
      cell_index = 0;
    endfunction
  endclass

  class xbs_axi_request;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int response_delay;
    bit done;
    bit abandoned;
    logic [1:0] response;
    logic [31:0] read_data;
    longint not_before;
    longint issue_edge;
    longint handshake_edge;
    longint response_edge;
    bit check_model;

    function new(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      response_delay = 0;
      done = 1'b0;
      abandoned = 1'b0;
      response = 2'b11;
      read_data = '0;
      not_before = NEVER;
      issue_edge = NEVER;
      handshake_edge = NEVER;
      response_edge = NEVER;
      check_model = 1'b1;
    endfunction
  endclass

  // one side of the bench's axi master, writes or reads, with state 1 while presented and 2 while
  // waiting for the response
  class xbs_axi_channel;
    bit write;
    int state;
    xbs_axi_request request;
    xbs_axi_request queue[$];
    longint wait_start;

    function new(bit write);
      this.write = write;
      state = 0;
      request = null;
      wait_start = 0;
    endfunction

    function string access();
      return $sformatf("%s %h", write ? "write to" : "read of", request.address);
    endfunction

    // the next queued request that may be presented at edge now
    function bit start(longint now);
      if (state != 0 || queue.size() == 0 || queue[0].not_before > now) begin
        return 1'b0;
      end
      request = queue.pop_front();
      request.issue_edge = now;
      state = 1;
      wait_start = now;
      return 1'b1;
    endfunction

    function void give_up();
      request.done = 1'b1;
      request = null;
      state = 0;
    endfunction

    function void abandon();
      if (request != null) begin
        request.abandoned = 1'b1;
        give_up();
      end
      state = 0;
    endfunction
  endclass

endpackage
