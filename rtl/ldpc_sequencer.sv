module ldpc_sequencer (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       test_enable,

  input  logic [3:0] config_iterations,
  input  logic [2:0] config_window,
  input  logic [2:0] config_offset,

  input  logic       next_sector_ready,
  input  logic [8:0] next_sector_base,
  input  logic [1:0] next_sector_tag,
  output logic       sector_start,
  output logic       decoding,
  output logic       window_open,
  output logic [8:0] sector_base,
  output logic [1:0] sector_tag,
  output logic       sector_parity,

  output logic       head_valid,
  output logic [8:0] head_column,
  output logic [2:0] head_bank,
  output logic       head_first_new,
  output logic       head_ready,
  output logic [8:0] entry1_column,
  output logic [8:0] entry2_column,
  output logic       shift_enable,
  input  logic       go,
  input  logic       bypass,
  input  logic       w4_valid,
  input  logic       w4_set_awaiting,
  input  logic       w4_sector,

  output logic [8:0] lookahead_column [32],
  output logic [31:0] lookahead_valid,

  output logic       posterior_reserved,
  output logic       posterior_read,
  output logic [5:0] posterior_address,
  output logic       prior_read,
  output logic       prior_reserved,
  output logic       prior_row,
  output logic [7:0] prior_address,
  output logic       sign_read,
  output logic [2:0] sign_bank,
  output logic [7:0] sign_address,
  output logic       minima_read,
  output logic       minima_write,
  output logic       minima_write_window,
  output logic [7:0] minima_base,
  output logic [3:0] minima_word,
  output logic       minima_parity,

  output logic       fifo_push,
  output logic [19:0] fifo_entry,

  output logic       r0_bypass,
  output logic       r0_valid,
  output logic [8:0] r0_column,
  output logic [4:0] r0_bank_select,
  output logic       r0_prior_select,
  output logic       r1_valid,
  output logic [6:0] r1_shift,
  output logic [2:0] r1_sign_bank,
  output logic       r2_valid,
  output logic [5:0] r2_position,
  output logic       r2_first_iteration,
  output logic       r2_layer_start,
  output logic       r3_valid,
  output logic       r4_valid,
  output logic [5:0] r4_position,
  output logic       r5_valid,
  output logic [5:0] r5_position,
  output logic       r5_layer_end,
  output logic       r5_parity,
  output logic [2:0] r5_offset,
  output logic       r6_valid,
  output logic       r6_layer_end,
  output logic       r6_parity
);

  localparam int Depth = 32;

  // read-ahead rom

  logic [10:0] ahead_index;
  logic [8:0]  rom_column;
  logic [6:0]  rom_shift;
  logic        rom_first;
  logic        rom_last;
  logic        rom_end;

  ldpc_code_rom u_rom (
    .index      (ahead_index),
    .column     (rom_column),
    .shift      (rom_shift),
    .first_touch(rom_first),
    .last_touch (rom_last),
    .layer_end  (rom_end)
  );

  // look-ahead shift register, entry 0 is the R0 candidate

  logic [8:0] entry_column [Depth];
  logic [6:0] entry_shift [Depth];
  logic       entry_first [Depth];
  logic       entry_last [Depth];
  logic       entry_end [Depth];
  logic [Depth-1:0] entry_valid;
  logic       lookahead_clock;

  assign shift_enable = go | ~entry_valid[0];

  ldpc_clock_gate u_lookahead_gate (
    .clock      (clock),
    .enable     (shift_enable),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(lookahead_clock)
  );

  always_ff @(posedge lookahead_clock) begin
    for (int i = 0; i < Depth - 1; i++) begin
      entry_column[i] <= entry_column[i+1];
      entry_shift[i] <= entry_shift[i+1];
      entry_first[i] <= entry_first[i+1];
      entry_last[i] <= entry_last[i+1];
      entry_end[i] <= entry_end[i+1];
    end
    entry_column[Depth-1] <= rom_column;
    entry_shift[Depth-1] <= rom_shift;
    entry_first[Depth-1] <= rom_first;
    entry_last[Depth-1] <= rom_last;
    entry_end[Depth-1] <= rom_end;
  end

  always_ff @(posedge lookahead_clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
      ahead_index <= '0;
    end else begin
      entry_valid <= {1'b1, entry_valid[Depth-1:1]};
      if (ahead_index == 11'd1151) begin
        ahead_index <= '0;
      end else begin
        ahead_index <= ahead_index + 11'd1;
      end
    end
  end

  for (genvar i = 0; i < Depth; i++) begin : g_lookahead
    assign lookahead_column[i] = entry_column[i];
  end
  assign lookahead_valid = entry_valid;

  assign head_valid = entry_valid[0];
  assign head_column = entry_column[0];
  assign entry1_column = entry_column[1];

  // entry 2 once more for the scoreboard's lookups, which it alone drives
  always_ff @(posedge lookahead_clock) begin
    entry2_column <= entry_column[3];
  end

  // column map of the next head, two entries ahead, so that the map is off the path into the head registers

  logic [2:0] entry2_bank;
  logic [5:0] entry2_address;
  logic [2:0] entry1_bank;
  logic [5:0] entry1_address;
  logic [5:0] head_address;

  ldpc_column_map u_head_map (
    .column (entry_column[2]),
    .bank   (entry2_bank),
    .address(entry2_address)
  );

  always_ff @(posedge lookahead_clock) begin
    entry1_bank <= entry2_bank;
    entry1_address <= entry2_address;
    head_bank <= entry1_bank;
    head_address <= entry1_address;
  end

  // sector and iteration state of the head entry

  logic       active;
  logic [3:0] iteration;
  logic [3:0] iterations_latched;
  logic [3:0] window_latched;
  logic [2:0] offset_latched;
  logic [4:0] layer;
  logic [5:0] position;
  logic [3:0] config_iterations_effective;
  logic [3:0] config_window_effective;
  logic [3:0] window_clamped;
  logic [3:0] head_iteration;
  logic [3:0] head_iterations;
  logic [3:0] head_window;
  logic [2:0] head_offset;
  logic       head_first_iteration;
  logic       head_last_iteration;
  logic       head_iteration_end;
  logic [8:0] head_base;
  logic [8:0] head_slot;

  always_comb begin
    if (config_iterations == 4'd0) begin
      config_iterations_effective = 4'd1;
    end else if (config_iterations > 4'd8) begin
      config_iterations_effective = 4'd8;
    end else begin
      config_iterations_effective = config_iterations;
    end
  end

  always_comb begin
    if (config_window == 3'd0) begin
      window_clamped = 4'd1;
    end else if (config_window == 3'd7) begin
      window_clamped = 4'd6;
    end else begin
      window_clamped = {1'b0, config_window};
    end
  end

  assign config_window_effective = (window_clamped > config_iterations_effective) ? config_iterations_effective : window_clamped;

  assign head_iteration = active ? iteration : 4'd1;
  assign head_iterations = active ? iterations_latched : config_iterations_effective;
  assign head_window = active ? window_latched : config_window_effective;
  assign head_offset = active ? offset_latched : config_offset;
  assign head_first_iteration = head_iteration == 4'd1;
  assign head_last_iteration = head_iteration == head_iterations;
  assign head_iteration_end = (layer == 5'd27) & entry_end[0];
  assign head_first_new = head_first_iteration & entry_first[0];
  assign head_ready = active | next_sector_ready;
  assign head_base = active ? sector_base : next_sector_base;
  assign head_slot = head_base + head_column;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      iteration <= 4'd1;
      layer <= '0;
      position <= '0;
      window_open <= 1'b0;
      sector_start <= 1'b0;
      sector_base <= '0;
      sector_tag <= '0;
      sector_parity <= 1'b0;
      iterations_latched <= 4'd8;
      window_latched <= 4'd2;
      offset_latched <= 3'd1;
    end else begin
      sector_start <= go & ~active;

      // the sector's first final write closes its window, because the output may read that column from then on
      if (w4_valid && w4_set_awaiting && (w4_sector == sector_parity)) begin
        window_open <= 1'b0;
      end

      if (go) begin
        if (!active) begin
          active <= 1'b1;
          iteration <= 4'd1;
          iterations_latched <= config_iterations_effective;
          window_latched <= config_window_effective;
          offset_latched <= config_offset;
          sector_base <= next_sector_base;
          sector_tag <= next_sector_tag;
          sector_parity <= ~sector_parity;
          window_open <= 1'b1;
        end
        if (entry_end[0]) begin
          position <= '0;
          layer <= (layer == 5'd27) ? 5'd0 : layer + 5'd1;
        end else begin
          position <= position + 6'd1;
        end
        if (head_iteration_end) begin
          if (head_last_iteration) begin
            active <= 1'b0;
          end else begin
            iteration <= head_iteration + 4'd1;
          end
          if (head_iteration == head_window) begin
            window_open <= 1'b0;
          end
        end
      end
    end
  end

  assign decoding = active;

  // R0 requests

  logic [4:0] previous_layer;
  logic [4:0] next_layer;
  logic [2:0] layer_bank;
  logic [5:0] layer_weight;
  logic [7:0] layer_sign_base;

  ldpc_layer_table u_layer_table (
    .layer    (layer),
    .weight   (layer_weight),
    .sign_base(layer_sign_base)
  );

  always_comb begin
    case (layer)
      5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25: layer_bank = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26: layer_bank = 3'd1;
      5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27: layer_bank = 3'd2;
      5'd3, 5'd8, 5'd13, 5'd18, 5'd23: layer_bank = 3'd3;
      default: layer_bank = 3'd4;
    endcase
  end

  assign previous_layer = (layer == 5'd0) ? 5'd27 : layer - 5'd1;
  assign next_layer = (layer == 5'd27) ? 5'd0 : layer + 5'd1;

  assign posterior_address = head_address;
  assign posterior_read = go & ~bypass & ~head_first_new;
  assign prior_read = go & head_first_new;
  // the bank or row the R0 candidate would read stays reserved while it stalls, and a first touch reads only the prior
  assign posterior_reserved = head_valid & head_ready & ~head_first_new;
  assign prior_reserved = head_valid & head_ready & head_first_new;
  assign prior_row = head_slot[0];
  assign prior_address = head_slot[8:1];
  assign sign_read = go & ~head_first_iteration;
  assign sign_bank = layer_bank;
  assign sign_address = layer_sign_base + {2'b00, position};

  // minima store writes the closed words of the previous layer, then reads the next R_old words
  assign minima_write_window = (position >= 6'd8) & (position <= 6'd16);
  assign minima_write = go & minima_write_window;
  assign minima_read = go & (position >= 6'd20) & (position <= 6'd28);
  // the word bases of both layers are registered, as the store is not used in the first positions of a layer
  logic [7:0] previous_base;
  logic [7:0] next_base;

  always_ff @(posedge clock) begin
    previous_base <= {previous_layer, 3'b000} + {3'b000, previous_layer};
    next_base <= {next_layer, 3'b000} + {3'b000, next_layer};
  end

  assign minima_base = minima_write_window ? previous_base : next_base;
  assign minima_word = minima_write_window ? 4'(position - 6'd8) : 4'(position - 6'd20);
  assign minima_parity = previous_layer[0];

  // R pipeline control

  logic [2:0] r0_sign_bank;
  logic [8:0] r0_entry_column;
  logic       r0_set_awaiting;
  logic       r0_set_touched;
  logic       r0_sector;
  logic [6:0] r0_shift;
  logic [5:0] r0_position;
  logic       r0_layer_end;
  logic       r0_parity;
  logic       r0_first_iteration;
  logic [2:0] r0_offset;
  logic [5:0] r1_position;
  logic       r1_layer_end;
  logic       r1_parity;
  logic       r1_first_iteration;
  logic [2:0] r1_offset;
  logic       r2_layer_end;
  logic       r2_parity;
  logic [2:0] r2_offset;
  logic [5:0] r3_position;
  logic       r3_layer_end;
  logic       r3_parity;
  logic [2:0] r3_offset;
  logic       r4_layer_end;
  logic       r4_parity;
  logic [2:0] r4_offset;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else begin
      r0_valid <= go;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
    end
  end

  always_ff @(posedge clock) begin
    r0_bypass <= go & bypass;
    for (int b = 0; b < 5; b++) begin
      r0_bank_select[b] <= posterior_read & (head_bank == 3'(b));
    end
    r0_prior_select <= prior_read;
    r0_sign_bank <= layer_bank;
    r0_column <= entry_column[0];
    r0_entry_column <= entry_column[0];
    r0_set_awaiting <= entry_last[0] & head_last_iteration;
    r0_set_touched <= entry_first[0] & head_first_iteration;
    r0_sector <= active ? sector_parity : ~sector_parity;
    r0_shift <= entry_shift[0];
    r0_position <= position;
    r0_layer_end <= entry_end[0];
    r0_parity <= layer[0];
    r0_first_iteration <= head_first_iteration;
    r0_offset <= head_offset;

    r1_sign_bank <= r0_sign_bank;
    r1_shift <= r0_shift;
    r1_position <= r0_position;
    r1_layer_end <= r0_layer_end;
    r1_parity <= r0_parity;
    r1_first_iteration <= r0_first_iteration;
    r1_offset <= r0_offset;

    r2_position <= r1_position;
    r2_layer_end <= r1_layer_end;
    r2_parity <= r1_parity;
    r2_first_iteration <= r1_first_iteration;
    r2_offset <= r1_offset;

    r3_position <= r2_position;
    r3_layer_end <= r2_layer_end;
    r3_parity <= r2_parity;
    r3_offset <= r2_offset;

    r4_position <= r3_position;
    r4_layer_end <= r3_layer_end;
    r4_parity <= r3_parity;
    r4_offset <= r3_offset;

    r5_position <= r4_position;
    r5_layer_end <= r4_layer_end;
    r5_parity <= r4_parity;
    r5_offset <= r4_offset;

    r6_layer_end <= r5_layer_end;
    r6_parity <= r5_parity;
  end

  assign r2_layer_start = r2_valid & (r2_position == 6'd0);

  // the write-back fifo takes the entry from the R0 registers, the column from a copy of its own that keeps the
  // fifo's fan-out off the scoreboard's compares
  assign fifo_push = r0_valid;
  assign fifo_entry = {r0_sector, r0_entry_column, r0_shift, r0_layer_end, r0_set_awaiting, r0_set_touched};

  // checks

  layer_end_at_weight: assert property (@(posedge clock) disable iff (!reset_n) head_valid |-> entry_end[0] == (position == layer_weight - 6'd1));

endmodule
