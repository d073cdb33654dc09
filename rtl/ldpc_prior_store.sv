module ldpc_prior_store (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         prior_read,
  input  logic         prior_reserved,
  input  logic         prior_row,
  input  logic [7:0]   prior_address,

  input  logic         window_wanted,
  input  logic         window_access,
  input  logic         window_write,
  input  logic         window_row,
  input  logic [7:0]   window_address,
  input  logic [767:0] window_write_data,
  output logic         window_free,

  input  logic         fill_request,
  input  logic         fill_zero,
  input  logic         fill_row,
  input  logic [7:0]   fill_address,
  input  logic [767:0] fill_data,
  output logic         fill_grant,

  output logic [767:0] read_data
);

  // row use by R0 first, then the window port, then the first-pass writer. The two readers share one read mux, so
  // the window port reads only while no R0 read is pending on either row.

  assign window_free = ~prior_reserved;
  // the first-pass writer yields to any window request, granted or not, to keep this path short
  assign fill_grant = fill_request & ~(prior_reserved & (prior_row == fill_row)) & ~window_wanted;

  logic         enable [2];
  logic         write_enable [2];
  logic [7:0]   address [2];
  logic [1:0]   read_hit;
  logic [1:0]   window_hit;
  logic [1:0]   fill_hit;
  logic         window_select;
  logic         zero_select;
  logic [127:0] write_data [6];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_hit[r] = prior_read && prior_row == 1'(r);
      window_hit[r] = window_access && window_row == 1'(r);
      fill_hit[r] = fill_grant && fill_row == 1'(r);
    end
  end

  // the write data are not registered here: the refresh and first-pass buffers hold their columns through the cycle
  // after the grant, so the macros only pick one of them. The select follows the window request, because a waiting
  // window write also holds off the first-pass writer.
  always_ff @(posedge clock) begin
    window_select <= window_wanted & window_write;
    zero_select <= fill_zero;
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (window_select) begin
        write_data[m] = window_write_data[128*m +: 128];
      end else if (zero_select) begin
        write_data[m] = '0;
      end else begin
        write_data[m] = fill_data[128*m +: 128];
      end
    end
  end

  // macro inputs, one register set a row

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int r = 0; r < 2; r++) begin
        enable[r] <= 1'b0;
        write_enable[r] <= 1'b0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        enable[r] <= read_hit[r] || window_hit[r] || fill_hit[r];
        write_enable[r] <= (window_hit[r] && window_write) || fill_hit[r];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 2; r++) begin
      if (read_hit[r]) begin
        address[r] <= prior_address;
      end else if (window_hit[r]) begin
        address[r] <= window_address;
      end else begin
        address[r] <= fill_address;
      end
    end
  end

  logic [767:0] row_data [2];
  logic         access_row;
  logic [23:0]  data_row;

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar m = 0; m < 6; m++) begin : g_macro
      ldpc_sram_256x128 u_sram (
        .clock       (clock),
        .chip_enable (enable[r]),
        .write_enable(write_enable[r]),
        .address     (address[r]),
        .write_data  (write_data[m]),
        .read_data   (row_data[r][128*m +: 128])
      );
    end
  end

  // read data of the row read two cycles before
  // The row select has a copy for every 32 bits, so that no select net spans the 768 bits of both rows.

  always_ff @(posedge clock) begin
    access_row <= prior_read ? prior_row : window_row;
    data_row <= {24{access_row}};
  end

  for (genvar k = 0; k < 24; k++) begin : g_select
    assign read_data[32*k +: 32] = data_row[k] ? row_data[1][32*k +: 32] : row_data[0][32*k +: 32];
  end

  // checks

  one_reader: assert property (@(posedge clock) disable iff (!reset_n) !(prior_read && window_access && !window_write));
  one_access_a_row: assert property (@(posedge clock) disable iff (!reset_n) !(read_hit[0] && (window_hit[0] || fill_hit[0])) && !(read_hit[1] && (window_hit[1] || fill_hit[1])));
  window_on_free_row: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && !window_free));
  row_copies_equal: assert property (@(posedge clock) disable iff (!reset_n) data_row == {24{data_row[0]}});
  one_write_a_cycle: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && window_write && fill_grant));

endmodule
