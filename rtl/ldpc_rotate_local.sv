module ldpc_rotate_local #(
  parameter bit Inverse = 0
) (
  input  logic [11:0]  digits [4],
  input  logic [511:0] data_in,
  output logic [511:0] data_out
);

  logic [511:0] level [5];

  assign level[0] = data_in;

  // The amount comes as four base-3 digits, each one-hot in three lines, so every level is a three-way choice of one
  // cell and four levels cover the 64 amounts. Lane k takes lane (k + amount) mod 64, or (k - amount) mod 64 when
  // inverse. Lanes 16g to 16g+15 use copy g of the digits.
  for (genvar i = 0; i < 4; i++) begin : g_level
    localparam int Step = (i == 0) ? 1 : (i == 1) ? 3 : (i == 2) ? 9 : 27;
    for (genvar k = 0; k < 64; k++) begin : g_lane
      localparam int Once = Inverse ? (k - Step + 64) % 64 : (k + Step) % 64;
      localparam int Twice = Inverse ? (k - 2 * Step + 128) % 64 : (k + 2 * Step) % 64;
      assign level[i+1][8*k +: 8] = ({8{digits[k / 16][3*i]}} & level[i][8*k +: 8])
                                    | ({8{digits[k / 16][3*i + 1]}} & level[i][8*Once +: 8])
                                    | ({8{digits[k / 16][3*i + 2]}} & level[i][8*Twice +: 8]);
    end
  end

  assign data_out = level[4];

endmodule
