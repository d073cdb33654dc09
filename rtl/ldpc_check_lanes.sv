module ldpc_check_lanes (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          r2_layer_start,
  input  logic          r3_valid,
  input  logic [127:0]  r3_sign,
  input  logic [5:0]    r2_position,
  input  logic          r2_first_iteration,
  input  logic          r4_valid,
  input  logic [1023:0] r4_l,
  input  logic          r5_valid,
  input  logic [5:0]    r4_position,
  input  logic          r6_close,
  input  logic          r6_parity,
  input  logic [2:0]    r5_offset,
  output logic [1023:0] r5_q,

  input  logic          minima_load,
  input  logic [3:0]    minima_load_word,
  input  logic [255:0]  minima_read_data,
  input  logic          minima_write_window,
  input  logic [3:0]    minima_word,
  input  logic          minima_parity,
  output logic [255:0]  minima_write_data,

  input  logic          w1_valid,
  input  logic [1023:0] w1_q,
  input  logic [5:0]    w0_position,
  input  logic          w0_parity,
  input  logic          w2_valid,
  output logic [127:0]  w2_sign,
  output logic [1023:0] w3_l
);

  // gated clocks, one a quarter of the lanes and stage

  logic [3:0] r4_clock;
  logic [3:0] r5_clock;
  logic [3:0] running_clock;
  logic [3:0] old_clock;
  logic [3:0] set0_clock;
  logic [3:0] set1_clock;
  logic [3:0] w2_clock;
  logic [3:0] w3_clock;
  logic [8:0] next_clock;

  for (genvar g = 0; g < 4; g++) begin : g_gate
    ldpc_clock_gate u_r4_gate (
      .clock      (clock),
      .enable     (r3_valid),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(r4_clock[g])
    );

    ldpc_clock_gate u_r5_gate (
      .clock      (clock),
      .enable     (r4_valid),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(r5_clock[g])
    );

    ldpc_clock_gate u_running_gate (
      .clock      (clock),
      .enable     (r5_valid),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(running_clock[g])
    );

    ldpc_clock_gate u_old_gate (
      .clock      (clock),
      .enable     (r2_layer_start),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(old_clock[g])
    );

    ldpc_clock_gate u_set0_gate (
      .clock      (clock),
      .enable     (r6_close & ~r6_parity),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(set0_clock[g])
    );

    ldpc_clock_gate u_set1_gate (
      .clock      (clock),
      .enable     (r6_close & r6_parity),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(set1_clock[g])
    );

    ldpc_clock_gate u_w2_gate (
      .clock      (clock),
      .enable     (w1_valid),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(w2_clock[g])
    );

    ldpc_clock_gate u_w3_gate (
      .clock      (clock),
      .enable     (w2_valid),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(w3_clock[g])
    );
  end

  // next R_old sets, loaded word by word from the minima store

  logic [15:0] next_set [128];

  for (genvar k = 0; k < 9; k++) begin : g_next_word
    ldpc_clock_gate u_next_gate (
      .clock      (clock),
      .enable     (minima_load && minima_load_word == 4'(k)),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(next_clock[k])
    );
  end

  for (genvar j = 0; j < 128; j++) begin : g_next_lane
    for (genvar f = 0; f < 16; f++) begin : g_next_bit
      localparam int Flat = 17 * j + f;
      logic stored;

      always_ff @(posedge next_clock[Flat / 256]) begin
        stored <= minima_read_data[Flat % 256];
      end

      assign next_set[j][f] = stored;
    end
  end

  // stage controls, one register copy for each quarter of the lanes

  logic [5:0] r3_position [4];
  logic       r3_first_iteration [4];
  logic [5:0] r5_position [4];
  logic       r5_first [4];
  logic [2:0] r6_offset [4];
  logic [5:0] w1_position [4];
  logic       w1_parity [4];

  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      r3_position[g] <= r2_position;
      r3_first_iteration[g] <= r2_first_iteration;
      r5_position[g] <= r4_position;
      r5_first[g] <= r4_position == 6'd0;
      r6_offset[g] <= r5_offset;
      w1_position[g] <= w0_position;
      w1_parity[g] <= w0_parity;
    end
  end

  // lanes

  logic [16:0] set0 [128];
  logic [16:0] set1 [128];

  for (genvar j = 0; j < 128; j++) begin : g_lane
    ldpc_check_lane u_lane (
      .r4_clock          (r4_clock[j / 32]),
      .r5_clock          (r5_clock[j / 32]),
      .running_clock     (running_clock[j / 32]),
      .old_clock         (old_clock[j / 32]),
      .set0_clock        (set0_clock[j / 32]),
      .set1_clock        (set1_clock[j / 32]),
      .w2_clock          (w2_clock[j / 32]),
      .w3_clock          (w3_clock[j / 32]),
      .r3_sign           (r3_sign[j]),
      .r3_position       (r3_position[j / 32]),
      .r3_first_iteration(r3_first_iteration[j / 32]),
      .next_set          (next_set[j]),
      .r4_l              (r4_l[8*j +: 8]),
      .r5_position       (r5_position[j / 32]),
      .r5_first          (r5_first[j / 32]),
      .r6_offset         (r6_offset[j / 32]),
      .w1_q              (w1_q[8*j +: 8]),
      .w1_position       (w1_position[j / 32]),
      .w1_parity         (w1_parity[j / 32]),
      .r5_q              (r5_q[8*j +: 8]),
      .set0              (set0[j]),
      .set1              (set1[j]),
      .w2_sign           (w2_sign[j]),
      .w3_l              (w3_l[8*j +: 8])
    );
  end

  // closed minima to the minima store, word k holding bits 256k to 256k+255 of the 2176-bit row
  // the selects are registered with the store's access, and its data come straight from the sets, which hold still
  // until the close after next
  logic [8:0] word_select0;
  logic [8:0] word_select1;

  always_ff @(posedge clock) begin
    for (int k = 0; k < 9; k++) begin
      word_select0[k] <= minima_write_window && minima_word == 4'(k) && !minima_parity;
      word_select1[k] <= minima_write_window && minima_word == 4'(k) && minima_parity;
    end
  end

  for (genvar b = 0; b < 256; b++) begin : g_write_bit
    logic [8:0] candidate0;
    logic [8:0] candidate1;
    for (genvar k = 0; k < 9; k++) begin : g_word
      localparam int Flat = 256 * k + b;
      if (Flat < 2176) begin : g_used
        assign candidate0[k] = set0[Flat / 17][Flat % 17];
        assign candidate1[k] = set1[Flat / 17][Flat % 17];
      end else begin : g_pad
        assign candidate0[k] = 1'b0;
        assign candidate1[k] = 1'b0;
      end
    end
    assign minima_write_data[b] = |((candidate0 & word_select0) | (candidate1 & word_select1));
  end

endmodule
