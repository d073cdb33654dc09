module ldpc_gather (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic         det_llr_valid,
  output logic         det_llr_ready,
  input  logic         port_open,
  input  logic [191:0] det_llr_data,
  input  logic [8:0]   det_llr_column,
  input  logic [1:0]   det_llr_quarter,
  input  logic         det_llr_next,
  input  logic [1:0]   det_llr_sector,

  input  logic         decoding,
  input  logic         window_open,
  input  logic [1:0]   sector_tag,
  input  logic         sector_start,
  input  logic         window_busy,
  output logic         next_sector_ready,
  output logic [8:0]   next_sector_base,
  output logic [1:0]   next_sector_tag,
  output logic         gathering,
  output logic [1:0]   gathering_tag,

  output logic         refresh_valid,
  output logic [8:0]   refresh_column,
  output logic [767:0] refresh_data,
  input  logic         refresh_busy,
  input  logic         refresh_done,

  output logic         fill_request,
  output logic         fill_zero,
  output logic         fill_row,
  output logic [7:0]   fill_address,
  output logic [767:0] fill_data,
  input  logic         fill_grant,

  output logic [15:0]  drop_column,
  output logic [15:0]  drop_refresh,
  output logic [15:0]  drop_gather,
  output logic [15:0]  drop_sync,
  output logic [15:0]  filled
);

  // capture register

  logic         beat_valid;
  logic [191:0] beat_data;
  logic [8:0]   beat_column;
  logic [1:0]   beat_quarter;
  logic         beat_next;
  logic [1:0]   beat_tag;
  logic         beat_taken;
  logic         accept;
  logic         capture_clock;

  // the port shows ready only once port_open rises, a cycle after the reset is released
  assign accept = det_llr_valid & det_llr_ready & port_open;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      det_llr_ready <= 1'b1;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_taken);
      det_llr_ready <= ~(accept | (beat_valid & ~beat_taken));
    end
  end

  ldpc_clock_gate u_capture_gate (
    .clock      (clock),
    .enable     (accept),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    beat_data <= det_llr_data;
    beat_column <= det_llr_column;
    beat_quarter <= det_llr_quarter;
    beat_next <= det_llr_next;
    beat_tag <= det_llr_sector;
  end

  // gathering sector state

  logic         synced;
  logic [1:0]   gather_tag;
  logic [1:0]   previous_tag;
  logic         previous_valid;
  logic [11:0]  idle_count;
  logic [8:0]   gather_base;
  logic         complete;
  logic         filling;
  logic [8:0]   fill_column;
  logic [287:0] arrived;
  logic [8:0]   arrived_count;
  logic [767:0] first_data;
  logic [8:0]   first_column;
  logic [1:0]   first_quarter;
  logic         first_partial;
  logic         first_full;
  logic [1:0]   refresh_quarter;
  logic         refresh_partial;
  logic         refresh_full;
  logic         low_slots_free;
  logic         fill_ready;
  logic         fill_missing;
  logic         fill_checked;
  logic [8:0]   write_column;
  logic [8:0]   write_slot;
  logic         write_blocked;

  assign next_sector_ready = complete;
  assign next_sector_base = gather_base;
  assign next_sector_tag = gather_tag;

  // columns 224 to 287 take the slots of the decoding sector's columns 0 to 63
  assign low_slots_free = ~decoding | (~window_open & ~window_busy);

  // beat decisions

  logic column_bad;
  logic gather_started;
  logic written_pending;
  logic fill_finish;
  logic tag_current;
  logic tag_previous;
  logic idle_counting;
  logic idle_close;
  logic first_continues;
  logic refresh_accepted;
  logic refresh_continues;
  logic first_store;
  logic first_start;
  logic first_drop_partial;
  logic refresh_store;
  logic refresh_start;
  logic refresh_drop_partial;
  logic early_close;
  logic count_column;
  logic count_sync;
  logic [1:0] count_gather;
  logic count_refresh_beat;
  logic count_refresh_close;

  // a sector that has taken no beat yet is not closed early by the next tag
  assign gather_started = (arrived_count != 9'd0) | first_partial | first_full | written_pending;

  // status shows a gathering sector from its first kept beat to its completion, and else the last one's tag
  assign gathering = synced & gather_started & ~complete;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gathering_tag <= '0;
    end else if (gather_started || complete) begin
      gathering_tag <= gather_tag;
    end
  end
  assign column_bad = beat_column > 9'd287;
  assign tag_current = beat_tag == gather_tag;
  assign tag_previous = previous_valid & (beat_tag == previous_tag);
  assign first_continues = first_partial & (beat_column == first_column) & (beat_quarter == first_quarter);
  assign refresh_accepted = decoding & window_open & (beat_tag == sector_tag);
  assign refresh_continues = refresh_partial & (beat_column == refresh_column) & (beat_quarter == refresh_quarter);

  // a sector that has kept a beat and then waits 4,096 cycles with the link free is closed as if the next tag came
  assign idle_counting = synced & gather_started & ~complete & ~filling & ~first_full & ~written_pending & ~fill_finish
                         & ~beat_valid;
  assign idle_close = idle_counting & (idle_count == 12'hfff);

  always_comb begin
    beat_taken = 1'b0;
    first_store = 1'b0;
    first_start = 1'b0;
    first_drop_partial = 1'b0;
    refresh_store = 1'b0;
    refresh_start = 1'b0;
    refresh_drop_partial = 1'b0;
    early_close = 1'b0;
    count_column = 1'b0;
    count_sync = 1'b0;
    count_gather = 2'd0;
    count_refresh_beat = 1'b0;
    if (beat_valid) begin
      if (column_bad) begin
        beat_taken = 1'b1;
        count_column = 1'b1;
      end else if (beat_next) begin
        if (!synced) begin
          beat_taken = 1'b1;
          if (beat_column == 9'd0 && beat_quarter == 2'd0) begin
            first_start = 1'b1;
          end else begin
            count_sync = 1'b1;
          end
        end else if (written_pending || fill_finish) begin
          // a write or the fill is booked this cycle, so completion is decided in the next
        end else if (tag_previous) begin
          // a late beat of the sector that started last
          beat_taken = 1'b1;
          count_sync = 1'b1;
        end else if (complete || filling) begin
          // any other tag than the closed sector's waits for its start
          if (tag_current) begin
            beat_taken = 1'b1;
            count_sync = 1'b1;
          end
        end else if (!tag_current && gather_started) begin
          // the beat stays in the capture register until the next gather can start
          if (!first_full) begin
            early_close = 1'b1;
            first_drop_partial = first_partial;
            count_gather = {1'b0, first_partial};
          end
        end else if (!first_full) begin
          // until a beat is kept, a beat of any tag may start the gathering sector
          beat_taken = 1'b1;
          if (first_continues) begin
            first_store = 1'b1;
          end else begin
            count_gather = {1'b0, first_partial} + {1'b0, beat_quarter != 2'd0};
            first_drop_partial = first_partial;
            first_start = beat_quarter == 2'd0;
          end
        end
      end else begin
        if (!refresh_accepted) begin
          beat_taken = 1'b1;
          count_refresh_beat = 1'b1;
        end else if (!refresh_full) begin
          beat_taken = 1'b1;
          if (refresh_continues) begin
            refresh_store = 1'b1;
          end else begin
            count_gather = {1'b0, refresh_partial} + {1'b0, beat_quarter != 2'd0};
            refresh_drop_partial = refresh_partial;
            refresh_start = beat_quarter == 2'd0;
          end
        end
      end
    end else if (idle_close) begin
      early_close = 1'b1;
      first_drop_partial = first_partial;
      count_gather = {1'b0, first_partial};
    end
  end

  // a refresh still held when the window closes is dropped
  assign count_refresh_close = ~window_open & ((refresh_full & ~refresh_busy) | refresh_partial);

  // first-pass column buffer

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic first_clock;
    logic refresh_clock;

    ldpc_clock_gate u_first_gate (
      .clock      (clock),
      .enable     ((first_store | first_start) & (beat_quarter == 2'(q))),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(first_clock)
    );

    logic [191:0] first_part;
    logic [191:0] refresh_part;

    always_ff @(posedge first_clock) begin
      first_part <= beat_data;
    end

    assign first_data[192*q +: 192] = first_part;

    ldpc_clock_gate u_refresh_gate (
      .clock      (clock),
      .enable     ((refresh_store | refresh_start) & (beat_quarter == 2'(q))),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(refresh_clock)
    );

    always_ff @(posedge refresh_clock) begin
      refresh_part <= beat_data;
    end

    assign refresh_data[192*q +: 192] = refresh_part;
  end

  // prior writes of gathered columns, and of zero columns after an early close

  assign write_column = filling ? fill_column : first_column;
  assign write_slot = gather_base + write_column;
  assign write_blocked = (write_column >= 9'd224) & ~low_slots_free;
  assign fill_request = ((first_full & ~filling) | (fill_ready & fill_missing)) & ~write_blocked;
  assign fill_zero = filling;
  assign fill_row = write_slot[0];
  assign fill_address = write_slot[8:1];
  assign fill_data = first_data;

  logic        fill_step;
  logic        column_written;
  logic        written_new;
  logic        written_fill;
  logic        first_arrived;
  logic        booked;
  logic [8:0]  booked_column;
  logic [8:0]  written_column;
  logic [17:0] written_group;
  logic [15:0] written_member;

  // the arrived flags are booked a cycle after the write, off the grant path. Both columns that can be written are
  // looked up every cycle, a cycle early, with the bookings and the clear at sector start since folded in. A column
  // stays put for a cycle before its write, and two writes are never in consecutive cycles.
  // the walker looks a column up in one cycle and writes or skips it in the next, off the grant path
  assign fill_ready = filling & fill_checked;
  assign fill_step = fill_ready & (~fill_missing | fill_grant);

  always_ff @(posedge clock) begin
    fill_missing <= ~arrived[fill_column] | sector_start;
    first_arrived <= arrived[first_column] & ~sector_start;
    booked <= column_written;
    booked_column <= written_column;
  end
  assign column_written = written_pending & written_new;

  always_ff @(posedge clock) begin
    written_column <= write_column;
    written_new <= (filling ? fill_missing : ~first_arrived) & ~(booked & (booked_column == write_column))
                   & ~(column_written & (written_column == write_column));
    written_fill <= filling & fill_grant;
    for (int g = 0; g < 18; g++) begin
      written_group[g] <= write_column[8:4] == 5'(g);
    end
    for (int m = 0; m < 16; m++) begin
      written_member[m] <= write_column[3:0] == 4'(m);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      synced <= 1'b0;
      gather_tag <= '0;
      previous_tag <= '0;
      previous_valid <= 1'b0;
      idle_count <= '0;
      gather_base <= '0;
      complete <= 1'b0;
      filling <= 1'b0;
      fill_finish <= 1'b0;
      fill_checked <= 1'b0;
      written_pending <= 1'b0;
      fill_column <= '0;
      arrived <= '0;
      arrived_count <= '0;
      first_partial <= 1'b0;
      first_full <= 1'b0;
      first_column <= '0;
      first_quarter <= '0;
      refresh_partial <= 1'b0;
      refresh_full <= 1'b0;
      refresh_column <= '0;
      refresh_quarter <= '0;
    end else begin
      if (first_start && !synced) begin
        synced <= 1'b1;
      end

      if (first_start && !gather_started) begin
        gather_tag <= beat_tag;
      end

      if (!gather_started || complete || filling || first_start || first_store) begin
        idle_count <= '0;
      end else if (idle_counting) begin
        idle_count <= idle_count + 12'd1;
      end

      if (first_start) begin
        first_partial <= 1'b1;
        first_column <= beat_column;
        first_quarter <= 2'd1;
      end else if (first_store) begin
        first_quarter <= first_quarter + 2'd1;
        if (beat_quarter == 2'd3) begin
          first_partial <= 1'b0;
          first_full <= 1'b1;
        end
      end else if (first_drop_partial || sector_start) begin
        first_partial <= 1'b0;
      end

      if (fill_grant && !filling) begin
        first_full <= 1'b0;
      end

      written_pending <= fill_grant;
      fill_finish <= fill_step & (fill_column == 9'd287);
      fill_checked <= filling & ~fill_step & ~early_close;

      if (column_written) begin
        for (int c = 0; c < 288; c++) begin
          if (written_group[c / 16] && written_member[c % 16]) begin
            arrived[c] <= 1'b1;
          end
        end
        arrived_count <= arrived_count + 9'd1;
      end

      if (early_close) begin
        filling <= 1'b1;
        fill_column <= '0;
      end else if (fill_step) begin
        if (fill_column == 9'd287) begin
          filling <= 1'b0;
        end else begin
          fill_column <= fill_column + 9'd1;
        end
      end

      if ((column_written && arrived_count == 9'd287 && !filling && !fill_finish) || fill_finish) begin
        complete <= 1'b1;
      end

      if (sector_start) begin
        complete <= 1'b0;
        arrived <= '0;
        arrived_count <= '0;
        gather_tag <= gather_tag + 2'd1;
        gather_base <= gather_base + 9'd288;
        previous_tag <= gather_tag;
        previous_valid <= 1'b1;
      end

      if (refresh_start) begin
        refresh_partial <= 1'b1;
        refresh_column <= beat_column;
        refresh_quarter <= 2'd1;
      end else if (refresh_store) begin
        refresh_quarter <= refresh_quarter + 2'd1;
        if (beat_quarter == 2'd3) begin
          refresh_partial <= 1'b0;
          refresh_full <= 1'b1;
        end
      end else if (refresh_drop_partial || (!window_open && refresh_partial)) begin
        refresh_partial <= 1'b0;
      end

      if (refresh_done || (!window_open && refresh_full && !refresh_busy)) begin
        refresh_full <= 1'b0;
      end
    end
  end

  assign refresh_valid = refresh_full;

  // drop counters, saturating, a cycle after the events

  logic [1:0] refresh_increment;
  logic [1:0] gather_increment;
  logic       column_event;
  logic       sync_event;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refresh_increment <= '0;
      gather_increment <= '0;
      column_event <= 1'b0;
      sync_event <= 1'b0;
    end else begin
      refresh_increment <= {1'b0, count_refresh_beat} + {1'b0, count_refresh_close};
      gather_increment <= count_gather + {1'b0, sector_start & first_partial};
      column_event <= count_column;
      sync_event <= count_sync;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drop_column <= '0;
      drop_refresh <= '0;
      drop_gather <= '0;
      drop_sync <= '0;
      filled <= '0;
    end else begin
      if (column_event && drop_column != 16'hffff) begin
        drop_column <= drop_column + 16'd1;
      end
      if (refresh_increment != 2'd0) begin
        drop_refresh <= (drop_refresh > 16'hffff - 16'(refresh_increment)) ? 16'hffff : drop_refresh + 16'(refresh_increment);
      end
      if (gather_increment != 2'd0) begin
        drop_gather <= (drop_gather > 16'hffff - 16'(gather_increment)) ? 16'hffff : drop_gather + 16'(gather_increment);
      end
      if (sync_event && drop_sync != 16'hffff) begin
        drop_sync <= drop_sync + 16'd1;
      end
      if (written_fill && filled != 16'hffff) begin
        filled <= filled + 16'd1;
      end
    end
  end

  // checks

  complete_has_all: assert property (@(posedge clock) disable iff (!reset_n) complete |-> arrived_count == 9'd288 || arrived == {288{1'b1}});

endmodule
