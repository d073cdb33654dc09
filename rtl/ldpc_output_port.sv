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

  // reads in flight, the beat queue and the port register

  logic        reading;
  logic        arriving;
  logic        reading_last;
  logic        arriving_last;
  logic [1:0]  queued;
  logic [1:0]  queued_next;
  logic [1:0]  in_flight;
  logic        port_load;
  logic        pop;
  logic [128:0] entry [3];
  logic [128:0] incoming;
  logic [2:0]  write_place;
  logic [2:0]  read_place;
  logic [128:0] head;
  logic [128:0] beat;

  assign in_flight = {1'b0, reading} + {1'b0, arriving};
  assign request = awaiting_seen & ((3'(queued) + 3'(in_flight)) < 3'd3);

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

  // The queue is a ring of three places ahead of a port register that drives dec_data straight. dec_ready only
  // enables the port register and moves the ring's read place and count.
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

  assign port_load = ~dec_valid | dec_ready;
  assign pop = port_load & (queued != 2'd0);
  // both counts are formed ahead of dec_ready, which then only picks one
  logic [1:0] queued_kept;
  logic [1:0] queued_popped;

  assign queued_kept = queued + {1'b0, arriving};
  assign queued_popped = queued - 2'd1 + {1'b0, arriving};
  assign queued_next = pop ? queued_popped : queued_kept;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queued <= '0;
      dec_valid <= 1'b0;
      write_place <= 3'b001;
      read_place <= 3'b001;
    end else begin
      queued <= queued_next;
      if (port_load) begin
        dec_valid <= queued != 2'd0;
      end
      if (arriving) begin
        write_place <= {write_place[1:0], write_place[2]};
      end
      if (pop) begin
        read_place <= {read_place[1:0], read_place[2]};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < 3; k++) begin
      head = head | ({129{read_place[k]}} & entry[k]);
    end
  end

  // The port register takes an enable rather than a clock gate: a gate's enable is due earlier than its
  // registers' data, and dec_ready arrived 81 ps late there after the clock tree (run r15).
  always_ff @(posedge clock) begin
    if (pop) begin
      beat <= head;
    end
  end

  assign dec_data = beat[127:0];
  assign dec_last = beat[128];

  // completed sectors, counted one cycle after the last beat is taken

  logic last_taken;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sectors <= '0;
      last_taken <= 1'b0;
    end else begin
      last_taken <= dec_valid & dec_ready & dec_last;
      if (last_taken) begin
        sectors <= sectors + 16'd1;
      end
    end
  end

  // checks

  queue_never_full: assert property (@(posedge clock) disable iff (!reset_n) arriving |-> !(queued == 2'd3 && !pop));
  places_one_hot: assert property (@(posedge clock) disable iff (!reset_n) $onehot(write_place) && $onehot(read_place));

endmodule
