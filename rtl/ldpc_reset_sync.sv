module ldpc_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic port_reset_n
);

  logic first_qn;
  logic second_d;
  logic second_qn;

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

  assign reset_out_n = test_mode ? reset_in_n : second_qn;

  // port copy
  // A flop after the second stage drives only the gates that force ports low, so that the assertion
  // reaches the ports without passing through the reset tree. It releases one cycle after reset_out_n.
  if (PORT_COPY) begin : g_port
    logic port_qn;

    DFFASRHQNx1_ASAP7_75t_R u_port (
      .QN    (port_qn),
      .D     (~second_qn),
      .RESETN(1'b1),
      .SETN  (reset_in_n),
      .CLK   (clock)
    );

    assign port_reset_n = test_mode ? reset_in_n : port_qn;
  end else begin : g_no_port
    assign port_reset_n = reset_out_n;
  end

endmodule
