module ldpc_operand_store (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          r5_valid,
  input  logic [5:0]    r5_position,
  input  logic          r5_layer_end,
  input  logic          r5_parity,
  input  logic [1023:0] r5_q,

  input  logic          operand_read,
  input  logic          operand_bank,
  input  logic [5:0]    operand_address,

  input  logic          w0_parity,
  input  logic          w0_trail,
  output logic [1023:0] w1_q
);

  logic          write;
  logic          trail_load [2];

  // The quarter index of the macro selects and addresses is packed. As an unpacked index the sign-off reader of
  // the RTL stored it reversed in a memory word, so each copy paired by name with another quarter's copy of the
  // netlist, and the random cycles of the RTL check started the pairs from different values.
  logic [3:0]      enable [2];
  logic [3:0]      write_enable [2];
  logic [3:0][5:0] address [2];

  logic [255:0]  write_data [4];
  logic [255:0]  read_data [2][4];
  logic [1023:0] trail [2];
  logic          write_data_clock;
  logic          trail_clock [2];

  assign write = r5_valid & ~r5_layer_end;
  assign trail_load[0] = r5_valid & r5_layer_end & ~r5_parity;
  assign trail_load[1] = r5_valid & r5_layer_end & r5_parity;

  // R6 write or W0 read, one per bank

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 4; q++) begin
          enable[p][q] <= 1'b0;
          write_enable[p][q] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 4; q++) begin
          enable[p][q] <= (write && r5_parity == 1'(p)) || (operand_read && operand_bank == 1'(p));
          write_enable[p][q] <= write && r5_parity == 1'(p);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) begin
        address[p][q] <= (write && r5_parity == 1'(p)) ? r5_position : operand_address;
      end
    end
  end

  ldpc_clock_gate u_write_data_gate (
    .clock      (clock),
    .enable     (write),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    for (int q = 0; q < 4; q++) begin
      write_data[q] <= r5_q[256*q +: 256];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      ldpc_sram_64x256 u_sram (
        .clock       (clock),
        .chip_enable (enable[p][q]),
        .write_enable(write_enable[p][q]),
        .address     (address[p][q]),
        .write_data  (write_data[q]),
        .read_data   (read_data[p][q])
      );
    end

    // the last Q of a layer stays here instead of going to the bank
    ldpc_clock_gate u_trail_gate (
      .clock      (clock),
      .enable     (trail_load[p]),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(trail_clock[p])
    );

    logic [1023:0] trail_q;

    always_ff @(posedge trail_clock[p]) begin
      trail_q <= r5_q;
    end

    assign trail[p] = trail_q;
  end

  // W1 operand, with a copy of its selects for each quarter

  logic w1_parity [4];
  logic w1_trail [4];

  always_ff @(posedge clock) begin
    for (int q = 0; q < 4; q++) begin
      w1_parity[q] <= w0_parity;
      w1_trail[q] <= w0_trail;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (w1_trail[q]) begin
        w1_q[256*q +: 256] = trail[w1_parity[q]][256*q +: 256];
      end else begin
        w1_q[256*q +: 256] = read_data[w1_parity[q]][q];
      end
    end
  end

  // checks

  one_access_a_bank: assert property (@(posedge clock) disable iff (!reset_n) !(write && operand_read && r5_parity == operand_bank));

endmodule
