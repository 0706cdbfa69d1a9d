module elastic_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,

  output logic [31:0] egr_data,
  output logic        egr_valid,
  input  logic        egr_ready,

  output logic        drop_event
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][31:0]   entry;
  logic [DEPTH-1:0]         entry_clock;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     dropping;

  logic fifo_empty;
  logic fifo_full;
  logic emptied;
  logic discard;
  logic lost;
  logic keep;
  logic push;
  logic pop;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // egr_ready reaches only these terms, which select the next state of the registers below
  assign emptied = ~egr_valid | egr_ready;

  // per-lane drop rule
  assign fifo_empty = count == '0;
  assign fifo_full = count == COUNT_WIDTH'(DEPTH);
  assign discard = in_valid & ~in_first & dropping;
  assign lost = in_valid & ~discard & fifo_full & ~emptied;
  assign keep = in_valid & ~discard & ~lost;
  assign push = keep & (~emptied | ~fifo_empty);
  assign pop = emptied & ~fifo_empty;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // pointers and drop state
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropping <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (in_valid) begin
        dropping <= in_first ? lost : dropping | lost;
      end
      drop_event <= lost;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      egr_valid <= 1'b0;
    end else if (emptied) begin
      egr_valid <= ~fifo_empty | keep;
    end
  end

  always_ff @(posedge clk) begin
    if (emptied && !fifo_empty) begin
      egr_data <= entry[read_pointer];
    end else if (emptied && keep) begin
      egr_data <= in_data;
    end
  end

endmodule
