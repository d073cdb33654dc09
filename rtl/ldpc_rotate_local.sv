module ldpc_rotate_local #(
  parameter bit Inverse = 0
) (
  input  logic [5:0]   amount [4],
  input  logic [511:0] data_in,
  output logic [511:0] data_out
);

  logic [511:0] level [7];

  assign level[0] = data_in;

  // one mux level a shift bit, lane k takes lane (k + amount) mod 64, or (k - amount) mod 64 when inverse
  // lanes 16g to 16g+15 use copy g of the amount
  for (genvar i = 0; i < 6; i++) begin : g_level
    for (genvar k = 0; k < 64; k++) begin : g_lane
      localparam int Source = Inverse ? (k - (1 << i) + 64) % 64 : (k + (1 << i)) % 64;
      assign level[i+1][8*k +: 8] = amount[k / 16][i] ? level[i][8*Source +: 8] : level[i][8*k +: 8];
    end
  end

  assign data_out = level[6];

endmodule
