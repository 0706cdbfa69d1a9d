module vote (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        aligned,
  input  logic        boundary,
  input  logic [15:0] port_enable,

  input  logic [15:0] flag,
  input  logic [15:0] match,

  output logic        vote_strobe,
  output logic [15:0] good_mask,
  output logic [15:0] realign,
  output logic [15:0] hold_event,
  output logic [15:0] port_hold,
  output logic        fall_event
);

  logic [2:0]  stage;
  logic [15:0] disagree_last;

  logic [15:0] agree;
  logic [15:0] disagree;
  logic [4:0]  agree_count;
  logic [4:0]  disagree_count;
  logic        stands;
  logic [15:0] new_hold;

  // balanced adder tree, so the count stays four adders deep
  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [7:0][1:0] level_1;
    logic [3:0][2:0] level_2;
    logic [1:0][3:0] level_3;
    for (int i = 0; i < 8; i++) begin
      level_1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level_2[i] = {1'b0, level_1[2*i]} + {1'b0, level_1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level_3[i] = {1'b0, level_2[2*i]} + {1'b0, level_2[2*i+1]};
    end
    return {1'b0, level_3[0]} + {1'b0, level_3[1]};
  endfunction

  // cell pipeline, e0 to e3
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      stage <= 3'd0;
      vote_strobe <= 1'b0;
    end else begin
      stage <= {stage[1:0], boundary};
      vote_strobe <= stage[2];
    end
  end

  // majority against the schedule stamp
  assign agree = flag & port_enable & match;
  assign disagree = flag & port_enable & ~match;
  // held-out ports are still compared, so that a match releases them, but they do not vote
  assign agree_count = population(agree & ~port_hold);
  assign disagree_count = population(disagree & ~port_hold);
  assign stands = disagree_count <= agree_count;
  assign new_hold = disagree & disagree_last & ~port_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      good_mask <= 16'd0;
      realign <= 16'd0;
      hold_event <= 16'd0;
      port_hold <= 16'd0;
      disagree_last <= 16'd0;
      fall_event <= 1'b0;
    end else if (!enable) begin
      good_mask <= 16'd0;
      realign <= 16'd0;
      hold_event <= 16'd0;
      disagree_last <= 16'd0;
      fall_event <= 1'b0;
    end else if (vote_strobe && stands) begin
      good_mask <= agree & ~port_hold;
      realign <= disagree & ~disagree_last & ~port_hold;
      hold_event <= new_hold;
      port_hold <= (port_hold & ~agree) | new_hold;
      disagree_last <= disagree;
      fall_event <= 1'b0;
    end else if (vote_strobe) begin
      good_mask <= 16'd0;
      realign <= 16'd0;
      hold_event <= 16'd0;
      disagree_last <= 16'd0;
      fall_event <= 1'b1;
    end else begin
      realign <= 16'd0;
      hold_event <= 16'd0;
      fall_event <= 1'b0;
      if (!aligned) begin
        disagree_last <= 16'd0;
      end
    end
  end

endmodule
