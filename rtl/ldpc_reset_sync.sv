module ldpc_reset_sync #(
  parameter int PORT_COPIES = 0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic [(PORT_COPIES > 0 ? PORT_COPIES : 1)-1:0] port_reset_n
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

  // test-mode bypass
  // In test mode the input reaches the output directly, because a low input also clears second_qn. The gate is a
  // kit cell kept through synthesis, so that test_mode low blocks the input at this one cell and nowhere else.
  AO21x1_ASAP7_75t_R u_bypass (
    .Y (reset_out_n),
    .A1(test_mode),
    .A2(reset_in_n),
    .B (second_qn)
  );

  // port copies
  // Flops after the second stage, one for each edge of ports, drive only the gates that force those ports low, so
  // that the assertion reaches them without passing through the reset tree. They release one cycle after
  // reset_out_n.
  if (PORT_COPIES > 0) begin : g_port
    for (genvar p = 0; p < PORT_COPIES; p++) begin : g_copy
      logic port_qn;

      DFFASRHQNx1_ASAP7_75t_R u_port (
        .QN    (port_qn),
        .D     (~second_qn),
        .RESETN(1'b1),
        .SETN  (reset_in_n),
        .CLK   (clock)
      );

      AO21x1_ASAP7_75t_R u_port_bypass (
        .Y (port_reset_n[p]),
        .A1(test_mode),
        .A2(reset_in_n),
        .B (port_qn)
      );
    end
  end else begin : g_no_port
    assign port_reset_n = reset_out_n;
  end

endmodule
