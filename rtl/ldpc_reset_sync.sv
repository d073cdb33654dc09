module ldpc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic port_reset_n
);

  logic first_qn;
  logic second_d;
  logic second_qn;
  logic port_qn;

  // the kit flop stores the complement of D, and SETN clears QN
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN    (first_qn),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .CLK   (clock)
  );

  assign second_d = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN    (second_qn),
    .D     (second_d),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .CLK   (clock)
  );

  // A second flop of the same stage drives only the gates that force ports low, so that the assertion reaches the
  // ports without passing the reset tree. It samples the same first stage on the same edge, so it releases in the
  // same cycle as reset_out_n.
  DFFASRHQNx1_ASAP7_75t_R u_port (
    .QN    (port_qn),
    .D     (second_d),
    .RESETN(1'b1),
    .SETN  (reset_in_n),
    .CLK   (clock)
  );

  assign reset_out_n = test_mode ? reset_in_n : second_qn;
  assign port_reset_n = test_mode ? reset_in_n : port_qn;

  // checks

  port_copy_equal: assert property (@(posedge clock) disable iff (!reset_in_n || test_mode) port_qn == second_qn);

endmodule
