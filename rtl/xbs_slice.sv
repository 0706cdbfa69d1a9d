module xbs_slice #(
  parameter int DEPTH = 4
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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
