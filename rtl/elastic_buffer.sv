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
  logic arriving;
  logic no_arrival;
  logic emptied;

  logic                     push_emptied;
  logic [COUNT_WIDTH-1:0]   count_emptied;
  logic                     dropping_emptied;

  logic                     lost_held;
  logic                     push_held;
  logic [COUNT_WIDTH-1:0]   count_held;
  logic                     dropping_held;

  logic [DEPTH-1:0]         write_entry;
  logic [DEPTH-1:0]         load_emptied;
  logic [DEPTH-1:0]         load_held;
  logic [DEPTH-1:0]         load;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer_next;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign fifo_empty = count == '0;
  assign fifo_full = count == COUNT_WIDTH'(DEPTH);
  assign arriving = in_valid & (in_first | ~dropping);
  assign no_arrival = ~arriving;
  assign write_pointer_next = advance(write_pointer);
  assign read_pointer_next = advance(read_pointer);

  // next state with the output register emptied
  assign push_emptied = arriving & ~fifo_empty;
  assign count_emptied = fifo_empty ? '0 : count - COUNT_WIDTH'(no_arrival);
  assign dropping_emptied = dropping & ~(in_valid & in_first);

  // next state with the output register held, where a word that meets a full buffer is lost
  assign lost_held = arriving & fifo_full;
  assign push_held = arriving & ~fifo_full;
  assign count_held = count + COUNT_WIDTH'(push_held);
  assign dropping_held = in_valid ? (in_first ? lost_held : dropping | lost_held) : dropping;

  // entry load enables of both cases, decoded from registers alone
  for (genvar i = 0; i < DEPTH; i++) begin : g_write_entry
    assign write_entry[i] = write_pointer == POINTER_WIDTH'(i);
  end
  assign load_emptied = {DEPTH{push_emptied}} & write_entry;
  assign load_held = {DEPTH{push_held}} & write_entry;

  // egr_ready only selects between the two, so its pin sees one gate and a mux before each register and
  // each entry's clock gate
  assign emptied = ~egr_valid | egr_ready;
  assign load = emptied ? load_emptied : load_held;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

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
    end else if (emptied) begin
      write_pointer <= push_emptied ? write_pointer_next : write_pointer;
      read_pointer <= fifo_empty ? read_pointer : read_pointer_next;
      count <= count_emptied;
      dropping <= dropping_emptied;
      drop_event <= 1'b0;
    end else begin
      write_pointer <= push_held ? write_pointer_next : write_pointer;
      count <= count_held;
      dropping <= dropping_held;
      drop_event <= lost_held;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      egr_valid <= 1'b0;
    end else if (emptied) begin
      egr_valid <= ~fifo_empty | arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (emptied) begin
      egr_data <= fifo_empty ? in_data : entry[read_pointer];
    end
  end

endmodule
