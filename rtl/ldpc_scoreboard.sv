module ldpc_scoreboard (
  input  logic       clock,
  input  logic       reset_n,

  input  logic       head_valid,
  input  logic [8:0] head_column,
  input  logic [2:0] head_bank,
  input  logic       head_first_new,
  input  logic       head_ready,
  input  logic [8:0] entry1_column,
  input  logic [8:0] entry2_column,
  input  logic       shift_enable,
  input  logic       r0_valid,
  input  logic [8:0] r0_column,
  output logic       go,
  output logic       bypass,

  input  logic [8:0] w3_column,
  input  logic       w4_valid,
  input  logic [8:0] w4_column,
  input  logic [2:0] w4_bank,
  input  logic       w4_set_awaiting,
  input  logic       w4_set_touched,
  input  logic       w4_sector,
  input  logic       sector_start,
  input  logic       sector_parity,

  input  logic       output_clear,
  input  logic [8:0] output_column,
  output logic       output_awaiting,
  input  logic [8:0] output_next_column,
  output logic       output_next_awaiting,

  input  logic [8:0] window_column,
  output logic       window_in_flight,
  output logic       window_awaiting,
  output logic       window_touched
);

  logic [287:0] in_flight;
  logic [287:0] awaiting;
  logic [287:0] touched;

  // Columns that set or clear flags come predecoded from registers, sixteen columns to a group, so that no column
  // register drives all 288 flags through a comparator.

  function automatic logic [17:0] group_of(logic [4:0] high);
    for (int g = 0; g < 18; g++) begin
      group_of[g] = high == 5'(g);
    end
  endfunction

  function automatic logic [15:0] member_of(logic [3:0] low);
    for (int m = 0; m < 16; m++) begin
      member_of[m] = low == 4'(m);
    end
  endfunction

  logic [17:0] r0_group;
  logic [15:0] r0_member;
  logic [17:0] w4_group;
  logic [15:0] w4_member;
  logic [17:0] clear_group;
  logic [15:0] clear_member;
  logic        clear_pending;
  logic [8:0]  clear_column;

  always_ff @(posedge clock) begin
    r0_group <= group_of(head_column[8:4]);
    r0_member <= member_of(head_column[3:0]);
    w4_group <= group_of(w3_column[8:4]);
    w4_member <= member_of(w3_column[3:0]);
  end

  // the output port's read clears the awaiting flag a cycle after the grant, off the grant path
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= output_clear;
    end
  end

  always_ff @(posedge clock) begin
    if (output_clear) begin
      clear_group <= group_of(output_column[8:4]);
      clear_member <= member_of(output_column[3:0]);
      clear_column <= output_column;
    end
  end

  // column flags
  // the flag arrays take the reset a cycle late from a register of their own, to keep their 864 flops off the
  // synchronizer's net; nothing sets a flag within cycles of the release
  logic flag_reset_n;

  always_ff @(posedge clock) begin
    flag_reset_n <= reset_n;
  end

  always_ff @(posedge clock) begin
    if (!flag_reset_n) begin
      in_flight <= '0;
      awaiting <= '0;
      touched <= '0;
    end else begin
      for (int c = 0; c < 288; c++) begin
        if (r0_valid && r0_group[c / 16] && r0_member[c % 16]) begin
          in_flight[c] <= 1'b1;
        end else if (w4_valid && w4_group[c / 16] && w4_member[c % 16]) begin
          in_flight[c] <= 1'b0;
        end
        if (w4_valid && w4_set_awaiting && w4_group[c / 16] && w4_member[c % 16]) begin
          awaiting[c] <= 1'b1;
        end else if (clear_pending && clear_group[c / 16] && clear_member[c % 16]) begin
          awaiting[c] <= 1'b0;
        end
        if (w4_valid && w4_set_touched && w4_sector == sector_parity && w4_group[c / 16] && w4_member[c % 16]) begin
          touched[c] <= 1'b1;
        end else if (sector_start) begin
          touched[c] <= 1'b0;
        end
      end
    end
  end

  // flags of the R0 candidate and of the entry behind it, each kept up to date with the updates of every cycle folded
  // in, so that a lookup in the flag array is needed only for the entry two places ahead

  logic head_in_flight;
  logic head_awaiting;
  logic entry1_in_flight;
  logic entry1_awaiting;
  logic entry2_in_flight;
  logic entry2_awaiting;

  function automatic logic in_flight_after(logic [8:0] column, logic flag);
    // the flag array is set from the R0 registers, a cycle after the decision, so both are folded in here
    in_flight_after = (go & (head_column == column)) | (r0_valid & (r0_column == column))
                      | (flag & ~(w4_valid & (w4_column == column)));
  endfunction

  function automatic logic awaiting_after(logic [8:0] column, logic flag);
    awaiting_after = (w4_valid & w4_set_awaiting & (w4_column == column))
                     | (flag & ~(clear_pending & (clear_column == column)));
  endfunction

  assign entry2_in_flight = (entry2_column < 9'd288) ? in_flight[entry2_column] : 1'b0;
  assign entry2_awaiting = (entry2_column < 9'd288) ? awaiting[entry2_column] : 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_in_flight <= 1'b0;
      head_awaiting <= 1'b0;
      entry1_in_flight <= 1'b0;
      entry1_awaiting <= 1'b0;
    end else if (shift_enable) begin
      head_in_flight <= in_flight_after(entry1_column, entry1_in_flight);
      head_awaiting <= awaiting_after(entry1_column, entry1_awaiting);
      entry1_in_flight <= in_flight_after(entry2_column, entry2_in_flight);
      entry1_awaiting <= awaiting_after(entry2_column, entry2_awaiting);
    end else begin
      head_in_flight <= in_flight_after(head_column, head_in_flight);
      head_awaiting <= awaiting_after(head_column, head_awaiting);
      entry1_in_flight <= in_flight_after(entry1_column, entry1_in_flight);
      entry1_awaiting <= awaiting_after(entry1_column, entry1_awaiting);
    end
  end

  // R0 decision

  logic write_back_hit;
  logic stall_dirty;
  logic stall_bank;
  logic stall_first;

  assign write_back_hit = w4_valid & (head_column == w4_column);
  assign bypass = ~head_first_new & write_back_hit;
  assign stall_dirty = ~head_first_new & head_in_flight & ~bypass;
  assign stall_bank = ~head_first_new & ~bypass & w4_valid & (head_bank == w4_bank);
  assign stall_first = head_first_new & (head_in_flight | head_awaiting);
  assign go = head_valid & head_ready & ~stall_dirty & ~stall_bank & ~stall_first;

  // lookups for the ports; a clear still pending reads as done

  assign output_awaiting = ((output_column < 9'd288) ? awaiting[output_column] : 1'b0)
                           & ~(clear_pending & (clear_column == output_column));
  assign output_next_awaiting = ((output_next_column < 9'd288) ? awaiting[output_next_column] : 1'b0)
                                & ~(clear_pending & (clear_column == output_next_column));
  assign window_in_flight = ((window_column < 9'd288) ? in_flight[window_column] : 1'b0) | (r0_valid & (r0_column == window_column));
  assign window_awaiting = (window_column < 9'd288) ? awaiting[window_column] : 1'b0;
  // the flags clear at the end of the first cycle of a sector, so they read as clear in it already
  assign window_touched = (window_column < 9'd288) ? touched[window_column] & ~sector_start : 1'b0;

  // checks
  // the tracked awaiting flag sees an output clear one cycle after the port lookups do, which only delays a first touch

  entry1_flag_exact: assert property (@(posedge clock) disable iff (!reset_n) head_valid |-> (entry1_in_flight == (in_flight[entry1_column] || (r0_valid && r0_column == entry1_column))));
  head_flag_exact: assert property (@(posedge clock) disable iff (!reset_n) head_valid |-> (head_in_flight == (in_flight[head_column] || (r0_valid && r0_column == head_column))) && (head_awaiting == awaiting[head_column]));
  output_clear_only_awaiting: assert property (@(posedge clock) disable iff (!reset_n) output_clear |-> awaiting[output_column] && !in_flight[output_column]);

endmodule
