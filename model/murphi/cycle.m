const
  COLUMNS: 5;
  ENTRIES: 10;
  WEIGHT: 2;
  BANKS: 4;
  OVERLAP: 2;
  RING: 8;
  LOOKAHEAD: 3;
  BUDGET: 2;
  MAX_ITERATIONS: 2;
  MAX_COUNT: 4;
  DEPTH: 3;
  W0_TO_W5: 0;

type
  column_t: 0..COLUMNS-1;
  entry_t: 0..ENTRIES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..RING-1;
  row_t: 0..1;
  sector_t: 0..1;
  iteration_t: 1..MAX_ITERATIONS;
  count_t: 0..MAX_COUNT;
  version_t: 0..1;
  age_t: 1..BUDGET;
  offset_t: 0..DEPTH-1;
  position_t: 0..WEIGHT-1;
  gathered_t: 0..COLUMNS;
  input_t: 0..COLUMNS+1;

  value_t: record
    sector: sector_t;
    base: version_t;
    count: count_t;
  end;

  prior_t: record
    sector: sector_t;
    column: column_t;
    version: version_t;
  end;

  operand_t: record
    valid: boolean;
    column: column_t;
    sector: sector_t;
    value: value_t;
    sets_touched: boolean;
    final: boolean;
  end;

  job_kind_t: enum { REFRESH, EXTRINSIC };

  job_t: record
    owned: boolean;
    kind: job_kind_t;
    column: column_t;
    sector: sector_t;
    slot: slot_t;
    age: age_t;
    touched: boolean;
    posterior_read: boolean;
    prior_read: boolean;
    posterior: value_t;
    prior: prior_t;
  end;

  refresh_t: record
    valid: boolean;
    column: column_t;
  end;

  extrinsic_t: record
    valid: boolean;
    column: column_t;
    sector: sector_t;
    value: count_t;
  end;

  beat_t: record
    valid: boolean;
    column: column_t;
  end;

var
  -- sequencer and R0
  active: boolean;
  position: entry_t;
  iteration: iteration_t;
  iterations: iteration_t;
  window_iterations: iteration_t;
  sector: sector_t;
  window_open: boolean;

  -- layer in R0 and the write-back schedule (writeback[d] reaches W5 in d cycles)
  reading: array[position_t] of operand_t;
  closing: boolean;
  writeback: array[offset_t] of operand_t;

  -- scoreboard
  in_flight: array[column_t] of boolean;
  awaiting: array[column_t] of boolean;
  touched: array[column_t] of boolean;

  -- stores; the prior ring turns at each sector start, so the decoding sector holds slots 0..COLUMNS-1
  posterior: array[column_t] of value_t;
  prior: array[slot_t] of prior_t;
  ring_parity: row_t;

  -- window port
  job: job_t;
  refresh: refresh_t;
  extrinsic: extrinsic_t;
  walk: column_t;

  -- output port
  output_column: column_t;
  output_sector: sector_t;
  beat: beat_t;

  -- first-pass writer
  gather_sector: sector_t;
  gathered: gathered_t;
  first_pass: beat_t;

  -- reference values: the sector that holds each column, its layer updates and its refresh version
  owner: array[column_t] of sector_t;
  updates: array[column_t] of count_t;
  version: array[column_t] of version_t;
  refreshes: 0..1;
  progress: boolean;

-- parity-check ROM: layers [0 1] [2 0] [3 2] [4 3] [1 4]
function rom_column(e: entry_t): column_t;
begin
  switch e
  case 0, 3: return 0;
  case 1, 8: return 1;
  case 2, 5: return 2;
  case 4, 7: return 3;
  else return 4;
  end;
end;

function rom_first(e: entry_t): boolean;
begin
  return e <= 2 | e = 4 | e = 6;
end;

function rom_last(e: entry_t): boolean;
begin
  return e = 3 | e = 5 | e >= 7;
end;

function rom_layer_end(e: entry_t): boolean;
begin
  return e % WEIGHT = WEIGHT - 1;
end;

function column_bank(c: column_t): bank_t;
begin
  switch c
  case 0: return 0;
  case 1: return 1;
  case 2, 3: return 2;
  else return 3;
  end;
end;

function slot_row(s: slot_t): row_t;
begin
  return (s + ring_parity) % 2;
end;

