module ldpc_posterior_store (
  input  logic          clock,
  input  logic          reset_n,

  input  logic          head_reserved,
  input  logic [2:0]    head_bank,
  input  logic          posterior_read,
  input  logic [5:0]    posterior_address,

  input  logic          w4_valid,
  input  logic [2:0]    w4_bank,
  input  logic [5:0]    w4_address,
  input  logic [1023:0] w5_data,

  input  logic          output_request,
  input  logic [2:0]    output_bank,
  input  logic [5:0]    output_address,
  output logic          output_grant,

  input  logic          window_access,
  input  logic          window_write,
  input  logic [2:0]    window_bank,
  input  logic [5:0]    window_address,
  input  logic [1023:0] window_write_data,
  output logic          window_free,

  output logic [255:0]  read_data [5][4],
  output logic [1023:0] port_data
);

  // bank use by the R0 candidate and W5 first, then the output port, then the window port

  logic [4:0] bank_busy;
  logic [4:0] read_hit;
  logic [4:0] write_back_hit;
  logic [4:0] output_hit;
  logic [4:0] window_hit;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_busy[b] = (head_reserved && head_bank == 3'(b)) || (w4_valid && w4_bank == 3'(b));
      read_hit[b] = posterior_read && head_bank == 3'(b);
      write_back_hit[b] = w4_valid && w4_bank == 3'(b);
    end
  end

  assign output_grant = output_request & ~bank_busy[output_bank];
  // the ports share one read mux, so they never read in the same cycle
  assign window_free = ~bank_busy[window_bank] & ~output_grant;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      output_hit[b] = output_grant && output_bank == 3'(b);
      window_hit[b] = window_access && window_bank == 3'(b);
    end
  end

  // macro inputs, one register set a bank, and the write select four times for each macro, each copy driving
  // 64 of its data pins. The write data is not registered here: W5 data comes from the crossbar's W5 register and commit data
  // from the window port's buffer, so each macro only picks one of them.

  logic         enable [5];
  logic         write_enable [5];
  logic [5:0]   address [5];
  logic [3:0]   write_back_select [5][4];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int b = 0; b < 5; b++) begin
        enable[b] <= 1'b0;
        write_enable[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 5; b++) begin
        enable[b] <= read_hit[b] || write_back_hit[b] || output_hit[b] || window_hit[b];
        write_enable[b] <= write_back_hit[b] || (window_hit[b] && window_write);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 5; b++) begin
      for (int q = 0; q < 4; q++) begin
        write_back_select[b][q] <= {4{write_back_hit[b]}};
      end
      if (write_back_hit[b]) begin
        address[b] <= w4_address;
      end else if (head_reserved && head_bank == 3'(b)) begin
        address[b] <= posterior_address;
      end else if (output_hit[b]) begin
        address[b] <= output_address;
      end else begin
        address[b] <= window_address;
      end
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_bank
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic [255:0] write_data;

      for (genvar k = 0; k < 4; k++) begin : g_select
        assign write_data[64*k +: 64] = write_back_select[b][q][k] ? w5_data[256*q + 64*k +: 64]
                                                                   : window_write_data[256*q + 64*k +: 64];
      end

      ldpc_sram_64x256 u_sram (
        .clock       (clock),
        .chip_enable (enable[b]),
        .write_enable(write_enable[b]),
        .address     (address[b]),
        .write_data  (write_data),
        .read_data   (read_data[b][q])
      );

      select_copies_equal: assert property (@(posedge clock) disable iff (!reset_n)
        write_back_select[b][q] == {4{write_back_select[b][0][0]}});
    end
  end

  // read data of the output and window ports

  logic [2:0] port_bank;
  logic [2:0] port_data_bank;

  always_ff @(posedge clock) begin
    port_bank <= output_grant ? output_bank : window_bank;
    port_data_bank <= port_bank;
  end

  always_comb begin
    case (port_data_bank)
      3'd0: port_data = {read_data[0][3], read_data[0][2], read_data[0][1], read_data[0][0]};
      3'd1: port_data = {read_data[1][3], read_data[1][2], read_data[1][1], read_data[1][0]};
      3'd2: port_data = {read_data[2][3], read_data[2][2], read_data[2][1], read_data[2][0]};
      3'd3: port_data = {read_data[3][3], read_data[3][2], read_data[3][1], read_data[3][0]};
      default: port_data = {read_data[4][3], read_data[4][2], read_data[4][1], read_data[4][0]};
    endcase
  end

  // checks

  read_not_written_bank: assert property (@(posedge clock) disable iff (!reset_n) !(posterior_read && w4_valid && head_bank == w4_bank));
  ports_on_free_banks: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && !window_free));
  one_writer_a_bank: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && window_write && w4_valid && window_bank == w4_bank));

endmodule
