`timescale 1ns/1ps

module xbs_slice_tb;

  import xbs_model_pkg::*;
  import xbs_tb_pkg::*;

  localparam longint WATCHDOG_EDGES = 60000;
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
  bit core_pin_before;
  bit axi_pin_at_edge;
  bit [2:0] axi_pin_history;
  bit [5:0] core_pin_history;

  xbs_random random;
  xbs_stimulus stimulus;
  xbs_slice_model model;
  string test_name;
  int seed;
  int errors;
  bit running;
  bit checking;
  longint core_reset_start;
  longint last_core_reset_edge;
  longint cut_from;
  longint cut_to;
  int on_time_lanes;

  bit [271:0] pt_previous;
  int pt_loaded;
  bit [15:0] egr_valid_before;

  // axi master
  xbs_axi_request write_queue[$];
  xbs_axi_request read_queue[$];
  xbs_axi_request write_request;
  xbs_axi_request read_request;
  int write_state;
  int read_state;
  longint write_wait;
  longint read_wait;
  bit axi_awready_before;
  bit axi_wready_before;
  bit axi_bvalid_before;
  bit [1:0] axi_bresp_before;
  bit axi_arready_before;
  bit axi_rvalid_before;
  bit [31:0] axi_rdata_before;
  bit [1:0] axi_rresp_before;
  bit b_held;
  bit r_held;
  bit [1:0] b_held_response;
  bit [1:0] r_held_response;
  bit [31:0] r_held_data;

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

    // core reset as the synchronizer sees it
    core_pin_history = {core_pin_history[4:0], core_pin_at_edge};
    in_reset = !core_pin_before;
    if (in_reset || !core_pin_at_edge) begin
      last_core_reset_edge = now;
    end
    if (in_reset && core_reset_start == NEVER) begin
      core_reset_start = now;
    end
    if (!in_reset) begin
      core_reset_start = NEVER;
    end

    // model
    model.step(now, in_reset, ing_valid, ing_data, sch_valid, sch_data, egr_ready);
    while (model.hazards.size() > 0) begin
      fail($sformatf("stimulus hazard, %s", model.hazards.pop_front()));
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
    end
    axi_cycle(now);

    if (now > WATCHDOG_EDGES) begin
      fail("watchdog");
      finish_run();
    end
    if (errors > ERROR_LIMIT) begin
      finish_run();
    end

    drive(now + 1);
    core_pin_before = core_pin_at_edge;
  endfunction

  function automatic void compare_egress(longint now);
    bit expected_valid;
    bit [31:0] expected_data;
    bit cut;
    if (core_reset_start != NEVER && now - core_reset_start <= 1) begin
      return;
    end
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

  function automatic void compare_side_outputs(longint now);
    if (pt_loaded >= 2 && pt_out !== pt_previous) begin
      fail($sformatf("pt_out %h is not pt_in of two edges before, %h", pt_out, pt_previous));
    end
    if (scan_out !== 16'd0) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
  endfunction

  function automatic void drive(longint next_edge);
    bit valid;
    bit [31:0] data;

    // pass-through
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

    axi_pin_history = {axi_pin_history[1:0], axi_pin_at_edge};
    axi_in_reset = axi_pin_history != 3'b111;

    if (checking) begin
      check_slave(now);
    end

    // axi reset abandons what is in flight
    if (axi_in_reset) begin
      if (write_request != null) begin
        write_request.abandoned = 1'b1;
        write_request.done = 1'b1;
        write_request = null;
      end
      if (read_request != null) begin
        read_request.abandoned = 1'b1;
        read_request.done = 1'b1;
        read_request = null;
      end
      write_state = 0;
      read_state = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      sample_axi();
      return;
    end

    write_handshake = s_axi_awvalid && s_axi_wvalid && axi_awready_before && axi_wready_before;
    read_handshake = s_axi_arvalid && axi_arready_before;
    if (checking && write_handshake && read_state == 2) begin
      fail("write accepted while a read waits for its response");
    end
    if (checking && read_handshake && write_state == 2) begin
      fail("read accepted while a write waits for its response");
    end
    write_channel(now, write_handshake);
    read_channel(now, read_handshake);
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
    if (axi_bvalid_before === 1'b1 && write_state != 2) begin
      fail("bvalid without a write in flight");
    end
    if (axi_rvalid_before === 1'b1 && read_state != 2) begin
      fail("rvalid without a read in flight");
    end
    b_held = axi_bvalid_before === 1'b1 && !s_axi_bready;
    b_held_response = axi_bresp_before;
    r_held = axi_rvalid_before === 1'b1 && !s_axi_rready;
    r_held_response = axi_rresp_before;
    r_held_data = axi_rdata_before;

    // core in reset for a while: no access is taken
    if (core_pin_history[5:0] == 6'd0 && !core_pin_before) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail("a ready is high while the core is in reset");
      end
    end

    // axi reset in force
    if (axi_pin_history == 3'b000) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("an s_axi output is high in AXI reset");
      end
    end
  endfunction

  function automatic bit enable_clear(xbs_axi_request request);
    return register_index(request.address) == 1 && request.strobe[0] && !request.data[0] && model.enable;
  endfunction

  function automatic void write_channel(longint now, bit handshake);
    case (write_state)
      1: begin
        if (handshake) begin
          write_request.handshake_edge = now;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_awaddr = random.word();
          s_axi_wdata = random.word();
          if (write_request.check_model && !enable_clear(write_request)) begin
            model.write(write_request.address, write_request.data, write_request.strobe, now + 1);
          end else if (write_request.check_model) begin
            cut_from = now + 1;
            cut_to = NEVER;
          end
          write_state = 2;
          write_wait = now;
          s_axi_bready = write_request.response_delay == 0;
        end else if (now - write_wait > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("write to %h is never accepted", write_request.address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          write_request.done = 1'b1;
          write_request = null;
          write_state = 0;
        end
      end
      2: begin
        if (axi_bvalid_before && write_request.response_edge == NEVER) begin
          write_request.response_edge = now - 2;
          if (cut_from != NEVER && cut_to == NEVER) begin
            model.write(write_request.address, write_request.data, write_request.strobe, write_request.response_edge + 4);
            cut_to = write_request.response_edge + 3;
          end
        end
        if (axi_bvalid_before && s_axi_bready) begin
          write_request.response = axi_bresp_before;
          finish_write(write_request);
          write_request = null;
          write_state = 0;
        end else if (now - write_wait > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("write to %h gets no response", write_request.address));
          write_request.done = 1'b1;
          write_request = null;
          write_state = 0;
        end else if (axi_bvalid_before) begin
          s_axi_bready = now - write_request.response_edge >= 2 * write_request.response_delay;
        end
      end
      default: ;
    endcase
    if (write_state == 0 && write_queue.size() > 0) begin
      write_request = write_queue.pop_front();
      write_request.issue_edge = now;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = write_request.address;
      s_axi_wdata = write_request.data;
      s_axi_wstrb = write_request.strobe;
      s_axi_awprot = random.word();
      s_axi_bready = 1'b0;
      write_state = 1;
      write_wait = now;
    end
  endfunction

  function automatic void read_channel(longint now, bit handshake);
    case (read_state)
      1: begin
        if (handshake) begin
          read_request.handshake_edge = now;
          s_axi_arvalid = 1'b0;
          s_axi_araddr = random.word();
          read_state = 2;
          read_wait = now;
          s_axi_rready = read_request.response_delay == 0;
        end else if (now - read_wait > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("read of %h is never accepted", read_request.address));
          s_axi_arvalid = 1'b0;
          read_request.done = 1'b1;
          read_request = null;
          read_state = 0;
        end
      end
      2: begin
        if (axi_rvalid_before && read_request.response_edge == NEVER) begin
          read_request.response_edge = now - 2;
        end
        if (axi_rvalid_before && s_axi_rready) begin
          read_request.response = axi_rresp_before;
          read_request.read_data = axi_rdata_before;
          finish_read(read_request);
          read_request = null;
          read_state = 0;
        end else if (now - read_wait > AXI_TIMEOUT_EDGES) begin
          fail($sformatf("read of %h gets no response", read_request.address));
          read_request.done = 1'b1;
          read_request = null;
          read_state = 0;
        end else if (axi_rvalid_before) begin
          s_axi_rready = now - read_request.response_edge >= 2 * read_request.response_delay;
        end
      end
      default: ;
    endcase
    if (read_state == 0 && read_queue.size() > 0) begin
      read_request = read_queue.pop_front();
      read_request.issue_edge = now;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_request.address;
      s_axi_arprot = random.word();
      s_axi_rready = 1'b0;
      read_state = 1;
      read_wait = now;
    end
  endfunction

  function automatic bit core_reset_near(xbs_axi_request request);
    return last_core_reset_edge >= request.handshake_edge - 8;
  endfunction

  function automatic void finish_write(xbs_axi_request request);
    bit [1:0] expected;
    request.done = 1'b1;
    if (!request.check_model) begin
      return;
    end
    expected = register_index(request.address) < 0 ? SLVERR : OKAY;
    if (core_reset_near(request)) begin
      if (request.response != OKAY && request.response != SLVERR) begin
        fail($sformatf("write to %h at a core reset: response %b", request.address, request.response));
      end
    end else if (request.response != expected) begin
      fail($sformatf("write to %h: expected response %b, seen %b", request.address, expected, request.response));
    end
  endfunction

  function automatic void finish_read(xbs_axi_request request);
    bit [1:0] expected;
    bit near;
    request.done = 1'b1;
    if (!request.check_model) begin
      return;
    end
    expected = register_index(request.address) < 0 ? SLVERR : OKAY;
    near = core_reset_near(request);
    if (near && request.response != OKAY && request.response != SLVERR) begin
      fail($sformatf("read of %h at a core reset: response %b", request.address, request.response));
    end else if (!near && request.response != expected) begin
      fail($sformatf("read of %h: expected response %b, seen %b", request.address, expected, request.response));
    end else if (request.response == SLVERR && request.read_data != '0) begin
      fail($sformatf("read of %h: SLVERR with data %h", request.address, request.read_data));
    end else if (request.response == OKAY
                 && !model.read_matches(request.address, request.handshake_edge - 12, request.response_edge + 2, request.read_data)) begin
      fail($sformatf("read of %s: expected %h, seen %h", register_name(register_index(request.address)),
                     model.value_at(register_index(request.address), request.response_edge), request.read_data));
    end
  endfunction

  // test side of the axi master
  function automatic xbs_axi_request post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    xbs_axi_request request;
    request = new(1'b1, address, data, strobe);
    write_queue.push_back(request);
    return request;
  endfunction

  function automatic xbs_axi_request post_read(bit [11:0] address);
    xbs_axi_request request;
    request = new(1'b0, address, '0, 4'h0);
    read_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_request(xbs_axi_request request);
    while (!request.done) begin
      @(negedge clk);
    end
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

  task automatic read_all_registers();
    bit [31:0] data;
    for (int i = 0; i < REGISTERS; i++) begin
      axi_read(register_address(i), data);
    end
  endtask

  task automatic expect_counters(bit [15:0] ing_errors, bit [15:0] ing_resyncs, bit [15:0] sch_errors, bit [15:0] sch_resyncs);
    expect_register(ADDR_SCH_ERRORS, {16'd0, sch_errors});
    expect_register(ADDR_SCH_RESYNCS, {16'd0, sch_resyncs});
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
    if (model.schedule.queue.size() > 0) begin
      return 1'b1;
    end
    for (int o = 0; o < PORTS; o++) begin
      if (model.egress[o].buffer.size() > 0 || model.egress[o].arrivals.size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_drain();
    while (!stimulus.quiet_after(edge_count) || model_busy()) begin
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
  task automatic reset_core(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(edges);
    rst_n = 1'b1;
  endtask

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
  endfunction

  function automatic void plan_full_entries(xbs_stream stream, int first, int cells);
    bit [3:0] select[16];
    for (int k = first; k < first + cells; k++) begin
      random.permutation(select);
      plan_entry(stream, stream.first_stamp + 12'(k), 16'hFFFF, select);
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

  function automatic void finish_run();
    while (stimulus.conflicts.size() > 0) begin
      fail($sformatf("stimulus conflict, %s", stimulus.conflicts.pop_front()));
    end
    $display("%s: %0d edges, %0d boundaries, %0d entries applied, %0d lanes switched, %0d lanes dropped, %0d lanes checked at e0+6",
             test_name, edge_count, model.boundaries, model.entries_applied, model.lanes_driven, model.lanes_dropped, on_time_lanes);
    running = 1'b0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  // runs

  task automatic test_workload();
    int skew[PORTS];
    int cells;
    real gbps;
    xbs_stream stream;
    cells = 320;
    bring_up(4, 4'(random.range(0, 15)), 16'hFFFF);
    stream = new_stream(4, 140);
    random_skews(skew, 15, 120);
    plan_full_entries(stream, 0, cells);
    for (int p = 0; p < PORTS; p++) begin
      plan_lanes(stream, p, stream.first_read(), cells + stream.lead - 2, skew[p]);
    end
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

  initial begin
    string text;
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    running = 1'b0;
    checking = 1'b0;
    edge_count = -1;
    core_pin_at_edge = 1'b0;
    core_pin_before = 1'b0;
    core_pin_history = '0;
    axi_pin_at_edge = 1'b0;
    axi_pin_history = '0;
    core_reset_start = NEVER;
    last_core_reset_edge = NEVER;
    cut_from = NEVER;
    cut_to = NEVER;
    on_time_lanes = 0;
    pt_loaded = 0;
    pt_previous = '0;
    egr_valid_before = '0;
    write_state = 0;
    read_state = 0;
    write_request = null;
    read_request = null;
    write_wait = 0;
    read_wait = 0;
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
    test_name = "workload";
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    random = new(seed);
    stimulus = new(random);
    model = new();
    running = 1'b1;

    // both resets at start; outputs are judged once they have acted
    wait_edges(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edges(6);
    checking = 1'b1;

    case (test_name)
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
