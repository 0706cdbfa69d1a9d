module xbs_slice #(
  parameter int DEPTH = 6
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           axi_clk,
  input  logic           axi_rst_n,

  input  logic [511:0]   ing_data,
  input  logic [15:0]    ing_valid,

  output logic [511:0]   egr_data,
  output logic [15:0]    egr_valid,
  input  logic [15:0]    egr_ready,

  input  logic [31:0]    sch_data,
  input  logic           sch_valid,

  input  logic [271:0]   pt_in,
  output logic [271:0]   pt_out,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic core_reset_request_n;
  logic [3:0] core_reset_delay;
  logic core_reset_n;
  logic axi_reset_n_sync;
  logic test_enable;

  logic        link_strobe;
  logic        link_phase;
  logic        link_write;
  logic [11:0] link_address;
  logic [31:0] link_wdata;
  logic [3:0]  link_wstrb;
  logic        link_error;
  logic [31:0] link_rdata;
  logic        link_core_ready;

  logic        enable;
  logic [3:0]  lane_number;
  logic [3:0]  lead;
  logic [15:0] port_enable;

  logic        boundary;
  logic [11:0] counter_next;
  logic [11:0] cell_stamp;
  logic [15:0] cell_enable;
  logic [63:0] cell_select;
  logic        schedule_aligned;
  logic [3:0]  schedule_error_increment;
  logic [3:1]  schedule_error_causes;
  logic        schedule_resync_event;

  logic [15:0][63:0] pair_data;
  logic [15:0][5:0]  pair_address;
  logic [15:0]       pair_ready;
  logic [15:0]       commit;
  logic [15:0][3:0]  commit_slot;
  logic [15:0]       lane_start;
  logic [15:0][3:0]  lane_slot;
  logic [15:0]       port_lock;
  logic [15:0]       ingress_error_event;
  logic [15:0]       ingress_resync_event;

  logic [15:0][31:0] port_word;
  logic [15:0]       flag;
  logic [15:0]       match;

  logic        vote_strobe;
  logic [15:0] good_mask;
  logic [15:0] realign;
  logic [15:0] ingress_hold_event;
  logic [15:0] port_hold;
  logic        vote_fall_event;

  logic [511:0] switch_data;
  logic [15:0]  switch_valid;
  logic         switch_first;
  logic [15:0]  egress_drop_event;

  // resets and test
  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_request_n)
  );

  // The slave sees the core reset at once and the core four cycles later, so that an access which the slave
  // accepted just before the reset is answered before the control registers are cleared.
  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[2:0], core_reset_request_n};
  end

  assign core_reset_n = core_reset_delay[3];

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_reset_n_sync)
  );

  assign test_enable = scan_en | test_mode;

  // chains are stitched after placement
  assign scan_out = '0;

  // registers
  axi_lite_slave u_axi_lite_slave (
    .axi_clk         (axi_clk),
    .axi_reset_n     (axi_reset_n_sync),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .link_strobe     (link_strobe),
    .link_phase      (link_phase),
    .link_write      (link_write),
    .link_address    (link_address),
    .link_wdata      (link_wdata),
    .link_wstrb      (link_wstrb),
    .link_error      (link_error),
    .link_rdata      (link_rdata),
    .link_core_ready (link_core_ready)
  );

  control_registers u_control_registers (
    .clk                      (clk),
    .reset_n                  (core_reset_n),
    .reset_request_n          (core_reset_request_n),
    .reset_delay_n            (core_reset_delay),
    .link_strobe              (link_strobe),
    .link_phase               (link_phase),
    .link_write               (link_write),
    .link_address             (link_address),
    .link_wdata               (link_wdata),
    .link_wstrb               (link_wstrb),
    .link_error               (link_error),
    .link_rdata               (link_rdata),
    .link_core_ready          (link_core_ready),
    .enable                   (enable),
    .lane_number              (lane_number),
    .lead                     (lead),
    .port_enable              (port_enable),
    .port_lock                (port_lock),
    .port_hold                (port_hold),
    .schedule_aligned         (schedule_aligned),
    .ingress_error_event      (ingress_error_event),
    .ingress_hold_event       (ingress_hold_event),
    .ingress_resync_event     (ingress_resync_event),
    .egress_drop_event        (egress_drop_event),
    .schedule_error_increment (schedule_error_increment),
    .schedule_error_causes    (schedule_error_causes),
    .schedule_resync_event    (schedule_resync_event),
    .vote_fall_event          (vote_fall_event)
  );

  // schedule
  schedule_queue u_schedule_queue (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .enable          (enable),
    .lead            (lead),
    .sch_data        (sch_data),
    .sch_valid       (sch_valid),
    .boundary        (boundary),
    .counter_next    (counter_next),
    .cell_stamp      (cell_stamp),
    .cell_apply      (),
    .cell_enable     (cell_enable),
    .cell_select     (cell_select),
    .aligned         (schedule_aligned),
    .error_increment (schedule_error_increment),
    .error_causes    (schedule_error_causes),
    .resync_event    (schedule_resync_event)
  );

  // ingress
  for (genvar p = 0; p < 16; p++) begin : g_ingress
    ingress_port u_ingress_port (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .enable       (enable),
      .port_enable  (port_enable[p]),
      .test_enable  (test_enable),
      .lane_number  (lane_number),
      .ing_data     (ing_data[32*p +: 32]),
      .ing_valid    (ing_valid[p]),
      .realign      (realign[p]),
      .pair_data    (pair_data[p]),
      .pair_address (pair_address[p]),
      .pair_ready   (pair_ready[p]),
      .commit       (commit[p]),
      .commit_slot  (commit_slot[p]),
      .lane_start   (lane_start[p]),
      .lane_slot    (lane_slot[p]),
      .lock         (port_lock[p]),
      .error_event  (ingress_error_event[p]),
      .resync_event (ingress_resync_event[p])
    );
  end

  // deskew
  for (genvar k = 0; k < 8; k++) begin : g_deskew
    deskew_bank u_deskew_bank (
      .clk          (clk),
      .reset_n      (core_reset_n),
      .enable       (enable),
      .test_enable  (test_enable),
      .pair_data    (pair_data[2*k +: 2]),
      .pair_address (pair_address[2*k +: 2]),
      .pair_ready   (pair_ready[2*k +: 2]),
      .commit       (commit[2*k +: 2]),
      .commit_slot  (commit_slot[2*k +: 2]),
      .lane_start   (lane_start[2*k +: 2]),
      .lane_slot    (lane_slot[2*k +: 2]),
      .boundary     (boundary),
      .next_slot    (counter_next[3:0]),
      .cell_stamp   (cell_stamp),
      .word         (port_word[2*k +: 2]),
      .flag         (flag[2*k +: 2]),
      .match        (match[2*k +: 2])
    );
  end

  // vote and crossbar
  vote u_vote (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .enable      (enable),
    .aligned     (schedule_aligned),
    .boundary    (boundary),
    .port_enable (port_enable),
    .flag        (flag),
    .match       (match),
    .vote_strobe (vote_strobe),
    .good_mask   (good_mask),
    .realign     (realign),
    .hold_event  (ingress_hold_event),
    .port_hold   (port_hold),
    .fall_event  (vote_fall_event)
  );

  crossbar u_crossbar (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .enable      (enable),
    .vote_strobe (vote_strobe),
    .good_mask   (good_mask),
    .cell_enable (cell_enable),
    .cell_select (cell_select),
    .port_word   (port_word),
    .out_data    (switch_data),
    .out_valid   (switch_valid),
    .out_first   (switch_first)
  );

  // egress
  for (genvar o = 0; o < 16; o++) begin : g_egress
    elastic_buffer #(
      .DEPTH (DEPTH)
    ) u_elastic_buffer (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .enable      (enable),
      .test_enable (test_enable),
      .in_valid    (switch_valid[o]),
      .in_first    (switch_first),
      .in_data     (switch_data[32*o +: 32]),
      .egr_data    (egr_data[32*o +: 32]),
      .egr_valid   (egr_valid[o]),
      .egr_ready   (egr_ready[o]),
      .drop_event  (egress_drop_event[o])
    );
  end

  // pass-through
  pass_through #(
    .WIDTH (272)
  ) u_pass_through (
    .clk      (clk),
    .data_in  (pt_in),
    .data_out (pt_out)
  );

endmodule
