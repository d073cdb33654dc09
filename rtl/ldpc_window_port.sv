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
  input  logic [767:0]  prior_data [2],

  output logic          det_ext_valid,
  input  logic          det_ext_ready,
  output logic [255:0]  det_ext_data,
  output logic [8:0]    det_ext_column,
  output logic [1:0]    det_ext_quarter,
  output logic [1:0]    det_ext_sector
);

  typedef enum logic [1:0] {
    Idle,
    Check,
    Own
  } state_t;

  state_t     state;
  logic       job_refresh;
  logic [8:0] job_column;
  logic [2:0] job_bank;
  logic [5:0] job_address;
  logic [8:0] job_base;
  logic [1:0] job_tag;
  logic       job_touched;
  logic       job_stale;
  logic       prior_done;
  logic       read_done;
  logic [4:0] timer;
  logic [8:0] extrinsic_column;

  // engine and beat buffer state, used by the job control below

  logic       engine_busy;
  logic       engine_finishing;
  logic       fifo_empty;
  logic       results_ready;

  // next job: a waiting refresh first, once the extrinsic beats have left

  logic [8:0] candidate_column;
  logic [2:0] candidate_bank;
  logic [5:0] candidate_address;
  logic       start_refresh;
  logic       start_extrinsic;

  // the walk starts again at column 0 in the first cycle of a sector
  assign candidate_column = refresh_valid ? refresh_column : (sector_start ? 9'd0 : extrinsic_column);
  assign start_refresh = (state == Idle) & window_open & refresh_valid & ~engine_busy & fifo_empty;
  assign start_extrinsic = (state == Idle) & window_open & ~refresh_valid;

  ldpc_column_map u_window_map (
    .column (candidate_column),
    .bank   (candidate_bank),
    .address(candidate_address)
  );

  // ownership check against the scoreboard and the next 32 R0 entries

  logic in_lookahead;
  logic ownable;
  logic ownable_seen;
  logic touched_seen;
  logic check_settled;
  logic take;

  assign query_column = (state == Idle) ? candidate_column : job_column;

  always_comb begin
    in_lookahead = 1'b0;
    for (int i = 0; i < 32; i++) begin
      in_lookahead = in_lookahead | (lookahead_valid[i] & (lookahead_column[i] == query_column));
    end
  end

  assign ownable = ~in_flight & ~awaiting & ~in_lookahead;

  // the check is a cycle old when used. A column that entered the look-ahead meanwhile is still 32 reads away.
  always_ff @(posedge clock) begin
    ownable_seen <= ownable;
    touched_seen <= touched;
  end

  assign take = (state == Check) & check_settled & (prior_done | prior_access) & window_open & ownable_seen;

  // accesses that need ownership must be applied within 31 cycles of taking it

  logic [8:0] job_slot;
  logic       in_time;
  logic       want_prior_read;
  logic       want_read;
  logic       want_commit;
  logic       commit;
  logic       release_job;
  logic       abort;

  assign job_slot = job_base + job_column;
  assign in_time = timer <= 5'd29;
  // the buffers are reloaded only once the engine has issued its last quarter or will within two cycles
  assign want_prior_read = (state == Check) & ~prior_done & (~engine_busy | engine_finishing);
  assign want_read = (state == Own) & job_touched & ~read_done & in_time;
  assign want_commit = (state == Own) & job_refresh & (~job_touched | results_ready) & in_time;

  // a commit writes the prior and, for a touched column, the posterior in one cycle
  assign prior_write = want_commit;

  always_comb begin
    prior_access = 1'b0;
    posterior_access = 1'b0;
    posterior_write = 1'b0;
    commit = 1'b0;
    if (want_commit) begin
      if (prior_free && (posterior_free || !job_touched)) begin
        commit = 1'b1;
        prior_access = 1'b1;
        posterior_access = job_touched;
        posterior_write = job_touched;
      end
    end else begin
      prior_access = want_prior_read & prior_free;
      posterior_access = want_read & posterior_free;
    end
  end

  assign prior_wanted = want_commit | want_prior_read;
  assign prior_row = job_slot[0];
  assign prior_address = job_slot[8:1];
  assign prior_write_data = refresh_data;
  assign posterior_bank = job_bank;
  assign posterior_address = job_address;

  // an extrinsic job lets go as soon as its read is applied, a refresh after its commit
  assign release_job = (state == Own) & (commit | (~job_refresh & (posterior_access | ~job_touched)));
  assign abort = (state == Own) & ~release_job & (timer == 5'd30);
  assign refresh_done = commit;
  assign refresh_busy = (state != Idle) & job_refresh;
  assign busy = state != Idle;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= Idle;
      job_refresh <= 1'b0;
      job_column <= '0;
      job_bank <= '0;
      job_address <= '0;
      job_base <= '0;
      job_tag <= '0;
      job_touched <= 1'b0;
      job_stale <= 1'b0;
      prior_done <= 1'b0;
      read_done <= 1'b0;
      timer <= '0;
      extrinsic_column <= '0;
      check_settled <= 1'b0;
    end else begin
      check_settled <= (start_refresh | start_extrinsic) | ((state == Check) & ~take);
      if (sector_start) begin
        extrinsic_column <= '0;
        job_stale <= 1'b1;
      end
      case (state)
        Idle: begin
          if (start_refresh || start_extrinsic) begin
            state <= Check;
            job_refresh <= start_refresh;
            job_column <= candidate_column;
            job_bank <= candidate_bank;
            job_address <= candidate_address;
            job_base <= sector_base;
            job_tag <= sector_tag;
            job_stale <= 1'b0;
            prior_done <= 1'b0;
          end
        end
        Check: begin
          if (prior_access) begin
            prior_done <= 1'b1;
          end
          if (!window_open || sector_start || (refresh_valid && !job_refresh)) begin
            state <= Idle;
          end else if (take) begin
            state <= Own;
            job_touched <= touched_seen;
            timer <= '0;
            read_done <= 1'b0;
          end
        end
        default: begin
          if (timer != 5'd31) begin
            timer <= timer + 5'd1;
          end
          if (posterior_access && !posterior_write) begin
            read_done <= 1'b1;
          end
          if (release_job || abort) begin
            state <= Idle;
          end
          if (release_job && !job_refresh && !job_stale && !sector_start) begin
            extrinsic_column <= (extrinsic_column == 9'd287) ? 9'd0 : extrinsic_column + 9'd1;
          end
        end
      endcase
    end
  end

  // read data

  logic         prior_pending;
  logic         prior_arriving;
  logic         posterior_pending;
  logic         posterior_arriving;
  logic         pending_row;
  logic         arriving_row;
  logic [767:0] prior_buffer;
  logic [1023:0] posterior_buffer;
  logic         prior_clock;
  logic         posterior_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prior_pending <= 1'b0;
      prior_arriving <= 1'b0;
      posterior_pending <= 1'b0;
      posterior_arriving <= 1'b0;
    end else begin
      prior_pending <= prior_access & ~prior_write;
      prior_arriving <= prior_pending;
      posterior_pending <= posterior_access & ~posterior_write;
      posterior_arriving <= posterior_pending;
    end
  end

  always_ff @(posedge clock) begin
    pending_row <= job_slot[0];
    arriving_row <= pending_row;
  end

  ldpc_clock_gate u_prior_gate (
    .clock      (clock),
    .enable     (prior_arriving),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(prior_clock)
  );

  always_ff @(posedge prior_clock) begin
    prior_buffer <= prior_data[arriving_row];
  end

  ldpc_clock_gate u_posterior_gate (
    .clock      (clock),
    .enable     (posterior_arriving),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(posterior_clock)
  );

  always_ff @(posedge posterior_clock) begin
    posterior_buffer <= port_data;
  end

  // engine, one quarter a cycle while the beat queue has room, extrinsic sat8(L - P) and refresh sat8(L + N - P)

  logic       engine_refresh;
  logic       engine_zero;
  logic       engine_waiting;
  logic [2:0] engine_quarter;
  logic [8:0] engine_column;
  logic [1:0] engine_tag;
  logic       engine_issue;
  logic [2:0] fifo_count;
  logic [2:0] fifo_reserved;
  logic       stage_valid;
  logic       stage_zero;
  logic [1:0] stage_quarter;
  logic [8:0] stage_column;
  logic [1:0] stage_tag;
  logic [255:0] stage_l;
  logic [223:0] stage_delta;
  logic [223:0] delta;
  logic [255:0] selected_l;
  logic         stage_clock;

  logic [2:0] fifo_free;

  assign fifo_free = 3'd4 - fifo_count - fifo_reserved;
  assign engine_issue = engine_busy & ~engine_waiting & (engine_quarter != 3'd4) & (fifo_free != 3'd0);

  // the next extrinsic job may start once the last quarters issue within two cycles, before its own data arrives
  assign engine_finishing = engine_busy & ~engine_waiting & ~engine_refresh & ((engine_quarter == 3'd4) | ((engine_quarter == 3'd3) & (fifo_free != 3'd0)) | ((engine_quarter == 3'd2) & (fifo_free >= 3'd2)));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_busy <= 1'b0;
      engine_waiting <= 1'b0;
      engine_quarter <= '0;
      engine_refresh <= 1'b0;
      engine_zero <= 1'b0;
      engine_column <= '0;
      engine_tag <= '0;
    end else begin
      if (release_job && !job_refresh) begin
        engine_busy <= 1'b1;
        engine_waiting <= job_touched;
        engine_quarter <= '0;
        engine_refresh <= 1'b0;
        engine_zero <= ~job_touched;
        engine_column <= job_column;
        engine_tag <= job_tag;
      end else if (take && job_refresh) begin
        engine_busy <= 1'b1;
        engine_waiting <= touched_seen;
        engine_quarter <= touched_seen ? 3'd0 : 3'd4;
        engine_refresh <= 1'b1;
        engine_zero <= 1'b0;
        engine_column <= job_column;
        engine_tag <= job_tag;
      end else begin
        if (posterior_arriving) begin
          engine_waiting <= 1'b0;
        end
        if (engine_issue) begin
          engine_quarter <= engine_quarter + 3'd1;
        end
        if (engine_quarter == 3'd4 && !engine_refresh && !stage_valid) begin
          engine_busy <= 1'b0;
        end
        if (engine_refresh && (commit || abort)) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  assign results_ready = engine_refresh & (engine_quarter == 3'd4) & ~stage_valid;

  always_comb begin
    case (engine_quarter[1:0])
      2'd0: selected_l = posterior_buffer[255:0];
      2'd1: selected_l = posterior_buffer[511:256];
      2'd2: selected_l = posterior_buffer[767:512];
      default: selected_l = posterior_buffer[1023:768];
    endcase
  end

  // a copy of the quarter count for every eight lanes keeps the select fan-out short
  logic [1:0] quarter_copy [4];

  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      if (!reset_n) begin
        quarter_copy[g] <= '0;
      end else if (release_job || (take && job_refresh)) begin
        quarter_copy[g] <= '0;
      end else if (engine_issue) begin
        quarter_copy[g] <= quarter_copy[g] + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_delta
    logic [5:0] prior_llr;
    logic [5:0] new_llr;

    assign prior_llr = prior_buffer[192*quarter_copy[i / 8] + 6*i +: 6];
    assign new_llr = engine_refresh ? refresh_data[192*quarter_copy[i / 8] + 6*i +: 6] : 6'd0;
    assign delta[7*i +: 7] = {new_llr[5], new_llr} - {prior_llr[5], prior_llr};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= engine_issue;
    end
  end

  ldpc_clock_gate u_stage_gate (
    .clock      (clock),
    .enable     (engine_issue),
    .reset      (~reset_n),
    .test_enable(test_enable),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_l <= selected_l;
    stage_delta <= delta;
    stage_zero <= engine_zero;
    stage_quarter <= engine_quarter[1:0];
    stage_column <= engine_column;
    stage_tag <= engine_tag;
  end

  logic [255:0] computed;

  for (genvar i = 0; i < 32; i++) begin : g_lane
    logic [6:0] lane_delta;
    logic [8:0] sum;

    assign lane_delta = stage_delta[7*i +: 7];
    assign sum = {stage_l[8*i + 7], stage_l[8*i +: 8]} + {{2{lane_delta[6]}}, lane_delta};

    always_comb begin
      if (stage_zero) begin
        computed[8*i +: 8] = 8'h00;
      end else if (!sum[8] && sum[7]) begin
        computed[8*i +: 8] = 8'h7f;
      end else if (sum[8] && (sum[7:0] <= 8'h81)) begin
        computed[8*i +: 8] = 8'h81;
      end else begin
        computed[8*i +: 8] = sum[7:0];
      end
    end
  end

  // beat queue, head first. A refresh uses it only when empty, so its quarters land in order for the commit.

  logic [268:0] entry [4];
  logic         beat_taken;
  logic         refresh_held;
  logic [2:0]   tail;
  logic [268:0] incoming;

  assign fifo_empty = (fifo_count == 3'd0) & (fifo_reserved == 3'd0);
  assign beat_taken = det_ext_valid & det_ext_ready;
  assign tail = beat_taken ? fifo_count - 3'd1 : fifo_count;
  assign incoming = {stage_tag, stage_quarter, stage_column, computed};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fifo_count <= '0;
      fifo_reserved <= '0;
      refresh_held <= 1'b0;
    end else begin
      if (engine_refresh && (commit || abort)) begin
        fifo_count <= '0;
        fifo_reserved <= '0;
        refresh_held <= 1'b0;
      end else begin
        fifo_reserved <= fifo_reserved + {2'd0, engine_issue} - {2'd0, stage_valid};
        fifo_count <= fifo_count + {2'd0, stage_valid} - {2'd0, beat_taken};
        if (take && job_refresh) begin
          refresh_held <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic take_incoming;
    logic take_next;
    logic entry_clock;
    logic [268:0] stored;

    assign take_incoming = stage_valid & (tail == 3'(k));
    if (k < 3) begin : g_shift
      assign take_next = beat_taken & (3'(k + 1) < fifo_count);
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

    if (k < 3) begin : g_data
      always_ff @(posedge entry_clock) begin
        stored <= take_incoming ? incoming : entry[k+1];
      end
    end else begin : g_data
      always_ff @(posedge entry_clock) begin
        stored <= incoming;
      end
    end

    assign entry[k] = stored;
    assign posterior_write_data[256*k +: 256] = stored[255:0];
  end

  assign det_ext_valid = (fifo_count != 3'd0) & ~refresh_held;
  assign det_ext_data = entry[0][255:0];
  assign det_ext_column = entry[0][264:256];
  assign det_ext_quarter = entry[0][266:265];
  assign det_ext_sector = entry[0][268:267];

  // checks

  owned_column_not_read: assert property (@(posedge clock) disable iff (!reset_n) (state == Own && timer < 5'd30) |-> !(lookahead_valid[0] && lookahead_column[0] == job_column));
  refresh_in_order: assert property (@(posedge clock) disable iff (!reset_n) (commit && job_touched) |-> fifo_count == 3'd4);

endmodule
