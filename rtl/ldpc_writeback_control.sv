module ldpc_writeback_control (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        fifo_push,
  input  logic [19:0] fifo_entry,
  input  logic        close_now,

  output logic        operand_read,
  output logic        operand_bank,
  output logic [5:0]  operand_address,

  output logic [5:0]  w0_position,
  output logic        w0_parity,
  output logic        w0_trail,
  output logic        w1_valid,
  output logic        w2_valid,
  output logic [6:0]  w2_shift,
  output logic        w3_valid,
  output logic [8:0]  w3_column,
  output logic        w4_valid,
  output logic [8:0]  w4_column,
  output logic [2:0]  w4_bank,
  output logic [5:0]  w4_address,
  output logic        w4_set_awaiting,
  output logic        w4_set_touched,
  output logic        w4_sector,
  output logic [2:0]  w4_sign_bank,
  output logic [7:0]  w4_sign_address
);

  // entries wait here from R0 until their layer is written back. A layer of w entries and the next layer's reads up
  // to its close, at most w + 7 in all, fill at most 49.

  localparam int Depth = 52;

  logic [19:0] fifo_storage [Depth];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  fifo_count;
  logic [19:0] fifo_head;
  logic        issue;
  logic        in_layer;
  logic [1:0]  closed_layers;
  logic [4:0]  layer;
  logic [5:0]  position;
  logic        head_end;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_clock;

    ldpc_clock_gate u_entry_gate (
      .clock      (clock),
      .enable     (fifo_push && write_pointer == 6'(i)),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    logic [19:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= fifo_entry;
    end

    assign fifo_storage[i] = stored;
  end

  assign fifo_head = fifo_storage[read_pointer];
  assign head_end = fifo_head[2];

  // elastic start, a closed layer starting once the previous one has issued its last entry
  assign issue = in_layer | (closed_layers != 2'd0) | close_now;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      in_layer <= 1'b0;
      closed_layers <= '0;
      layer <= '0;
      position <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == 6'(Depth - 1)) ? 6'd0 : write_pointer + 6'd1;
      end
      if (issue) begin
        read_pointer <= (read_pointer == 6'(Depth - 1)) ? 6'd0 : read_pointer + 6'd1;
      end
      fifo_count <= fifo_count + {6'd0, fifo_push} - {6'd0, issue};
      closed_layers <= closed_layers + {1'b0, close_now} - {1'b0, issue & ~in_layer};
      if (issue) begin
        if (head_end) begin
          in_layer <= 1'b0;
          position <= '0;
          layer <= (layer == 5'd27) ? 5'd0 : layer + 5'd1;
        end else begin
          in_layer <= 1'b1;
          position <= position + 6'd1;
        end
      end
    end
  end

  assign operand_read = issue & ~head_end;
  assign operand_bank = layer[0];
  assign operand_address = position;

  // W pipeline control

  logic       w0_valid;
  logic [8:0] w0_column;
  logic [6:0] w0_shift;
  logic [4:0] w0_layer;
  logic       w0_set_awaiting;
  logic       w0_set_touched;
  logic       w0_sector;
  logic [8:0] w1_column;
  logic [6:0] w1_shift;
  logic [4:0] w1_layer;
  logic       w1_set_awaiting;
  logic       w1_set_touched;
  logic       w1_sector;
  logic [8:0] w2_column;
  logic [5:0] w1_position;
  logic       w1_trail;
  logic [5:0] w2_position;
  logic [4:0] w2_layer;
  logic       w2_set_awaiting;
  logic       w2_set_touched;
  logic       w2_sector;
  logic       w2_trail;
  logic       w3_trail;
  logic [5:0] w3_position;
  logic [4:0] w3_layer;
  logic       w3_set_awaiting;
  logic       w3_set_touched;
  logic       w3_sector;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      w0_valid <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
      w4_valid <= 1'b0;
    end else begin
      w0_valid <= issue;
      w1_valid <= w0_valid;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
      w4_valid <= w3_valid;
    end
  end

  // fifo entry fields are sector parity, column, shift, layer end, sets awaiting output and sets touched
  always_ff @(posedge clock) begin
    w0_column <= fifo_head[18:10];
    w0_shift <= fifo_head[9:3];
    w0_position <= position;
    w0_layer <= layer;
    w0_trail <= head_end;
    w0_set_awaiting <= fifo_head[1];
    w0_set_touched <= fifo_head[0];
    w0_sector <= fifo_head[19];

    w1_column <= w0_column;
    w1_shift <= w0_shift;
    w1_position <= w0_position;
    w1_layer <= w0_layer;
    w1_trail <= w0_trail;
    w1_set_awaiting <= w0_set_awaiting;
    w1_set_touched <= w0_set_touched;
    w1_sector <= w0_sector;

    w2_column <= w1_column;
    w2_shift <= w1_shift;
    w2_position <= w1_position;
    w2_layer <= w1_layer;
    w2_set_awaiting <= w1_set_awaiting;
    w2_set_touched <= w1_set_touched;
    w2_sector <= w1_sector;
    w2_trail <= w1_trail;

    w3_column <= w2_column;
    w3_position <= w2_position;
    w3_layer <= w2_layer;
    w3_set_awaiting <= w2_set_awaiting;
    w3_set_touched <= w2_set_touched;
    w3_sector <= w2_sector;
    w3_trail <= w2_trail;
  end

  assign w0_parity = w0_layer[0];

  // W5 addresses, one stage ahead

  logic [2:0] w3_bank;
  logic [5:0] w3_address;
  logic [5:0] w3_weight;
  logic [7:0] w3_sign_base;
  logic [2:0] w3_sign_bank;

  ldpc_column_map u_writeback_map (
    .column (w3_column),
    .bank   (w3_bank),
    .address(w3_address)
  );

  ldpc_layer_table u_writeback_layer (
    .layer    (w3_layer),
    .weight   (w3_weight),
    .sign_base(w3_sign_base)
  );

  always_comb begin
    case (w3_layer)
      5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25: w3_sign_bank = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26: w3_sign_bank = 3'd1;
      5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27: w3_sign_bank = 3'd2;
      5'd3, 5'd8, 5'd13, 5'd18, 5'd23: w3_sign_bank = 3'd3;
      default: w3_sign_bank = 3'd4;
    endcase
  end

  always_ff @(posedge clock) begin
    w4_column <= w3_column;
    w4_bank <= w3_bank;
    w4_address <= w3_address;
    w4_set_awaiting <= w3_set_awaiting;
    w4_set_touched <= w3_set_touched;
    w4_sector <= w3_sector;
    w4_sign_bank <= w3_sign_bank;
    w4_sign_address <= w3_sign_base + {2'b00, w3_position};
  end

  // checks

  fifo_underflow: assert property (@(posedge clock) disable iff (!reset_n) !(issue && fifo_count == 7'd0));
  trail_at_weight: assert property (@(posedge clock) disable iff (!reset_n) w3_valid |-> w3_trail == (w3_position == w3_weight - 6'd1));
  fifo_overflow: assert property (@(posedge clock) disable iff (!reset_n) !(fifo_push && fifo_count == 7'(Depth)));

endmodule
