`timescale 1ns/1ps

module four_state_tb;

  localparam real HALF_PERIOD = 0.444;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM = 16;
  localparam int CYCLES = 400;
  localparam int OUTPUTS = 10;
  localparam int PT_LOADED = 2;
  localparam bit SHIFT = 1'b0;

  `include "slice_pins.svh"

  // clk, and axi_clk rising on every second clk rising edge
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD);
    forever begin
      axi_clk = ~axi_clk;
      #(2 * HALF_PERIOD);
    end
  end

  string names [OUTPUTS] = '{"egr_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                             "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out", "pt_out"};
  int cycle = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int checked [OUTPUTS];
  int stalled = 0;

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(pt_out), $isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_bresp),
            $isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid), $isunknown(s_axi_arready),
            $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(egr_valid)};
  endfunction

  // outputs sampled mid-cycle, inputs changed there too
  always @(negedge clk) begin
    bit [OUTPUTS-1:0] seen;
    cycle++;
    seen = unknown_outputs();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (cycle >= (output_index == OUTPUTS - 1 ? PT_LOADED : CHECK_FROM)) begin
        checked[output_index]++;
        if (seen[output_index]) begin
          if (unknown[output_index] == 0) begin
            first_unknown[output_index] = cycle;
          end
          unknown[output_index]++;
        end
      end
    end
    pt_in = {9{$urandom}};
    ing_data = {16{$urandom}};
    ing_valid = $urandom;
    egr_ready = $urandom;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = '1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 64);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    stalled += waited >= 64;
    wait_cycles(16);
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 64);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    stalled += waited >= 64;
    wait_cycles(16);
  endtask

  // both resets, then a few register accesses
  initial begin
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(16);
    axi_read(12'h000);
    axi_write(12'h004, 32'h0000_0401);
    axi_read(12'h004);
    axi_read(12'h00c);
    wait_cycles(CYCLES - cycle);
    report();
    $finish;
  end

  function automatic void report();
    int known = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0 && checked[output_index] > 0) begin
        known++;
        $display("four-state %s: PASS known in %0d of %0d cycles", names[output_index], checked[output_index],
                 checked[output_index]);
      end else begin
        $display("four-state %s: FAIL unknown in %0d of %0d cycles from cycle %0d", names[output_index],
                 unknown[output_index], checked[output_index], first_unknown[output_index]);
      end
    end
    $display("four-state: %0d of %0d control outputs known after reset, %0d accesses not accepted", known, OUTPUTS,
             stalled);
  endfunction

endmodule