function gather_slot(c: column_t): slot_t;
begin
  if c < COLUMNS - OVERLAP then
    return COLUMNS + c;
  else
    return c - (COLUMNS - OVERLAP);
  end;
end;

function in_lookahead(c: column_t): boolean;
begin
  for i: 0..LOOKAHEAD-1 do
    if rom_column((position + i) % ENTRIES) = c then
      return true;
    end;
  end;
  return false;
end;

-- an R0 entry that reads the prior (first touch in iteration 1) holds no posterior bank
function r0_holds_bank(): boolean;
begin
  return active & !(rom_first(position) & iteration = 1);
end;

function extrinsic_tag(): sector_t;
begin
  return extrinsic.sector;
end;

function first_pass_may_write(c: column_t): boolean;
begin
  return c < COLUMNS - OVERLAP | (!window_open & !job.owned);
end;

function llr_ready(): boolean;
begin
  return !first_pass.valid & gathered < COLUMNS & !refresh.valid;
end;

procedure clear_operand(var o: operand_t);
begin
  o.valid := false;
  undefine o.column;
  undefine o.sector;
  undefine o.value;
  undefine o.sets_touched;
  undefine o.final;
end;

procedure release_job();
begin
  job.owned := false;
  undefine job.kind;
  undefine job.column;
  undefine job.sector;
  undefine job.slot;
  undefine job.age;
  undefine job.touched;
  undefine job.posterior_read;
  undefine job.prior_read;
  undefine job.posterior;
  undefine job.prior;
end;

procedure drop_refresh();
begin
  refresh.valid := false;
  undefine refresh.column;
end;

procedure start_sector(i: iteration_t; k: iteration_t);
var
  old: array[slot_t] of prior_t;
begin
  old := prior;
  for s: slot_t do
    prior[s] := old[(s + COLUMNS) % RING];
  end;
  ring_parity := (ring_parity + COLUMNS) % 2;

  active := true;
  position := 0;
  iteration := 1;
  iterations := i;
  if k < i then
    window_iterations := k;
  else
    window_iterations := i;
  end;
  sector := gather_sector;
  window_open := true;
  walk := 0;
  refreshes := 0;

  gather_sector := (gather_sector + 1) % 2;
  gathered := 0;
end;

procedure close_layer();
var
  last_w5: 0..DEPTH;
  start: 0..DEPTH;
  d: 0..DEPTH;
begin
  -- elastic start: one cycle after the close or after the previous layer's last W0
  last_w5 := 0;
  for o: offset_t do
    if writeback[o].valid then
      last_w5 := o;
    end;
  end;
  start := 1;
  if last_w5 > 0 & last_w5 - W0_TO_W5 + 1 > start then
    start := last_w5 - W0_TO_W5 + 1;
  end;

  for p: position_t do
    d := start + p + W0_TO_W5;
    assert d < DEPTH "write-back schedule too deep";
    assert !writeback[d].valid "two layers in W5 in one cycle";
    writeback[d] := reading[p];
    clear_operand(reading[p]);
  end;
  closing := false;
end;

procedure cycle(dec_ready: boolean; ext_ready: boolean; llr: input_t; i: iteration_t; k: iteration_t);
var
  c: column_t;
  e: entry_t;
  prior_read: boolean;
  bypass: boolean;
  stall: boolean;
  read_value: value_t;
  w5: operand_t;
  w5_value: value_t;
  bank_busy: array[bank_t] of boolean;
  row_busy: array[row_t] of boolean;
  output_read: boolean;
  read_column: column_t;
  take_beat: boolean;
  job_commit: boolean;
  job_done: boolean;
  job_abort: boolean;
  start_job: boolean;
  candidate: column_t;
  candidate_kind: job_kind_t;
  posterior_ready: boolean;
  prior_ready: boolean;
  ext_value: count_t;
  slot: slot_t;
  closes_window: boolean;
  did_read: boolean;
  final_write: boolean;
  candidate_touched: boolean;
  g: column_t;
