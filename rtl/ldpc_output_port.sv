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

  // reads in flight and the beat queue

  logic        reading;
  logic        arriving;
  logic        reading_last;
  logic        arriving_last;
  logic [1:0]  queued;
  logic [1:0]  queued_next;
  logic [1:0]  in_flight;
  logic        pop;
  logic [128:0] entry [3];
  logic [128:0] incoming;
  logic [2:0]  write_place;
  logic [2:0]  read_place [8];
  logic [128:0] head;

  assign in_flight = {1'b0, reading} + {1'b0, arriving};
  assign request = awaiting_seen & ((3'(queued) + 3'(in_flight)) < 3'd3);
  assign pop = dec_valid & dec_ready;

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

  // The queue is a ring of three places. An arriving beat is written into the place after the last one written,
  // and the port reads the place after the last one taken, so dec_ready moves only the read place (one-hot), the
  // count and the valid flag, and no data register waits for it.
  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic entry_clock;
    logic [128:0] stored;

    ldpc_clock_gate u_entry_gate (
      .clock      (clock),
      .enable     (arriving & write_place[k]),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entry[k] = stored;
  end

  assign queued_next = queued - {1'b0, pop} + {1'b0, arriving};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queued <= '0;
      dec_valid <= 1'b0;
      write_place <= 3'b001;
      for (int g = 0; g < 8; g++) begin
        read_place[g] <= 3'b001;
      end
    end else begin
      queued <= queued_next;
      dec_valid <= queued_next != 2'd0;
      if (arriving) begin
        write_place <= {write_place[1:0], write_place[2]};
      end
      if (pop) begin
        for (int g = 0; g < 8; g++) begin
          read_place[g] <= {read_place[g][1:0], read_place[g][2]};
        end
      end
    end
  end

  // the read place has a copy for every 17 bits of the port
  always_comb begin
    head = '0;
    for (int j = 0; j < 129; j++) begin
      for (int k = 0; k < 3; k++) begin
        head[j] = head[j] | (read_place[j / 17][k] & entry[k][j]);
      end
    end
  end

  assign dec_data = head[127:0];
  assign dec_last = head[128];

  // completed sectors, counted one cycle after the last beat is taken

  logic last_taken;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sectors <= '0;
      last_taken <= 1'b0;
    end else begin
      last_taken <= pop & dec_last;
      if (last_taken) begin
        sectors <= sectors + 16'd1;
      end
    end
  end

  // checks

  queue_never_full: assert property (@(posedge clock) disable iff (!reset_n) arriving |-> !(queued == 2'd3 && !pop));
  valid_follows_count: assert property (@(posedge clock) disable iff (!reset_n) dec_valid == (queued != 2'd0));
  places_one_hot: assert property (@(posedge clock) disable iff (!reset_n) $onehot(write_place) && $onehot(read_place[0]));
  read_copies_equal: assert property (@(posedge clock) disable iff (!reset_n) read_place[1] == read_place[0] && read_place[2] == read_place[0] && read_place[3] == read_place[0] && read_place[4] == read_place[0] && read_place[5] == read_place[0] && read_place[6] == read_place[0] && read_place[7] == read_place[0]);

endmodule
