module crossbar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,

  input  logic         vote_strobe,
  input  logic [15:0]  good_mask,
  input  logic [15:0]  cell_enable,
  input  logic [63:0]  cell_select,

  input  logic [511:0] port_word,

  output logic [511:0] out_data,
  output logic [15:0]  out_valid,
  output logic         out_first
);

  // one select copy per byte of each output, so no select register drives more than eight bits of the mux
  localparam int BANDS = 4;
  localparam int BAND_WIDTH = 32 / BANDS;

  logic [15:0][BANDS-1:0][3:0] select;
  logic [15:0] output_enable;
  logic        window;
  logic [2:0]  word_index;
  logic [15:0] drive;

  // lane window, one cell time from e4
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      window <= 1'b0;
      word_index <= 3'd0;
    end else if (vote_strobe) begin
      window <= 1'b1;
      word_index <= 3'd0;
    end else if (window) begin
      window <= word_index != 3'd7;
      word_index <= word_index + 3'd1;
    end
  end

  // replicated selects
  always_ff @(posedge clk) begin
    if (vote_strobe) begin
      output_enable <= cell_enable;
      for (int out = 0; out < 16; out++) begin
        for (int band = 0; band < BANDS; band++) begin
          select[out][band] <= cell_select[4*out +: 4];
        end
      end
    end
  end

  // output enables
  always_comb begin
    for (int out = 0; out < 16; out++) begin
      drive[out] = window & output_enable[out] & good_mask[select[out][0]];
    end
  end

  // 16:1 select and output register at e5
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      out_valid <= 16'd0;
      out_first <= 1'b0;
    end else begin
      out_valid <= drive;
      out_first <= window & (word_index == 3'd0);
    end
  end

  // Data loads every cycle, because an enable would put the output enable on the select path. It holds
  // still while idle because the port words and selects do.
  always_ff @(posedge clk) begin
    for (int out = 0; out < 16; out++) begin
      for (int band = 0; band < BANDS; band++) begin
        out_data[32*out + BAND_WIDTH*band +: BAND_WIDTH] <= port_word[32*select[out][band] + BAND_WIDTH*band +: BAND_WIDTH];
      end
    end
  end

endmodule