begin
  -- sector start
  cover "sector start waits for its priors" !active & gathered < COLUMNS & exists c: column_t do awaiting[c] end;
  if !active & gathered = COLUMNS then
    assert !job.owned "window job still owned at the next sector start";
    start_sector(i, k);
  end;

  -- a refresh that no job owns once the window has closed is dropped, also one taken in the closing cycle
  if refresh.valid & !window_open & !(job.owned & job.kind = REFRESH) then
    cover "refresh dropped at the close" true;
    drop_refresh();
  end;

  -- layer close, one cycle after its last R0
  if closing then
    close_layer();
  end;

  -- W5 of this cycle
  w5 := writeback[0];
  for b: bank_t do bank_busy[b] := false; end;
  for r: row_t do row_busy[r] := false; end;
  if w5.valid then
    bank_busy[column_bank(w5.column)] := true;
    w5_value.sector := w5.value.sector;
    w5_value.base := w5.value.base;
    w5_value.count := w5.value.count + 1;
  end;

  -- R0 decision
  stall := true;
  if active then
    e := position;
    c := rom_column(e);
    prior_read := rom_first(e) & iteration = 1;
    bypass := !prior_read & w5.valid & w5.column = c;
    if prior_read then
      stall := in_flight[c] | awaiting[c];
    else
      stall := in_flight[c] & !bypass;
    end;
    if w5.valid & column_bank(w5.column) = column_bank(c) & !bypass then
      cover "bank stall" !in_flight[c] & !awaiting[c];
      stall := true;
    end;
    cover "bypass" bypass & !stall;
    assert !(!prior_read & in_flight[c] & !bypass) "dirty stall outside the stall-free schedule";
    cover "first touch waits for a write-back" prior_read & in_flight[c];
    cover "first touch waits for the output" prior_read & awaiting[c] & !in_flight[c];
    if r0_holds_bank() then
      bank_busy[column_bank(c)] := true;
    end;
    if prior_read then
      row_busy[slot_row(c)] := true;
    end;
  end;

  -- output port; every read in this cycle sees the stores as they stand at its start
  take_beat := beat.valid & dec_ready;
  output_read := false;
  cover "output waits for a bank" (!beat.valid | take_beat) & awaiting[output_column] & bank_busy[column_bank(output_column)];
  if (!beat.valid | take_beat) & awaiting[output_column] & !bank_busy[column_bank(output_column)] then
    output_read := true;
    read_column := output_column;
    bank_busy[column_bank(read_column)] := true;
    assert owner[read_column] = output_sector "output reads a column that the next sector owns";
    assert !isundefined(posterior[read_column].count) "output reads an unwritten posterior";
    assert posterior[read_column].sector = output_sector "output reads a later sector's write";
    assert posterior[read_column].count = updates[read_column] "output misses a layer update";
    assert posterior[read_column].base = version[read_column] "output misses a refresh";
  end;

  -- window port: progress of the owned job
  job_commit := false;
  job_done := false;
  job_abort := false;
  if job.owned then
    posterior_ready := job.posterior_read | !job.touched;
    prior_ready := job.prior_read;
    if job.kind = EXTRINSIC & posterior_ready & prior_ready then
      job_done := true;
    elsif job.kind = REFRESH & posterior_ready & prior_ready
          & (!job.touched | !bank_busy[column_bank(job.column)])
          & !row_busy[slot_row(job.slot)] then
      job_commit := true;
      if job.touched then
        bank_busy[column_bank(job.column)] := true;
      end;
      row_busy[slot_row(job.slot)] := true;
    else
      if job.touched & !job.posterior_read & !bank_busy[column_bank(job.column)] then
        bank_busy[column_bank(job.column)] := true;
        job.posterior := posterior[job.column];
        job.posterior_read := true;
      end;
      if !job.prior_read & !row_busy[slot_row(job.slot)] then
        row_busy[slot_row(job.slot)] := true;
        job.prior := prior[job.slot];
        job.prior_read := true;
        assert !isundefined(job.prior.version) "window port reads an empty prior slot";
        assert job.prior.sector = job.sector & job.prior.column = job.column
          "window port reads a prior slot that another sector has taken";
      end;
      if job.age = BUDGET then
        job_abort := true;
        cover "job aborts" true;
      end;
    end;
  end;

  -- window port: take ownership for a new job
  start_job := false;
  if !job.owned & window_open then
    if refresh.valid then
      candidate := refresh.column;
      candidate_kind := REFRESH;
      start_job := true;
    elsif !extrinsic.valid then
      candidate := walk;
      candidate_kind := EXTRINSIC;
      start_job := true;
    end;
    if start_job then
      start_job := !in_flight[candidate] & !awaiting[candidate] & !in_lookahead(candidate);
      candidate_touched := touched[candidate];
    end;
  end;

  -- R0 read
  closes_window := false;
  did_read := active & !stall;
  if did_read then
    if job.owned then
      assert job.column != c "layer read of a column that the window port owns";
    end;
    if prior_read then
      assert !isundefined(prior[c].version) "first touch reads an empty prior slot";
      assert prior[c].sector = sector & prior[c].column = c "first touch reads another column's prior";
      read_value.sector := sector;
      read_value.base := prior[c].version;
      read_value.count := 0;
    elsif bypass then
      read_value := w5_value;
    else
      assert !isundefined(posterior[c].count) "layer reads an unwritten posterior";
      read_value := posterior[c];
    end;
    assert read_value.sector = sector "layer reads another sector's posterior";

    reading[e % WEIGHT].valid := true;
    reading[e % WEIGHT].column := c;
    reading[e % WEIGHT].sector := sector;
    reading[e % WEIGHT].value := read_value;
    reading[e % WEIGHT].sets_touched := prior_read;
    reading[e % WEIGHT].final := rom_last(e) & iteration = iterations;
    if rom_layer_end(e) then
      closing := true;
    end;

    if e = ENTRIES - 1 & iteration = window_iterations then
      closes_window := true;
    end;
    if e = ENTRIES - 1 then
      if iteration = iterations then
        active := false;
        position := 0;
        undefine iteration;
        undefine iterations;
        undefine window_iterations;
      else
        iteration := iteration + 1;
        position := 0;
      end;
    else
      position := e + 1;
    end;
  end;

  -- first-pass writer, last in the prior row order
  if first_pass.valid then
    g := first_pass.column;
    slot := gather_slot(g);
    cover "first-pass column waits for the window to close" !first_pass_may_write(g);
    if first_pass_may_write(g) & !row_busy[slot_row(slot)] then
      row_busy[slot_row(slot)] := true;
      if job.owned then
        assert !(job.slot = slot) "first-pass writer and window port on one prior slot";
      end;
      prior[slot].sector := gather_sector;
      prior[slot].column := g;
      prior[slot].version := 0;
      gathered := gathered + 1;
      first_pass.valid := false;
      undefine first_pass.column;
    end;
  end;

  -- W5 write
  final_write := w5.valid & w5.final & active & w5.sector = sector;
  if w5.valid then
    if job.owned then
      assert job.column != w5.column "W5 writes a column that the window port owns";
    end;
    assert owner[w5.column] = w5.sector "next sector writes a column before the output has read it";
    assert w5.value.count = updates[w5.column] "write-back based on a stale posterior";
    assert w5.value.base = version[w5.column] "write-back loses a refresh";
    posterior[w5.column] := w5_value;
    updates[w5.column] := updates[w5.column] + 1;
    in_flight[w5.column] := false;
    if w5.sets_touched then
      touched[w5.column] := true;
    end;
    if w5.final then
      awaiting[w5.column] := true;
    end;
  end;
  if did_read then
    in_flight[c] := true;
  end;

  progress := did_read | output_read;

  -- output port update
  if take_beat then
    beat.valid := false;
    undefine beat.column;
  end;
  if output_read then
    awaiting[read_column] := false;
    touched[read_column] := false;
    owner[read_column] := (output_sector + 1) % 2;
    updates[read_column] := 0;
    version[read_column] := 0;
    beat.valid := true;
    beat.column := read_column;
    if read_column = COLUMNS - 1 then
      output_column := 0;
      output_sector := (output_sector + 1) % 2;
    else
      output_column := read_column + 1;
    end;
  end;

  -- window port update
  if job_done then
    assert job.prior.version = version[job.column] "extrinsic uses a stale prior";
    if job.touched then
      assert job.posterior.base = job.prior.version & job.posterior.sector = job.sector
        "extrinsic from a posterior and prior that disagree";
      ext_value := job.posterior.count;
    else
      ext_value := 0;
    end;
    assert owner[job.column] = job.sector "extrinsic of a column that another sector owns";
    assert ext_value = updates[job.column] "extrinsic differs from posterior minus prior";
    cover "extrinsic of a touched column" job.touched;
    extrinsic.valid := true;
    extrinsic.column := job.column;
    extrinsic.sector := job.sector;
    extrinsic.value := ext_value;
    walk := (walk + 1) % COLUMNS;
    release_job();
  elsif job_commit then
    assert owner[job.column] = job.sector "refresh of a column that another sector owns";
    assert touched[job.column] = job.touched "touched flag changed under the window port";
    assert !isundefined(prior[job.slot].version) "refresh commit to an empty prior slot";
    assert prior[job.slot].sector = job.sector & prior[job.slot].column = job.column
      "refresh commit to a prior slot that another sector has taken";
    cover "refresh of a touched column" job.touched;
    cover "refresh of an untouched column" !job.touched;
    cover "refresh commits after the window has closed" !window_open;
    if job.touched then
      assert job.posterior.base = job.prior.version "refresh from a posterior and prior that disagree";
      posterior[job.column].sector := job.sector;
      posterior[job.column].base := 1;
      posterior[job.column].count := job.posterior.count;
    end;
    prior[job.slot].version := 1;
    version[job.column] := 1;
    drop_refresh();
    release_job();
  elsif job_abort then
    release_job();
    if !window_open then
      drop_refresh();
    end;
  elsif job.owned then
    job.age := job.age + 1;
  end;

  if start_job then
    job.owned := true;
    job.kind := candidate_kind;
    job.column := candidate;
    job.sector := sector;
    job.slot := candidate;
    job.age := 1;
    job.touched := candidate_touched;
    job.posterior_read := false;
    job.prior_read := false;
  end;

  if extrinsic.valid & ext_ready then
    assert extrinsic_tag() = extrinsic.sector "extrinsic beat carries another sector's tag";
    extrinsic.valid := false;
    undefine extrinsic.column;
    undefine extrinsic.sector;
    undefine extrinsic.value;
  end;

  -- window close after the last R0 of iteration K, or at the sector's first final write-back
  if closes_window | final_write then
    window_open := false;
  end;

  -- detector beat (one beat stands for a whole gathered column)
  if llr = 1 then
    first_pass.valid := true;
    first_pass.column := gathered;
  elsif llr >= 2 then
    refresh.valid := true;
    refresh.column := llr - 2;
    refreshes := 1;
  end;

  -- pipeline advance
  for o: 0..DEPTH-2 do
    writeback[o] := writeback[o + 1];
  end;
  clear_operand(writeback[DEPTH - 1]);
