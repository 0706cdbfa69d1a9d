diff -ru a/model/xbs_slice_model.sv b/model/xbs_slice_model.sv
--- a/model/xbs_slice_model.sv
+++ b/model/xbs_slice_model.sv
@@ -9,7 +9,7 @@
   localparam int STAMP_LAPSE_GAP = 116;
   localparam bit [15:0] SYNC_PATTERN = 16'hA5C3;
   localparam bit [3:0] START_CODE = 4'hA;
-  localparam bit [31:0] ID_VALUE = 32'h5842_5301;
+  localparam bit [31:0] ID_VALUE = 32'h5842_5302;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_0400;
   localparam bit [15:0] PORT_ENABLE_RESET = 16'hFFFF;
 
@@ -308,6 +308,7 @@
     longint candidate_edge;
 
     int errors;
+    bit [3:1] causes;
     int resyncs;
     bit realigned;
     bit boundary;
@@ -334,6 +335,7 @@
       candidate_stamp = '0;
       candidate_edge = NEVER;
       errors = 0;
+      causes = '0;
       resyncs = 0;
       realigned = 1'b0;
       boundary = 1'b0;
@@ -392,6 +394,7 @@
           queue.push_back(entry);
         end else begin
           errors++;
+          causes[1] = 1'b1;
         end
         return;
       end
@@ -438,6 +441,7 @@
         arrive(decode(word2_edge), lead);
       end else begin
         errors++;
+        causes[2] = 1'b1;
       end
       burst = 0;
     endfunction
@@ -453,6 +457,7 @@
         if (behind >= 1 && behind <= 2048) begin
           void'(queue.pop_front());
           errors++;
+          causes[3] = 1'b1;
         end else begin
           break;
         end
@@ -464,6 +469,7 @@
 
     function void step(bit valid, bit [31:0] data, longint edge_index, bit [3:0] lead);
       errors = 0;
+      causes = '0;
       resyncs = 0;
       realigned = 1'b0;
       boundary = 1'b0;
@@ -580,6 +586,8 @@
     bit [15:0] ing_resyncs[PORTS];
     bit [15:0] egr_drops[PORTS];
     bit [15:0] sch_errors;
+    bit [3:1] sch_flags;
+    bit [3:1] sch_flags_next;
     bit [15:0] sch_resyncs;
     bit [15:0] vote_falls;
     bit [15:0] held;
@@ -650,6 +658,8 @@
       lead = CONTROL_RESET[11:8];
       port_enable = PORT_ENABLE_RESET;
       sch_errors = '0;
+      sch_flags = '0;
+      sch_flags_next = '0;
       sch_resyncs = '0;
       vote_falls = '0;
       held = '0;
@@ -685,7 +695,7 @@
           end
           return {held, lock};
         end
