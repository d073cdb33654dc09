module ldpc_window_port (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          window_open,
  input  logic          sector_start,
  input  logic [8:0]    sector_base,
  input  logic [1:0]    sector_tag,
  input  logic [8:0]    lookahead_column [32],
  input  logic [31:0]   lookahead_valid,

  output logic [8:0]    query_column,
  input  logic          in_flight,
  input  logic          awaiting,
  input  logic          touched,

  input  logic          refresh_valid,
  input  logic [8:0]    refresh_column,
  input  logic [767:0]  refresh_data,
  output logic          refresh_busy,
  output logic          refresh_done,
  output logic          busy,

  output logic          posterior_access,
  output logic          posterior_write,
  output logic [2:0]    posterior_bank,
  output logic [5:0]    posterior_address,
  output logic [1023:0] posterior_write_data,
  input  logic          posterior_free,
  input  logic [1023:0] port_data,

  output logic          prior_wanted,
  output logic          prior_access,
  output logic          prior_write,
  output logic          prior_row,
  output logic [7:0]    prior_address,
  output logic [767:0]  prior_write_data,
  input  logic          prior_free,
  input  logic [767:0]  prior_data,

  output logic          det_ext_valid,
  input  logic          det_ext_ready,
  output logic [255:0]  det_ext_data,
  output logic [8:0]    det_ext_column,
  output logic [1:0]    det_ext_quarter,
  output logic [1:0]    det_ext_sector
);

  // A refresh is a job with ownership (Check, then Own until its commit). The extrinsic walk runs in Idle and
  // takes no ownership. Both read into the same buffers: the posterior into the work buffer, the prior into the
  // prior buffer, and both step through them a quarter a cycle.

  typedef enum logic [1:0] {
    Idle,
    Check,
    Own
  } state_t;

  state_t     state;
  logic [8:0] job_column;
  logic [2:0] job_bank;
  logic [5:0] job_address;
  logic [8:0] job_slot;
  logic       job_touched;
  logic [4:0] timer;

  logic [8:0] fetch_column;
  logic       fetch_touched;
  logic       held;
  logic [8:0] held_column;
  logic       held_touched;

  logic       prior_issued;
  logic       posterior_issued;
  logic       prior_loaded;
  logic       posterior_loaded;
  logic       prior_pending;
  logic       prior_arriving;
  logic       posterior_pending;
  logic       posterior_arriving;

  logic [2:0] steps_left;
  logic       stepped;
  logic       beats_clear;

  // column lookups, registered, of the refresh job's column while there is a job and else of the walk's. They are
  // used once they have settled, two cycles after the column changes.

  logic [1:0] age;
  logic       settled;
  logic [2:0] map_bank;
  logic [5:0] map_address;
  logic [2:0] lookup_bank;
  logic [5:0] lookup_address;
  logic [8:0] lookup_slot;
  logic       in_lookahead;
  logic       in_flight_seen;
  logic       awaiting_seen;
  logic       lookahead_seen;
  logic       touched_seen;

  ldpc_column_map u_window_map (
    .column (query_column),
    .bank   (map_bank),
    .address(map_address)
  );

  always_comb begin
    in_lookahead = 1'b0;
    for (int i = 0; i < 32; i++) begin
      in_lookahead = in_lookahead | (lookahead_valid[i] & (lookahead_column[i] == query_column));
    end
  end

  // the check is a cycle old when used. A column that entered the look-ahead meanwhile is still 32 reads away.
  always_ff @(posedge clock) begin
    lookup_bank <= map_bank;
    lookup_address <= map_address;
    lookup_slot <= sector_base + query_column;
    in_flight_seen <= in_flight;
    awaiting_seen <= awaiting;
    lookahead_seen <= in_lookahead;
    touched_seen <= touched;
  end

  assign settled = age == 2'd2;

  // job control

  logic start_refresh;
  logic take;
  logic in_time;
  logic want_prior_read;
  logic want_posterior_read;
  logic want_commit;
  logic commit;
  logic abort;
  logic results_ready;
  logic start_steps;
  logic start_walk;
  logic walk_idle;
  logic walk_prior_read;
  logic walk_posterior_read;
  logic fetched;
  logic discard;

  assign start_refresh = (state == Idle) & window_open & refresh_valid & (steps_left == 3'd0) & ~sector_start;
  assign take = (state == Check) & settled & (prior_issued | prior_access) & window_open & ~in_flight_seen & ~awaiting_seen & ~lookahead_seen;
  assign in_time = timer <= 5'd29;
  assign want_prior_read = (state == Check) & settled & ~prior_issued;
  assign want_posterior_read = (state == Own) & job_touched & ~posterior_issued & in_time;
  assign results_ready = stepped & (steps_left == 3'd0);
  assign want_commit = (state == Own) & (~job_touched | results_ready) & in_time;
  assign commit = want_commit & prior_free & (posterior_free | ~job_touched);
  assign abort = (state == Own) & ~commit & (timer == 5'd30);

  // the walk fetches a column while no refresh waits, once the last column is far enough into its steps that the
  // new read data arrive after the last step
  assign walk_idle = (state == Idle) & window_open & ~refresh_valid & ~sector_start;
  assign walk_prior_read = walk_idle & settled & ~held & ~prior_issued & (steps_left != 3'd4);
  assign walk_posterior_read = walk_idle & settled & ~held & ~posterior_issued & (steps_left != 3'd4);
  assign fetched = (state == Idle) & (prior_issued | prior_access) & (posterior_issued | posterior_access);

  // a column starts its steps only into an empty extrinsic buffer, so it never waits for det_ext_ready once started.
  // The steps run in the four cycles after the start.
  assign start_walk = walk_idle & held & prior_loaded & ~prior_landed & posterior_loaded & (steps_left == 3'd0) & beats_clear;
  assign start_steps = start_walk | ((state == Own) & job_touched & prior_loaded & ~prior_landed & posterior_loaded & ~stepped & in_time);
  assign discard = sector_start | ~window_open | start_refresh;

  // a read still on its way when its job commits or aborts belongs to no later job, so it is cancelled too
  logic cancel;

  assign cancel = discard | commit | abort;

  always_comb begin
    prior_access = 1'b0;
    posterior_access = 1'b0;
    if (state == Idle) begin
      prior_access = walk_prior_read & prior_free;
      posterior_access = walk_posterior_read & posterior_free;
    end else if (want_commit) begin
      prior_access = commit;
      posterior_access = commit & job_touched;
    end else begin
      prior_access = want_prior_read & prior_free;
      posterior_access = want_posterior_read & posterior_free;
    end
  end

  // a commit writes the prior and, for a touched column, the posterior in one cycle
  assign prior_write = want_commit;
  assign posterior_write = commit & job_touched;
  assign prior_wanted = walk_prior_read | want_prior_read | want_commit;
  assign prior_row = (state == Own) ? job_slot[0] : lookup_slot[0];
  assign prior_address = (state == Own) ? job_slot[8:1] : lookup_slot[8:1];
  assign prior_write_data = refresh_data;
  assign posterior_bank = (state == Own) ? job_bank : lookup_bank;
  assign posterior_address = (state == Own) ? job_address : lookup_address;

  assign refresh_done = commit;
  assign refresh_busy = state != Idle;
  assign busy = (state != Idle) | prior_pending | prior_arriving;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= Idle;
      query_column <= '0;
      age <= '0;
      job_column <= '0;
      job_bank <= '0;
      job_address <= '0;
      job_slot <= '0;
      job_touched <= 1'b0;
      timer <= '0;
      fetch_column <= '0;
      fetch_touched <= 1'b0;
      held <= 1'b0;
      held_column <= '0;
      held_touched <= 1'b0;
      prior_issued <= 1'b0;
      posterior_issued <= 1'b0;
    end else begin
      if (age != 2'd2) begin
        age <= age + 2'd1;
      end

      // the walk, set back to its held column when a refresh or the close throws that away
      if (sector_start) begin
        fetch_column <= '0;
        held <= 1'b0;
        age <= '0;
      end else if (discard && held) begin
        fetch_column <= held_column;
        held <= 1'b0;
        age <= '0;
      end else if (start_walk) begin
        held <= 1'b0;
      end else if (fetched) begin
        held <= 1'b1;
        held_column <= fetch_column;
        held_touched <= posterior_issued ? fetch_touched : touched_seen;
        fetch_column <= (fetch_column == 9'd287) ? 9'd0 : fetch_column + 9'd1;
        age <= '0;
      end

      // touched is sampled no later than the posterior read it stands for
      if (state == Idle && posterior_access) begin
        fetch_touched <= touched_seen;
      end

      if (discard || fetched || commit || abort) begin
        prior_issued <= 1'b0;
        posterior_issued <= 1'b0;
      end else begin
        if (prior_access) begin
          prior_issued <= 1'b1;
        end
        if (posterior_access) begin
          posterior_issued <= 1'b1;
        end
      end

      case (state)
        Idle: begin
          query_column <= fetch_column;
          if (start_refresh) begin
            state <= Check;
            query_column <= refresh_column;
            job_column <= refresh_column;
            age <= '0;
          end
        end
        Check: begin
          if (!window_open || sector_start) begin
            state <= Idle;
            query_column <= fetch_column;
            age <= '0;
          end else if (take) begin
            state <= Own;
            job_bank <= lookup_bank;
            job_address <= lookup_address;
            job_slot <= lookup_slot;
            job_touched <= touched_seen;
            timer <= '0;
          end
        end
        default: begin
          if (timer != 5'd31) begin
            timer <= timer + 5'd1;
          end
          if (commit || abort) begin
            state <= Idle;
            query_column <= fetch_column;
            age <= '0;
          end
        end
      endcase
    end
  end

  // read data arrive two cycles after the access

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prior_pending <= 1'b0;
      prior_arriving <= 1'b0;
      posterior_pending <= 1'b0;
      posterior_arriving <= 1'b0;
      prior_loaded <= 1'b0;
      posterior_loaded <= 1'b0;
    end else begin
      prior_pending <= prior_access & ~prior_write & ~cancel;
      prior_arriving <= prior_pending & ~cancel;
      posterior_pending <= posterior_access & ~posterior_write & ~cancel;
      posterior_arriving <= posterior_pending & ~cancel;
      if (cancel || start_steps) begin
        prior_loaded <= 1'b0;
        posterior_loaded <= 1'b0;
      end else begin
        if (prior_arriving) begin
          prior_loaded <= 1'b1;
        end
        if (posterior_arriving) begin
          posterior_loaded <= 1'b1;
        end
      end
    end
  end

  // steps, one quarter a cycle: extrinsic sat8(L - P) into the extrinsic buffer, refresh sat8(L + N - P) back into
  // the work buffer, which the commit then writes

  logic       step;
  logic       step_refresh;
  logic       step_zero;
  logic [1:0] step_quarter;

  assign step = steps_left != 3'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      steps_left <= '0;
      stepped <= 1'b0;
      step_refresh <= 1'b0;
      step_zero <= 1'b0;
      step_quarter <= '0;
    end else begin
      if (abort) begin
        steps_left <= '0;
      end else if (start_steps) begin
        steps_left <= 3'd4;
      end else if (step) begin
        steps_left <= steps_left - 3'd1;
      end
      if (start_refresh || commit || abort) begin
        stepped <= 1'b0;
      end else if (start_steps && state == Own) begin
        stepped <= 1'b1;
      end
      if (start_steps) begin
        step_refresh <= state == Own;
        step_zero <= (state == Idle) & ~held_touched;
      end
      if (start_steps) begin
        step_quarter <= '0;
      end else if (step) begin
        step_quarter <= step_quarter + 2'd1;
      end
    end
  end

  logic [255:0] work [4];
  logic [223:0] difference [4];
  logic [255:0] computed [4];

  // Each quarter has its own 32 lanes, beside its own work and difference places, so no step gathers or moves
  // a quarter across the band. A step uses the lanes of its quarter.
  for (genvar k = 0; k < 4; k++) begin : g_quarter
    for (genvar i = 0; i < 32; i++) begin : g_lane
      logic [7:0] posterior_llr;
      logic [6:0] change;
      logic [8:0] sum;

      assign posterior_llr = work[k][8*i +: 8];
      assign change = difference[k][7*i +: 7];
      assign sum = {posterior_llr[7], posterior_llr} + {{2{change[6]}}, change};

      always_comb begin
        if (step_zero) begin
          computed[k][8*i +: 8] = 8'h00;
        end else if (!sum[8] && sum[7]) begin
          computed[k][8*i +: 8] = 8'h7f;
        end else if (sum[8] && (sum[7:0] <= 8'h81)) begin
          computed[k][8*i +: 8] = 8'h81;
        end else begin
          computed[k][8*i +: 8] = sum[7:0];
        end
      end
    end
  end

  // work buffer: the posterior read, then for a refresh the results quarter by quarter
  for (genvar k = 0; k < 4; k++) begin : g_work
    logic work_clock;
    logic result;
    logic load;

    // a copy of the arrival for each quarter keeps the select fan-out short
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        load <= 1'b0;
      end else begin
        load <= posterior_pending & ~cancel;
      end
    end

    assign result = step & step_refresh & (step_quarter == 2'(k));

    ldpc_clock_gate u_work_gate (
      .clock      (clock),
      .enable     (load | result),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(work_clock)
    );

    logic [255:0] stored;

    always_ff @(posedge work_clock) begin
      stored <= load ? port_data[256*k +: 256] : computed[k];
    end

    assign work[k] = stored;
    assign posterior_write_data[256*k +: 256] = stored;
  end

  // difference buffer
  // The prior read lands beside the prior and gather data and is turned into N - P in the next cycle (N is 0
  // outside a refresh). A copy beside each quarter's lanes takes it a cycle later, before the first step can
  // start, so a step adds one term from a register next to it. The prior store and the gather lie at the other
  // end of the band from the quarters they feed, and the step across it missed by 50 ps (run r16).
  logic prior_landed;
  logic prior_converted;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prior_landed <= 1'b0;
      prior_converted <= 1'b0;
    end else begin
      prior_landed <= prior_arriving & ~cancel;
      prior_converted <= prior_landed & ~cancel;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_difference
    logic difference_clock;
    logic copy_clock;
    logic [223:0] stored;
    logic [223:0] landed;
    logic [223:0] copy;

    ldpc_clock_gate u_difference_gate (
      .clock      (clock),
      .enable     (prior_arriving | prior_landed),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(difference_clock)
    );

    for (genvar i = 0; i < 32; i++) begin : g_lane
      logic [5:0] prior_llr;
      logic [5:0] new_llr;

      assign prior_llr = stored[7*i +: 6];
      assign new_llr = (state == Idle) ? 6'd0 : refresh_data[192*k + 6*i +: 6];
      assign landed[7*i +: 7] = {new_llr[5], new_llr} - {prior_llr[5], prior_llr};
    end

    always_ff @(posedge difference_clock) begin
      if (prior_arriving) begin
        for (int i = 0; i < 32; i++) begin
          stored[7*i +: 7] <= {1'b0, prior_data[192*k + 6*i +: 6]};
        end
      end else begin
        stored <= landed;
      end
    end

    ldpc_clock_gate u_copy_gate (
      .clock      (clock),
      .enable     (prior_converted),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      copy <= stored;
    end

    assign difference[k] = copy;
  end

  // extrinsic buffer: quarter 0 goes straight into the beat register at the port, quarters 1 to 3 wait in places of
  // their own. A column starts only when both are empty, so once started it never waits for det_ext_ready.

  logic [255:0] extrinsic [1:3];
  logic [3:1]   extrinsic_valid;
  logic [8:0]   extrinsic_column;
  logic [1:0]   extrinsic_sector;
  logic [1:0]   next_quarter;
  logic         next_valid;
  logic [255:0] next_data;
  logic         first_beat;
  logic         move;

  assign beats_clear = (extrinsic_valid == 3'd0) & ~det_ext_valid;

  for (genvar k = 1; k < 4; k++) begin : g_extrinsic
    logic extrinsic_clock;

    ldpc_clock_gate u_extrinsic_gate (
      .clock      (clock),
      .enable     (step & ~step_refresh & (step_quarter == 2'(k))),
      .reset      (~reset_n),
      .test_enable(test_enable),
      .gated_clock(extrinsic_clock)
    );

    logic [255:0] stored;

    always_ff @(posedge extrinsic_clock) begin
      stored <= computed[k];
    end

    assign extrinsic[k] = stored;
  end

  // beat register at the port, filled in quarter order
  assign first_beat = step & ~step_refresh & (step_quarter == 2'd0);

  always_comb begin
    case (next_quarter)
      2'd1: begin
        next_valid = extrinsic_valid[1];
        next_data = extrinsic[1];
      end
      2'd2: begin
        next_valid = extrinsic_valid[2];
        next_data = extrinsic[2];
      end
      2'd3: begin
        next_valid = extrinsic_valid[3];
        next_data = extrinsic[3];
      end
      default: begin
        next_valid = 1'b0;
        next_data = computed[0];
      end
    endcase
  end

  assign move = next_valid & (~det_ext_valid | det_ext_ready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      extrinsic_valid <= '0;
      extrinsic_column <= '0;
      extrinsic_sector <= '0;
      next_quarter <= '0;
      det_ext_valid <= 1'b0;
      det_ext_column <= '0;
      det_ext_quarter <= '0;
      det_ext_sector <= '0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (step && !step_refresh && step_quarter == 2'(k)) begin
          extrinsic_valid[k] <= 1'b1;
        end else if (move && next_quarter == 2'(k)) begin
          extrinsic_valid[k] <= 1'b0;
        end
      end
      if (start_walk) begin
        extrinsic_column <= held_column;
        extrinsic_sector <= sector_tag;
      end
      if (first_beat || move) begin
        next_quarter <= next_quarter + 2'd1;
        det_ext_valid <= 1'b1;
        det_ext_column <= extrinsic_column;
        det_ext_quarter <= next_quarter;
        det_ext_sector <= extrinsic_sector;
      end else if (det_ext_ready) begin
        det_ext_valid <= 1'b0;
      end
    end
  end

  logic beat_clock;

  ldpc_clock_gate u_beat_gate (
    .clock      (clock),
    .enable     (first_beat | move),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    det_ext_data <= next_data;
  end

  // checks

  owned_column_not_read: assert property (@(posedge clock) disable iff (!reset_n) (state == Own && timer < 5'd30) |-> !(lookahead_valid[0] && lookahead_column[0] == job_column));
  no_overwrite: assert property (@(posedge clock) disable iff (!reset_n) !(first_beat && det_ext_valid) && !(step && !step_refresh && step_quarter != 2'd0 && extrinsic_valid[step_quarter]));
  difference_before_steps: assert property (@(posedge clock) disable iff (!reset_n) (prior_landed || prior_converted) |-> !step && !prior_arriving);
  loads_between_steps: assert property (@(posedge clock) disable iff (!reset_n) !(posterior_arriving && steps_left > 3'd1));

endmodule
