module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  // the pin is sampled as an asynchronous input because the kit's scan flops have no reset
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

endmodule
