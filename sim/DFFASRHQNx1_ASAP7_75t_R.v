module DFFASRHQNx1_ASAP7_75t_R (
  QN,
  D,
  RESETN,
  SETN,
  CLK
);

  output reg QN;
  input D;
  input RESETN;
  input SETN;
  input CLK;

  // the cell stores the complement of D; SETN low clears QN and wins over RESETN low, which sets it
  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
