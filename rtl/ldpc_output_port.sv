module ldpc_output_port (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_enable,

  output logic [8:0]    column,
  output logic [8:0]    next_column,
  input  logic          awaiting,
  input  logic          next_awaiting,
  output logic          request,
  output logic [2:0]    bank,
  output logic [5:0]    address,
  input  logic          grant,
  input  logic [1023:0] port_data,

  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [127:0]  dec_data,
  output logic          dec_last,
  output logic [15:0]   sectors
);

  // the column to read and the next one are looked up together, so a column can leave every cycle

  logic       awaiting_seen;
  logic [2:0] map_bank;
  logic [5:0] map_address;
  logic [2:0] next_bank;
  logic [5:0] next_address;
  logic       advanced;
  logic       current_awaiting;
  logic       following_awaiting;
  logic [2:0] current_bank;
  logic [2:0] following_bank;
  logic [5:0] current_address;
  logic [5:0] following_address;
  logic [8:0] map_column;

  // the next column is kept in a register of its own, and once more for its map, so that its lookups start from
  // registers that drive little else

  ldpc_column_map u_output_map (
    .column (column),
    .bank   (map_bank),
    .address(map_address)
  );

  ldpc_column_map u_next_map (
    .column (map_column),
    .bank   (next_bank),
    .address(next_address)
  );

  // both columns are registered every cycle and the grant of the last cycle picks one, off the grant path
  always_ff @(posedge clock) begin
    current_bank <= map_bank;
    current_address <= map_address;
    following_bank <= next_bank;
    following_address <= next_address;
  end

  assign bank = advanced ? following_bank : current_bank;
  assign address = advanced ? following_address : current_address;
  assign awaiting_seen = advanced ? following_awaiting : current_awaiting;

  // a set flag is seen a cycle late, which only delays the read, and only this port clears it
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      advanced <= 1'b0;
      current_awaiting <= 1'b0;
      following_awaiting <= 1'b0;
    end else begin
      advanced <= grant;
      current_awaiting <= awaiting;
      following_awaiting <= next_awaiting;
    end
  end

  // the column registers step on a gated clock, so the grant drives one gate rather than their inputs
  logic column_clock;

  ldpc_clock_gate u_column_gate (
    .clock      (clock),
    .enable     (grant),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(column_clock)
  );

  always_ff @(posedge column_clock) begin
    if (!reset_n) begin
      column <= '0;
      next_column <= 9'd1;
      map_column <= 9'd1;
    end else begin
      column <= next_column;
      next_column <= (next_column == 9'd287) ? 9'd0 : next_column + 9'd1;
      map_column <= (next_column == 9'd287) ? 9'd0 : next_column + 9'd1;
    end
  end

  // reads in flight and the beat queue, head first

  logic        reading;
  logic        arriving;
  logic        reading_last;
  logic        arriving_last;
  logic [2:0]  queued;
  logic [2:0]  in_flight;
  logic        pop;
  logic [128:0] entry [3];
  logic [2:0]  entry_valid;
  logic [128:0] incoming;

  assign in_flight = {2'd0, reading} + {2'd0, arriving};
  assign request = awaiting_seen & ((queued + in_flight) < 3'd3);
  assign pop = entry_valid[0] & dec_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reading <= 1'b0;
      arriving <= 1'b0;
    end else begin
      reading <= grant;
      arriving <= reading;
    end
  end

  always_ff @(posedge clock) begin
    reading_last <= column == 9'd287;
    arriving_last <= reading_last;
  end

  // hard decisions are the sign bits of the posteriors
  always_comb begin
    for (int j = 0; j < 128; j++) begin
      incoming[j] = port_data[8*j + 7];
    end
    incoming[128] = arriving_last;
  end

  // entries are valid from the head without gaps
  always_comb begin
    case (entry_valid)
      3'b001: queued = 3'd1;
      3'b011: queued = 3'd2;
      3'b111: queued = 3'd3;
      default: queued = 3'd0;
    endcase
  end

  logic [2:0] tail;
  logic [2:0] queued_next;

  // the arriving beat goes behind the last valid entry, after the shift of a pop
  assign tail = pop ? queued - 3'd1 : queued;
  assign queued_next = queued - {2'd0, pop} + {2'd0, arriving};

  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic take_incoming;
    logic take_next;
    logic entry_clock;
    logic [128:0] stored;

    assign take_incoming = arriving & (tail == 3'(k));
    if (k < 2) begin : g_shift
      assign take_next = pop & (3'(k + 1) < queued);
    end else begin : g_last
      assign take_next = 1'b0;
    end

    ldpc_clock_gate u_entry_gate (
      .clock      (clock),
      .enable     (take_incoming | take_next),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    if (k < 2) begin : g_data
      always_ff @(posedge entry_clock) begin
        stored <= take_incoming ? incoming : entry[k+1];
      end
    end else begin : g_data
      always_ff @(posedge entry_clock) begin
        stored <= incoming;
      end
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        entry_valid[k] <= 3'(k) < queued_next;
      end
    end
  end

  assign dec_valid = entry_valid[0];
  assign dec_data = entry[0][127:0];
  assign dec_last = entry[0][128];

  // completed sectors, counted one cycle after the last beat is taken

  logic last_taken;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sectors <= '0;
      last_taken <= 1'b0;
    end else begin
      last_taken <= pop & entry[0][128];
      if (last_taken) begin
        sectors <= sectors + 16'd1;
      end
    end
  end

  // checks

  queue_never_full: assert property (@(posedge clock) disable iff (!reset_n) arriving |-> !(entry_valid[2] && !pop));

endmodule