-        4: return {31'd0, schedule.aligned};
+        4: return {28'd0, sch_flags, schedule.aligned};
         5: return {16'd0, sch_errors};
         6: return {16'd0, sch_resyncs};
         7: return {16'd0, vote_falls};
@@ -820,6 +830,11 @@
             end
           end
         end
+        4: begin
+          if (request.strobe[0]) begin
+            sch_flags &= ~request.data[3:1];
+          end
+        end
         5: sch_errors = '0;
         6: sch_resyncs = '0;
         7: vote_falls = '0;
@@ -1033,8 +1048,14 @@
       end
 
       // schedule receiver, queue and counter
+      // The model judges an arriving or malformed entry one edge before the slice does, so those flags are
+      // set one edge late. A stale drop is judged at the boundary edge in both.
+      sch_flags |= sch_flags_next;
+      sch_flags_next = '0;
       if (enable) begin
         schedule.step(sch_valid, sch_data, edge_index, lead);
+        sch_flags |= {schedule.causes[3], 2'b00};
+        sch_flags_next = schedule.causes[2:1];
         sch_errors = saturating_add(sch_errors, schedule.errors);
         sch_resyncs = saturating_add(sch_resyncs, schedule.resyncs);
         if (schedule.boundary) begin
diff -ru a/tb/xbs_tb_pkg.sv b/tb/xbs_tb_pkg.sv
--- a/tb/xbs_tb_pkg.sv
+++ b/tb/xbs_tb_pkg.sv
@@ -175,6 +175,13 @@
       end
     endfunction
 
+    // a schedule burst too short to be an entry, whose last word is received at edge last_edge
+    function void put_malformed(longint last_edge, int words);
+      for (int i = 0; i < words; i++) begin
+        put_schedule_word(last_edge - longint'(words - 1 - i), random.word());
+      end
+    endfunction
+
     function void put_burst(longint first_edge, bit [31:0] words[$]);
       foreach (words[i]) begin
         put_schedule_word(first_edge + i, words[i]);
@@ -417,6 +424,32 @@
     endfunction
   endclass
 
+  // a cause in a schedule stream, an access timed against the edge where the cause sets its flag, and
+  // what the registers must read
+  class xbs_flag_trial;
+    string kind;
+    string access;
+    int offset;
+    bit [3:1] written;
+    bit [31:0] expected;
+    int expected_errors;
+    bit [3:1] cleared_before;
+    bit errors_cleared_before;
+    int cell_index;
+
+    function new(string kind, string access, int offset, bit [3:1] written, bit [31:0] expected);
+      this.kind = kind;
+      this.access = access;
+      this.offset = offset;
+      this.written = written;
+      this.expected = expected;
+      expected_errors = -1;
+      cleared_before = '0;
+      errors_cleared_before = 1'b0;
+      cell_index = 0;
+    endfunction
+  endclass
+
   class xbs_axi_request;
     bit write;
     bit [11:0] address;
diff -ru a/tb/xbs_slice_tb.sv b/tb/xbs_slice_tb.sv
--- a/tb/xbs_slice_tb.sv
+++ b/tb/xbs_slice_tb.sv
@@ -135,6 +135,12 @@
   logic [1:0] r_held_response;
   logic [31:0] r_held_data;
 
+  // a write that the master keeps on the pins while the AXI reset is in force
+  xbs_axi_request reset_write;
+
+  // edges from presenting an access to its handshake on an idle slave, for reads and writes
+  int access_latency[2];
+
   // edges where a realignment brings every output back
   longint expect_full_at[$];
 
@@ -449,6 +455,9 @@
       s_axi_arvalid = 1'b0;
       s_axi_bready = 1'b0;
       s_axi_rready = 1'b0;
+      if (reset_write != null) begin
+        present(1'b1, reset_write);
+      end
       sample_axi();
       return;
     end
@@ -643,6 +652,7 @@
 
   function automatic void finish_read(xbs_axi_request request);
     bit [1:0] expected;
+    bit [31:0] status;
     request.done = 1'b1;
     if (!request.check_model) begin
       return;
@@ -659,6 +669,13 @@
       fail($sformatf("read of %s: expected %h, seen %h", register_name(register_index(request.address)),
                      model.value_at(register_index(request.address), request.response_edge), request.read_data));
     end
+
+    // the sticky flags are held to the edge: a read returns them as they stand after its handshake edge
+    status = model.value_at(4, request.handshake_edge);
+    if (request.response === OKAY && register_index(request.address) == 4 && request.read_data[3:1] !== status[3:1]) begin
+      fail($sformatf("read of SCH_STATUS at edge %0d: flags %b, expected %b", request.handshake_edge,
+                     request.read_data[3:1], status[3:1]));
+    end
   endfunction
 
   // test side of the axi master
@@ -2594,7 +2611,7 @@
     wait_request(request);
     wait_edges(8);
     stimulus.clear_from(edge_count + 4);
-    expect_register(ADDR_SCH_STATUS, 32'd0);
+    expect_register(ADDR_SCH_STATUS, 32'h0000_000E);
     burst_start = edge_count + 6;
     burst.delete();
     for (int i = 0; i < 40; i++) begin
@@ -2620,6 +2637,354 @@
     recover(lane);
   endtask
 
+  // sticky flags of SCH_STATUS
+  // An arriving or malformed entry sets its flag two edges after its last word is received, and a stale
+  // entry at the boundary edge that drops it. SCH_ERRORS counts each cause one edge after its flag.
+  localparam bit [3:1] FLAG_DROPPED = 3'b001;
+  localparam bit [3:1] FLAG_STALE = 3'b100;
+  localparam int FLAG_LEAD = 8;
+
+  xbs_flag_trial flag_trials[$];
+  string flag_fault[int];
+  int flag_jump;
+
+  // an access whose handshake falls at edge handshake, an axi_clk edge; a read returns the registers as
+  // they stand after that edge, and a write acts at the next edge
+  task automatic timed_access(xbs_axi_request request, longint handshake);
+    request.not_before = handshake - access_latency[request.write];
+    if (request.not_before <= edge_count || handshake[0] != 1'b0) begin
+      fail($sformatf("%s planned for edge %0d at edge %0d", request.write ? "write" : "read", handshake, edge_count));
+    end
+    wait_request(request);
+    if (request.handshake_edge != handshake) begin
+      fail($sformatf("%s of %s taken at edge %0d, planned for %0d", request.write ? "write" : "read",
+                     register_name(register_index(request.address)), request.handshake_edge, handshake));
+    end
+  endtask
+
+  function automatic xbs_flag_trial add_flag_trial(string kind, string access, int offset, bit [3:1] written,
+                                                   bit [31:0] expected);
+    xbs_flag_trial trial;
+    trial = new(kind, access, offset, written, expected);
+    flag_trials.push_back(trial);
+    return trial;
+  endfunction
+
+  function automatic bit [11:0] flag_stamp(xbs_stream stream, int k);
+    return stream.first_stamp + 12'(k) + (k >= flag_jump ? 12'd16 : 12'd0);
+  endfunction
+
+  function automatic longint flag_complete(xbs_stream stream, int k);
+    return stream.first_complete + longint'(CELL_CYCLES * k);
+  endfunction
+
+  // the edge where a trial's cause sets its flag
+  function automatic longint flag_edge(xbs_stream stream, xbs_flag_trial trial);
+    longint complete;
+    complete = flag_complete(stream, trial.cell_index);
+    case (trial.kind)
+      "window": return complete + 2;
+      "window_late": return complete + 3;
+      "malformed": return complete + 5;
+      "full": return complete + 6;
+      "stale": return complete;
+      "realign": return complete + 2;
+      default: return NEVER;
+    endcase
+  endfunction
+
+  function automatic void put_flag_fault(int k, string kind);
+    if (flag_fault.exists(k)) begin
+      fail($sformatf("flag stream: entry %0d planned as %s and %s", k, flag_fault[k], kind));
+    end
+    flag_fault[k] = kind;
+  endfunction
+
+  // Entries every cell time at lead 8 with no port sending, so every output idles. Trials are nine cell
+  // times apart, and entry k completes 8k edges after an edge of the given parity. A stale entry is sent
+  // eight cell times before the boundary that drops it.
+  function automatic xbs_stream plan_flag_stream(bit parity);
+    xbs_stream stream;
+    longint first;
+    longint complete;
+    bit [11:0] stamp;
+    bit [3:0] select[16];
+    int cells;
+    first = edge_count + 140;
+    first += longint'(first[0] != parity);
+    stream = new(first, 12'(random.range(0, 4095)), FLAG_LEAD);
+    flag_fault.delete();
+    flag_jump = 1 << 20;
+    foreach (flag_trials[i]) begin
+      flag_trials[i].cell_index = 14 + 9 * i;
+      case (flag_trials[i].kind)
+        "stale": put_flag_fault(flag_trials[i].cell_index - FLAG_LEAD, "stale");
+        "realign": begin
+          for (int k = flag_trials[i].cell_index - 3; k < flag_trials[i].cell_index; k++) begin
+            put_flag_fault(k, "late");
+          end
+          flag_jump = flag_trials[i].cell_index;
+        end
+        default: put_flag_fault(flag_trials[i].cell_index, flag_trials[i].kind);
+      endcase
+    end
+    cells = 14 + 9 * flag_trials.size() + 2;
+    for (int k = 0; k < cells; k++) begin
+      stamp = flag_stamp(stream, k);
+      complete = flag_complete(stream, k);
+      random.permutation(select);
+      case (flag_fault.exists(k) ? flag_fault[k] : "")
+        "window": stimulus.put_entry(complete, stamp + 12'd20, 16'hFFFF, select);
+        "window_late": stimulus.put_entry(complete + 1, stamp + 12'd20, 16'hFFFF, select);
+        "late": stimulus.put_entry(complete + 1, stamp, 16'hFFFF, select);
+        "stale": stimulus.put_entry(complete, stamp - 12'd3, 16'hFFFF, select);
+        "malformed": begin
+          stimulus.put_entry(complete, stamp, 16'hFFFF, select);
+          stimulus.put_malformed(complete + 3, 2);
+        end
+        "full": begin
+          stimulus.put_entry(complete, stamp, 16'hFFFF, select);
+          random.permutation(select);
+          stimulus.put_entry(complete + 4, stamp - 12'd2, 16'hFFFF, select);
+        end
+        default: stimulus.put_entry(complete, stamp, 16'hFFFF, select);
+      endcase
+    end
+    return stream;
+  endfunction
+
+  task automatic expect_status_flags(bit [31:0] expected, string what);
+    bit [31:0] data;
+    axi_read(ADDR_SCH_STATUS, data);
+    if (data !== expected) begin
+      fail($sformatf("%s: SCH_STATUS reads %h, expected %h", what, data, expected));
+    end
+  endtask
+
+  task automatic run_flag_trial(xbs_stream stream, xbs_flag_trial trial);
+    longint cause;
+    string what;
+    xbs_axi_request access;
+    cause = flag_edge(stream, trial);
+    what = $sformatf("%s cause at edge %0d, %s at offset %0d", trial.kind, cause, trial.access, trial.offset);
+    if (trial.cleared_before != '0) begin
+      axi_write(ADDR_SCH_STATUS, {28'd0, trial.cleared_before, 1'b0}, 4'b0001);
+    end
+    if (trial.errors_cleared_before) begin
+      axi_write(ADDR_SCH_ERRORS, 32'd0);
+    end
+    case (trial.access)
+      "status", "errors": begin
+        access = post_read(trial.access == "status" ? ADDR_SCH_STATUS : ADDR_SCH_ERRORS);
+        timed_access(access, cause + trial.offset);
+        if (access.read_data !== trial.expected) begin
+          fail($sformatf("%s: reads %h, expected %h", what, access.read_data, trial.expected));
+        end
+      end
+      "clear": begin
+        access = post_write(ADDR_SCH_STATUS, {28'd0, trial.written, 1'b0}, 4'b0001);
+        timed_access(access, cause + trial.offset - 1);
+        wait_until(cause + 4);
+        expect_status_flags(trial.expected, what);
+      end
+      default: begin
+        wait_until(cause + 4);
+        expect_status_flags(trial.expected, what);
+      end
+    endcase
+    if (trial.expected_errors >= 0) begin
+      expect_register(ADDR_SCH_ERRORS, trial.expected_errors);
+    end
+  endtask
+
+  task automatic run_flag_stream(bit parity);
+    xbs_stream stream;
+    stream = plan_flag_stream(parity);
+    foreach (flag_trials[i]) begin
+      run_flag_trial(stream, flag_trials[i]);
+    end
+    flag_trials.delete();
+    wait_drain();
+  endtask
+
+  // a malformed burst whose flag is set at edge cause, and an access at an offset from it
+  task automatic malformed_trial(string access_kind, int offset, bit [31:0] expected, string what);
+    longint handshake;
+    longint cause;
+    bit [31:0] data;
+    xbs_axi_request access;
+    handshake = edge_count + 24;
+    handshake += longint'(handshake[0]);
+    cause = access_kind == "clear" ? handshake + 1 - offset : handshake - offset;
+    stimulus.put_malformed(cause - 2, 2);
+    if (access_kind == "clear") begin
+      access = post_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
+    end else begin
+      access = post_read(access_kind == "status" ? ADDR_SCH_STATUS : ADDR_SCH_ERRORS);
+    end
+    timed_access(access, handshake);
+    data = access.read_data;
+    if (access_kind == "clear") begin
+      wait_until(cause + 4);
+      axi_read(ADDR_SCH_STATUS, data);
+    end
+    if (data !== expected) begin
+      fail($sformatf("%s, %s at offset %0d from the flag's edge: reads %h, expected %h", what, access_kind, offset,
+                     data, expected));
+    end
+  endtask
+
+  task automatic test_schedule_flags();
+    bit [3:0] lane;
+    bit [31:0] data;
+    longint start;
+    xbs_axi_request access;
+    xbs_flag_trial trial;
+
+    access = post_read(ADDR_ID);
+    wait_request(access);
+    access_latency[0] = int'(access.handshake_edge - access.issue_edge);
+    access = post_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
+    wait_request(access);
+    access_latency[1] = int'(access.handshake_edge - access.issue_edge);
+
+    // a malformed entry sets its flag alone, and the slice is not aligned
+    lane = 4'(random.range(0, 15));
+    bring_up(FLAG_LEAD, lane, 16'hFFFF);
+    stimulus.put_malformed(edge_count + 20, 2);
+    wait_edges(30);
+    expect_status_flags(32'h0000_0004, "malformed entry");
+    expect_register(ADDR_SCH_ERRORS, 32'd1);
+
+    // writes that leave the flags: no strobe of byte 0, bits written as 0, other registers
+    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_status_flags(32'h0000_0004, "write without the strobe of byte 0");
+    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFFF, 4'b0000);
+    expect_status_flags(32'h0000_0004, "write without strobes");
+    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFF1, 4'b0001);
+    expect_status_flags(32'h0000_0004, "write of 0 to the flags");
+    axi_write(ADDR_SCH_ERRORS, 32'hFFFF_FFFF);
+    axi_write(ADDR_SCH_RESYNCS, 32'hFFFF_FFFF);
+    axi_write(ADDR_CONTROL, {20'd0, 4'(FLAG_LEAD), lane, 4'd1});
+    axi_write(ADDR_ID, 32'hFFFF_FFFF);
+    expect_status_flags(32'h0000_0004, "writes to other registers");
+    axi_write(ADDR_SCH_STATUS, 32'h0000_000A, 4'b0001);
+    expect_status_flags(32'h0000_0004, "write of 1 to the other flags");
+    axi_write(ADDR_SCH_STATUS, 32'h0000_0004, 4'b0001);
+    expect_status_flags(32'h0000_0000, "write of 1 to the flag");
+
+    // a clear of every flag at each edge around the malformed entry's flag; the set wins at its own edge
+    for (int offset = -2; offset <= 2; offset++) begin
+      stimulus.put_malformed(edge_count + 12, 2);
+      wait_edges(20);
+      malformed_trial("clear", offset, offset <= 0 ? 32'h0000_0004 : 32'h0000_0000, "clear around a malformed entry");
+    end
+
+    // the flag leads the count by one edge
+    for (int trial_index = 0; trial_index < 4; trial_index++) begin
+      axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
+      axi_write(ADDR_SCH_ERRORS, 32'd0);
+      case (trial_index)
+        0: malformed_trial("status", -1, 32'h0000_0000, "flag before its edge");
+        1: malformed_trial("status", 0, 32'h0000_0004, "flag at its edge");
+        2: malformed_trial("errors", 0, 32'h0000_0000, "count at the flag's edge");
+        default: malformed_trial("errors", 1, 32'h0000_0001, "count one edge after the flag");
+      endcase
+    end
+
+    // an AXI reset alone, with a clearing write held on the pins and a malformed entry while it lasts
+    axi_write(ADDR_SCH_ERRORS, 32'd0);
+    expect_status_flags(32'h0000_0004, "before the AXI reset");
+    axi_rst_n = 1'b0;
+    wait_edges(8);
+    reset_write = new(1'b1, ADDR_SCH_STATUS, 32'h0000_000E, 4'b1111);
+    stimulus.put_malformed(edge_count + 10, 2);
+    wait_edges(24);
+    reset_write = null;
+    wait_edges(4);
+    axi_rst_n = 1'b1;
+    wait_edges(8);
+    expect_status_flags(32'h0000_0004, "after the AXI reset");
+    expect_register(ADDR_SCH_ERRORS, 32'd1);
+
+    // each arriving cause sets its own flag, a realignment none, and clears of one flag meet a cause
+    axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
+    trial = add_flag_trial("full", "none", 0, '0, 32'h0000_0003);
+    trial.cleared_before = 3'b111;
+    trial.errors_cleared_before = 1'b1;
+    trial.expected_errors = 1;
+    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_0003);
+    trial.cleared_before = 3'b111;
+    trial.errors_cleared_before = 1'b1;
+    trial.expected_errors = 1;
+    trial = add_flag_trial("stale", "none", 0, '0, 32'h0000_0009);
+    trial.cleared_before = 3'b111;
+    trial.errors_cleared_before = 1'b1;
+    trial.expected_errors = 1;
+    trial = add_flag_trial("realign", "none", 0, '0, 32'h0000_0009);
+    trial.cleared_before = 3'b011;
+    trial.errors_cleared_before = 1'b1;
+    trial.expected_errors = 0;
+    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_000B);
+    trial.expected_errors = 1;
+    void'(add_flag_trial("malformed", "clear", 0, FLAG_DROPPED, 32'h0000_000D));
+    void'(add_flag_trial("window_late", "clear", 0, FLAG_STALE, 32'h0000_0007));
+
+    // the stale flag leads the count, and clears at the edges either side of it
+    trial = add_flag_trial("stale", "status", 0, '0, 32'h0000_0009);
+    trial.cleared_before = 3'b111;
+    trial = add_flag_trial("stale", "errors", 0, '0, 32'h0000_0000);
+    trial.cleared_before = 3'b111;
+    trial.errors_cleared_before = 1'b1;
+    void'(add_flag_trial("stale", "clear", -1, 3'b111, 32'h0000_0009));
+    void'(add_flag_trial("stale", "clear", 1, 3'b111, 32'h0000_0001));
+
+    // the same for an entry out of window, whose flag edge takes either parity
+    trial = add_flag_trial("window", "status", 0, '0, 32'h0000_0003);
+    trial.cleared_before = 3'b111;
+    trial = add_flag_trial("window_late", "status", -1, '0, 32'h0000_0001);
+    trial.cleared_before = 3'b111;
+    trial = add_flag_trial("window", "errors", 0, '0, 32'h0000_0000);
+    trial.errors_cleared_before = 1'b1;
+    trial = add_flag_trial("window_late", "errors", 1, '0, 32'h0000_0001);
+    trial.errors_cleared_before = 1'b1;
+    void'(add_flag_trial("window_late", "clear", 0, 3'b111, 32'h0000_0003));
+    void'(add_flag_trial("window", "clear", -1, 3'b111, 32'h0000_0003));
+    void'(add_flag_trial("window", "clear", 1, 3'b111, 32'h0000_0001));
+    run_flag_stream(1'b0);
+    expect_register(ADDR_SCH_RESYNCS, 32'd1);
+
+    // clearing the enable keeps the flags, and so does setting it again
+    axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
+    void'(add_flag_trial("window", "none", 0, '0, 32'h0000_0003));
+    void'(add_flag_trial("malformed", "none", 0, '0, 32'h0000_0007));
+    run_flag_stream(1'b1);
+    disable_slice();
+    expect_status_flags(32'h0000_0006, "enable cleared");
+    axi_write(ADDR_CONTROL, {20'd0, 4'(FLAG_LEAD), lane, 4'd1});
+    wait_edges(8);
+    expect_status_flags(32'h0000_0006, "enable set again");
+
+    // the stale flag on the other parity: before its edge, the count after it, a clear at its edge, and a
+    // clear of another flag at its edge
+    trial = add_flag_trial("stale", "status", -1, '0, 32'h0000_0001);
+    trial.cleared_before = 3'b111;
+    trial = add_flag_trial("stale", "errors", 1, '0, 32'h0000_0001);
+    trial.errors_cleared_before = 1'b1;
+    void'(add_flag_trial("stale", "clear", 0, 3'b111, 32'h0000_0009));
+    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_0003);
+    trial.cleared_before = 3'b111;
+    void'(add_flag_trial("stale", "clear", 0, FLAG_DROPPED, 32'h0000_0009));
+    run_flag_stream(1'b1);
+
+    // the core reset clears the flags
+    expect_status_flags(32'h0000_0009, "before the core reset");
+    restart_core();
+    expect_status_flags(32'h0000_0000, "after the core reset");
+    expect_register(ADDR_ID, 32'h5842_5302);
+    read_all_registers();
+  endtask
+
   initial begin
     string text;
     $timeformat(-9, 3, " ns", 0);
@@ -2715,7 +3080,11 @@
         restart_core();
         test_held_ports();
       end
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        restart_core();
+        test_schedule_flags();
+      end
       "resets": begin
         test_resets();
         restart_core();
