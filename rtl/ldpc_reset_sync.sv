module ldpc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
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

endmodule
