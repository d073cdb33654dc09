module ldpc_message_store (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         sign_read,
  input  logic [2:0]   sign_bank,
  input  logic [7:0]   sign_address,
  input  logic         r1_valid,
  input  logic [2:0]   r1_sign_bank,
  input  logic         r2_valid,
  output logic [127:0] r3_sign,

  input  logic         w2_valid,
  input  logic [127:0] w2_sign,
  input  logic         w3_valid,
  input  logic         w4_valid,
  input  logic [2:0]   w4_sign_bank,
  input  logic [7:0]   w4_sign_address,

  input  logic         minima_read,
  input  logic         minima_write,
  input  logic [7:0]   minima_base,
  input  logic [3:0]   minima_word,
  input  logic [255:0] minima_write_data,
  output logic         minima_load,
  output logic [3:0]   minima_load_word,
  output logic [255:0] minima_read_data
);

  // edge sign banks

  logic [4:0]   sign_enable;
  logic [4:0]   sign_write;
  logic [7:0]   sign_macro_address [5];
  logic [127:0] sign_write_data;
  logic [127:0] sign_read_data [5];
  logic [127:0] r2_sign;
  logic [127:0] w3_sign;
  logic [127:0] w4_sign;
  logic         sign_data_clock;
  logic         r2_sign_clock;
  logic         r3_sign_clock;
  logic         w3_sign_clock;
  logic         w4_sign_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sign_enable <= '0;
      sign_write <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        sign_enable[k] <= (sign_read && sign_bank == 3'(k)) || (w4_valid && w4_sign_bank == 3'(k));
        sign_write[k] <= w4_valid && w4_sign_bank == 3'(k);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 5; k++) begin
      sign_macro_address[k] <= (w4_valid && w4_sign_bank == 3'(k)) ? w4_sign_address : sign_address;
    end
  end

  ldpc_clock_gate u_sign_data_gate (
    .clock      (clock),
    .enable     (w4_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(sign_data_clock)
  );

  always_ff @(posedge sign_data_clock) begin
    sign_write_data <= w4_sign;
  end

  for (genvar k = 0; k < 5; k++) begin : g_sign_bank
    ldpc_sram_256x128 u_sram (
      .clock       (clock),
      .chip_enable (sign_enable[k]),
      .write_enable(sign_write[k]),
      .address     (sign_macro_address[k]),
      .write_data  (sign_write_data),
      .read_data   (sign_read_data[k])
    );
  end

  // signs to the lanes

  ldpc_clock_gate u_r2_sign_gate (
    .clock      (clock),
    .enable     (r1_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(r2_sign_clock)
  );

  ldpc_clock_gate u_r3_sign_gate (
    .clock      (clock),
    .enable     (r2_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(r3_sign_clock)
  );

  logic [127:0] sign_selected;

  always_comb begin
    case (r1_sign_bank)
      3'd0: sign_selected = sign_read_data[0];
      3'd1: sign_selected = sign_read_data[1];
      3'd2: sign_selected = sign_read_data[2];
      3'd3: sign_selected = sign_read_data[3];
      default: sign_selected = sign_read_data[4];
    endcase
  end

  always_ff @(posedge r2_sign_clock) begin
    r2_sign <= sign_selected;
  end

  always_ff @(posedge r3_sign_clock) begin
    r3_sign <= r2_sign;
  end

  // signs from the lanes

  ldpc_clock_gate u_w3_sign_gate (
    .clock      (clock),
    .enable     (w2_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(w3_sign_clock)
  );

  ldpc_clock_gate u_w4_sign_gate (
    .clock      (clock),
    .enable     (w3_valid),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(w4_sign_clock)
  );

  always_ff @(posedge w3_sign_clock) begin
    w3_sign <= w2_sign;
  end

  always_ff @(posedge w4_sign_clock) begin
    w4_sign <= w3_sign;
  end

  // minima store

  logic         minima_enable;
  logic         minima_write_enable;
  logic [7:0]   minima_address;
  logic         minima_reading;
  logic [3:0]   minima_reading_word;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      minima_enable <= 1'b0;
      minima_write_enable <= 1'b0;
      minima_reading <= 1'b0;
      minima_load <= 1'b0;
    end else begin
      minima_enable <= minima_read | minima_write;
      minima_write_enable <= minima_write;
      minima_reading <= minima_read;
      minima_load <= minima_reading;
    end
  end

  always_ff @(posedge clock) begin
    minima_address <= minima_base + {4'd0, minima_word};
    minima_reading_word <= minima_word;
    minima_load_word <= minima_reading_word;
  end

  ldpc_sram_256x256 u_minima (
    .clock       (clock),
    .chip_enable (minima_enable),
    .write_enable(minima_write_enable),
    .address     (minima_address),
    .write_data  (minima_write_data),
    .read_data   (minima_read_data)
  );

  // checks

  sign_one_access: assert property (@(posedge clock) disable iff (!reset_n) !(sign_read && w4_valid && sign_bank == w4_sign_bank));
  minima_one_access: assert property (@(posedge clock) disable iff (!reset_n) !(minima_read && minima_write));

endmodule
