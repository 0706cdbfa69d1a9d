module control_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_request_n,
  input  logic [3:0]  reset_delay_n,

  input  logic        link_strobe,
  input  logic        link_phase,
  input  logic        link_write,
  input  logic [11:0] link_address,
  input  logic [31:0] link_wdata,
  input  logic [3:0]  link_wstrb,

  output logic        link_error,
  output logic [31:0] link_rdata,
  output logic        link_core_ready,

  output logic        enable,
  output logic [3:0]  lane_number,
  output logic [3:0]  lead,
  output logic [15:0] port_enable,

  input  logic [15:0] port_lock,
  input  logic [15:0] port_hold,
  input  logic        schedule_aligned,

  input  logic [15:0] ingress_error_event,
  input  logic [15:0] ingress_hold_event,
  input  logic [15:0] ingress_resync_event,
  input  logic [15:0] egress_drop_event,
  input  logic [3:0]  schedule_error_increment,
  input  logic [3:1]  schedule_error_causes,
  input  logic        schedule_resync_event,
  input  logic        vote_fall_event
);

  localparam logic [31:0] IDENTIFICATION = 32'h5842_5302;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_PORT_ENABLE = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_SCH_STATUS = 10'd4;
  localparam logic [9:0] WORD_SCH_ERRORS = 10'd5;
  localparam logic [9:0] WORD_SCH_RESYNCS = 10'd6;
  localparam logic [9:0] WORD_VOTE_FALLS = 10'd7;

  localparam logic [1:0] GROUP_ING_ERRORS = 2'd0;
  localparam logic [1:0] GROUP_ING_RESYNCS = 2'd1;
  localparam logic [1:0] GROUP_EGR_DROPS = 2'd2;

  function automatic logic [15:0] counter_update(
    input logic [15:0] value,
    input logic [3:0]  increment,
    input logic        clear
  );
    logic [16:0] sum;
    sum = {1'b0, value} + {13'd0, increment};
    if (clear) begin
      return {12'd0, increment};
    end
    if (sum[16]) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  logic        phase_seen;
  logic        access;
  logic        write_access;
  logic        clear_access;

  logic [9:0]  word;
  logic        in_port_block;
  logic [1:0]  group;
  logic [3:0]  port;
  logic        mapped;
  logic [31:0] read_value;

  logic [15:0] schedule_errors;
  logic [3:1]  schedule_flags;
  logic [3:1]  schedule_flags_clear;
  logic [15:0] schedule_resyncs;
  logic [15:0] vote_falls;
  logic [15:0] ingress_errors [16];
  logic [15:0] ingress_resyncs [16];
  logic [15:0] egress_drops [16];

  logic [3:0]  lead_written;
  logic [3:0]  lead_clamped;

  // first clk cycle of an axi_clk period
  // phase_seen has no reset so that it tracks link_phase through a core reset,
  // to avoid a second action late in an axi_clk period that ends a short reset
  always_ff @(posedge clk) begin
    phase_seen <= link_phase;
  end

  assign access = link_strobe && (link_phase != phase_seen);
  assign write_access = access && link_write;
  assign clear_access = write_access && (link_wstrb != 4'd0);

  // address decode
  assign word = link_address[11:2];
  assign in_port_block = (word[9:6] == 4'b0001) && (word[5:4] != 2'b11);
  assign group = word[5:4];
  assign port = word[3:0];
  assign mapped = (word[9:3] == 7'd0) || in_port_block;

  always_comb begin
    if (in_port_block) begin
      case (group)
        GROUP_ING_ERRORS: read_value = {16'd0, ingress_errors[port]};
        GROUP_ING_RESYNCS: read_value = {16'd0, ingress_resyncs[port]};
        default: read_value = {16'd0, egress_drops[port]};
      endcase
    end else begin
      case (word)
        WORD_ID: read_value = IDENTIFICATION;
        WORD_CONTROL: read_value = {20'd0, lead, lane_number, 3'd0, enable};
        WORD_PORT_ENABLE: read_value = {16'd0, port_enable};
        WORD_STATUS: read_value = {port_hold, port_lock};
        WORD_SCH_STATUS: read_value = {28'd0, schedule_flags, schedule_aligned};
        WORD_SCH_ERRORS: read_value = {16'd0, schedule_errors};
        WORD_SCH_RESYNCS: read_value = {16'd0, schedule_resyncs};
        WORD_VOTE_FALLS: read_value = {16'd0, vote_falls};
        default: read_value = '0;
      endcase
    end
  end

  // The slave waits for every stage of the core reset's delay as well as the request, since a reset shorter
  // than the delay would otherwise leave a gap between the two in which the registers are still held.
  // All are clk registers, so the slave can sample them directly.
  assign link_core_ready = reset_request_n & (&reset_delay_n);

  // answer, held until the next access, so the next axi_clk edge samples it
  always_ff @(posedge clk) begin
    if (access) begin
      link_error <= !mapped;
      link_rdata <= read_value;
    end
  end

  // configuration
  assign lead_written = link_wdata[11:8];
  assign lead_clamped = (lead_written == 4'd0) ? 4'd1 : (lead_written > 4'd8) ? 4'd8 : lead_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      lane_number <= 4'd0;
      lead <= 4'd4;
      port_enable <= 16'hFFFF;
    end else if (write_access) begin
      if (word == WORD_CONTROL && link_wstrb[0]) begin
        enable <= link_wdata[0];
        lane_number <= link_wdata[7:4];
      end
      if (word == WORD_CONTROL && link_wstrb[1]) begin
        lead <= lead_clamped;
      end
      if (word == WORD_PORT_ENABLE && link_wstrb[0]) begin
        port_enable[7:0] <= link_wdata[7:0];
      end
      if (word == WORD_PORT_ENABLE && link_wstrb[1]) begin
        port_enable[15:8] <= link_wdata[15:8];
      end
    end
  end

  // schedule and vote counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_errors <= '0;
      schedule_resyncs <= '0;
      vote_falls <= '0;
    end else begin
      schedule_errors <= counter_update(schedule_errors, schedule_error_increment, clear_access && word == WORD_SCH_ERRORS);
      schedule_resyncs <= counter_update(schedule_resyncs, {3'd0, schedule_resync_event}, clear_access && word == WORD_SCH_RESYNCS);
      vote_falls <= counter_update(vote_falls, {3'd0, vote_fall_event}, clear_access && word == WORD_VOTE_FALLS);
    end
  end

  // sticky cause flags of SCH_STATUS
  // Each is set in the cycle that judges its cause, one edge before SCH_ERRORS counts it. A write with the
  // strobe of byte 0 clears each flag written as 1; a cause in the same cycle sets it again.
  assign schedule_flags_clear = (write_access && word == WORD_SCH_STATUS && link_wstrb[0]) ? link_wdata[3:1] : 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_flags <= '0;
    end else begin
      schedule_flags <= schedule_error_causes | (schedule_flags & ~schedule_flags_clear);
    end
  end

  // per-port counters
  for (genvar p = 0; p < 16; p++) begin : g_port
    logic       clear_port;
    logic [3:0] error_increment;

    assign clear_port = clear_access && in_port_block && (port == p);
    assign error_increment = {3'd0, ingress_error_event[p]} + {3'd0, ingress_hold_event[p]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ingress_errors[p] <= '0;
        ingress_resyncs[p] <= '0;
        egress_drops[p] <= '0;
      end else begin
        ingress_errors[p] <= counter_update(ingress_errors[p], error_increment, clear_port && group == GROUP_ING_ERRORS);
        ingress_resyncs[p] <= counter_update(ingress_resyncs[p], {3'd0, ingress_resync_event[p]}, clear_port && group == GROUP_ING_RESYNCS);
        egress_drops[p] <= counter_update(egress_drops[p], {3'd0, egress_drop_event[p]}, clear_port && group == GROUP_EGR_DROPS);
      end
    end
  end

endmodule