end;

startstate
begin
  active := false;
  position := 0;
  undefine iteration;
  undefine iterations;
  undefine window_iterations;
  sector := 0;
  window_open := false;

  for p: position_t do clear_operand(reading[p]); end;
  closing := false;
  for o: offset_t do clear_operand(writeback[o]); end;

  for c: column_t do
    in_flight[c] := false;
    awaiting[c] := false;
    touched[c] := false;
    undefine posterior[c];
    owner[c] := 0;
    updates[c] := 0;
    version[c] := 0;
  end;
  for s: slot_t do undefine prior[s]; end;
  ring_parity := 0;

  release_job();
  drop_refresh();
  extrinsic.valid := false;
  undefine extrinsic.column;
  undefine extrinsic.sector;
  undefine extrinsic.value;
  walk := 0;

  output_column := 0;
  output_sector := 0;
  beat.valid := false;
  undefine beat.column;

  gather_sector := 0;
  gathered := 0;
  first_pass.valid := false;
  undefine first_pass.column;

  refreshes := 0;
  progress := false;
end;

-- one firing is one clock cycle with the inputs that the environment chooses for it
ruleset dec_ready: boolean; ext_ready: boolean; llr: input_t; i: iteration_t; k: iteration_t do
  rule "cycle"
    (dec_ready -> beat.valid)
    & (ext_ready -> extrinsic.valid)
    & (llr = 1 -> llr_ready())
    & (llr >= 2 -> (llr_ready() & active & window_open & refreshes = 0))
    & ((i = 1 & k = 1) | (!active & gathered = COLUMNS))
  ==>
  begin
    cycle(dec_ready, ext_ready, llr, i, k);
  end;
end;

invariant "prior and posterior agree on a touched column"
  forall c: column_t do
    (active & owner[c] = sector & touched[c] & !in_flight[c]
     & !isundefined(prior[c].version) & prior[c].sector = sector & prior[c].column = c)
    -> (posterior[c].sector = sector & posterior[c].base = prior[c].version)
  end;

invariant "window port owns no column in flight or awaiting output"
  job.owned -> (!in_flight[job.column] & !awaiting[job.column]);

-- a sector that hangs short of its end never reaches a state with progress
liveness "R0 or the output port makes progress" progress;
