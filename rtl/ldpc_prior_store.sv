module ldpc_prior_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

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

  output logic [767:0] read_data [2]
);

  // row use by R0 first, then the window port, then the first-pass writer

  assign window_free = ~(prior_reserved & (prior_row == window_row));
  // the first-pass writer yields to any window request, granted or not, to keep this path short
  assign fill_grant = fill_request & ~(prior_reserved & (prior_row == fill_row)) & ~window_wanted;

  logic         data_load;
  logic         data_clock;
  logic [127:0] write_data [6];
  logic         enable [2][6];
  logic         write_enable [2][6];
  logic [7:0]   address [2][6];
  logic [1:0]   read_hit;
  logic [1:0]   window_hit;
  logic [1:0]   fill_hit;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_hit[r] = prior_read && prior_row == 1'(r);
      window_hit[r] = window_access && window_row == 1'(r);
      fill_hit[r] = fill_grant && fill_row == 1'(r);
    end
  end

  assign data_load = (window_access & window_write) | fill_grant;

  ldpc_clock_gate u_data_gate (
    .clock      (clock),
    .enable     (data_load),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  // one data register a macro column, shared by both rows. The select follows the window request, because a
  // waiting window write also holds off the first-pass writer.
  always_ff @(posedge data_clock) begin
    for (int m = 0; m < 6; m++) begin
      if (window_wanted && window_write) begin
        write_data[m] <= window_write_data[128*m +: 128];
      end else if (fill_zero) begin
        write_data[m] <= '0;
      end else begin
        write_data[m] <= fill_data[128*m +: 128];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int m = 0; m < 6; m++) begin
          enable[r][m] <= 1'b0;
          write_enable[r][m] <= 1'b0;
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int m = 0; m < 6; m++) begin
          enable[r][m] <= read_hit[r] || window_hit[r] || fill_hit[r];
          write_enable[r][m] <= (window_hit[r] && window_write) || fill_hit[r];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int r = 0; r < 2; r++) begin
      for (int m = 0; m < 6; m++) begin
        if (read_hit[r]) begin
          address[r][m] <= prior_address;
        end else if (window_hit[r]) begin
          address[r][m] <= window_address;
        end else begin
          address[r][m] <= fill_address;
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar m = 0; m < 6; m++) begin : g_macro
      ldpc_sram_256x128 u_sram (
        .clock       (clock),
        .chip_enable (enable[r][m]),
        .write_enable(write_enable[r][m]),
        .address     (address[r][m]),
        .write_data  (write_data[m]),
        .read_data   (read_data[r][128*m +: 128])
      );
    end
  end

  // checks

  one_access_a_row: assert property (@(posedge clock) disable iff (!reset_n) !(read_hit[0] && (window_hit[0] || fill_hit[0])) && !(read_hit[1] && (window_hit[1] || fill_hit[1])));
  window_on_free_row: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && !window_free));
  one_write_a_cycle: assert property (@(posedge clock) disable iff (!reset_n) !(window_access && window_write && fill_grant));

endmodule
