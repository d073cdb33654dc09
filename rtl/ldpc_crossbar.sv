module ldpc_crossbar (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          r0_bypass,

  input  logic          r0_valid,
  input  logic [4:0]    r0_bank_select,
  input  logic          r0_prior_select,
  input  logic          r1_valid,
  input  logic [255:0]  posterior_data [5][4],
  input  logic [767:0]  prior_data,

  input  logic [6:0]    r1_shift,
  input  logic          r2_valid,
  input  logic          r3_valid,
  output logic [1023:0] r4_l,

  input  logic [6:0]    w2_shift,
  input  logic          w3_valid,
  input  logic [1023:0] w3_l,
  input  logic          w4_valid,
  output logic [1023:0] w5_data
);

  logic [1023:0] bypass_data;
  logic [1023:0] source;
  logic [1023:0] r2_data;
  logic [1023:0] r3_data;
  logic [63:0]   r3_exchange;
  logic [1023:0] w4_data;
  logic [63:0]   w4_exchange;
  logic          bypass_clock;
  logic          r2_clock;
  logic          r3_clock;
  logic          r4_clock;
  logic          w4_clock;
  logic          w5_clock;

  // W5 write data, kept for the R1 cycle of a bypassed read

  ldpc_clock_gate u_bypass_gate (
    .clock      (clock),
    .enable     (r0_bypass),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= w5_data;
  end

  // stage controls, one register copy for each quarter of the lanes to keep their fan-out short. The local rotates
  // take their amounts as base-3 digits, decoded here before the registers.

  function automatic logic [11:0] digits_of(logic [5:0] amount);
    int rest;
    rest = int'(amount);
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < 3; d++) begin
        digits_of[3*i + d] = (rest % 3) == d;
      end
      rest = rest / 3;
    end
  endfunction

  logic [6:0]  r1_select [4];
  logic [6:0]  r2_shift [2];
  logic [6:0]  w3_shift [2];
  logic [11:0] r2_digits [8];
  logic [11:0] w3_digits [8];

  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      r1_select[g] <= {r0_bypass, r0_prior_select, r0_bank_select};
    end
    for (int g = 0; g < 2; g++) begin
      r2_shift[g] <= r1_shift;
      w3_shift[g] <= w2_shift;
    end
    for (int g = 0; g < 8; g++) begin
      r2_digits[g] <= digits_of(r1_shift[5:0]);
      w3_digits[g] <= digits_of(w2_shift[5:0]);
    end
  end

  // R1 source mux

  always_comb begin
    source = '0;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 5; b++) begin
        source[256*q +: 256] = source[256*q +: 256] | ({256{r1_select[q][b]}} & posterior_data[b][q]);
      end
      for (int i = 0; i < 32; i++) begin
        source[256*q + 8*i +: 8] = source[256*q + 8*i +: 8] | ({8{r1_select[q][5]}} & {{2{prior_data[192*q + 6*i + 5]}}, prior_data[192*q + 6*i +: 6]});
      end
      source[256*q +: 256] = source[256*q +: 256] | ({256{r1_select[q][6]}} & bypass_data[256*q +: 256]);
    end
  end

  ldpc_clock_gate u_r2_gate (
    .clock      (clock),
    .enable     (r1_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(r2_clock)
  );

  always_ff @(posedge r2_clock) begin
    r2_data <= source;
  end

  // R2 local rotate of each half

  logic [1023:0] forward_local;
  logic [63:0]   forward_exchange;

  for (genvar h = 0; h < 2; h++) begin : g_forward_half
    ldpc_rotate_local #(.Inverse(0)) u_rotate (
      .digits  (r2_digits[4*h +: 4]),
      .data_in (r2_data[512*h +: 512]),
      .data_out(forward_local[512*h +: 512])
    );
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      forward_exchange[k] = r2_shift[k / 32][6] ^ ({1'b0, r2_shift[k / 32][5:0]} + 7'(k) >= 7'd64);
    end
  end

  ldpc_clock_gate u_r3_gate (
    .clock      (clock),
    .enable     (r2_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(r3_clock)
  );

  always_ff @(posedge r3_clock) begin
    r3_data <= forward_local;
    r3_exchange <= forward_exchange;
  end

  // R3 exchange between the halves

  logic [1023:0] forward_out;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      forward_out[8*k +: 8] = r3_exchange[k] ? r3_data[512 + 8*k +: 8] : r3_data[8*k +: 8];
      forward_out[512 + 8*k +: 8] = r3_exchange[k] ? r3_data[8*k +: 8] : r3_data[512 + 8*k +: 8];
    end
  end

  ldpc_clock_gate u_r4_gate (
    .clock      (clock),
    .enable     (r3_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(r4_clock)
  );

  always_ff @(posedge r4_clock) begin
    r4_l <= forward_out;
  end

  // W3 inverse local rotate

  logic [1023:0] inverse_local;
  logic [63:0]   inverse_exchange;

  for (genvar h = 0; h < 2; h++) begin : g_inverse_half
    ldpc_rotate_local #(.Inverse(1)) u_rotate (
      .digits  (w3_digits[4*h +: 4]),
      .data_in (w3_l[512*h +: 512]),
      .data_out(inverse_local[512*h +: 512])
    );
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      inverse_exchange[k] = w3_shift[k / 32][6] ^ (7'(k) < {1'b0, w3_shift[k / 32][5:0]});
    end
  end

  ldpc_clock_gate u_w4_gate (
    .clock      (clock),
    .enable     (w3_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(w4_clock)
  );

  always_ff @(posedge w4_clock) begin
    w4_data <= inverse_local;
    w4_exchange <= inverse_exchange;
  end

  // W4 exchange into the W5 write register

  logic [1023:0] inverse_out;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      inverse_out[8*k +: 8] = w4_exchange[k] ? w4_data[512 + 8*k +: 8] : w4_data[8*k +: 8];
      inverse_out[512 + 8*k +: 8] = w4_exchange[k] ? w4_data[8*k +: 8] : w4_data[512 + 8*k +: 8];
    end
  end

  ldpc_clock_gate u_w5_gate (
    .clock      (clock),
    .enable     (w4_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(w5_clock)
  );

  always_ff @(posedge w5_clock) begin
    w5_data <= inverse_out;
  end

  // checks

  one_source: assert property (@(posedge clock) disable iff (!reset_n) r1_valid |-> (r1_select[0] != 7'd0) && ((r1_select[0] & (r1_select[0] - 7'd1)) == 7'd0));
  no_source_idle: assert property (@(posedge clock) disable iff (!reset_n) r0_valid || !(r0_bypass || (|r0_bank_select) || r0_prior_select));

endmodule
