module axi_lite_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        link_strobe,
  output logic        link_phase,
  output logic        link_write,
  output logic [11:0] link_address,
  output logic [31:0] link_wdata,
  output logic [3:0]  link_wstrb,
  input  logic        link_error,
  input  logic [31:0] link_rdata,
  input  logic        link_core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  state_t state;

  // handshake and response
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      link_strobe <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (link_core_ready && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_READY;
          end else if (link_core_ready && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_READY;
          end
        end

        // A master in reset drops its valids with the ready still high, and the access is then not taken.
        WRITE_READY: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            link_strobe <= 1'b1;
            state <= ACCESS;
          end else begin
            state <= IDLE;
          end
        end

        READ_READY: begin
          s_axi_arready <= 1'b0;
          if (s_axi_arvalid) begin
            link_strobe <= 1'b1;
            state <= ACCESS;
          end else begin
            state <= IDLE;
          end
        end

        ACCESS: begin
          link_strobe <= 1'b0;
          if (link_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= link_error ? RESP_SLVERR : RESP_OKAY;
            state <= WRITE_RESPONSE;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= link_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata <= link_error ? '0 : link_rdata;
            state <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access presented to the core
  always_ff @(posedge axi_clk) begin
    if (state == WRITE_READY && s_axi_awvalid && s_axi_wvalid) begin
      link_write <= 1'b1;
      link_address <= s_axi_awaddr;
      link_wdata <= s_axi_wdata;
      link_wstrb <= s_axi_wstrb;
    end else if (state == READ_READY && s_axi_arvalid) begin
      link_write <= 1'b0;
      link_address <= s_axi_araddr;
    end
  end

  // the core finds the first clk cycle of each axi_clk period from this toggle
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      link_phase <= 1'b0;
    end else begin
      link_phase <= !link_phase;
    end
  end

endmodule
