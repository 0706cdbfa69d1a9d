`timescale 1ns/1ps

module xbs_slice_tb;

  import xbs_model_pkg::*;
  import xbs_tb_pkg::*;

  localparam int AXI_TIMEOUT_EDGES = 400;
  localparam int ERROR_LIMIT = 40;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic [511:0] ing_data;
  logic [15:0] ing_valid;
  logic [511:0] egr_data;
  logic [15:0] egr_valid;
  logic [15:0] egr_ready;
  logic [31:0] sch_data;
  logic sch_valid;
  logic [271:0] pt_in;
  logic [271:0] pt_out;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  xbs_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .ing_data      (ing_data),
    .ing_valid     (ing_valid),
    .egr_data      (egr_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .sch_data      (sch_data),
    .sch_valid     (sch_valid),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns;
  bit axi_phase;
  longint edge_count;
  bit core_pin_at_edge;
  bit axi_pin_at_edge;
  bit [2:0] axi_pin_history;
  bit [8:0] core_pin_history;

  xbs_random random;
  xbs_stimulus stimulus;
  xbs_slice_model model;
  string test_name;
  int seed;
  int errors;
  bit running;
  bit checking;
  longint cut_from;
  longint cut_to;
  int on_time_lanes;
  longint watchdog_edge;

  // word 0 latency as seen at the pins
  longint boundary_of_stamp[4096];
  bit [15:0] stalled;
  int latency_lanes;
  int latency_late;
  int latency_worst;

  bit [271:0] pt_previous;
  int pt_loaded;
  bit [15:0] egr_valid_before;

  // axi master
  xbs_axi_channel writes;
  xbs_axi_channel reads;
  logic axi_awready_before;
  logic axi_wready_before;
  logic axi_bvalid_before;
  logic [1:0] axi_bresp_before;
  logic axi_arready_before;
  logic axi_rvalid_before;
  logic [31:0] axi_rdata_before;
  logic [1:0] axi_rresp_before;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_response;
  logic [1:0] r_held_response;
  logic [31:0] r_held_data;

  // a write that the master keeps on the pins while the AXI reset is in force
  xbs_axi_request reset_write;

  // edges from presenting an access to its handshake on an idle slave, for reads and writes
  int access_latency[2];

  // edges where a realignment brings every output back
  longint expect_full_at[$];

  // directed expectations at the egress pins
  xbs_pin_plan pins;

  // the long stall, run without the model
  xbs_long_stall long_stall;
  longint hold_from;

  // schedule-following lane plans: realignments found, and stamps that no port sends
  longint planned_realign[$];
  bit skip_stamp[bit [11:0]];

  // first boundary of each counter value, and entries applied
  longint first_boundary[bit [11:0]];
  int applied_count[bit [11:0]];

  // throughput
  bit measure_armed;
  bit measure_done;
  longint measure_cycles;
  longint measure_start;
  longint measure_words;

  // clocks
  initial begin
    string text;
    period_ns = 0.888889;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    axi_phase = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_phase;
      axi_phase = !axi_phase;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    core_pin_at_edge = rst_n;
    axi_pin_at_edge = axi_rst_n;
  end

  always @(negedge clk) begin
    if (running) begin
      cycle();
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ERROR %s edge %0d: %s", $realtime, test_name, edge_count, text);
    end
  endfunction

  function automatic bit axi_edge(longint edge_index);
    return edge_index[0] == 1'b0;
  endfunction

  // every edge, half a cycle after it
  function automatic void cycle();
    longint now;
    bit in_reset;
    bit [15:0] accepted;
    now = edge_count;

    // core registers take their reset values from the seventh edge after the pin falls
    core_pin_history = {core_pin_history[7:0], core_pin_at_edge};
    in_reset = !core_pin_history[6];

    if (long_stall != null) begin
      long_stall_cycle(now);
      return;
    end

    // model
    model.step(now, in_reset, ing_valid, ing_data, sch_valid, sch_data, egr_ready);
    while (model.hazards.size() > 0) begin
      fail($sformatf("stimulus hazard, %s", model.hazards.pop_front()));
    end

    // a counter read twice keeps its first boundary for the lane that leaves at this edge
    if (checking) begin
      check_latency(now);
    end
    if (model.boundary) begin
      boundary_of_stamp[model.boundary_counter] = now;
      if (!first_boundary.exists(model.boundary_counter)) begin
        first_boundary[model.boundary_counter] = now;
      end
      if (model.schedule.applied != null) begin
        applied_count[model.schedule.applied.stamp]++;
      end
    end

    // throughput
    accepted = egr_valid_before & egr_ready;
    if (measure_armed && !measure_done) begin
      if (measure_start == NEVER && accepted != '0) begin
        measure_start = now;
      end
      if (measure_start != NEVER) begin
        if (now < measure_start + measure_cycles) begin
          measure_words += $countones(accepted);
        end else begin
          measure_done = 1'b1;
        end
      end
    end
    egr_valid_before = egr_valid;

    if (checking) begin
      compare_egress(now);
      compare_side_outputs(now);
      check_expected_full(now);
      check_pins(now);
    end
    axi_cycle(now);

    watchdog(now);
    drive(now + 1);
  endfunction

  function automatic void watchdog(longint now);
    if (now > watchdog_edge) begin
      fail("watchdog");
      finish_run();
    end
    if (errors > ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  // Each output holds word 0 of its first lane while the stall lasts, and then sends words 1 to 6, which
  // the buffer kept while the rest of that lane and every later lane were dropped.
  function automatic void long_stall_cycle(longint now);
    bit valid;
    bit [31:0] data;
    bit [11:0] stamp;
    stamp = long_stall.first_stamp + 12'd1;
    for (int o = 0; o < PORTS; o++) begin
      valid = now >= hold_from && now < long_stall.stall_to + 6;
      if (now < long_stall.stall_to) begin
        data = sync_word(long_stall.lane, stamp);
      end else begin
        data = long_stall.payload(int'(now - long_stall.stall_to) + 1, long_stall.select[o], stamp);
      end
      if (egr_valid[o] !== valid || (valid && egr_data[32*o +: 32] !== data)) begin
        fail($sformatf("output %0d in the long stall: expected valid %b data %h, seen valid %b data %h", o, valid, data,
                       egr_valid[o], egr_data[32*o +: 32]));
      end
    end
    compare_side_outputs(now);
    axi_cycle(now);
    watchdog(now);

    drive_side();
    for (int p = 0; p < PORTS; p++) begin
      long_stall.ingress_word(now + 1, p, valid, data);
      ing_valid[p] = valid;
      ing_data[32*p +: 32] = data;
      egr_ready[p] = long_stall.ready(now + 1);
    end
    long_stall.schedule_word(now + 1, valid, data);
    sch_valid = valid;
    sch_data = data;
  endfunction

  function automatic void compare_egress(longint now);
    bit expected_valid;
    bit [31:0] expected_data;
    bit cut;
    cut = cut_from != NEVER && now >= cut_from && (cut_to == NEVER || now <= cut_to);
    for (int o = 0; o < PORTS; o++) begin
      expected_valid = model.egr_valid[o];
      expected_data = model.egr_data[o];
      if (model.on_time_start[o]) begin
        on_time_lanes++;
        if (egr_valid[o] !== 1'b1 || egr_data[32*o +: 32] !== expected_data) begin
          fail($sformatf("output %0d: word 0 %h is not on the output at e0+6 (boundary %0d), seen valid %b data %h",
                         o, expected_data, now - EGRESS_LATENCY, egr_valid[o], egr_data[32*o +: 32]));
          continue;
        end
      end
      if (cut) begin
        if (egr_valid[o] !== 1'b0 && !(egr_valid[o] === 1'b1 && expected_valid && egr_data[32*o +: 32] === expected_data)) begin
          fail($sformatf("output %0d while the enable is cleared: expected %b %h or idle, seen %b %h",
                         o, expected_valid, expected_data, egr_valid[o], egr_data[32*o +: 32]));
        end
        continue;
      end
      if (egr_valid[o] !== expected_valid || (expected_valid && egr_data[32*o +: 32] !== expected_data)) begin
        fail($sformatf("output %0d: expected valid %b data %h, seen valid %b data %h",
                       o, expected_valid, expected_data, egr_valid[o], egr_data[32*o +: 32]));
      end
    end
  endfunction

  // a word 0 that the output register loads at this edge leaves e0+6 or later, and at e0+6 on an output
  // that has never been stalled
  function automatic void check_latency(longint now);
    bit [31:0] data;
    longint latency;
    stalled |= ~egr_ready;
    for (int o = 0; o < PORTS; o++) begin
      data = egr_data[32*o +: 32];
      if (egr_valid[o] !== 1'b1 || data[31:16] != SYNC_PATTERN || (egr_valid_before[o] && !egr_ready[o])) begin
        continue;
      end
      latency = now - boundary_of_stamp[data[11:0]];
      if (latency < 0 || latency > 200) begin
        continue;
      end
      latency_lanes++;
      if (latency > latency_worst) begin
        latency_worst = int'(latency);
      end
      if (latency > EGRESS_LATENCY) begin
        latency_late++;
      end
      if (latency < EGRESS_LATENCY || (!stalled[o] && latency != EGRESS_LATENCY)) begin
        fail($sformatf("output %0d: word 0 %h leaves at e0+%0d", o, data, latency));
      end
    end
  endfunction

  function automatic void compare_side_outputs(longint now);
    if (pt_loaded >= 2 && pt_out !== pt_previous) begin
      fail($sformatf("pt_out %h is not pt_in of two edges before, %h", pt_out, pt_previous));
    end
    if (scan_out !== 16'd0) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
  endfunction

  function automatic void drive_side();
    bit [31:0] data;
    pt_previous = pt_in;
    if (pt_loaded < 2) begin
      pt_loaded++;
    end
    for (int i = 0; i < 8; i++) begin
      pt_in[32*i +: 32] = random.word();
    end
    data = random.word();
    pt_in[271:256] = data[15:0];
    scan_in = random.word();
  endfunction

  function automatic void drive(longint next_edge);
    bit valid;
    bit [31:0] data;
    drive_side();

    // ingress, schedule and ready
    for (int p = 0; p < PORTS; p++) begin
      stimulus.take_ingress(next_edge, p, valid, data);
      ing_valid[p] = valid;
      ing_data[32*p +: 32] = data;
      egr_ready[p] = stimulus.take_ready(next_edge, p);
    end
    stimulus.take_schedule(next_edge, valid, data);
    sch_valid = valid;
    sch_data = data;
  endfunction

  // axi master and slave checks, half a cycle after every clk edge
  function automatic void axi_cycle(longint now);
    bit axi_in_reset;
    bit write_handshake;
    bit read_handshake;

    // outputs move only on axi_clk
    if (checking && !axi_edge(now)) begin
      if (s_axi_awready !== axi_awready_before || s_axi_wready !== axi_wready_before || s_axi_bvalid !== axi_bvalid_before
          || s_axi_arready !== axi_arready_before || s_axi_rvalid !== axi_rvalid_before
          || (s_axi_bvalid && s_axi_bresp !== axi_bresp_before)
          || (s_axi_rvalid && (s_axi_rdata !== axi_rdata_before || s_axi_rresp !== axi_rresp_before))) begin
        fail("an s_axi output changed on a clk edge without an axi_clk edge");
      end
    end
    if (!axi_edge(now)) begin
      sample_axi();
      return;
    end

    // the slave leaves reset at the second axi_clk edge that sees the pin high
    axi_pin_history = {axi_pin_history[1:0], axi_pin_at_edge};
    axi_in_reset = axi_pin_history[1:0] != 2'b11;

    if (checking) begin
      check_slave(now);
    end

    // axi reset abandons what is in flight
    if (axi_in_reset) begin
      writes.abandon();
      reads.abandon();
      b_held = 1'b0;
      r_held = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (reset_write != null) begin
        present(1'b1, reset_write);
      end
      sample_axi();
      return;
    end

    write_handshake = s_axi_awvalid && s_axi_wvalid && axi_awready_before && axi_wready_before;
    read_handshake = s_axi_arvalid && axi_arready_before;
    if (checking && write_handshake && reads.state == 2) begin
      fail("write accepted while a read waits for its response");
    end
    if (checking && read_handshake && writes.state == 2) begin
      fail("read accepted while a write waits for its response");
    end
    channel_cycle(writes, now, write_handshake, axi_bvalid_before);
    channel_cycle(reads, now, read_handshake, axi_rvalid_before);
    sample_axi();
  endfunction

  function automatic void sample_axi();
    axi_awready_before = s_axi_awready;
    axi_wready_before = s_axi_wready;
    axi_bvalid_before = s_axi_bvalid;
    axi_bresp_before = s_axi_bresp;
    axi_arready_before = s_axi_arready;
    axi_rvalid_before = s_axi_rvalid;
    axi_rdata_before = s_axi_rdata;
    axi_rresp_before = s_axi_rresp;
  endfunction

  function automatic void check_slave(longint now);
    // axi reset in force
    if (axi_pin_history != 3'b111) begin
      b_held = 1'b0;
      r_held = 1'b0;
      if (axi_pin_history == 3'b000 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                         || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("an s_axi output is high in AXI reset");
      end
      return;
    end
    if (axi_awready_before !== axi_wready_before) begin
      fail("awready and wready differ");
    end
    if (axi_awready_before === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("awready without awvalid and wvalid");
    end
    if (axi_arready_before === 1'b1 && !s_axi_arvalid) begin
      fail("arready without arvalid");
    end
    if (b_held && (axi_bvalid_before !== 1'b1 || axi_bresp_before !== b_held_response)) begin
      fail("bvalid or bresp changed before bready");
    end
    if (r_held && (axi_rvalid_before !== 1'b1 || axi_rresp_before !== r_held_response || axi_rdata_before !== r_held_data)) begin
      fail("rvalid, rresp or rdata changed before rready");
    end
    if (axi_bvalid_before === 1'b1 && writes.state != 2) begin
      fail("bvalid without a write in flight");
    end
    if (axi_rvalid_before === 1'b1 && reads.state != 2) begin
      fail("rvalid without a read in flight");
    end
    b_held = axi_bvalid_before === 1'b1 && !s_axi_bready;
    b_held_response = axi_bresp_before;
    r_held = axi_rvalid_before === 1'b1 && !s_axi_rready;
    r_held_response = axi_rresp_before;
    r_held_data = axi_rdata_before;

    // A ready seen at this edge was raised two edges before. There the slave saw the synchronized core
    // reset of the pin two edges earlier, and the core registers were in reset if the pin was low six earlier.
    // The pin must be high at every edge between the two as well, or a short reset leaves a gap.
    if (axi_awready_before === 1'b1 || axi_wready_before === 1'b1 || axi_arready_before === 1'b1) begin
      if (!core_pin_history[6]) begin
        fail("a ready is sampled high while the core registers are in reset");
      end else if (!core_pin_history[4] || !core_pin_history[8]) begin
        fail("a ready was raised while the slave saw the core reset");
      end else if (core_pin_history[8:4] != 5'b11111) begin
        fail("a ready was raised after the core reset reached the slave and before the core registers left it");
      end
    end

  endfunction

  function automatic bit enable_clear(xbs_axi_request request);
    return register_index(request.address) == 1 && request.strobe[0] && !request.data[0] && model.enable;
  endfunction

  function automatic void channel_cycle(xbs_axi_channel channel, longint now, bit handshake, bit response_valid);
    xbs_axi_request request;
    request = channel.request;
    case (channel.state)
      1: begin
        if (handshake) begin
          request.handshake_edge = now;
          withdraw(channel.write, 1'b1);
          if (channel.write && request.check_model && !enable_clear(request)) begin
            model.write(request.address, request.data, request.strobe, now + 1);
          end else if (channel.write && request.check_model) begin
            cut_from = now + 1;
            cut_to = NEVER;
          end
          channel.state = 2;
          channel.wait_start = now;
          set_ready(channel.write, request.response_delay == 0);
        end else if (now - channel.wait_start > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("%s is never accepted", channel.access()));
          withdraw(channel.write, 1'b0);
          channel.give_up();
        end
      end
      2: begin
        if (response_valid && request.response_edge == NEVER) begin
          request.response_edge = now - 2;
          if (channel.write && cut_from != NEVER && cut_to == NEVER) begin
            model.write(request.address, request.data, request.strobe, request.response_edge + 4);
            cut_to = request.response_edge + 3;
          end
        end
        if (response_valid && (channel.write ? s_axi_bready : s_axi_rready)) begin
          if (channel.write) begin
            request.response = axi_bresp_before;
            finish_write(request);
          end else begin
            request.response = axi_rresp_before;
            request.read_data = axi_rdata_before;
            finish_read(request);
          end
          channel.request = null;
          channel.state = 0;
        end else if (now - channel.wait_start > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("%s gets no response", channel.access()));
          channel.give_up();
        end else if (response_valid) begin
          set_ready(channel.write, now - request.response_edge >= 2 * request.response_delay);
        end
      end
      default: ;
    endcase
    if (channel.start(now)) begin
      present(channel.write, channel.request);
    end
  endfunction

  function automatic void present(bit write, xbs_axi_request request);
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = request.address;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
      s_axi_awprot = random.word();
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = request.address;
      s_axi_arprot = random.word();
    end
    set_ready(write, 1'b0);
  endfunction

  // address and data are scrambled once taken, so a slave that samples them late reads the wrong values
  function automatic void withdraw(bit write, bit scramble);
    if (write) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (scramble) begin
        s_axi_awaddr = random.word();
        s_axi_wdata = random.word();
      end
    end else begin
      s_axi_arvalid = 1'b0;
      if (scramble) begin
        s_axi_araddr = random.word();
      end
    end
  endfunction

  function automatic void set_ready(bit write, bit ready);
    if (write) begin
      s_axi_bready = ready;
    end else begin
      s_axi_rready = ready;
    end
  endfunction

  // an accepted access completes normally, also at a core reset
  function automatic void finish_write(xbs_axi_request request);
    bit [1:0] expected;
    request.done = 1'b1;
    if (!request.check_model) begin
      return;
    end
    expected = register_index(request.address) < 0 ? SLVERR : OKAY;
    if (request.response !== expected) begin
      fail($sformatf("write to %h: expected response %b, seen %b", request.address, expected, request.response));
    end
  endfunction

  function automatic void finish_read(xbs_axi_request request);
    bit [1:0] expected;
    bit [31:0] status;
    request.done = 1'b1;
    if (!request.check_model) begin
      return;
    end
    expected = register_index(request.address) < 0 ? SLVERR : OKAY;
    if ($isunknown(request.read_data)) begin
      fail($sformatf("read of %h: response %b, data %h", request.address, request.response, request.read_data));
    end else if (request.response !== expected) begin
      fail($sformatf("read of %h: expected response %b, seen %b", request.address, expected, request.response));
    end else if (request.response === SLVERR && request.read_data !== '0) begin
      fail($sformatf("read of %h: SLVERR with data %h", request.address, request.read_data));
    end else if (request.response === OKAY
                 && !model.read_matches(request.address, request.handshake_edge, request.response_edge, request.read_data)) begin
      fail($sformatf("read of %s: expected %h, seen %h", register_name(register_index(request.address)),
                     model.value_at(register_index(request.address), request.response_edge), request.read_data));
    end

    // the sticky flags are held to the edge: a read returns them as they stand after its handshake edge
    status = model.value_at(4, request.handshake_edge);
    if (request.response === OKAY && register_index(request.address) == 4 && request.read_data[3:1] !== status[3:1]) begin
      fail($sformatf("read of SCH_STATUS at edge %0d: flags %b, expected %b", request.handshake_edge,
                     request.read_data[3:1], status[3:1]));
    end
  endfunction

  // test side of the axi master
  function automatic xbs_axi_request post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    xbs_axi_request request;
    request = new(1'b1, address, data, strobe);
    writes.queue.push_back(request);
    return request;
  endfunction

  function automatic xbs_axi_request post_read(bit [11:0] address);
    xbs_axi_request request;
    request = new(1'b0, address, '0, 4'h0);
    reads.queue.push_back(request);
    return request;
  endfunction

  task automatic wait_request(xbs_axi_request request);
    while (!request.done) begin
      @(negedge clk);
    end
  endtask

  // edges from presenting an access to its handshake, for reads (0) and writes (1)
  task automatic handshake_latency(output int latency[2]);
    xbs_axi_request access;
    access = post_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    wait_request(access);
    latency[1] = int'(access.handshake_edge - access.issue_edge);
    access = post_read(ADDR_ID);
    wait_request(access);
    latency[0] = int'(access.handshake_edge - access.issue_edge);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    xbs_axi_request request;
    request = post_write(address, data, strobe);
    wait_request(request);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    xbs_axi_request request;
    request = post_read(address);
    wait_request(request);
    data = request.read_data;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", register_name(register_index(address)), data, value));
    end
  endtask

  // for the long stall, which the model does not follow
  task automatic expect_unmodelled(bit [11:0] address, bit [31:0] value);
    xbs_axi_request request;
    request = post_read(address);
    request.check_model = 1'b0;
    wait_request(request);
    if (request.response !== OKAY || request.read_data !== value) begin
      fail($sformatf("%s reads %h with response %b, expected %h", register_name(register_index(address)),
                     request.read_data, request.response, value));
    end
  endtask

  task automatic read_all_registers();
    bit [31:0] data;
    for (int i = 0; i < REGISTERS; i++) begin
      axi_read(register_address(i), data);
    end
  endtask

  task automatic expect_counters(bit [15:0] ing_errors, bit [15:0] ing_resyncs, bit [15:0] sch_errors, bit [15:0] sch_resyncs);
    expect_register(ADDR_SCH_ERRORS, {16'd0, sch_errors});
    expect_register(ADDR_SCH_RESYNCS, {16'd0, sch_resyncs});
    expect_ingress_counters(ing_errors, ing_resyncs);
  endtask

  task automatic expect_ingress_counters(bit [15:0] ing_errors, bit [15:0] ing_resyncs);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), {16'd0, ing_errors});
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), {16'd0, ing_resyncs});
    end
  endtask

  task automatic wait_edges(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until(longint edge_index);
    while (edge_count < edge_index) begin
      @(negedge clk);
    end
  endtask

  function automatic bit model_busy();
    xbs_egress output_buffer;
    if (model.schedule.queue.size() > 0) begin
      return 1'b1;
    end
    for (int o = 0; o < PORTS; o++) begin
      output_buffer = model.egress[o];
      if (output_buffer.buffer.size() > 0 || output_buffer.arrivals.size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_drain();
    while (!stimulus.quiet_after(edge_count) || model_busy() || expect_full_at.size() > 0) begin
      @(negedge clk);
    end
    wait_edges(16);
  endtask

  task automatic measure_throughput(int cells, output real gbps);
    measure_cycles = CELL_CYCLES * cells;
    measure_start = NEVER;
    measure_words = 0;
    measure_done = 1'b0;
    measure_armed = 1'b1;
    while (!measure_done) begin
      @(negedge clk);
    end
    measure_armed = 1'b0;
    gbps = real'(measure_words) * 32.0 / real'(measure_cycles) * 1.125;
  endtask

  // resets and configuration
  task automatic bring_up(int lead, bit [3:0] lane, bit [15:0] ports);
    stimulus.lane = lane;
    if (ports != 16'hFFFF) begin
      axi_write(ADDR_PORT_ENABLE, {16'd0, ports});
    end
    axi_write(ADDR_CONTROL, {20'd0, 4'(lead), lane, 3'd0, 1'b1});
    wait_edges(8);
  endtask

  task automatic disable_slice();
    axi_write(ADDR_CONTROL, {20'd0, model.lead, model.lane, 3'd0, 1'b0});
    wait_edges(8);
  endtask

  // Core reset between the two parts of a run. The records of stalls, cut lanes, boundaries and entries
  // are cleared with it, to avoid judging the second part by the first.
  task automatic restart_core();
    stimulus.clear_from(edge_count + 4);
    rst_n = 1'b0;
    wait_edges(10);
    rst_n = 1'b1;
    wait_edges(8);
    stalled = '0;
    cut_from = NEVER;
    cut_to = NEVER;
    foreach (boundary_of_stamp[i]) begin
      boundary_of_stamp[i] = NEVER;
    end
    pins.entry_enable.delete();
    pins.entry_select.delete();
  endtask

  function automatic xbs_stream new_stream(int lead, int margin);
    xbs_stream stream;
    stream = new(edge_count + margin, 12'(random.range(0, 4095)), lead);
    return stream;
  endfunction

  // continue a running schedule without a gap in the counter
  function automatic xbs_stream continued_stream(int margin);
    xbs_stream stream;
    bit [11:0] stamp;
    longint boundary;
    int lead;
    lead = model.lead;
    stamp = model.schedule.counter + 12'd1;
    boundary = model.schedule.next_boundary;
    while (boundary - CELL_CYCLES * lead < edge_count + margin) begin
      stamp++;
      boundary += CELL_CYCLES;
    end
    stream = new(boundary - CELL_CYCLES * lead, stamp, lead);
    return stream;
  endfunction

  function automatic void plan_entry(xbs_stream stream, bit [11:0] stamp, bit [15:0] enable, bit [3:0] select[16]);
    stimulus.put_entry(stream.complete_edge(stamp), stamp, enable, select);
    pins.record_entry(stamp, enable, select);
  endfunction

  function automatic void plan_full_entries(xbs_stream stream, int first, int cells);
    bit [3:0] select[16];
    for (int k = first; k < first + cells; k++) begin
      random.permutation(select);
      plan_entry(stream, stream.first_stamp + 12'(k), 16'hFFFF, select);
    end
  endfunction

  // full load whose entries move off the boundary phase twice, at entries 20 and 70: at lead 1 a shift of 6,
  // and then 5 on the phase that it set, completes an entry two and then one edge before the boundary that applies it
  function automatic void plan_shifted_entries(xbs_stream stream, int cells, int first_shift, int second_shift);
    bit [3:0] select[16];
    bit [11:0] stamp;
    int shift;
    for (int k = 0; k < cells; k++) begin
      stamp = stream.first_stamp + 12'(k);
      shift = k < 20 ? 0 : k < 70 ? first_shift : second_shift;
      random.permutation(select);
      stimulus.put_entry(stream.complete_edge(stamp) + shift, stamp, 16'hFFFF, select);
    end
  endfunction

  function automatic void plan_lanes(xbs_stream stream, int port, bit [11:0] first, int count, int skew);
    for (int k = 0; k < count; k++) begin
      stimulus.put_lane(port, stream.boundary_edge(first + 12'(k)) - skew, first + 12'(k));
    end
  endfunction

  function automatic void random_skews(output int skew[PORTS], input int low, input int high);
    for (int p = 0; p < PORTS; p++) begin
      skew[p] = random.range(low, high);
    end
  endfunction

  // an entry every cell time, and every port sending each cell time that the entries read
  function automatic xbs_stream full_load(int lead, int cells);
    int skew[PORTS];
    xbs_stream stream;
    stream = new_stream(lead, 140);
    random_skews(skew, 15, 120);
    plan_full_entries(stream, 0, cells);
    for (int p = 0; p < PORTS; p++) begin
      plan_lanes(stream, p, stream.first_read(), cells + lead - 2, skew[p]);
    end
    return stream;
  endfunction

  // switching again after a disturbance, counted as one clean alignment
  task automatic recover(bit [3:0] lane);
    bring_up(4, lane, 16'hFFFF);
    void'(full_load(4, 40));
    wait_drain();
    expect_counters(16'd0, 16'd1, 16'd0, 16'd0);
    read_all_registers();
  endtask

  function automatic void finish_run();
    while (stimulus.conflicts.size() > 0) begin
      fail($sformatf("stimulus conflict, %s", stimulus.conflicts.pop_front()));
    end
    while (pins.problems.size() > 0) begin
      fail(pins.problems.pop_front());
    end
    foreach (pins.checks[i]) begin
      fail($sformatf("%s: output %0d at edge %0d was never checked", pins.checks[i].what, pins.checks[i].output_index,
                     pins.checks[i].edge_index));
    end
    $display("%s: %0d edges, %0d boundaries, %0d entries applied, %0d lanes switched, %0d lanes dropped, %0d lanes checked at e0+6",
             test_name, edge_count, model.boundaries, model.entries_applied, model.lanes_driven, model.lanes_dropped, on_time_lanes);
    $display("%s: word 0 of %0d lanes seen at the pins, %0d behind stalls, latest at e0+%0d", test_name, latency_lanes,
             latency_late, latency_worst);
    running = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  // planned lanes and entries, for the count of lanes that must be switched
  bit planned_lane[longint];
  bit [91:0] planned_entries[$];

  function automatic void note_lane(int port, bit [11:0] stamp);
    planned_lane[longint'(port) * 4096 + longint'(stamp)] = 1'b1;
  endfunction

  function automatic void put_noted_lane(int port, longint first_edge, bit [11:0] stamp);
    stimulus.put_lane(port, first_edge, stamp);
    note_lane(port, stamp);
  endfunction

  function automatic void note_entry(bit [11:0] stamp, bit [15:0] enable, bit [3:0] select[16]);
    bit [63:0] selects;
    for (int o = 0; o < PORTS; o++) begin
      selects[4*o +: 4] = select[o];
    end
    planned_entries.push_back({stamp, enable, selects});
  endfunction

  function automatic int expected_lanes();
    int count;
    bit [11:0] stamp;
    bit [15:0] enable;
    bit [63:0] selects;
    count = 0;
    foreach (planned_entries[i]) begin
      {stamp, enable, selects} = planned_entries[i];
      for (int o = 0; o < PORTS; o++) begin
        if (enable[o] && planned_lane.exists(longint'(selects[4*o +: 4]) * 4096 + longint'(stamp))) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void check_lane_count(int lanes_before);
    if (model.lanes_driven - lanes_before != expected_lanes()) begin
      fail($sformatf("%0d lanes switched, %0d granted lanes were sent", model.lanes_driven - lanes_before, expected_lanes()));
    end
  endfunction

  // lanes that follow the cell-time counter as the schedule plan sets it; a counter that a realignment
  // repeats gets no second lane
  function automatic void plan_lanes_by_schedule(longint from_edge, longint to_edge, longint lead_edge, int lead_before,
                                                 int lead_after, int skew[PORTS], bit full_after_realign = 1'b1);
    xbs_schedule probe;
    bit valid;
    bit [31:0] data;
    longint realign;
    longint next_free[PORTS];
    bit [11:0] last_stamp;
    bit any_lane;
    probe = new();
    probe.waiting_idle = 1'b0;
    realign = NEVER;
    any_lane = 1'b0;
    planned_realign.delete();
    foreach (next_free[p]) begin
      next_free[p] = NEVER;
    end
    for (longint t = from_edge; t <= to_edge; t++) begin
      valid = stimulus.schedule.exists(t);
      data = valid ? stimulus.schedule[t] : 32'd0;
      probe.step(valid, data, t, 4'(t >= lead_edge ? lead_after : lead_before));
      if (probe.realigned) begin
        realign = t - 2;
        planned_realign.push_back(t);
      end
      if (!probe.boundary) begin
        continue;
      end
      if (!(any_lane && probe.boundary_counter == last_stamp) && !skip_stamp.exists(probe.boundary_counter)) begin
        for (int p = 0; p < PORTS; p++) begin
          if (t - skew[p] > edge_count + 4 && t - skew[p] >= next_free[p]) begin
            stimulus.put_lane(p, t - skew[p], probe.boundary_counter);
            next_free[p] = t - skew[p] + 8;
          end
        end
        last_stamp = probe.boundary_counter;
        any_lane = 1'b1;
      end
      if (probe.applied != null && realign != NEVER) begin
        if (full_after_realign) begin
          expect_full_at.push_back(t + EGRESS_LATENCY);
        end
        $display("%s: realignment at edge %0d, first lane out at edge %0d", test_name, realign, t + EGRESS_LATENCY);
        realign = NEVER;
      end
    end
  endfunction

  function automatic void check_expected_full(longint now);
    if (expect_full_at.size() > 0 && expect_full_at[0] == now) begin
      void'(expect_full_at.pop_front());
      if (egr_valid !== 16'hFFFF) begin
        fail($sformatf("outputs %h after the realignment, every output should carry word 0", egr_valid));
      end
    end
  endfunction

  // the first words of a lane, then nothing
  function automatic void put_partial_lane(int port, longint first_edge, bit [11:0] stamp, int count);
    bit [31:0] words[8];
    stimulus.lane_words(stamp, words);
    for (int i = 0; i < count; i++) begin
      stimulus.put_word(port, first_edge + i, words[i]);
    end
  endfunction

  function automatic void check_pins(longint now);
    pin_check_t due[$];
    while (pins.problems.size() > 0) begin
      fail(pins.problems.pop_front());
    end
    pins.take(now, due);
    foreach (due[i]) begin
      if (egr_valid[due[i].output_index] !== due[i].valid
          || (due[i].valid && egr_data[32*due[i].output_index +: 32] !== due[i].data)) begin
        fail($sformatf("%s: output %0d expected valid %b data %h, seen valid %b data %h", due[i].what, due[i].output_index,
                       due[i].valid, due[i].data, egr_valid[due[i].output_index], egr_data[32*due[i].output_index +: 32]));
      end
    end
  endfunction

  function automatic void plan_bad_pairs(xbs_stream stream, int port, bit [11:0] start, int pairs);
    bit [11:0] first_cell;
    for (int j = 0; j < pairs; j++) begin
      first_cell = start + 12'(6 * j);
      stimulus.put_lane(port, stream.boundary_edge(first_cell) - 24, first_cell + 12'd16);
      stimulus.put_lane(port, stream.boundary_edge(first_cell) - 16, first_cell + 12'd17);
    end
  endfunction

  // runs

  task automatic test_workload();
    real gbps;
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    void'(full_load(4, 320));
    measure_throughput(300, gbps);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    if (gbps < 576.0) begin
      fail($sformatf("throughput %0.2f Gb/s under full load", gbps));
    end
    wait_drain();
    expect_counters(16'd0, 16'd1, 16'd0, 16'd0);
    expect_register(ADDR_STATUS, 32'h0000_FFFF);
    expect_register(ADDR_SCH_STATUS, 32'd1);
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    read_all_registers();
  endtask

  task automatic test_lead_range();
    int skew[PORTS];
    int leads[2];
    real gbps;
    bit [3:0] lane;
    xbs_stream stream;
    leads[0] = 8;
    leads[1] = 1;
    lane = 4'(random.range(0, 15));
    foreach (leads[i]) begin
      if (i > 0) begin
        disable_slice();
      end
      bring_up(leads[i], lane, 16'hFFFF);
      stream = new_stream(leads[i], 140);
      random_skews(skew, 15, 112);

      // the first three off-phase entries are applied where they fall, the fourth realigns the slice
      plan_shifted_entries(stream, 140, leads[i] == 8 ? 1 : 6, leads[i] == 8 ? 7 : 5);
      plan_lanes_by_schedule(stream.first_complete - 30, stream.boundary_edge(stream.first_stamp + 12'd140) + 16, 0,
                             leads[i], leads[i], skew, 1'b0);
      if (planned_realign.size() != 2) begin
        fail($sformatf("the plan at lead %0d realigns %0d times, expected 2", leads[i], planned_realign.size()));
        break;
      end

      // full load on the new phase, one cell time after the first entry that the last realignment applies,
      // because at lead 1 that entry's boundary comes six or seven edges after the one before and gets no lanes
      wait_until(planned_realign[1] + CELL_CYCLES * (leads[i] + 1));
      measure_throughput(60, gbps);
      $display("lead %0d: throughput %0.2f Gb/s", leads[i], gbps);
      if (gbps < 576.0) begin
        fail($sformatf("throughput %0.2f Gb/s at lead %0d", gbps, leads[i]));
      end
      wait_drain();
      expect_register(ADDR_SCH_ERRORS, 32'd0);
      expect_register(ADDR_SCH_RESYNCS, 32'(2 * (i + 1)));
    end
    expect_counters(16'd0, 16'd2, 16'd0, 16'd4);
    read_all_registers();
  endtask

  task automatic test_skew();
    int skew[PORTS];
    int cells;
    int lanes_before;
    bit [15:0] skipping;
    longint next_free;
    longint first_edge;
    int missed;
    bit [11:0] stamp;
    bit [3:0] select[16];
    xbs_stream stream;

    // the window's two ends, and cell times between
    skew = '{15, 120, 16, 119, 23, 112, 40, 57, 64, 79, 88, 95, 100, 104, 31, 48};
    skipping = 16'h2224;
    cells = 220;
    lanes_before = model.lanes_driven;
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(4, 140);
    for (int k = 0; k < cells; k++) begin
      stamp = stream.first_stamp + 12'(k);
      random.permutation(select);
      plan_entry(stream, stamp, 16'hFFFF, select);
      if (k > 0) begin
        note_entry(stamp, 16'hFFFF, select);
      end
    end

    // ports 6, 11 and 14 change their skew halfway, the others in skipping leave cell times out
    for (int p = 0; p < PORTS; p++) begin
      next_free = NEVER;
      missed = 0;
      for (int k = 0; k < cells + 2; k++) begin
        stamp = stream.first_read() + 12'(k);
        if (p == 6 && k == 100) begin
          skew[p] = 104;
        end
        if (p == 11 && k == 120) begin
          skew[p] = 24;
        end
        if (p == 14 && k == 60) begin
          skew[p] = 96;
        end
        first_edge = stream.boundary_edge(stamp) - skew[p];
        if (first_edge < next_free || (skipping[p] && missed < 13 && random.chance(25))) begin
          missed++;
          continue;
        end
        put_noted_lane(p, first_edge, stamp);
        next_free = first_edge + 8;
        missed = 0;
      end
    end

    wait_drain();
    check_lane_count(lanes_before);
    expect_counters(16'd0, 16'd1, 16'd0, 16'd0);
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    read_all_registers();
  endtask

  task automatic test_multicast();
    int skew[PORTS];
    int cells;
    int lanes_before;
    int lead;
    int hot[3];
    int pick;
    bit [15:0] enable;
    bit [15:0] sparse;
    bit [11:0] stamp;
    bit [3:0] select[16];
    xbs_stream stream;
    cells = 260;
    lead = random.range(2, 7);
    lanes_before = model.lanes_driven;
    bring_up(lead, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(lead, 140);
    random_skews(skew, 15, 120);
    for (int k = 0; k < cells; k++) begin
      stamp = stream.first_stamp + 12'(k);
      pick = random.range(0, 99);
      if (pick < 8) begin
        enable = 16'h0000;
      end else if (pick < 28) begin
        enable = 16'hFFFF;
      end else begin
        for (int o = 0; o < PORTS; o++) begin
          enable[o] = random.chance(75);
        end
      end
      foreach (hot[i]) begin
        hot[i] = random.range(0, 15);
      end
      for (int o = 0; o < PORTS; o++) begin
        pick = random.range(0, 99);
        select[o] = 4'(pick < 40 ? hot[0] : pick < 60 ? hot[1] : pick < 70 ? hot[2] : random.range(0, 15));
      end
      plan_entry(stream, stamp, enable, select);
      if (k > 0) begin
        note_entry(stamp, enable, select);
      end
    end

    // two ports leave a fifth of their cell times out
    sparse = '0;
    sparse[random.range(0, 15)] = 1'b1;
    sparse[random.range(0, 15)] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < cells + lead - 2; k++) begin
        stamp = stream.first_read() + 12'(k);
        if (sparse[p] && random.chance(20)) begin
          continue;
        end
        put_noted_lane(p, stream.boundary_edge(stamp) - skew[p], stamp);
      end
    end

    wait_drain();
    check_lane_count(lanes_before);
    expect_counters(16'd0, 16'd1, 16'd0, 16'd0);
    read_all_registers();
  endtask

  task automatic test_stalls();
    int skew[PORTS];
    int cells;
    int total;
    int length;
    int driven_before;
    int on_time_before;
    longint window;
    longint start;
    bit [11:0] stamp;
    bit [15:0] enable;
    bit [3:0] select[16];
    bit [31:0] data;
    xbs_stream stream;

    // ports send every cell time of the whole run, so phases can follow on the same counter
    cells = 100;
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(4, 140);
    random_skews(skew, 15, 120);
    for (int p = 0; p < PORTS; p++) begin
      plan_lanes(stream, p, stream.first_read(), 520, skew[p]);
    end

    // inside the envelope: each output idles one cell time in four, with at most DEPTH stalls between
    for (int k = 0; k < cells; k++) begin
      stamp = stream.first_stamp + 12'(k);
      for (int o = 0; o < PORTS; o++) begin
        enable[o] = (k + o) % 4 != 0;
      end
      random.permutation(select);
      plan_entry(stream, stamp, enable, select);
    end
    for (int o = 0; o < PORTS; o++) begin
      for (int k = 1; k < cells; k++) begin
        if ((k + o) % 4 != 0) begin
          continue;
        end
        window = stream.boundary_edge(stream.first_stamp + 12'(k)) + 14;
        total = random.range(0, DEPTH);
        while (total > 0) begin
          length = random.range(1, total);
          start = window + longint'(random.range(0, 24 - length));
          stimulus.put_stall(o, start, length);
          total -= length;
        end
      end
    end
    wait_drain();
    for (int o = 0; o < PORTS; o++) begin
      expect_register(ADDR_EGR_DROPS + 12'(4 * o), 32'd0);
    end

    // beyond it: full load, long stalls on outputs 0 to 7
    stream = continued_stream(40);
    plan_full_entries(stream, 0, cells);
    start = stream.boundary_edge(stream.first_stamp);
    for (int o = 0; o < 4; o++) begin
      for (longint t = start + random.range(0, 40); t < start + 700; t += random.range(30, 60)) begin
        stimulus.put_stall(o, t, random.range(5, 30));
      end
    end
    stimulus.put_stall(4, start + 80, 160);
    for (int i = 0; i < 300; i++) begin
      if (random.chance(50)) begin
        stimulus.put_stall(5, start + 200 + i, 1);
      end
    end
    for (longint t = start + 30; t < start + 700; t += 100) begin
      stimulus.put_stall(6, t, DEPTH + 1);
    end
    for (longint t = start + 20; t < start + 700; t += 24) begin
      stimulus.put_stall(7, t, DEPTH);
    end
    for (int o = 8; o < 12; o++) begin
      for (longint t = start + random.range(0, 20); t < start + 700; t += random.range(8, 40)) begin
        stimulus.put_stall(o, t, random.range(1, 12));
      end
    end

    // outputs 12 to 15 stall from each word position of a lane in turn, so lanes are dropped whole or cut
    for (int o = 12; o < PORTS; o++) begin
      for (int k = 0; k < 16; k++) begin
        stimulus.put_stall(o, start + EGRESS_LATENCY + 40 * k + (k % 8) + 8 * (o - 12), DEPTH + 1 + (k + o) % 3);
      end
    end
    wait_drain();
    for (int o = 0; o < PORTS; o++) begin
      axi_read(ADDR_EGR_DROPS + 12'(4 * o), data);
      if (data == 32'd0) begin
        fail($sformatf("no lane dropped at output %0d beyond the stall envelope", o));
      end
    end

    // once the backlog is gone every lane leaves at e0+6 again
    driven_before = model.lanes_driven;
    on_time_before = on_time_lanes;
    stream = continued_stream(40);
    plan_full_entries(stream, 0, 50);
    wait_drain();
    if (model.lanes_driven - driven_before != 50 * PORTS || on_time_lanes - on_time_before != 50 * PORTS) begin
      fail($sformatf("after the stalls %0d lanes switched and %0d left at e0+6, of %0d",
                     model.lanes_driven - driven_before, on_time_lanes - on_time_before, 50 * PORTS));
    end
    expect_counters(16'd0, 16'd1, 16'd0, 16'd0);
    read_all_registers();
  endtask

  // Every output stalls from its first lane on, so each later lane is dropped whole and counted once.
  // EGR_DROPS is read in runs of entries with no output enabled, where no count can fall between the
  // edges at which a read may act.
  task automatic test_long_stall();
    bit [3:0] lane;
    lane = 4'(random.range(0, 15));
    bring_up(4, lane, 16'hFFFF);
    long_stall = new(edge_count + 140, 12'(random.range(0, 4095)), 4, lane, 65534, 32);
    random_skews(long_stall.skew, 15, 120);
    random.permutation(long_stall.select);
    long_stall.stall_from = edge_count + 2;
    long_stall.stall_to = long_stall.boundary_edge(long_stall.last_entry + 8);
    hold_from = long_stall.boundary_edge(1) + EGRESS_LATENCY;
    watchdog_edge = long_stall.stall_to + 2000;

    // 65,534 lanes, then one more after each read, past the saturation
    expect_drops(long_stall.full_entries + 1, 32'hFFFE);
    expect_drops(long_stall.full_entries + long_stall.quiet_entries + 2, 32'hFFFF);
    expect_drops(long_stall.full_entries + 2 * long_stall.quiet_entries + 3, 32'hFFFF);

    long_stall.stall_to = edge_count + 4;
    wait_until(long_stall.stall_to + 16);
    expect_unmodelled(ADDR_SCH_ERRORS, 32'd0);
    expect_unmodelled(ADDR_SCH_RESYNCS, 32'd0);
    expect_unmodelled(ADDR_VOTE_FALLS, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      expect_unmodelled(ADDR_ING_ERRORS + 12'(4 * p), 32'd0);
      expect_unmodelled(ADDR_ING_RESYNCS + 12'(4 * p), 32'd1);
    end
    $display("%s: %0d lanes dropped at each output in the long stall, edges %0d to %0d", test_name,
             long_stall.full_entries + 2, long_stall.stall_from, long_stall.stall_to);
  endtask

  // every output's drop count, read in the quiet run that starts with entry k
  task automatic expect_drops(int k, bit [31:0] value);
    wait_until(long_stall.boundary_edge(k) + 8);
    for (int o = 0; o < PORTS; o++) begin
      expect_unmodelled(ADDR_EGR_DROPS + 12'(4 * o), value);
    end
    if (edge_count > long_stall.boundary_edge(k + long_stall.quiet_entries) + EGRESS_LATENCY) begin
      fail("the drop counters were read after the quiet entries");
    end
  endtask

  task automatic test_lane_faults();
    int skew[PORTS];
    int cells;
    int kind;
    int fault_port[$];
    int fault_cell[$];
    int fault_kind[$];
    int errors_expected[PORTS];
    int resyncs_expected[PORTS];
    int position;
    bit [11:0] stamp;
    bit [31:0] lane_words[8];
    bit [31:0] words[$];
    bit gaps[$];
    longint first_edge;
    xbs_stream stream;

    cells = 200;
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(4, 140);
    random_skews(skew, 40, 90);
    plan_full_entries(stream, 0, cells);

    // two faults of each kind, one on every port, at random cell times
    for (int p = 0; p < PORTS; p++) begin
      errors_expected[p] = 0;
      resyncs_expected[p] = 1;
    end
    for (int i = 0; i < 16; i++) begin
      fault_port.push_back(i);
      fault_kind.push_back(i / 2);
      fault_cell.push_back(20 + 30 * random.range(0, 4) + random.range(0, 5));
    end
    for (int i = 0; i < 16; i++) begin
      position = random.range(0, 15);
      kind = fault_port[i];
      fault_port[i] = fault_port[position];
      fault_port[position] = kind;
    end

    // faults 0 lost word, 1 extra word, 2 gap, 3 bad pattern, 4 wrong lane, 5 repeated stamp,
    // 6 stamp 16 ahead of the previous lane, 7 gap with a false sync word in the rest of the lane
    for (int p = 0; p < PORTS; p++) begin
      first_edge = stream.boundary_edge(stream.first_read()) - skew[p];
      for (int k = 0; k < cells + 2; k++) begin
        stamp = stream.first_read() + 12'(k);
        kind = -1;
        foreach (fault_port[i]) begin
          if (fault_port[i] == p && fault_cell[i] == k) begin
            kind = fault_kind[i];
          end
        end
        stimulus.lane_words(stamp, lane_words);
        words.delete();
        gaps.delete();
        foreach (lane_words[w]) begin
          words.push_back(lane_words[w]);
          gaps.push_back(1'b0);
        end
        position = random.range(1, 6);
        case (kind)
          0: words.delete(position);
          1: begin
            words.insert(position, stimulus.payload());
            gaps.push_back(1'b0);
          end
          2: gaps[position] = 1'b1;
          3: begin
            position = 16 + random.range(0, 15);
            lane_words[0][position] = !lane_words[0][position];
            words[0] = lane_words[0];
          end
          4: begin
            lane_words[0][15:12] = stimulus.lane + 4'(random.range(1, 15));
            words[0] = lane_words[0];
          end
          5: words[0] = sync_word(stimulus.lane, stamp - 12'd1);
          // The jumped sync word starts a lane through the hunt rule, which writes its pairs before the next
          // sync word discards it. Stamp s + 15 puts them in the slot of lane s - 1, which the fault discards
          // as well. A larger jump can write a slot while the lane held there is read.
          6: words[0] = sync_word(stimulus.lane, stamp + 12'd15);
          7: begin
            gaps[1] = 1'b1;
            words[3] = sync_word(stimulus.lane, stamp);
          end
          default: ;
        endcase
        if (kind >= 0) begin
          errors_expected[p] += kind >= 6 ? 2 : 1;
          resyncs_expected[p] += kind >= 6 ? 2 : 1;
        end
        stimulus.put_sequence(p, first_edge, words, gaps);
        first_edge += longint'(words.size());
        foreach (gaps[g]) begin
          first_edge += longint'(gaps[g]);
        end
      end
    end

    wait_drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), errors_expected[p]);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), resyncs_expected[p]);
    end
    expect_register(ADDR_SCH_ERRORS, 32'd0);
    read_all_registers();
  endtask

  task automatic test_vote();
    int skew[PORTS];
    int errors_expected[PORTS];
    int resyncs_expected[PORTS];
    bit [11:0] s0;
    bit [11:0] stamp;
    bit [11:0] bad_start;
    bit [11:0] recover;
    bit [3:0] select[16];
    xbs_stream stream;

    // ports 0 and 1 alone, port 1 sends lanes sixteen cell times early, in pairs
    bring_up(4, 4'(random.range(0, 15)), 16'h0003);
    stream = new_stream(4, 140);
    s0 = stream.first_stamp;
    random_skews(skew, 40, 100);
    for (int k = 0; k < 236; k++) begin
      stamp = s0 + 12'(k);
      if (k < 64) begin
        for (int o = 0; o < PORTS; o++) begin
          select[o] = 4'(random.range(0, 1));
        end
      end else begin
        random.permutation(select);
      end
      plan_entry(stream, stamp, 16'hFFFF, select);
    end

    // port 0 good; port 1 bad from s0+4 and good again from s0+40
    plan_lanes(stream, 0, stream.first_read(), 108, skew[0]);
    plan_bad_pairs(stream, 1, s0 + 12'd4, 4);
    plan_lanes(stream, 1, s0 + 12'd40, 66, skew[1]);

    // ports 2 to 7 from s0+64, ports 8 to 15 from s0+84
    for (int p = 2; p < 8; p++) begin
      plan_lanes(stream, p, s0 + 12'd64, 42, skew[p]);
    end
    plan_lanes(stream, 8, s0 + 12'd84, 22, skew[8]);
    for (int p = 9; p < PORTS; p++) begin
      plan_lanes(stream, p, s0 + 12'd84, 62, skew[p]);
    end

    // ports 0 to 8 bad at s0+104 for three pairs, so the stamp falls; good again from s0+134
    bad_start = s0 + 12'd104;
    recover = s0 + 12'd134;
    for (int p = 0; p < 9; p++) begin
      plan_bad_pairs(stream, p, bad_start, 3);
      plan_lanes(stream, p, recover, p < 8 ? 52 : 12, skew[p]);
    end

    // ports 8 to 15 bad at s0+144: a tie, so they are realigned and held out; good again from s0+174
    bad_start = s0 + 12'd144;
    recover = s0 + 12'd174;
    for (int p = 8; p < PORTS; p++) begin
      plan_bad_pairs(stream, p, bad_start, 3);
      plan_lanes(stream, p, recover, 60, skew[p]);
    end

    // then ports 0 to 7 at s0+184, good again from s0+214
    bad_start = s0 + 12'd184;
    recover = s0 + 12'd214;
    for (int p = 0; p < 8; p++) begin
      plan_bad_pairs(stream, p, bad_start, 3);
      plan_lanes(stream, p, recover, 20, skew[p]);
    end

    // one hold-out and one count for port 1
    wait_until(stream.boundary_edge(s0 + 12'd12));
    expect_register(ADDR_STATUS, 32'h0002_0003);
    expect_register(ADDR_ING_ERRORS + 12'd4, 32'd1);
    expect_register(ADDR_ING_RESYNCS + 12'd4, 32'd2);
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    wait_until(stream.boundary_edge(s0 + 12'd43));
    expect_register(ADDR_STATUS, 32'h0000_0003);

    // eight ports down
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    wait_until(stream.boundary_edge(s0 + 12'd66));
    expect_register(ADDR_STATUS, 32'h0000_00FF);
    expect_register(ADDR_VOTE_FALLS, 32'd0);

    // six falls
    wait_until(stream.boundary_edge(s0 + 12'd124));
    expect_register(ADDR_VOTE_FALLS, 32'd6);
    expect_register(ADDR_STATUS, 32'h0000_FFFF);

    // eight ports held out, then the other eight
    wait_until(stream.boundary_edge(s0 + 12'd154));
    expect_register(ADDR_STATUS, 32'hFF00_FFFF);
    wait_until(stream.boundary_edge(s0 + 12'd194));
    expect_register(ADDR_STATUS, 32'h00FF_FFFF);

    wait_drain();
    for (int p = 0; p < PORTS; p++) begin
      errors_expected[p] = p == 1 ? 2 : 1;
      resyncs_expected[p] = p == 1 ? 3 : 2;
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), errors_expected[p]);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), resyncs_expected[p]);
    end
    expect_register(ADDR_VOTE_FALLS, 32'd6);
    expect_register(ADDR_STATUS, 32'h0000_FFFF);
    read_all_registers();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit [3:0] lane;
    bit [11:0] stamp;
    bit [11:0] unmapped[$];
    int strobes[4];
    int low;
    int high;
    longint start;
    xbs_axi_request write_access;
    xbs_axi_request read_access;
    xbs_axi_request pending[$];
    int latency;
    longint apply;

    // reset values, with address bits 1:0 ignored
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, CONTROL_RESET);
    expect_register(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_SCH_STATUS, 32'd0);
    for (int i = 5; i < REGISTERS; i++) begin
      expect_register(register_address(i), 32'd0);
    end
    for (int b = 1; b < 4; b++) begin
      expect_register(ADDR_ID + 12'(b), ID_VALUE);
    end

    // CONTROL fields; lead reads 1 to 8
    for (int written = 0; written < 16; written++) begin
      lane = 4'(random.range(0, 15));
      value = random.word();
      value[11:8] = 4'(written);
      value[7:4] = lane;
      value[0] = 1'b0;
      axi_write(ADDR_CONTROL, value);
      expect_register(ADDR_CONTROL, {20'd0, lead_stored(4'(written)), lane, 4'd0});
    end

    // byte strobes
    axi_write(ADDR_CONTROL, 32'h0000_0350);
    axi_write(ADDR_CONTROL, 32'hFFFF_F671, 4'b0001);
    expect_register(ADDR_CONTROL, 32'h0000_0371);
    axi_write(ADDR_CONTROL, 32'hFFFF_F5FE, 4'b0010);
    expect_register(ADDR_CONTROL, 32'h0000_0571);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0000);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_CONTROL, 32'h0000_0571);
    axi_write(ADDR_CONTROL + 12'd3, 32'h0000_0270);
    expect_register(ADDR_CONTROL + 12'd2, 32'h0000_0270);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_1234);
    axi_write(ADDR_PORT_ENABLE, 32'hFFFF_ABCD, 4'b0001);
    expect_register(ADDR_PORT_ENABLE, 32'h0000_12CD);
    axi_write(ADDR_PORT_ENABLE, 32'hFFFF_56FF, 4'b0010);
    expect_register(ADDR_PORT_ENABLE, 32'h0000_56CD);
    axi_write(ADDR_PORT_ENABLE, 32'hFFFF_FFFF, 4'b0000);
    axi_write(ADDR_PORT_ENABLE, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_PORT_ENABLE, 32'h0000_56CD);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);

    // read-only registers ignore writes
    axi_write(ADDR_ID, 32'd0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_SCH_STATUS, 32'd0);

    // addresses outside the map
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h0C0, 12'h0FC, 12'h0FE, 12'h1C0, 12'h1FC, 12'h200, 12'h440, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data);
      axi_write(unmapped[i], random.word());
    end
    read_all_registers();

    // known counts: port p hunts and loses lock p + 1 times, five malformed schedule entries, and port 5
    // disabled counts nothing
    lane = 4'(random.range(0, 15));
    stimulus.lane = lane;
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFDF);
    axi_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd1});
    start = edge_count + 10;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i <= p; i++) begin
        stimulus.put_word(p, start + 2 * i, sync_word(lane, 12'(random.range(0, 4095))));
      end
    end
    stimulus.put_schedule_word(start, random.word());
    stimulus.put_schedule_word(start + 2, random.word());
    stimulus.put_schedule_word(start + 3, random.word());
    stimulus.put_schedule_word(start + 5, random.word());
    stimulus.put_schedule_word(start + 7, random.word());
    stimulus.put_schedule_word(start + 8, random.word());
    stimulus.put_schedule_word(start + 9, random.word());
    stimulus.put_schedule_word(start + 10, random.word());
    stimulus.put_schedule_word(start + 12, {START_CODE, 28'd0});
    wait_until(start + 50);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), p == 5 ? 0 : p + 1);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), p == 5 ? 0 : p + 1);
    end
    expect_register(ADDR_SCH_ERRORS, 32'd5);
    expect_register(ADDR_STATUS, 32'd0);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);

    // nothing counts while the slice is disabled
    axi_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd0});
    start = edge_count + 10;
    for (int p = 0; p < PORTS; p++) begin
      stimulus.put_word(p, start, sync_word(lane, 12'(random.range(0, 4095))));
      stimulus.put_word(p, start + 2, sync_word(lane, 12'(random.range(0, 4095))));
    end
    stimulus.put_schedule_word(start, random.word());
    wait_until(start + 20);
    axi_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd1});
    read_all_registers();

    // a write to a counter clears it when any strobe is set
    axi_write(ADDR_ING_ERRORS + 12'd12, 32'hFFFF_FFFF, 4'b0000);
    expect_register(ADDR_ING_ERRORS + 12'd12, 32'd4);
    axi_write(ADDR_ING_ERRORS + 12'd12, 32'h1234_5678, 4'b1000);
    expect_register(ADDR_ING_ERRORS + 12'd12, 32'd0);
    axi_write(ADDR_ING_RESYNCS + 12'd20, 32'd0, 4'b0001);
    expect_register(ADDR_ING_RESYNCS + 12'd20, 32'd0);
    axi_write(ADDR_SCH_ERRORS, 32'hFFFF_FFFF, 4'b0100);
    expect_register(ADDR_SCH_ERRORS, 32'd0);

    // lane acts at once: port 3 locks on lane, then lane changes under it
    stamp = 12'(random.range(0, 4095));
    start = edge_count + 10;
    stimulus.put_lane(3, start, stamp);
    wait_until(start + 12);
    axi_write(ADDR_CONTROL, {20'd0, 4'd4, lane + 4'd5, 4'd1});
    start = edge_count + 10;
    stimulus.put_lane(3, start, stamp + 12'd1);
    stimulus.lane = lane + 4'd5;
    stimulus.put_lane(3, start + 12, stamp + 12'd2);
    wait_until(start + 30);
    expect_register(ADDR_ING_ERRORS + 12'd12, 32'd1);
    expect_register(ADDR_ING_RESYNCS + 12'd12, 32'd6);
    expect_register(ADDR_STATUS, 32'h0000_0008);

    // back-to-back accesses on both channels, some with bready or rready held
    for (int i = 0; i < 8; i++) begin
      pending.push_back(post_write(ADDR_PORT_ENABLE, {16'd0, 16'(random.word())}));
      pending.push_back(post_read(i % 2 == 0 ? ADDR_PORT_ENABLE : register_address(random.range(0, REGISTERS - 1))));
      if (i % 3 == 1) begin
        pending[$].response_delay = random.range(1, 3);
        pending[$ - 1].response_delay = random.range(1, 3);
      end
    end
    foreach (pending[i]) begin
      wait_request(pending[i]);
    end
    for (int i = 0; i + 2 < pending.size(); i += 2) begin
      if (pending[i + 2].issue_edge > pending[i].response_edge + 4 + 2 * pending[i].response_delay) begin
        fail($sformatf("write %0d was issued %0d edges after the previous response", i / 2 + 1,
                       pending[i + 2].issue_edge - pending[i].response_edge));
      end
    end
    pending.delete();
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);

    // a write and a read of one register presented together
    for (int i = 0; i < 3; i++) begin
      case (i)
        0: begin
          value = {16'd0, 16'(random.word())};
          write_access = post_write(ADDR_PORT_ENABLE, value);
          read_access = post_read(ADDR_PORT_ENABLE);
        end
        1: begin
          value = {20'd0, 4'd6, lane + 4'd5, 4'd1};
          write_access = post_write(ADDR_CONTROL, value);
          read_access = post_read(ADDR_CONTROL);
        end
        default: begin
          value = 32'd0;
          write_access = post_write(ADDR_ING_RESYNCS + 12'd12, 32'hFFFF_FFFF);
          read_access = post_read(ADDR_ING_RESYNCS + 12'd12);
        end
      endcase
      wait_request(write_access);
      wait_request(read_access);
      if (read_access.handshake_edge <= write_access.handshake_edge) begin
        fail($sformatf("the read of %s was taken before the write presented with it", register_name(register_index(read_access.address))));
      end
      if (read_access.read_data !== value) begin
        fail($sformatf("the read of %s presented with a write returns %h, expected %h",
                       register_name(register_index(read_access.address)), read_access.read_data, value));
      end
    end
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);

    // a clear meeting a count: port 0 and the schedule link count an error every second edge
    for (int trial = 0; trial < 4; trial++) begin
      start = edge_count + 10;
      for (int i = 0; i < 60; i++) begin
        stimulus.put_word(0, start + 2 * i, sync_word(stimulus.lane, 12'(random.range(0, 4095))));
        stimulus.put_schedule_word(start + 2 * i, random.word());
      end
      wait_until(start + 40 + trial);
      write_access = post_write(ADDR_ING_ERRORS, 32'd0);
      write_access.check_model = 1'b0;
      wait_request(write_access);
      read_access = post_write(ADDR_SCH_ERRORS, 32'd0);
      read_access.check_model = 1'b0;
      wait_request(read_access);
      wait_until(start + 140);
      check_cleared_count(ADDR_ING_ERRORS, write_access, start + 1);
      check_cleared_count(ADDR_SCH_ERRORS, read_access, start + 1);
      axi_write(ADDR_ING_ERRORS, 32'd0);
      axi_write(ADDR_SCH_ERRORS, 32'd0);
    end

    // Ports disabled at the edge where their lanes break count nothing. Even ports go idle after word 3,
    // and odd ports send a sync word of another lane number after word 7.
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    for (int p = 0; p < PORTS; p++) begin
      axi_write(ADDR_ING_ERRORS + 12'(4 * p), 32'd0);
      axi_write(ADDR_ING_RESYNCS + 12'(4 * p), 32'd0);
    end
    start = edge_count + 10;
    start += longint'(start[0]);
    write_access = post_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    write_access.not_before = start;
    wait_request(write_access);
    latency = int'(write_access.handshake_edge - write_access.issue_edge);
    start = edge_count + 30;
    start += longint'(start[0]);
    apply = start + latency + 1;
    for (int p = 0; p < PORTS; p++) begin
      stamp = 12'(random.range(0, 4095));
      if (p % 2 == 0) begin
        put_partial_lane(p, apply - 4, stamp, 4);
      end else begin
        stimulus.put_lane(p, apply - 8, stamp);
        stimulus.put_word(p, apply, sync_word(stimulus.lane + 4'd1, stamp + 12'd1));
      end
    end
    write_access = post_write(ADDR_PORT_ENABLE, 32'h0000_0000);
    write_access.not_before = start;
    wait_request(write_access);
    if (write_access.handshake_edge + 1 != apply) begin
      fail($sformatf("the port disable acts at edge %0d, planned for %0d", write_access.handshake_edge + 1, apply));
    end
    wait_until(apply + 10);
    expect_ingress_counters(16'd0, 16'd1);
    expect_register(ADDR_STATUS, 32'd0);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);

    // every counter cleared
    for (int i = 5; i < REGISTERS; i++) begin
      axi_write(register_address(i), random.word(), 4'(random.range(1, 15)));
    end
    read_all_registers();
  endtask

  // the count after a clear: at least the events after its response, at most those from its handshake,
  // less a few edges for the pipeline that counts them
  task automatic check_cleared_count(bit [11:0] address, xbs_axi_request clear, longint first_event);
    xbs_axi_request request;
    int low;
    int high;
    request = post_read(address);
    request.check_model = 1'b0;
    wait_request(request);
    low = 0;
    high = 0;
    for (int i = 0; i < 60; i++) begin
      if (first_event + 2 * i >= clear.response_edge) begin
        low++;
      end
      if (first_event + 2 * i >= clear.handshake_edge - 8) begin
        high++;
      end
    end
    if (request.response != OKAY || request.read_data < low || request.read_data > high) begin
      fail($sformatf("%s reads %0d after a clear among counts, expected %0d to %0d",
                     register_name(register_index(address)), request.read_data, low, high));
    end
  endtask

  task automatic test_resets();
    int latency;
    int slverr;
    int okay;
    bit [3:0] lane;
    bit [31:0] data;
    longint release_edge;
    longint handshake;
    xbs_axi_request write_access;
    xbs_axi_request read_access;
    xbs_stream stream;

    lane = 4'(random.range(0, 15));
    bring_up(4, lane, 16'hFFFF);
    stream = full_load(4, 200);

    // axi reset alone, with a read waiting for rready; switching goes on
    wait_until(stream.boundary_edge(stream.first_stamp + 12'd20));
    read_access = post_read(ADDR_CONTROL);
    read_access.response_delay = 40;
    while (read_access.response_edge == NEVER) begin
      @(negedge clk);
    end
    wait_edges(3);
    axi_rst_n = 1'b0;
    wait_edges(20);
    write_access = post_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    read_access = post_read(ADDR_PORT_ENABLE);
    release_edge = edge_count + 1;
    axi_rst_n = 1'b1;
    wait_request(write_access);
    wait_request(read_access);

    // the slave leaves reset at the second axi_clk edge after the pin rises
    release_edge = release_edge + longint'(release_edge[0]) + 2;
    if (write_access.issue_edge != release_edge || write_access.response != OKAY || read_access.response != OKAY) begin
      fail($sformatf("the access presented at edge %0d, as the AXI reset ends, is presented at %0d and ends %b",
                     release_edge, write_access.issue_edge, write_access.response));
    end
    read_all_registers();

    // axi reset on the handshake edge of a read
    read_access = post_read(ADDR_ID);
    wait_request(read_access);
    latency = int'(read_access.handshake_edge - read_access.issue_edge);
    for (int offset = -2; offset <= 2; offset += 2) begin
      read_access = post_read(ADDR_ID);
      while (read_access.issue_edge == NEVER) begin
        @(negedge clk);
      end
      wait_until(read_access.issue_edge + latency + offset - 1);
      axi_rst_n = 1'b0;
      wait_edges(8);
      axi_rst_n = 1'b1;
      wait_request(read_access);
      expect_register(ADDR_ID, ID_VALUE);
    end

    // enable cleared in mid-traffic; the model ends the lanes four edges after the response
    wait_until(stream.boundary_edge(stream.first_stamp + 12'd60) + 3);
    disable_slice();
    wait_edges(40);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_SCH_STATUS, 32'd0);
    stimulus.clear_from(edge_count + 4);
    wait_edges(20);

    // again, then a core reset alone in mid-traffic, with a read presented while it lasts
    bring_up(4, lane, 16'hFFFF);
    stream = full_load(4, 100);
    wait_until(stream.boundary_edge(stream.first_stamp + 12'd30) + 2);
    rst_n = 1'b0;
    wait_edges(10);
    read_access = post_read(ADDR_ID);
    wait_edges(30);
    release_edge = edge_count + 1;
    write_access = post_write(ADDR_CONTROL, {20'd0, 4'd5, lane, 4'd0});
    write_access.not_before = release_edge + 1;
    rst_n = 1'b1;
    wait_request(read_access);
    wait_request(write_access);
    // the core registers act normally from the seventh edge after the pin rises
    if (read_access.handshake_edge < release_edge + 6 || read_access.response != OKAY || read_access.read_data != ID_VALUE) begin
      fail($sformatf("the read held over the core reset is taken at edge %0d with response %b, the core leaves reset at edge %0d",
                     read_access.handshake_edge, read_access.response, release_edge + 6));
    end
    if (write_access.response != OKAY) begin
      fail("the write presented as the core reset ends does not complete normally");
    end
    expect_register(ADDR_CONTROL, 32'h0000_0500 | {24'd0, lane, 4'd0});
    expect_register(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_SCH_STATUS, 32'd0);
    expect_counters(16'd0, 16'd0, 16'd0, 16'd0);
    stimulus.clear_from(edge_count + 4);

    // an access around the edge where the core reset is taken completes normally
    read_access = post_read(ADDR_CONTROL);
    wait_request(read_access);
    latency = int'(read_access.handshake_edge - read_access.issue_edge);
    slverr = 0;
    okay = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      axi_write(ADDR_CONTROL, 32'h0000_0390);
      if (offset % 2 == 0) begin
        read_access = post_read(ADDR_CONTROL);
      end else begin
        read_access = post_write(ADDR_PORT_ENABLE, 32'h0000_0F0F);
      end
      while (read_access.issue_edge == NEVER) begin
        @(negedge clk);
      end
      handshake = read_access.issue_edge + latency;
      wait_until(handshake + offset - 1);
      rst_n = 1'b0;
      wait_edges(12);
      rst_n = 1'b1;
      wait_request(read_access);
      if (read_access.response == SLVERR) begin
        slverr++;
      end else begin
        okay++;
      end
      wait_edges(6);
    end
    $display("%s: %0d accesses at a core reset ended OKAY and %0d SLVERR", test_name, okay, slverr);
    if (slverr != 0) begin
      fail($sformatf("%0d accesses at a core reset ended with SLVERR", slverr));
    end

    // switching after it all
    recover(lane);
  endtask

  task automatic test_idle_port();
    int skew[PORTS];
    int flip;
    bit [3:0] select[16];
    bit [31:0] words[8];
    xbs_stream stream;

    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new(edge_count + 140, 12'd90, 4);
    for (int k = 0; k < 50; k++) begin
      random.permutation(select);
      plan_entry(stream, 12'd90 + 12'(k), 16'hFFFF, select);
    end
    random_skews(skew, 40, 100);
    skew[0] = 40;
    skew[1] = 40;
    skew[4] = 40;
    for (int p = 0; p < PORTS; p++) begin
      plan_lanes(stream, p, 12'd88, 13, skew[p]);
    end

    // port 0 idles 15 cell times at a constant delay, so 120 idle cycles and a stamp 16 ahead
    plan_lanes(stream, 0, 12'd116, 20, skew[0]);
    pins.expect_switched(stream.boundary_edge(12'd116), 12'd116, 0, stimulus.lane, "stamp 116 after 120 idle cycles");

    // ports 1 and 4 come back four and five cycles earlier: gaps of 116 and 115
    plan_lanes(stream, 1, 12'd116, 20, skew[1] + 4);
    plan_lanes(stream, 4, 12'd116, 20, skew[4] + 5);
    pins.expect_switched(stream.boundary_edge(12'd116), 12'd116, 1, stimulus.lane, "stamp 116 after 116 idle cycles");
    pins.expect_switched(stream.boundary_edge(12'd116), 12'd116, 4, stimulus.lane,
                         "stamp 116 restarted by the hunt rule after 115 idle cycles");

    // a wrong lane number on port 2 and a wrong pattern on port 3 still fail after the gap
    for (int p = 2; p < 4; p++) begin
      stimulus.lane_words(12'd116, words);
      if (p == 2) begin
        words[0][15:12] = stimulus.lane + 4'd1;
      end else begin
        flip = 16 + random.range(0, 15);
        words[0][flip] = !words[0][flip];
      end
      for (int i = 0; i < 8; i++) begin
        stimulus.put_word(p, stream.boundary_edge(12'd116) - skew[p] + i, words[i]);
      end
      plan_lanes(stream, p, 12'd117, 19, skew[p]);
      pins.expect_idle(stream.boundary_edge(12'd116), 12'd116, p, $sformatf("port %0d with a bad sync word after a long gap", p));
      pins.expect_switched(stream.boundary_edge(12'd117), 12'd117, p, stimulus.lane, $sformatf("port %0d locked again", p));
    end

    // port 5 comes back 30 cell times on
    plan_lanes(stream, 5, 12'd130, 6, skew[5]);
    pins.expect_switched(stream.boundary_edge(12'd130), 12'd130, 5, stimulus.lane, "stamp 30 ahead after a long gap");

    // the other ports idle as long, with gaps of 116 and 120
    for (int p = 6; p < PORTS; p++) begin
      plan_lanes(stream, p, 12'd116, 20, p % 2 == 0 ? skew[p] + 4 : skew[p]);
    end

    wait_drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), p >= 2 && p <= 4 ? 32'd1 : 32'd0);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), p >= 2 && p <= 4 ? 32'd2 : 32'd1);
    end
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    expect_register(ADDR_SCH_ERRORS, 32'd0);
    read_all_registers();
  endtask

  task automatic test_stale_flag();
    int skew[PORTS];
    longint start;
    bit [3:0] select[16];
    xbs_stream stream;

    // port 0 fills all 16 slots with lanes 24 to 39 while the slice is enabled and not aligned
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    start = edge_count + 20;
    for (int k = 0; k < 16; k++) begin
      stimulus.put_lane(0, start + 8 * k, 12'd24 + 12'(k));
    end

    // entries 39 and 40 align the slice with the counter at 36
    stream = new(start + 150, 12'd39, 4);
    for (int k = 0; k < 41; k++) begin
      random.permutation(select);
      plan_entry(stream, 12'd39 + 12'(k), 16'hFFFF, select);
    end
    random_skews(skew, 20, 100);
    skew[0] = 40;
    skew[2] = 40;

    // lane 40 of port 0 goes into slot 8, still flagged from lane 24, and stops after word 3
    put_partial_lane(0, stream.boundary_edge(12'd40) - skew[0], 12'd40, 4);
    plan_lanes(stream, 0, 12'd41, 35, skew[0]);
    pins.expect_idle(stream.boundary_edge(12'd40), 12'd40, 0, "slot 8 after lane 40 stopped");
    pins.expect_switched(stream.boundary_edge(12'd41), 12'd41, 0, stimulus.lane, "port 0 locked again");

    // port 2 sends lane 50 after its slot is read, and lane 66 into the same slot stops after word 3
    plan_lanes(stream, 2, 12'd40, 10, skew[2]);
    stimulus.put_lane(2, stream.boundary_edge(12'd50) + 8, 12'd50);
    plan_lanes(stream, 2, 12'd57, 9, skew[2]);
    put_partial_lane(2, stream.boundary_edge(12'd66) - skew[2], 12'd66, 4);
    plan_lanes(stream, 2, 12'd67, 9, skew[2]);
    pins.expect_switched(stream.boundary_edge(12'd49), 12'd49, 2, stimulus.lane, "port 2 before the late lane");
    pins.expect_idle(stream.boundary_edge(12'd50), 12'd50, 2, "late lane 50");
    pins.expect_idle(stream.boundary_edge(12'd66), 12'd66, 2, "slot of late lane 50 after lane 66 stopped");
    pins.expect_switched(stream.boundary_edge(12'd67), 12'd67, 2, stimulus.lane, "port 2 locked again");

    for (int p = 1; p < PORTS; p++) begin
      if (p != 2) begin
        plan_lanes(stream, p, 12'd40, 36, skew[p]);
      end
    end

    wait_drain();
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), p == 0 || p == 2 ? 32'd1 : 32'd0);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), p == 0 || p == 2 ? 32'd2 : 32'd1);
    end
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    expect_register(ADDR_SCH_ERRORS, 32'd0);
    expect_register(ADDR_SCH_RESYNCS, 32'd0);
    read_all_registers();
  endtask

  task automatic test_held_ports();
    bit [11:0] first;
    bit [11:0] only_port_0;
    bit [3:0] select[16];
    bit [31:0] data;
    xbs_stream stream;

    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(4, 140);
    first = stream.first_stamp;
    only_port_0 = first + 12'd36;
    $display("%s: late lanes from cell time %h, port 0 alone good at %h", test_name, first, only_port_0);
    for (int k = 0; k < 49; k++) begin
      if (first + 12'(k) == only_port_0) begin
        for (int o = 0; o < PORTS; o++) begin
          select[o] = o % 3 == 0 ? 4'd0 : o % 3 == 1 ? 4'd3 : 4'd5;
        end
      end else begin
        random.permutation(select);
      end
      plan_entry(stream, first + 12'(k), 16'hFFFF, select);
    end

    // the links of ports 3 and 5 run 20 cycles behind the boundary of each lane, so every lane is
    // committed after its slot is read and disagrees 16 cell times later
    for (int p = 3; p <= 5; p += 2) begin
      for (int k = 0; k < 25; k++) begin
        if (k < 2 || k >= 17) begin
          stimulus.put_lane(p, stream.boundary_edge(first + 12'(k)) + 20, first + 12'(k));
        end
      end
    end

    // ports 0, 1 and 2 keep the stamp standing while ports 3 and 5 are realigned and then held out
    plan_lanes(stream, 0, first + 12'd16, 31, 40);
    plan_lanes(stream, 1, first + 12'd16, 2, 50);
    plan_lanes(stream, 2, first + 12'd16, 2, 60);
    wait_until(stream.boundary_edge(first + 12'd18));
    axi_read(ADDR_STATUS, data);
    if (data[31:16] !== 16'h0028) begin
      fail($sformatf("STATUS.hold %h after two disagreeing reads of ports 3 and 5, expected 0028", data[31:16]));
    end
    expect_register(ADDR_ING_ERRORS + 12'd12, 32'd1);
    expect_register(ADDR_ING_ERRORS + 12'd20, 32'd1);

    // a cell time with port 0 alone good among the held-out ports
    pins.expect_switched(stream.boundary_edge(only_port_0), only_port_0, 0, stimulus.lane, "port 0 with ports 3 and 5 held out");
    pins.expect_idle(stream.boundary_edge(only_port_0), only_port_0, 3, "held-out port 3");
    pins.expect_idle(stream.boundary_edge(only_port_0), only_port_0, 5, "held-out port 5");

    // port 3 on time again: released by its first agreeing read, good from the next cell time
    plan_lanes(stream, 3, first + 12'd39, 8, 40);
    pins.expect_idle(stream.boundary_edge(first + 12'd39), first + 12'd39, 3, "port 3 released by this read");
    pins.expect_switched(stream.boundary_edge(first + 12'd40), first + 12'd40, 3, stimulus.lane, "port 3 after its release");
    wait_until(stream.boundary_edge(first + 12'd41));
    axi_read(ADDR_STATUS, data);
    if (data[31:16] !== 16'h0020) begin
      fail($sformatf("STATUS.hold %h after port 3 agrees again, expected 0020", data[31:16]));
    end

    wait_drain();
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), p == 3 || p == 5 ? 32'd1 : 32'd0);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), p == 3 || p == 5 ? 32'd2 : p < 3 ? 32'd1 : 32'd0);
    end
    read_all_registers();
  endtask

  task automatic test_schedule_restart();
    int skew[PORTS];
    bit [3:0] select[16];
    bit valid;
    bit [31:0] data;
    longint edge_c;
    longint stale_start;
    longint resume;
    longint fresh_boundary[bit [11:0]];
    xbs_stream old_link;
    xbs_stream restart;
    xbs_stream shifted;
    xbs_stream early_one;
    xbs_stream early_two;
    xbs_schedule fresh;

    // lead 8, entries 980 to 1000, then the scheduler restarts at stamp 0 on the same phase, restarts
    // again three cycles later at 20, and moves one and two cycles earlier at 40 and 60
    bring_up(8, 4'(random.range(0, 15)), 16'hFFFF);
    old_link = new(edge_count + 140, 12'd980, 8);
    restart = new(old_link.complete_edge(12'd1000) + CELL_CYCLES, 12'd0, 8);
    shifted = new(restart.complete_edge(12'd20) + 3, 12'd20, 8);
    early_one = new(shifted.complete_edge(12'd40) + 7, 12'd40, 8);
    early_two = new(early_one.complete_edge(12'd60) + 6, 12'd60, 8);
    for (int k = 980; k <= 1000; k++) begin
      random.permutation(select);
      plan_entry(old_link, 12'(k), 16'hFFFF, select);
    end
    for (int k = 0; k < 86; k++) begin
      random.permutation(select);
      plan_entry(k < 20 ? restart : k < 40 ? shifted : k < 60 ? early_one : early_two, 12'(k), 16'hFFFF, select);
    end

    // Ports send what the counter reads, except the entries that the restart drops, and resume at 3.
    // Cell time 3 reuses the slot of 995, read only nine cell times before, so link delays stay short.
    for (int k = 997; k <= 1000; k++) begin
      skip_stamp[12'(k)] = 1'b1;
    end
    for (int k = 4092; k <= 4098; k++) begin
      skip_stamp[12'(k)] = 1'b1;
    end
    random_skews(skew, 15, 60);
    plan_lanes_by_schedule(old_link.first_complete - 30, early_two.boundary_edge(12'd86) + 16, 0, 8, 8, skew, 1'b0);
    if (planned_realign.size() != 4) begin
      fail($sformatf("the plan realigns %0d times, expected 4", planned_realign.size()));
    end

    // restart: after the fourth drop the queue holds entry 3 alone, with the counter at 3 - 8 on the old phase
    edge_c = restart.complete_edge(12'd3);
    pins.expect_switched(edge_c, 12'd996, 0, stimulus.lane, "the last entry queued before the restart");
    for (int k = 1; k < 8; k++) begin
      pins.expect_idle(edge_c + CELL_CYCLES * k, 12'd4091 + 12'(k), -1, "cell time after the restart with its entries dropped");
    end
    pins.expect_switched(edge_c + CELL_CYCLES * 8, 12'd3, 0, stimulus.lane, "entry 3, the first after the restart");
    wait_until(edge_c + 3);
    if (model.schedule.queue.size() != 1 || model.schedule.queue[0].stamp != 12'd3 || model.schedule.counter != 12'd4091) begin
      fail($sformatf("after the restart the model queues %0d entries with the counter at %0d",
                     model.schedule.queue.size(), model.schedule.counter));
    end
    wait_edges(20);
    expect_register(ADDR_SCH_ERRORS, 32'd3);
    expect_register(ADDR_SCH_RESYNCS, 32'd1);

    // three cycles later: the boundaries move to those of a slice that aligns afresh on the new link
    fresh = new();
    fresh.waiting_idle = 1'b0;
    for (longint t = shifted.complete_edge(12'd20) - 4; t <= shifted.boundary_edge(12'd36); t++) begin
      valid = stimulus.schedule.exists(t);
      data = valid ? stimulus.schedule[t] : 32'd0;
      fresh.step(valid, data, t, 4'd8);
      if (fresh.boundary && !fresh_boundary.exists(fresh.boundary_counter)) begin
        fresh_boundary[fresh.boundary_counter] = t;
      end
    end

    // Port 5 sends lane 20 after its slot is read and then pauses, so the idle cell time 36 below reads
    // the stale lane. Its vote realigns the port, which locks again on its next lane.
    edge_c = early_one.complete_edge(12'd43);
    stale_start = fresh_boundary[12'd20] + CELL_CYCLES;
    resume = edge_c + 18;
    while (!stimulus.ingress.exists(stimulus.key(resume, 5))
           || stimulus.ingress[stimulus.key(resume, 5)][31:16] != SYNC_PATTERN) begin
      resume++;
    end
    if (stimulus.ingress[stimulus.key(fresh_boundary[12'd20] - skew[5], 5)] != sync_word(stimulus.lane, 12'd20)) begin
      fail("port 5 has no lane 20 to hold back");
    end
    for (longint t = fresh_boundary[12'd20] - skew[5]; t < resume; t++) begin
      stimulus.ingress.delete(stimulus.key(t, 5));
    end
    stimulus.put_lane(5, stale_start, 12'd20);

    edge_c = shifted.complete_edge(12'd23);
    for (int k = 1; k < 8; k++) begin
      pins.expect_idle(edge_c + CELL_CYCLES * k, 12'd15 + 12'(k), -1, "cell time whose entry the phase change empties");
    end
    // cell time 36 starts one edge after the fourth entry of the next move, so it idles below
    for (int k = 23; k <= 35; k++) begin
      if (!fresh_boundary.exists(12'(k))) begin
        fail($sformatf("a freshly aligned slice has no boundary for cell time %0d", k));
        continue;
      end
      pins.expect_switched(fresh_boundary[12'(k)], 12'(k), k % PORTS, stimulus.lane, "cell time on the new phase");
    end
    wait_until(edge_c + 20);
    expect_register(ADDR_SCH_RESYNCS, 32'd2);

    // one and two cycles before a boundary: that boundary keeps the old counter, and its cell idles
    edge_c = early_one.complete_edge(12'd43);
    pins.expect_idle(edge_c + 1, 12'd36, -1, "boundary one edge after the fourth off-phase entry");
    for (int k = 2; k < 8; k++) begin
      pins.expect_idle(edge_c + CELL_CYCLES * k, 12'd35 + 12'(k), -1, "cell time whose entry the phase change empties");
    end
    pins.expect_switched(edge_c + CELL_CYCLES * 8, 12'd43, 1, stimulus.lane, "entry 43 on the new phase");
    edge_c = early_two.complete_edge(12'd63);
    pins.expect_idle(edge_c + 2, 12'd56, -1, "boundary two edges after the fourth off-phase entry");
    for (int k = 2; k < 8; k++) begin
      pins.expect_idle(edge_c + CELL_CYCLES * k, 12'd55 + 12'(k), -1, "cell time whose entry the phase change empties");
    end
    pins.expect_switched(edge_c + CELL_CYCLES * 8, 12'd63, 2, stimulus.lane, "entry 63 on the new phase");

    wait_drain();
    for (int k = 16; k <= 36; k++) begin
      if (first_boundary[12'(k)] != fresh_boundary[12'(k)]) begin
        fail($sformatf("cell time %0d starts at edge %0d, a freshly aligned slice starts it at %0d", k,
                       first_boundary[12'(k)], fresh_boundary[12'(k)]));
      end
    end
    for (int k = 981; k <= 1000; k++) begin
      if (applied_count[12'(k)] != (k <= 996 ? 1 : 0)) begin
        fail($sformatf("entry %0d applied %0d times", k, applied_count[12'(k)]));
      end
    end
    expect_register(ADDR_SCH_ERRORS, 32'd3);
    expect_register(ADDR_SCH_RESYNCS, 32'd4);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(ADDR_ING_ERRORS + 12'(4 * p), 32'd1);
      expect_register(ADDR_ING_RESYNCS + 12'(4 * p), p == 5 ? 32'd3 : 32'd2);
    end
    read_all_registers();
  endtask

  task automatic test_reset_access();
    int latency[2];
    int shift;
    string access_name;
    bit write;
    bit mapped;
    bit [11:0] address;
    bit [31:0] value;
    bit [31:0] expected;
    longint offer_edge;
    longint raise;
    longint release_edge;
    longint first_axi;
    xbs_axi_request access;
    xbs_axi_request behind;

    handshake_latency(latency);

    // The synchronized core reset becomes active just after edge raise + shift, where raise is the
    // axi_clk edge that raises the ready. A read of PORT_ENABLE follows each access and may be taken
    // only after the core registers have left the reset.
    for (int kind = 0; kind < 4; kind++) begin
      write = kind < 2;
      mapped = kind % 2 == 0;
      address = mapped ? ADDR_PORT_ENABLE : 12'h020;
      access_name = $sformatf("%s %h", write ? "write to" : "read of", address);
      for (shift = -3; shift <= 2; shift++) begin
        value = {16'd0, 16'(random.range(0, 65534))};
        axi_write(ADDR_PORT_ENABLE, value);
        offer_edge = edge_count + 10;
        offer_edge += longint'(offer_edge[0]);
        if (write) begin
          access = post_write(address, value ^ 32'h0000_5A5A);
        end else begin
          access = post_read(address);
        end
        behind = post_read(ADDR_PORT_ENABLE);
        access.not_before = offer_edge;
        behind.not_before = offer_edge;
        raise = offer_edge + latency[write] - 2;
        wait_until(raise + shift - 2);
        rst_n = 1'b0;
        wait_edges(16);
        release_edge = edge_count + 1;
        rst_n = 1'b1;
        wait_request(access);
        wait_request(behind);

        // taken at once when the slave raised its ready before it saw the reset, else after the reset
        if (shift >= 0 ? access.handshake_edge != raise + 2 : access.handshake_edge < release_edge + 6) begin
          fail($sformatf("%s with the reset %0d edges after the ready rises: taken at edge %0d, ready raised at %0d, %s %0d",
                         access_name, shift, access.handshake_edge, raise, "core out of reset at", release_edge + 6));
        end
        if (access.response !== (mapped ? OKAY : SLVERR)) begin
          fail($sformatf("%s with the reset %0d edges after the ready rises: response %b", access_name, shift,
                         access.response));
        end
        if (!write) begin
          expected = !mapped ? 32'd0 : shift >= 0 ? value : 32'h0000_FFFF;
          if (access.read_data !== expected) begin
            fail($sformatf("%s with the reset %0d edges after the ready rises returns %h, expected %h", access_name, shift,
                           access.read_data, expected));
          end
        end
        expected = write && mapped && shift < 0 ? value ^ 32'h0000_5A5A : 32'h0000_FFFF;
        if (behind.handshake_edge < release_edge + 6 || behind.read_data !== expected) begin
          fail($sformatf("the read behind it is taken at edge %0d and returns %h, expected %h after edge %0d",
                         behind.handshake_edge, behind.read_data, expected, release_edge + 6));
        end
      end
    end

    // an access presented as the core reset ends, on each axi_clk edge from the pin's rise
    for (int delay = 0; delay <= 8; delay += 2) begin
      rst_n = 1'b0;
      wait_edges(12);
      release_edge = edge_count + 1;
      rst_n = 1'b1;
      offer_edge = release_edge + delay;
      offer_edge += longint'(offer_edge[0]);
      value = {16'd0, 16'(random.range(0, 65534))};
      access = post_write(ADDR_PORT_ENABLE, value);
      behind = post_read(ADDR_PORT_ENABLE);
      access.not_before = offer_edge;
      behind.not_before = offer_edge;
      wait_request(access);
      wait_request(behind);
      if (access.response !== OKAY || behind.response !== OKAY || behind.read_data !== value) begin
        fail($sformatf("write presented at edge %0d after the core reset: response %b, read back %h, expected %h",
                       offer_edge, access.response, behind.read_data, value));
      end
    end

    // an AXI reset after a read outside the map leaves every slave output low until the next access
    axi_read(12'h020, value);
    axi_rst_n = 1'b0;
    wait_edges(10);
    axi_rst_n = 1'b1;
    repeat (16) begin
      @(negedge clk);
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp} !== '0
          || s_axi_rdata !== '0) begin
        fail($sformatf("after an AXI reset: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                       s_axi_rdata));
        break;
      end
    end

    // the same after an AXI reset alone; the slave acts from the third axi_clk edge after the pin rises
    for (int delay = 0; delay <= 4; delay += 2) begin
      axi_rst_n = 1'b0;
      wait_edges(10);
      release_edge = edge_count + 1;
      axi_rst_n = 1'b1;
      first_axi = release_edge + longint'(release_edge[0]);
      value = {16'd0, 16'(random.range(0, 65534))};
      access = post_write(ADDR_PORT_ENABLE, value);
      behind = post_read(ADDR_PORT_ENABLE);
      access.not_before = first_axi + 2 + delay;
      behind.not_before = first_axi + 2 + delay;
      wait_request(access);
      wait_request(behind);
      if (access.issue_edge != first_axi + 2 + delay || access.response !== OKAY || behind.response !== OKAY
          || behind.read_data !== value) begin
        fail($sformatf("write presented at edge %0d after the AXI reset: presented at %0d, response %b, read back %h, expected %h",
                       first_axi + 2 + delay, access.issue_edge, access.response, behind.read_data, value));
      end
    end
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    read_all_registers();
  endtask

  // an edge by its distance from a named edge, such as F+6
  function automatic string edge_name(string reference, longint edge_index, longint base);
    return $sformatf("%s%s%0d", reference, edge_index < base ? "-" : "+", edge_index < base ? base - edge_index : edge_index - base);
  endfunction

  task automatic read_unchecked(bit [11:0] address, output bit [31:0] data, output logic [1:0] response);
    xbs_axi_request request;
    request = post_read(address);
    request.check_model = 1'b0;
    wait_request(request);
    data = request.read_data;
    response = request.response;
  endtask

  // Core resets of 2 to 9 cycles at both axi_clk phases, where F is the first edge that samples rst_n low.
  // A write of CONTROL.lead or a read of CONTROL is first sampled at each axi_clk edge from F - 4 to eight
  // edges after the pin rises. The slave may raise its ready up to F + 1, and again once the core registers
  // have left the reset at the seventh edge after the pin rises.
  task automatic test_short_reset();
    int latency[2];
    int trials;
    int missed;
    int taken_before;
    bit write;
    bit [31:0] data;
    bit [31:0] expected;
    longint fall;
    longint rise;
    longint offer;
    longint raise;
    string access_name;
    string problem;
    xbs_axi_request access;

    handshake_latency(latency);

    trials = 0;
    missed = 0;
    taken_before = 0;
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      for (int length = 2; length <= 9; length++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int offset = phase - 4; offset <= length + 8; offset += 2) begin
            axi_write(ADDR_CONTROL, 32'h0000_0600);
            fall = edge_count + 24;
            fall += longint'(fall[0] != 1'(phase));
            rise = fall + length;
            offer = fall + offset;
            if (write) begin
              access = post_write(ADDR_CONTROL, 32'h0000_0700, 4'b0010);
              access_name = "write of CONTROL.lead";
            end else begin
              access = post_read(ADDR_CONTROL);
              access_name = "read of CONTROL";
            end
            access.not_before = offer - 2;
            wait_until(fall - 1);
            rst_n = 1'b0;
            wait_until(rise - 1);
            rst_n = 1'b1;
            wait_request(access);

            // the first axi_clk edge from the offer outside F + 2 to rise + 5
            raise = offer;
            while (raise >= fall + 2 && raise <= rise + 5) begin
              raise += 2;
            end

            problem = "";
            if (access.issue_edge != offer - 2) begin
              problem = {problem, $sformatf(", presented at %s", edge_name("F", access.issue_edge, fall))};
            end
            if (access.handshake_edge != raise + latency[write] - 2) begin
              problem = {problem, $sformatf(", taken at %s, expected at %s", edge_name("F", access.handshake_edge, fall),
                                            edge_name("F", raise + latency[write] - 2, fall))};
            end
            if (access.response !== OKAY) begin
              problem = {problem, $sformatf(", response %b", access.response)};
            end
            if (write) begin
              axi_read(ADDR_CONTROL, data);
              expected = raise <= fall + 1 ? 32'h0000_0400 : 32'h0000_0700;
            end else begin
              data = access.read_data;
              expected = raise <= fall + 1 ? 32'h0000_0600 : 32'h0000_0400;
            end
            if (data !== expected) begin
              problem = {problem, $sformatf(", CONTROL reads %h, expected %h", data, expected)};
            end

            trials++;
            if (raise <= fall + 1) begin
              taken_before++;
            end
            if (problem != "") begin
              missed++;
              fail($sformatf("%s, core reset of %0d cycles from F = %0d (axi_clk phase %0d), core registers out of reset at %s, first offered at %s%s",
                             access_name, length, fall, phase,
                             edge_name("F", rise + 6, fall), edge_name("F", offer, fall), problem));
            end
          end
        end
      end
    end
    $display("%s: %0d accesses around short core resets, %0d taken before the reset, %0d failed", test_name, trials,
             taken_before, missed);
    read_all_registers();
  endtask

  // The slave raises a ready at A0 for an access presented two edges before, and the AXI reset pin falls
  // after edge A0 + fall_at. As it falls the master withdraws its valids and puts the given address, data
  // and strobes on both channels. Returns the first ready or response seen from A1 = A0 + 2 until 14 edges
  // after the pin rises again.
  task automatic reset_after_ready(xbs_axi_request access, int latency, int fall_at, bit [11:0] address,
                                   bit [31:0] data, bit [3:0] strobe, output string seen);
    longint ready_edge;
    longint release_edge;

    ready_edge = edge_count + 12;
    ready_edge += longint'(ready_edge[0]);
    access.not_before = ready_edge - latency + 2;
    wait_until(ready_edge + fall_at);

    // a quarter cycle on, so that the bench's own drive at this falling edge has been made
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_araddr = address;

    seen = "";
    release_edge = ready_edge + fall_at + 10;
    while (edge_count < release_edge + 14) begin
      @(negedge clk);
      if (edge_count == release_edge) begin
        axi_rst_n = 1'b1;
      end
      if (seen == "" && edge_count >= ready_edge + 2) begin
        if (s_axi_bvalid !== 1'b0) begin
          seen = "bvalid";
        end else if (s_axi_rvalid !== 1'b0) begin
          seen = "rvalid";
        end else if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
          seen = "awready";
        end else if (s_axi_arready !== 1'b0) begin
          seen = "arready";
        end
        if (seen != "" && edge_count > release_edge) begin
          seen = $sformatf("%s high at %s after the reset", seen, edge_name("A0", edge_count, ready_edge));
        end else if (seen != "") begin
          seen = $sformatf("%s high at %s in the reset", seen, edge_name("A0", edge_count, ready_edge));
        end
      end
    end
    if (access.handshake_edge != NEVER && access.handshake_edge != ready_edge + 2) begin
      fail($sformatf("the access before the AXI reset is taken at %s", edge_name("A0", access.handshake_edge, ready_edge)));
    end
  endtask

  // AXI resets around A1, the axi_clk edge after the slave raises its ready at A0. When the pin falls
  // before A1 the valids are low there, and no access may be taken, no register change and no response
  // rise. When it falls after A1 the access was taken, and a write may or may not take effect.
  task automatic test_axi_reset_ready();
    int latency[2];
    int trials;
    int missed;
    bit write;
    bit taken;
    bit [3:0] lead;
    bit [3:0] lane;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [31:0] control;
    bit [31:0] ports;
    bit [31:0] target;
    bit [31:0] value;
    bit [31:0] bus_data;
    logic [1:0] response;
    string access_name;
    string seen;
    string problem;
    xbs_axi_request access;
    xbs_stream stream;

    handshake_latency(latency);

    // idle slice: each register that a taken access could change is read before and after
    trials = 0;
    missed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      for (int fall_at = -2; fall_at <= 3; fall_at++) begin
        for (int bus = 0; bus < 3; bus++) begin
          case (bus)
            0: begin
              address = ADDR_PORT_ENABLE;
              bus_data = 32'd0;
              strobe = 4'hF;
            end
            1: begin
              address = ADDR_CONTROL;
              bus_data = random.word();
              strobe = 4'(random.range(1, 15));
            end
            default: begin
              address = register_address(random.range(1, REGISTERS - 1));
              bus_data = random.word();
              strobe = 4'(random.range(1, 15));
            end
          endcase
          lead = 4'(random.range(1, 8));
          control = {20'd0, lead, 4'(random.range(0, 15)), 4'd0};
          ports = {16'd0, 16'(random.range(1, 65535))};
          axi_write(ADDR_CONTROL, control);
          axi_write(ADDR_PORT_ENABLE, ports);
          read_unchecked(address, target, response);

          if (write) begin
            access = post_write(ADDR_CONTROL, {20'd0, lead % 4'd8 + 4'd1, 8'd0}, 4'b0010);
            access_name = "write of CONTROL.lead";
          end else begin
            access = post_read(ADDR_CONTROL);
            access_name = "read of CONTROL";
          end
          reset_after_ready(access, latency[write], fall_at, address, bus_data, strobe, seen);
          taken = fall_at >= 2;

          problem = "";
          if (!taken && seen != "") begin
            problem = {problem, ", ", seen};
          end
          read_unchecked(ADDR_CONTROL, value, response);
          if (value !== control && !(taken && write && value === {20'd0, lead % 4'd8 + 4'd1, control[7:0]})) begin
            problem = {problem, $sformatf(", CONTROL reads %h, expected %h", value, control)};
          end
          read_unchecked(ADDR_PORT_ENABLE, value, response);
          if (value !== ports) begin
            problem = {problem, $sformatf(", PORT_ENABLE reads %h, expected %h", value, ports)};
          end
          if (address != ADDR_CONTROL && address != ADDR_PORT_ENABLE) begin
            read_unchecked(address, value, response);
            if (value !== target) begin
              problem = {problem, $sformatf(", %s reads %h, expected %h", register_name(register_index(address)), value,
                                            target)};
            end
          end

          // the next access after the reset
          value = {16'd0, 16'(random.range(1, 65535))};
          axi_write(ADDR_PORT_ENABLE, value);
          read_unchecked(ADDR_PORT_ENABLE, data, response);
          if (data !== value || response !== OKAY) begin
            problem = {problem, $sformatf(", the next write of PORT_ENABLE reads back %h with response %b, expected %h",
                                          data, response, value)};
          end

          trials++;
          if (problem != "") begin
            missed++;
            fail($sformatf("%s, AXI reset falling after %s, bus in reset %h data %h strobes %b%s",
                           access_name, edge_name("A0", fall_at, 0), address,
                           bus_data, strobe, problem));
          end
        end
      end
    end

    // mid-traffic, with the bus in reset on a counter, PORT_ENABLE or CONTROL and random data
    lane = 4'(random.range(0, 15));
    axi_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    bring_up(4, lane, 16'hFFFF);
    stream = full_load(4, 150);
    wait_until(stream.boundary_edge(stream.first_stamp + 12'd12));
    for (int trial = 0; trial < 12; trial++) begin
      write = trial % 2 == 0;
      case (trial % 3)
        0: address = ADDR_ING_RESYNCS + 12'(4 * random.range(0, 15));
        1: address = ADDR_PORT_ENABLE;
        default: address = ADDR_CONTROL;
      endcase
      if (write) begin
        access = post_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd1}, 4'b0011);
        access_name = "write of CONTROL";
      end else begin
        access = post_read(ADDR_CONTROL);
        access_name = "read of CONTROL";
      end
      reset_after_ready(access, latency[write], (trial / 2) % 2, address, random.word(), 4'(random.range(1, 15)), seen);
      trials++;
      if (seen != "") begin
        missed++;
        fail($sformatf("%s in mid-traffic, AXI reset falling after %s with %h on the bus, %s",
                       access_name, edge_name("A0", (trial / 2) % 2, 0), address, seen));
      end
      axi_read(address, value);
    end
    wait_drain();
    read_all_registers();
    $display("%s: %0d AXI resets around a ready, %0d failed", test_name, trials, missed);
  endtask


  task automatic test_schedule_faults();
    int skew[PORTS];
    int cells;
    int offset;
    longint burst_start;
    longint lead_edge;
    bit [3:0] lane;
    bit [11:0] stamp;
    bit [3:0] select[16];
    bit [31:0] words[3];
    bit [31:0] burst[$];
    xbs_axi_request request;
    xbs_stream stream;

    // enable during a long run of valid words, that may look like entries
    lane = 4'(random.range(0, 15));
    stimulus.lane = lane;
    axi_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd0});
    burst_start = edge_count + 6;
    for (int i = 0; i < 40; i++) begin
      burst.push_back(i % 4 == 1 ? {START_CODE, random.word() & 32'h0FFF_FFFF} : random.word());
    end
    stimulus.put_burst(burst_start, burst);
    wait_until(burst_start + 4);
    request = post_write(ADDR_CONTROL, {20'd0, 4'd4, lane, 4'd1});
    wait_request(request);
    if (request.handshake_edge < burst_start + 2 || request.response_edge + 4 > burst_start + 39) begin
      fail("the enable does not act inside the burst");
    end

    // entries that must not align: a wrong stamp eight edges on, the right stamp seven and nine edges on
    stamp = 12'(random.range(0, 4095));
    burst_start += 50;
    random.permutation(select);
    stimulus.put_entry(burst_start, stamp, 16'hFFFF, select);
    stimulus.put_entry(burst_start + 8, stamp + 12'd5, 16'hFFFF, select);
    stimulus.put_entry(burst_start + 17, stamp + 12'd6, 16'hFFFF, select);
    stimulus.put_entry(burst_start + 26, stamp + 12'd7, 16'hFFFF, select);
    stimulus.put_entry(burst_start + 33, stamp + 12'd8, 16'hFFFF, select);
    wait_until(burst_start + 40);
    expect_register(ADDR_SCH_STATUS, 32'd0);
    expect_register(ADDR_SCH_ERRORS, 32'd0);

    // one run of entries with single faults, three stamp jumps, and lead 8 from the second jump on
    cells = 250;
    stream = new_stream(4, 140);
    random_skews(skew, 15, 112);
    for (int k = 0; k < cells; k++) begin
      // each jump moves the counter by a multiple of 16 cell times, so that no port lane lands in a
      // slot that is read with the old numbering; the second also takes lead from 4 to 8
      offset = k < 120 ? 0 : k < 160 ? 96 : k < 210 ? 52 : 84;
      stamp = stream.first_stamp + 12'(k + offset);
      random.permutation(select);
      stimulus.entry_words(stamp, 16'hFFFF, select, words);
      case (k)
        30: words[0][27:16] = stamp + 12'd512;
        40: words[0][31:28] = 4'h5;
        50: words[2] = '0;
        60: stimulus.put_schedule_word(stream.complete_edge(stream.first_stamp + 12'(k)) + 1, random.word());
        70: stimulus.put_schedule_word(stream.complete_edge(stream.first_stamp + 12'(k)) + 3, random.word());
        80: words[0][27:16] = stamp + 12'd5;
        90: words[0][27:16] = stamp - 12'd4;
        100: begin
          random.permutation(select);
          stimulus.put_entry(stream.complete_edge(stream.first_stamp + 12'(k)) + 4, stamp + 12'd3, 16'hFFFF, select);
        end
        230: words[0][27:16] = stamp + 12'd300;
        default: ;
      endcase
      for (int i = 0; i < 3; i++) begin
        if (k != 50 || i < 2) begin
          stimulus.put_schedule_word(stream.complete_edge(stream.first_stamp + 12'(k)) - 2 + i, words[i]);
        end
      end
    end
    lead_edge = stream.complete_edge(stream.first_stamp + 12'd140);
    plan_lanes_by_schedule(stream.first_complete - 30, stream.complete_edge(stream.first_stamp + 12'(cells)) + 200,
                           lead_edge, 4, 8, skew);
    wait_until(lead_edge - 20);
    axi_write(ADDR_CONTROL, {20'd0, 4'd8, lane, 4'd1});
    wait_drain();
    expect_counters(16'd3, 16'd4, 16'd20, 16'd3);

    // enable cleared in mid-entry, set again inside a burst
    stream = continued_stream(30);
    plan_full_entries(stream, 0, 20);
    wait_until(stream.complete_edge(stream.first_stamp + 12'd10) - 10);
    request = post_write(ADDR_CONTROL, {20'd0, 4'd8, lane, 4'd0});
    wait_request(request);
    wait_edges(8);
    stimulus.clear_from(edge_count + 4);
    expect_register(ADDR_SCH_STATUS, 32'h0000_000E);
    burst_start = edge_count + 6;
    burst.delete();
    for (int i = 0; i < 40; i++) begin
      burst.push_back(i % 4 == 2 ? {START_CODE, random.word() & 32'h0FFF_FFFF} : random.word());
    end
    stimulus.put_burst(burst_start, burst);
    wait_until(burst_start + 4);
    request = post_write(ADDR_CONTROL, {20'd0, 4'd8, lane, 4'd1});
    wait_request(request);
    void'(full_load(8, 40));
    wait_drain();
    expect_counters(16'd3, 16'd5, 16'd20, 16'd3);

    // core reset in mid-entry
    stream = continued_stream(30);
    plan_full_entries(stream, 0, 10);
    wait_until(stream.complete_edge(stream.first_stamp + 12'd5) - 3);
    rst_n = 1'b0;
    wait_edges(10);
    rst_n = 1'b1;
    wait_edges(4);
    stimulus.clear_from(edge_count + 4);
    recover(lane);
  endtask

  // sticky flags of SCH_STATUS
  // An arriving or malformed entry sets its flag two edges after its last word is received, and a stale
  // entry at the boundary edge that drops it. SCH_ERRORS counts each cause one edge after its flag.
  localparam bit [3:1] FLAG_DROPPED = 3'b001;
  localparam bit [3:1] FLAG_STALE = 3'b100;
  localparam int FLAG_LEAD = 8;

  xbs_flag_trial flag_trials[$];
  string flag_fault[int];
  int flag_jump;

  // an access whose handshake falls at edge handshake, an axi_clk edge; a read returns the registers as
  // they stand after that edge, and a write acts at the next edge
  task automatic timed_access(xbs_axi_request request, longint handshake);
    request.not_before = handshake - access_latency[request.write];
    if (request.not_before <= edge_count || handshake[0] != 1'b0) begin
      fail($sformatf("%s planned for edge %0d at edge %0d", request.write ? "write" : "read", handshake, edge_count));
    end
    wait_request(request);
    if (request.handshake_edge != handshake) begin
      fail($sformatf("%s of %s taken at edge %0d, planned for %0d", request.write ? "write" : "read",
                     register_name(register_index(request.address)), request.handshake_edge, handshake));
    end
  endtask

  function automatic xbs_flag_trial add_flag_trial(string kind, string access, int offset, bit [3:1] written,
                                                   bit [31:0] expected);
    xbs_flag_trial trial;
    trial = new(kind, access, offset, written, expected);
    flag_trials.push_back(trial);
    return trial;
  endfunction

  function automatic bit [11:0] flag_stamp(xbs_stream stream, int k);
    return stream.first_stamp + 12'(k) + (k >= flag_jump ? 12'd16 : 12'd0);
  endfunction

  function automatic longint flag_complete(xbs_stream stream, int k);
    return stream.first_complete + longint'(CELL_CYCLES * k);
  endfunction

  // the edge where a trial's cause sets its flag
  function automatic longint flag_edge(xbs_stream stream, xbs_flag_trial trial);
    longint complete;
    complete = flag_complete(stream, trial.cell_index);
    case (trial.kind)
      "window": return complete + 2;
      "window_late": return complete + 3;
      "malformed": return complete + 5;
      "full": return complete + 6;
      "stale": return complete;
      "realign": return complete + 2;
      default: return NEVER;
    endcase
  endfunction

  function automatic void put_flag_fault(int k, string kind);
    if (flag_fault.exists(k)) begin
      fail($sformatf("flag stream: entry %0d planned as %s and %s", k, flag_fault[k], kind));
    end
    flag_fault[k] = kind;
  endfunction

  // Entries every cell time at lead 8 with no port sending, so every output idles. Trials are nine cell
  // times apart, and entry k completes 8k edges after an edge of the given parity. A stale entry is sent
  // eight cell times before the boundary that drops it.
  function automatic xbs_stream plan_flag_stream(bit parity);
    xbs_stream stream;
    longint first;
    longint complete;
    bit [11:0] stamp;
    bit [3:0] select[16];
    int cells;
    first = edge_count + 140;
    first += longint'(first[0] != parity);
    stream = new(first, 12'(random.range(0, 4095)), FLAG_LEAD);
    flag_fault.delete();
    flag_jump = 1 << 20;
    foreach (flag_trials[i]) begin
      flag_trials[i].cell_index = 14 + 9 * i;
      case (flag_trials[i].kind)
        "stale": put_flag_fault(flag_trials[i].cell_index - FLAG_LEAD, "stale");
        "realign": begin
          for (int k = flag_trials[i].cell_index - 3; k < flag_trials[i].cell_index; k++) begin
            put_flag_fault(k, "late");
          end
          flag_jump = flag_trials[i].cell_index;
        end
        default: put_flag_fault(flag_trials[i].cell_index, flag_trials[i].kind);
      endcase
    end
    cells = 14 + 9 * flag_trials.size() + 2;
    for (int k = 0; k < cells; k++) begin
      stamp = flag_stamp(stream, k);
      complete = flag_complete(stream, k);
      random.permutation(select);
      case (flag_fault.exists(k) ? flag_fault[k] : "")
        "window": stimulus.put_entry(complete, stamp + 12'd20, 16'hFFFF, select);
        "window_late": stimulus.put_entry(complete + 1, stamp + 12'd20, 16'hFFFF, select);
        "late": stimulus.put_entry(complete + 1, stamp, 16'hFFFF, select);
        "stale": stimulus.put_entry(complete, stamp - 12'd3, 16'hFFFF, select);
        "malformed": begin
          stimulus.put_entry(complete, stamp, 16'hFFFF, select);
          stimulus.put_malformed(complete + 3, 2);
        end
        "full": begin
          stimulus.put_entry(complete, stamp, 16'hFFFF, select);
          random.permutation(select);
          stimulus.put_entry(complete + 4, stamp - 12'd2, 16'hFFFF, select);
        end
        default: stimulus.put_entry(complete, stamp, 16'hFFFF, select);
      endcase
    end
    return stream;
  endfunction

  task automatic expect_status_flags(bit [31:0] expected, string what);
    bit [31:0] data;
    axi_read(ADDR_SCH_STATUS, data);
    if (data !== expected) begin
      fail($sformatf("%s: SCH_STATUS reads %h, expected %h", what, data, expected));
    end
  endtask

  task automatic run_flag_trial(xbs_stream stream, xbs_flag_trial trial);
    longint cause;
    string what;
    xbs_axi_request access;
    cause = flag_edge(stream, trial);
    what = $sformatf("%s cause at edge %0d, %s at offset %0d", trial.kind, cause, trial.access, trial.offset);
    if (trial.cleared_before != '0) begin
      axi_write(ADDR_SCH_STATUS, {28'd0, trial.cleared_before, 1'b0}, 4'b0001);
    end
    if (trial.errors_cleared_before) begin
      axi_write(ADDR_SCH_ERRORS, 32'd0);
    end
    case (trial.access)
      "status", "errors": begin
        access = post_read(trial.access == "status" ? ADDR_SCH_STATUS : ADDR_SCH_ERRORS);
        timed_access(access, cause + trial.offset);
        if (access.read_data !== trial.expected) begin
          fail($sformatf("%s: reads %h, expected %h", what, access.read_data, trial.expected));
        end
      end
      "clear": begin
        access = post_write(ADDR_SCH_STATUS, {28'd0, trial.written, 1'b0}, 4'b0001);
        timed_access(access, cause + trial.offset - 1);
        wait_until(cause + 4);
        expect_status_flags(trial.expected, what);
      end
      default: begin
        wait_until(cause + 4);
        expect_status_flags(trial.expected, what);
      end
    endcase
    if (trial.expected_errors >= 0) begin
      expect_register(ADDR_SCH_ERRORS, trial.expected_errors);
    end
  endtask

  task automatic run_flag_stream(bit parity);
    xbs_stream stream;
    stream = plan_flag_stream(parity);
    foreach (flag_trials[i]) begin
      run_flag_trial(stream, flag_trials[i]);
    end
    flag_trials.delete();
    wait_drain();
  endtask

  // a malformed burst whose flag is set at edge cause, and an access at an offset from it
  task automatic malformed_trial(string access_kind, int offset, bit [31:0] expected, string what);
    longint handshake;
    longint cause;
    bit [31:0] data;
    xbs_axi_request access;
    handshake = edge_count + 24;
    handshake += longint'(handshake[0]);
    cause = access_kind == "clear" ? handshake + 1 - offset : handshake - offset;
    stimulus.put_malformed(cause - 2, 2);
    if (access_kind == "clear") begin
      access = post_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
    end else begin
      access = post_read(access_kind == "status" ? ADDR_SCH_STATUS : ADDR_SCH_ERRORS);
    end
    timed_access(access, handshake);
    data = access.read_data;
    if (access_kind == "clear") begin
      wait_until(cause + 4);
      axi_read(ADDR_SCH_STATUS, data);
    end
    if (data !== expected) begin
      fail($sformatf("%s, %s at offset %0d from the flag's edge: reads %h, expected %h", what, access_kind, offset,
                     data, expected));
    end
  endtask

  task automatic test_schedule_flags();
    bit [3:0] lane;
    bit [31:0] data;
    longint start;
    xbs_axi_request access;
    xbs_flag_trial trial;

    access = post_read(ADDR_ID);
    wait_request(access);
    access_latency[0] = int'(access.handshake_edge - access.issue_edge);
    access = post_write(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    wait_request(access);
    access_latency[1] = int'(access.handshake_edge - access.issue_edge);

    // a malformed entry sets its flag alone, and the slice is not aligned
    lane = 4'(random.range(0, 15));
    bring_up(FLAG_LEAD, lane, 16'hFFFF);
    stimulus.put_malformed(edge_count + 20, 2);
    wait_edges(30);
    expect_status_flags(32'h0000_0004, "malformed entry");
    expect_register(ADDR_SCH_ERRORS, 32'd1);

    // writes that leave the flags: no strobe of byte 0, bits written as 0, other registers
    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFFF, 4'b1110);
    expect_status_flags(32'h0000_0004, "write without the strobe of byte 0");
    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFFF, 4'b0000);
    expect_status_flags(32'h0000_0004, "write without strobes");
    axi_write(ADDR_SCH_STATUS, 32'hFFFF_FFF1, 4'b0001);
    expect_status_flags(32'h0000_0004, "write of 0 to the flags");
    axi_write(ADDR_SCH_ERRORS, 32'hFFFF_FFFF);
    axi_write(ADDR_SCH_RESYNCS, 32'hFFFF_FFFF);
    axi_write(ADDR_CONTROL, {20'd0, 4'(FLAG_LEAD), lane, 4'd1});
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_status_flags(32'h0000_0004, "writes to other registers");
    axi_write(ADDR_SCH_STATUS, 32'h0000_000A, 4'b0001);
    expect_status_flags(32'h0000_0004, "write of 1 to the other flags");
    axi_write(ADDR_SCH_STATUS, 32'h0000_0004, 4'b0001);
    expect_status_flags(32'h0000_0000, "write of 1 to the flag");

    // a clear of every flag at each edge around the malformed entry's flag; the set wins at its own edge
    for (int offset = -2; offset <= 2; offset++) begin
      stimulus.put_malformed(edge_count + 12, 2);
      wait_edges(20);
      malformed_trial("clear", offset, offset <= 0 ? 32'h0000_0004 : 32'h0000_0000, "clear around a malformed entry");
    end

    // the flag leads the count by one edge
    for (int trial_index = 0; trial_index < 4; trial_index++) begin
      axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
      axi_write(ADDR_SCH_ERRORS, 32'd0);
      case (trial_index)
        0: malformed_trial("status", -1, 32'h0000_0000, "flag before its edge");
        1: malformed_trial("status", 0, 32'h0000_0004, "flag at its edge");
        2: malformed_trial("errors", 0, 32'h0000_0000, "count at the flag's edge");
        default: malformed_trial("errors", 1, 32'h0000_0001, "count one edge after the flag");
      endcase
    end

    // an AXI reset alone, with a clearing write held on the pins and a malformed entry while it lasts
    axi_write(ADDR_SCH_ERRORS, 32'd0);
    expect_status_flags(32'h0000_0004, "before the AXI reset");
    axi_rst_n = 1'b0;
    wait_edges(8);
    reset_write = new(1'b1, ADDR_SCH_STATUS, 32'h0000_000E, 4'b1111);
    stimulus.put_malformed(edge_count + 10, 2);
    wait_edges(24);
    reset_write = null;
    wait_edges(4);
    axi_rst_n = 1'b1;
    wait_edges(8);
    expect_status_flags(32'h0000_0004, "after the AXI reset");
    expect_register(ADDR_SCH_ERRORS, 32'd1);

    // each arriving cause sets its own flag, a realignment none, and clears of one flag meet a cause
    axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
    trial = add_flag_trial("full", "none", 0, '0, 32'h0000_0003);
    trial.cleared_before = 3'b111;
    trial.errors_cleared_before = 1'b1;
    trial.expected_errors = 1;
    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_0003);
    trial.cleared_before = 3'b111;
    trial.errors_cleared_before = 1'b1;
    trial.expected_errors = 1;
    trial = add_flag_trial("stale", "none", 0, '0, 32'h0000_0009);
    trial.cleared_before = 3'b111;
    trial.errors_cleared_before = 1'b1;
    trial.expected_errors = 1;
    trial = add_flag_trial("realign", "none", 0, '0, 32'h0000_0009);
    trial.cleared_before = 3'b011;
    trial.errors_cleared_before = 1'b1;
    trial.expected_errors = 0;
    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_000B);
    trial.expected_errors = 1;
    void'(add_flag_trial("malformed", "clear", 0, FLAG_DROPPED, 32'h0000_000D));
    void'(add_flag_trial("window_late", "clear", 0, FLAG_STALE, 32'h0000_0007));

    // the stale flag leads the count, and clears at the edges either side of it
    trial = add_flag_trial("stale", "status", 0, '0, 32'h0000_0009);
    trial.cleared_before = 3'b111;
    trial = add_flag_trial("stale", "errors", 0, '0, 32'h0000_0000);
    trial.cleared_before = 3'b111;
    trial.errors_cleared_before = 1'b1;
    void'(add_flag_trial("stale", "clear", -1, 3'b111, 32'h0000_0009));
    void'(add_flag_trial("stale", "clear", 1, 3'b111, 32'h0000_0001));

    // the same for an entry out of window, whose flag edge takes either parity
    trial = add_flag_trial("window", "status", 0, '0, 32'h0000_0003);
    trial.cleared_before = 3'b111;
    trial = add_flag_trial("window_late", "status", -1, '0, 32'h0000_0001);
    trial.cleared_before = 3'b111;
    trial = add_flag_trial("window", "errors", 0, '0, 32'h0000_0000);
    trial.errors_cleared_before = 1'b1;
    trial = add_flag_trial("window_late", "errors", 1, '0, 32'h0000_0001);
    trial.errors_cleared_before = 1'b1;
    void'(add_flag_trial("window_late", "clear", 0, 3'b111, 32'h0000_0003));
    void'(add_flag_trial("window", "clear", -1, 3'b111, 32'h0000_0003));
    void'(add_flag_trial("window", "clear", 1, 3'b111, 32'h0000_0001));
    run_flag_stream(1'b0);
    expect_register(ADDR_SCH_RESYNCS, 32'd1);

    // clearing the enable keeps the flags, and so does setting it again
    axi_write(ADDR_SCH_STATUS, 32'h0000_000E, 4'b0001);
    void'(add_flag_trial("window", "none", 0, '0, 32'h0000_0003));
    void'(add_flag_trial("malformed", "none", 0, '0, 32'h0000_0007));
    run_flag_stream(1'b1);
    disable_slice();
    expect_status_flags(32'h0000_0006, "enable cleared");
    axi_write(ADDR_CONTROL, {20'd0, 4'(FLAG_LEAD), lane, 4'd1});
    wait_edges(8);
    expect_status_flags(32'h0000_0006, "enable set again");

    // the stale flag on the other parity: before its edge, the count after it, a clear at its edge, and a
    // clear of another flag at its edge
    trial = add_flag_trial("stale", "status", -1, '0, 32'h0000_0001);
    trial.cleared_before = 3'b111;
    trial = add_flag_trial("stale", "errors", 1, '0, 32'h0000_0001);
    trial.errors_cleared_before = 1'b1;
    void'(add_flag_trial("stale", "clear", 0, 3'b111, 32'h0000_0009));
    trial = add_flag_trial("window", "none", 0, '0, 32'h0000_0003);
    trial.cleared_before = 3'b111;
    void'(add_flag_trial("stale", "clear", 0, FLAG_DROPPED, 32'h0000_0009));
    run_flag_stream(1'b1);

    // the core reset clears the flags
    expect_status_flags(32'h0000_0009, "before the core reset");
    restart_core();
    expect_status_flags(32'h0000_0000, "after the core reset");
    expect_register(ADDR_ID, 32'h5842_5302);
    read_all_registers();
  endtask

  // scheduler restarts on the old phase
  // Cell m starts at the edge where entry m completes, and boundary m sets the counter base + m. The plan
  // follows the Schedule rules for a slice that keeps its phase, so that the outputs are judged by the rule
  // rather than by the model.
  xbs_stream restart_stream;
  bit [11:0] restart_entry[int];
  string restart_name[int];
  int restart_realign_cell[$];
  bit [11:0] restart_realign_base[$];
  longint restart_check_edge[$];
  int restart_check_resyncs[$];
  string restart_check_name[$];
  int restart_cell;
  bit [11:0] restart_first_base;
  bit [11:0] restart_base;
  int restart_lead;

  function automatic longint restart_edge(int m);
    return restart_stream.first_complete + longint'(CELL_CYCLES * m);
  endfunction

  function automatic void plan_restart_entries(int first, int last, int k, string name);
    for (int m = first; m <= last; m++) begin
      restart_entry[m] = restart_base + 12'(m + k);
      restart_name[m] = name;
    end
    restart_cell = last + 1;
  endfunction

  // The scheduler pauses and sends entries k ahead from cell R on. Unless k is the LEAD of the last
  // alignment, the fourth of them realigns with the LEAD in force, and the pause keeps the new stamps
  // clear of those still queued.
  function automatic void plan_restart(int k, int lead_now);
    string name;
    int gap;
    int first;
    name = $sformatf("LEAD %0d, restart %0d ahead", restart_lead, k);
    if (lead_now != restart_lead) begin
      name = $sformatf("%s with LEAD %0d written", name, lead_now);
    end
    gap = restart_lead - k > 3 ? restart_lead - k : 3;
    for (int m = restart_cell; m < restart_cell + gap; m++) begin
      restart_name[m] = name;
    end
    first = restart_cell + gap;
    plan_restart_entries(first, first + 11, k, name);
    if (k != restart_lead) begin
      restart_base = restart_base + 12'(k - lead_now);
      restart_lead = lead_now;
      restart_realign_cell.push_back(first + 3);
      restart_realign_base.push_back(restart_base);
    end
    restart_check_edge.push_back(restart_edge(first + 6));
    restart_check_resyncs.push_back(restart_realign_cell.size());
    restart_check_name.push_back(name);
  endfunction

  function automatic bit [11:0] restart_base_at(int m, bit boundary);
    bit [11:0] base;
    base = restart_first_base;
    foreach (restart_realign_cell[i]) begin
      if (boundary ? m > restart_realign_cell[i] : m >= restart_realign_cell[i]) begin
        base = restart_realign_base[i];
      end
    end
    return base;
  endfunction

  task automatic test_lead_restart();
    int skew[PORTS];
    int ahead_at_seven[$];
    int ahead_at_three[$];
    int write_cell;
    int write_check;
    int last_cell;
    int apply_cell;
    bit lost;
    bit [31:0] data;
    bit [3:0] lane;
    bit [3:0] select[16];
    bit [11:0] counter;
    bit [11:0] applied[int];
    string applied_name[int];
    int lane_cell[bit [11:0]];

    lane = 4'(random.range(0, 15));
    bring_up(7, lane, 16'hFFFF);
    restart_stream = new_stream(7, 140);
    restart_first_base = restart_stream.first_stamp - 12'd7;
    restart_base = restart_first_base;
    restart_lead = 7;
    restart_cell = 0;

    // LEAD 7: the old lead again, then one k above and every k below
    plan_restart_entries(0, 11, 7, "LEAD 7 before the restarts");
    ahead_at_seven = '{7, 8, 1, 2, 3, 4, 5, 6};
    foreach (ahead_at_seven[i]) begin
      plan_restart(ahead_at_seven[i], 7);
    end

    // LEAD 3 written while the arrivals stay 7 ahead, then a restart 3 ahead realigns with it
    write_cell = restart_cell;
    plan_restart_entries(write_cell, write_cell + 11, 7, "LEAD 3 written at LEAD 7");
    write_check = restart_check_edge.size();
    restart_check_edge.push_back(restart_edge(write_cell + 11));
    restart_check_resyncs.push_back(restart_realign_cell.size());
    restart_check_name.push_back("LEAD 3 written at LEAD 7");
    plan_restart(3, 3);
    ahead_at_three = '{3, 8, 1, 2, 4, 5, 6, 7};
    foreach (ahead_at_three[i]) begin
      plan_restart(ahead_at_three[i], 3);
    end
    last_cell = restart_cell + 9;

    foreach (restart_entry[m]) begin
      random.permutation(select);
      stimulus.put_entry(restart_edge(m), restart_entry[m], 16'hFFFF, select);
      pins.record_entry(restart_entry[m], 16'hFFFF, select);
    end

    // The first entry aligns the slice and is not queued, and a realignment empties the entries queued
    // before it that are not yet applied.
    foreach (restart_entry[m]) begin
      if (m == 0) begin
        continue;
      end
      apply_cell = int'(12'(restart_entry[m] - restart_base_at(m, 1'b0)));
      lost = 1'b0;
      foreach (restart_realign_cell[i]) begin
        if (m < restart_realign_cell[i] && apply_cell > restart_realign_cell[i]) begin
          lost = 1'b1;
        end
      end
      if (!lost) begin
        if (applied.exists(apply_cell)) begin
          fail($sformatf("plan: entries %h and %h both in cell %0d", applied[apply_cell], restart_entry[m], apply_cell));
        end
        applied[apply_cell] = restart_entry[m];
        applied_name[apply_cell] = restart_name[m];
      end
    end

    // ports send a lane for each counter value at its first boundary
    random_skews(skew, 15, 60);
    for (int m = 2; m <= last_cell; m++) begin
      counter = restart_base_at(m, 1'b1) + 12'(m);
      if (lane_cell.exists(counter)) begin
        continue;
      end
      lane_cell[counter] = m;
      for (int p = 0; p < PORTS; p++) begin
        stimulus.put_lane(p, restart_edge(m) - skew[p], counter);
      end
    end

    for (int m = 2; m <= last_cell; m++) begin
      counter = restart_base_at(m, 1'b1) + 12'(m);
      if (!applied.exists(m)) begin
        pins.expect_idle(restart_edge(m), counter, -1, $sformatf("%s: cell time %h at edge %0d idles",
                         restart_name.exists(m) ? restart_name[m] : "after the restarts", counter, restart_edge(m)));
        continue;
      end
      if (applied[m] != counter || lane_cell[counter] != m) begin
        fail($sformatf("plan: entry %h in cell %0d, counter %h", applied[m], m, counter));
        continue;
      end
      for (int p = 0; p < PORTS; p++) begin
        pins.expect_switched(restart_edge(m), counter, p, lane, $sformatf("%s: entry %h applied at edge %0d",
                             applied_name[m], counter, restart_edge(m)));
      end
    end

    // each realignment is counted once, and a LEAD written while running waits for the next
    foreach (restart_check_edge[i]) begin
      if (i == write_check) begin
        wait_until(restart_edge(write_cell));
        axi_write(ADDR_CONTROL, {20'd0, 4'd3, lane, 4'd1});
      end
      wait_until(restart_check_edge[i]);
      axi_read(ADDR_SCH_RESYNCS, data);
      if (data !== 32'(restart_check_resyncs[i])) begin
        fail($sformatf("%s: SCH_RESYNCS reads %0d at edge %0d, expected %0d", restart_check_name[i], data, edge_count,
                       restart_check_resyncs[i]));
      end
    end

    wait_drain();
    if (restart_realign_cell.size() != 15) begin
      fail($sformatf("plan: %0d realignments, expected 15", restart_realign_cell.size()));
    end
    expect_counters(16'd0, 16'd1, 16'd0, 16'(restart_realign_cell.size()));
    expect_register(ADDR_SCH_STATUS, 32'd1);
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    expect_register(ADDR_CONTROL, {20'd0, 4'd3, lane, 4'd1});
    read_all_registers();
  endtask

  // entries of two to seven words on an aligned slice with an empty queue, ending one to three edges before
  // the boundary of the cell time that their stamp names; only three words are an entry
  task automatic test_long_entry();
    int leads[2];
    int skew[PORTS];
    int next_cell;
    int trial_cell;
    int last_cell;
    int malformed;
    bit [3:0] lane;
    bit [3:0] select[16];
    bit [11:0] stamp;
    bit [31:0] words[3];
    longint boundary;
    string trial_name[int];
    bit trial_applied[int];
    bit entry_sent[int];
    xbs_stream stream;

    leads[0] = 8;
    leads[1] = 1;
    lane = 4'(random.range(0, 15));
    malformed = 0;
    foreach (leads[i]) begin
      if (i > 0) begin
        disable_slice();
      end
      bring_up(leads[i], lane, 16'hFFFF);
      stream = new_stream(leads[i], 140);
      random_skews(skew, 15, 112);
      trial_name.delete();
      trial_applied.delete();
      entry_sent.delete();

      // the entries on phase before each trial end any run of off-phase arrivals, and are all applied
      // before the trial's boundary
      next_cell = 0;
      for (int words_sent = 2; words_sent <= 7; words_sent++) begin
        for (int early = 1; early <= 3; early++) begin
          trial_cell = next_cell + leads[i] + 3;
          for (int m = next_cell; m < trial_cell - leads[i]; m++) begin
            random.permutation(select);
            plan_entry(stream, stream.first_stamp + 12'(m), 16'hFFFF, select);
            entry_sent[m] = 1'b1;
          end
          stamp = stream.first_stamp + 12'(trial_cell - leads[i]);
          boundary = stream.complete_edge(stream.first_stamp + 12'(trial_cell));
          random.permutation(select);
          stimulus.entry_words(stamp, 16'hFFFF, select, words);
          pins.record_entry(stamp, 16'hFFFF, select);
          for (int w = 0; w < words_sent; w++) begin
            stimulus.put_schedule_word(boundary - early - 2 + w, w < 3 ? words[w] : random.word());
          end
          trial_name[trial_cell] = $sformatf("LEAD %0d, entry of %0d words from edge b - %0d", leads[i], words_sent,
                                             early + 2);
          trial_applied[trial_cell] = words_sent == 3;
          malformed += words_sent == 3 ? 0 : 1;
          next_cell = trial_cell + 1;
        end
      end
      for (int m = next_cell; m < next_cell + 2; m++) begin
        random.permutation(select);
        plan_entry(stream, stream.first_stamp + 12'(m), 16'hFFFF, select);
        entry_sent[m] = 1'b1;
      end
      last_cell = next_cell + 1 + leads[i];
      for (int p = 0; p < PORTS; p++) begin
        plan_lanes(stream, p, stream.first_read(), last_cell - 1, skew[p]);
      end

      // a cell time carries the entry sent LEAD cell times before it, and a trial's only when it had three words
      for (int m = 2; m <= last_cell; m++) begin
        stamp = stream.first_stamp + 12'(m - leads[i]);
        boundary = stream.complete_edge(stream.first_stamp + 12'(m));
        if (trial_name.exists(m)) begin
          if (trial_applied[m]) begin
            for (int p = 0; p < PORTS; p++) begin
              pins.expect_switched(boundary, stamp, p, lane, {trial_name[m], " is applied at b"});
            end
          end else begin
            pins.expect_idle(boundary, stamp, -1, {trial_name[m], " is dropped and cell time b idles"});
          end
        end else if (m > leads[i] && entry_sent.exists(m - leads[i])) begin
          for (int p = 0; p < PORTS; p++) begin
            pins.expect_switched(boundary, stamp, p, lane, "entry on phase between the trials");
          end
        end else begin
          pins.expect_idle(boundary, stamp, -1, "cell time without an entry");
        end
      end

      wait_drain();
      expect_register(ADDR_SCH_ERRORS, 32'(malformed));
      expect_register(ADDR_SCH_STATUS, 32'h0000_0005);
      expect_register(ADDR_SCH_RESYNCS, 32'd0);
    end
    expect_counters(16'd0, 16'd2, 16'(malformed), 16'd0);
    expect_register(ADDR_VOTE_FALLS, 32'd0);
    read_all_registers();
  endtask

  initial begin
    string text;
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    running = 1'b0;
    checking = 1'b0;
    edge_count = -1;
    core_pin_at_edge = 1'b0;
    core_pin_history = '0;
    axi_pin_at_edge = 1'b0;
    axi_pin_history = '0;
    cut_from = NEVER;
    cut_to = NEVER;
    on_time_lanes = 0;
    stalled = '0;
    latency_lanes = 0;
    latency_late = 0;
    latency_worst = 0;
    foreach (boundary_of_stamp[i]) begin
      boundary_of_stamp[i] = NEVER;
    end
    pt_loaded = 0;
    pt_previous = '0;
    egr_valid_before = '0;
    writes = new(1'b1);
    reads = new(1'b0);
    b_held = 1'b0;
    r_held = 1'b0;
    measure_armed = 1'b0;
    measure_done = 1'b0;
    sample_axi();

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ing_valid = '0;
    ing_data = '0;
    egr_ready = '1;
    sch_valid = 1'b0;
    sch_data = '0;
    pt_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    watchdog_edge = 60000;
    test_name = "workload";
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    random = new(seed);
    stimulus = new(random);
    model = new();
    pins = new();
    running = 1'b1;

    // both resets at start; outputs are judged once they have acted
    wait_edges(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edges(6);
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      "lead_range": test_lead_range();
      "skew": test_skew();
      "schedule_faults": begin
        test_schedule_faults();
        restart_core();
        test_long_entry();
      end
      "stalls": begin
        test_stalls();
        restart_core();
        test_long_stall();
      end
      "lane_faults": begin
        test_lane_faults();
        restart_core();
        test_stale_flag();
      end
      "vote": begin
        test_vote();
        restart_core();
        test_held_ports();
      end
      "registers": begin
        test_registers();
        restart_core();
        test_schedule_flags();
      end
      "resets": begin
        test_resets();
        restart_core();
        test_reset_access();
        restart_core();
        test_short_reset();
        restart_core();
        test_axi_reset_ready();
      end
      "multicast": test_multicast();
      "idle_port": test_idle_port();
      "schedule_restart": begin
        test_schedule_restart();
        restart_core();
        test_lead_restart();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
