module ldpc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  logic gate_enable;

  // gated registers must see every reset cycle
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(gated_clock),
    .ENA (gate_enable),
    .SE  (test_enable),
    .CLK (clock)
  );

endmodule
