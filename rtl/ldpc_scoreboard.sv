module ldpc_scoreboard (
  input  logic       clock,
  input  logic       reset_n,

  input  logic       head_valid,
  input  logic [8:0] head_column,
  input  logic [2:0] head_bank,
  input  logic       head_first_new,
  input  logic       head_ready,
  input  logic [8:0] entry1_column,
  input  logic       shift_enable,
  input  logic       r0_valid,
  input  logic [8:0] r0_column,
  output logic       go,
  output logic       bypass,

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

  // column flags

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_flight <= '0;
      awaiting <= '0;
      touched <= '0;
    end else begin
      for (int c = 0; c < 288; c++) begin
        if (r0_valid && r0_column == 9'(c)) begin
          in_flight[c] <= 1'b1;
        end else if (w4_valid && w4_column == 9'(c)) begin
          in_flight[c] <= 1'b0;
        end
        if (w4_valid && w4_set_awaiting && w4_column == 9'(c)) begin
          awaiting[c] <= 1'b1;
        end else if (output_clear && output_column == 9'(c)) begin
          awaiting[c] <= 1'b0;
        end
        if (w4_valid && w4_set_touched && w4_sector == sector_parity && w4_column == 9'(c)) begin
          touched[c] <= 1'b1;
        end else if (sector_start) begin
          touched[c] <= 1'b0;
        end
      end
    end
  end

  // flags of the next R0 candidate, looked up a cycle early with this cycle's updates folded in

  logic head_in_flight;
  logic head_awaiting;
  logic entry1_in_flight;
  logic entry1_awaiting;
  logic next_in_flight;
  logic next_awaiting;
  logic [8:0] next_column;
  logic next_set_in_flight;
  logic next_clear_in_flight;
  logic next_set_awaiting;
  logic next_clear_awaiting;

  assign entry1_in_flight = (entry1_column < 9'd288) ? in_flight[entry1_column] : 1'b0;
  assign entry1_awaiting = (entry1_column < 9'd288) ? awaiting[entry1_column] : 1'b0;

  assign next_column = shift_enable ? entry1_column : head_column;
  // the flag array is set from the R0 registers, a cycle after the decision, so both are folded in here
  assign next_set_in_flight = (go & (head_column == next_column)) | (r0_valid & (r0_column == next_column));
  assign next_clear_in_flight = w4_valid & (w4_column == next_column);
  assign next_set_awaiting = w4_valid & w4_set_awaiting & (w4_column == next_column);
  assign next_clear_awaiting = output_clear & (output_column == next_column);
  assign next_in_flight = next_set_in_flight | ((shift_enable ? entry1_in_flight : head_in_flight) & ~next_clear_in_flight);
  assign next_awaiting = next_set_awaiting | ((shift_enable ? entry1_awaiting : head_awaiting) & ~next_clear_awaiting);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_in_flight <= 1'b0;
      head_awaiting <= 1'b0;
    end else begin
      head_in_flight <= next_in_flight;
      head_awaiting <= next_awaiting;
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

  // lookups for the ports

  assign output_awaiting = (output_column < 9'd288) ? awaiting[output_column] : 1'b0;
  assign output_next_awaiting = (output_next_column < 9'd288) ? awaiting[output_next_column] : 1'b0;
  assign window_in_flight = ((window_column < 9'd288) ? in_flight[window_column] : 1'b0) | (r0_valid & (r0_column == window_column));
  assign window_awaiting = (window_column < 9'd288) ? awaiting[window_column] : 1'b0;
  // the flags clear at the end of the first cycle of a sector, so they read as clear in it already
  assign window_touched = (window_column < 9'd288) ? touched[window_column] & ~sector_start : 1'b0;

  // checks

  head_flag_exact: assert property (@(posedge clock) disable iff (!reset_n) head_valid |-> (head_in_flight == (in_flight[head_column] || (r0_valid && r0_column == head_column))) && (head_awaiting == awaiting[head_column]));
  output_clear_only_awaiting: assert property (@(posedge clock) disable iff (!reset_n) output_clear |-> awaiting[output_column] && !in_flight[output_column]);

endmodule
