module xbs_slice (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R u_first (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk),
