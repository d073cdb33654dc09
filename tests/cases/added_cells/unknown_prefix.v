module top (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire net3;
 wire net4;

 DFFHQNx1_ASAP7_75t_R \u_first.stored$_DFF_P_  (.CLK(clk), .D(d), .QN(n1));
 BUFx2_ASAP7_75t_R load_slew3 (.A(n1), .Y(net3));
 BUFx2_ASAP7_75t_R mystery4 (.A(net3), .Y(net4));
 INVx1_ASAP7_75t_R _000001_ (.A(net4), .Y(n2));
 DFFHQNx1_ASAP7_75t_R \u_second.stored$_DFF_P_  (.CLK(clk), .D(n2), .QN(q));
endmodule
