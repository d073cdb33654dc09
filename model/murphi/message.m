const
  COLUMNS: 3;
  ENTRIES: 6;
  WEIGHT: 2;
  OVERLAP: 1;
  RING: 5;
  LOOKAHEAD: 2;
  MAX_ITERATIONS: 2;
  MAX_COUNT: 4;
  PENDING: 2;

type
  column_t: 0..COLUMNS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..RING-1;
  sector_t: 0..1;
  iteration_t: 1..MAX_ITERATIONS;
  count_t: 0..MAX_COUNT;
  version_t: 0..1;
  age_t: 0..LOOKAHEAD;
  pending_t: 0..PENDING-1;
  gathered_t: 0..COLUMNS;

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

  kind_t: enum {
    READ, WRITE,
    OWN, OWNED, REFUSED, COMMIT, RELEASE,
    OUTPUT_READ,
    FIRST_PASS, REFRESH, PRIOR_WRITE,
    EXTRINSIC
  };

  message_t: record
    kind: kind_t;
    column: column_t;
    sector: sector_t;
    value: value_t;
    prior: prior_t;
    touched: boolean;
    first: boolean;
    final: boolean;
  end;

  channel_t: enum {
    R0_HOME, WRITEBACK_HOME,
    WINDOW_HOME, HOME_WINDOW,
    OUTPUT_HOME, WRITER_HOME,
    LLR, EXT
  };

  link_t: record
    full: boolean;
    message: message_t;
  end;

  operand_t: record
    column: column_t;
    sector: sector_t;
    value: value_t;
    first: boolean;
    final: boolean;
  end;

  job_state_t: enum { JOB_IDLE, JOB_ASK, JOB_DATA };
  job_kind_t: enum { JOB_REFRESH, JOB_EXTRINSIC };

var
  net: array[channel_t] of link_t;

  -- home: sequencer, scoreboard and stores
  active: boolean;
  position: entry_t;
  iteration: iteration_t;
  iterations: iteration_t;
  window_iterations: iteration_t;
  sector: sector_t;
  window_open: boolean;
  in_flight: array[column_t] of boolean;
  awaiting: array[column_t] of boolean;
  touched: array[column_t] of boolean;
  posterior: array[column_t] of value_t;
  prior: array[slot_t] of prior_t;
  owned: boolean;
  owned_column: column_t;
  owned_sector: sector_t;
  owned_slot: slot_t;
  age: age_t;
  gather_sector: sector_t;
  gathered: gathered_t;
  refreshes: 0..1;

  -- layer in R0 and the write-back queue
  reading: array[0..WEIGHT-1] of operand_t;
  read_count: 0..WEIGHT;
  writeback: array[pending_t] of operand_t;
  writeback_count: 0..PENDING;

  -- window port
  job_state: job_state_t;
  job_kind: job_kind_t;
  job_column: column_t;
  job_touched: boolean;
  job_posterior: value_t;
  job_prior: prior_t;
  refresh_valid: boolean;
  refresh_column: column_t;
  walk: column_t;

  -- output port and detector
  output_column: column_t;
  output_sector: sector_t;
  detector_column: gathered_t;
  detector_refreshes: 0..1;

  -- reference values: the sector that holds each column, its layer updates and its refresh version
  owner: array[column_t] of sector_t;
  updates: array[column_t] of count_t;
  version: array[column_t] of version_t;
  progress: boolean;

-- parity-check ROM: layers [0 1] [2 0] [1 2]
function rom_column(e: entry_t): column_t;
begin
  switch e
  case 0, 3: return 0;
  case 1, 4: return 1;
  else return 2;
  end;
end;

function rom_first(e: entry_t): boolean;
begin
  return e <= 2;
end;

function rom_last(e: entry_t): boolean;
begin
  return e >= 3;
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

function first_touch_waits(c: column_t): boolean;
begin
  return in_flight[c] | awaiting[c];
end;

function slot_free(c: column_t): boolean;
begin
  return c < COLUMNS - OVERLAP | (!window_open & !owned);
end;

function extrinsic_tag(m: message_t): sector_t;
begin
  return m.sector;
end;

procedure send(ch: channel_t; m: message_t);
begin
  assert !net[ch].full "send on a full channel";
  net[ch].full := true;
  net[ch].message := m;
end;

procedure release_ownership();
begin
  owned := false;
  undefine owned_column;
  undefine owned_sector;
  undefine owned_slot;
  age := 0;
end;

procedure drop_refresh();
begin
  refresh_valid := false;
  undefine refresh_column;
end;

procedure end_job();
begin
  job_state := JOB_IDLE;
  undefine job_kind;
  undefine job_column;
  undefine job_touched;
  undefine job_posterior;
  undefine job_prior;
end;

function read_stalls(): boolean;
var
  c: column_t;
begin
  c := rom_column(position);
  if rom_first(position) & iteration = 1 then
    return first_touch_waits(c);
  else
    return in_flight[c];
  end;
end;

-- R0 read, served once the entry no longer stalls
procedure home_read(m: message_t);
var
  c: column_t;
  e: entry_t;
  prior_read: boolean;
  p: 0..WEIGHT-1;
begin
  e := position;
  c := rom_column(e);
  assert active & m.kind = READ & m.column = c "R0 asks for an entry that is not in R0";
  prior_read := rom_first(e) & iteration = 1;
  if owned then
    assert owned_column != c "layer read of a column that the window port owns";
  end;

  p := read_count;
  reading[p].column := c;
  reading[p].sector := sector;
  reading[p].first := prior_read;
  reading[p].final := rom_last(e) & iteration = iterations;
  if prior_read then
    assert !isundefined(prior[c].version) "first touch reads an empty prior slot";
    assert prior[c].sector = sector & prior[c].column = c "first touch reads another column's prior";
    reading[p].value.sector := sector;
    reading[p].value.base := prior[c].version;
    reading[p].value.count := 0;
  else
    assert !isundefined(posterior[c].count) "layer reads an unwritten posterior";
    assert posterior[c].sector = sector "layer reads another sector's posterior";
    reading[p].value := posterior[c];
  end;
  in_flight[c] := true;
  progress := true;

  read_count := read_count + 1;
  if read_count = WEIGHT then
    for q: 0..WEIGHT-1 do
      writeback[writeback_count] := reading[q];
      writeback_count := writeback_count + 1;
      undefine reading[q];
    end;
    read_count := 0;
  end;

  -- the window port aborts before R0 passes the look-ahead that it was granted against
  if owned then
    age := age + 1;
  end;

  if e = ENTRIES - 1 & iteration = window_iterations then
    window_open := false;
  end;
  if e = ENTRIES - 1 then
    position := 0;
    if iteration = iterations then
      active := false;
      undefine iteration;
      undefine iterations;
      undefine window_iterations;
    else
      iteration := iteration + 1;
    end;
  else
    position := e + 1;
  end;
end;

procedure home_write(m: message_t);
var
  c: column_t;
begin
  assert m.kind = WRITE "unexpected message from the write-back stage";
  c := m.column;
  assert in_flight[c] "write-back of a column that is not in flight";
  if owned then
    assert owned_column != c "W5 writes a column that the window port owns";
  end;
  assert owner[c] = m.sector "next sector writes a column before the output has read it";
  assert m.value.count = updates[c] + 1 "write-back based on a stale posterior";
  assert m.value.base = version[c] "write-back loses a refresh";
  posterior[c] := m.value;
  updates[c] := updates[c] + 1;
  in_flight[c] := false;
  if m.first then
    touched[c] := true;
  end;
  if m.final then
    awaiting[c] := true;
    if active & m.sector = sector then
      window_open := false;
    end;
  end;
end;

-- ownership is served once the column is free, or refused once the window has closed
function window_servable(m: message_t): boolean;
var
  c: column_t;
begin
  if m.kind = OWN then
    c := m.column;
    return !window_open | (!in_flight[c] & !awaiting[c] & !in_lookahead(c));
  else
    return true;
  end;
end;

procedure home_window(m: message_t);
var
  c: column_t;
  reply: message_t;
begin
  c := m.column;
  switch m.kind
  case OWN:
    assert !owned "second ownership request";
    undefine reply;
    reply.column := c;
    cover "ownership refused at the close" !window_open;
    if window_open then
      cover "ownership of an untouched column" !touched[c];
      owned := true;
      owned_column := c;
      owned_sector := sector;
      owned_slot := c;
      age := 0;
      reply.kind := OWNED;
      reply.touched := touched[c];
      if touched[c] then
        reply.value := posterior[c];
      end;
      reply.prior := prior[c];
      assert !isundefined(reply.prior.version) "window port reads an empty prior slot";
      assert reply.prior.sector = sector & reply.prior.column = c
        "window port reads a prior slot that another sector has taken";
    else
      reply.kind := REFUSED;
    end;
    send(HOME_WINDOW, reply);
  case COMMIT:
    assert owned & owned_column = c "commit from a window port that does not own the column";
    assert owner[c] = owned_sector "refresh of a column that another sector owns";
    assert touched[c] = m.touched "touched flag changed under the window port";
    assert !isundefined(prior[owned_slot].version) "refresh commit to an empty prior slot";
    assert prior[owned_slot].sector = owned_sector & prior[owned_slot].column = c
      "refresh commit to a prior slot that another sector has taken";
    cover "refresh of a touched column" m.touched;
    cover "refresh of an untouched column" !m.touched;
    cover "refresh commits after the window has closed" !window_open;
    if m.touched then
      posterior[c] := m.value;
    end;
    prior[owned_slot] := m.prior;
    version[c] := m.prior.version;
    release_ownership();
  case RELEASE:
    assert owned & owned_column = c "release from a window port that does not own the column";
    cover "release after the close" !window_open;
    release_ownership();
  else
    error "unexpected request from the window port";
  end;
end;

procedure window_receive(m: message_t);
begin
  switch m.kind
  case OWNED:
    assert job_state = JOB_ASK & m.column = job_column "window port receives an ownership it did not ask for";
    job_touched := m.touched;
    job_posterior := m.value;
    job_prior := m.prior;
    job_state := JOB_DATA;
  case REFUSED:
    assert job_state = JOB_ASK & m.column = job_column "window port receives a refusal it did not ask for";
    end_job();
  else
    error "window port receives an unexpected message";
  end;
end;

procedure home_output(m: message_t);
var
  c: column_t;
begin
  assert m.kind = OUTPUT_READ & m.column = output_column "unexpected request from the output port";
  c := m.column;
  assert owner[c] = output_sector "output reads a column that the next sector owns";
  assert posterior[c].sector = output_sector "output reads a later sector's write";
  assert posterior[c].count = updates[c] "output misses a layer update";
  assert posterior[c].base = version[c] "output misses a refresh";
  awaiting[c] := false;
  touched[c] := false;
  undefine posterior[c];
  owner[c] := (output_sector + 1) % 2;
  progress := true;
  updates[c] := 0;
  version[c] := 0;

  if c = COLUMNS - 1 then
    output_column := 0;
    output_sector := (output_sector + 1) % 2;
  else
    output_column := c + 1;
  end;
end;

procedure home_writer(m: message_t);
var
  s: slot_t;
begin
  assert m.kind = PRIOR_WRITE & m.column = gathered & m.sector = gather_sector
    "first-pass column out of order";
  s := gather_slot(m.column);
  if owned then
    assert owned_slot != s "first-pass writer and window port on one prior slot";
  end;
  prior[s].sector := gather_sector;
  prior[s].column := m.column;
  prior[s].version := 0;
  gathered := gathered + 1;
end;

-- the detector link routes a beat to the first-pass buffer (the writer's channel) or the refresh buffer
procedure llr_receive(m: message_t);
var
  w: message_t;
begin
  switch m.kind
  case FIRST_PASS:
    w := m;
    w.kind := PRIOR_WRITE;
    send(WRITER_HOME, w);
  case REFRESH:
    cover "refresh tagged for the previous sector" m.sector != sector & active;
    if active & window_open & m.sector = sector & refreshes = 0 then
      refresh_valid := true;
      refresh_column := m.column;
      refreshes := 1;
    end;
  else
    error "detector link carries an unexpected message";
  end;
end;

procedure detector_receive(m: message_t);
begin
  assert m.kind = EXTRINSIC "detector receives an unexpected message";
  assert extrinsic_tag(m) = m.value.sector "extrinsic beat carries another sector's tag";
  cover "extrinsic beat leaves after the next sector start" m.value.sector != sector;
end;

function servable(ch: channel_t): boolean;
begin
  switch ch
  case R0_HOME:
    cover "first touch waits for the output" rom_first(position) & iteration = 1 & awaiting[rom_column(position)] & !in_flight[rom_column(position)];
    cover "R0 waits for a write-back" in_flight[rom_column(position)];
    cover "R0 waits for the window port to give up" owned & age = LOOKAHEAD & !read_stalls();
    return !read_stalls() & !(owned & age = LOOKAHEAD);
  case WINDOW_HOME: return window_servable(net[ch].message);
  case OUTPUT_HOME: return awaiting[net[ch].message.column];
  case WRITER_HOME:
    cover "first-pass column waits for its slot" !slot_free(net[ch].message.column);
    return slot_free(net[ch].message.column);
  case LLR: return !net[WRITER_HOME].full & !refresh_valid;
  else return true;
  end;
end;

procedure deliver(ch: channel_t);
var
  m: message_t;
begin
  m := net[ch].message;
  net[ch].full := false;
  undefine net[ch].message;
  switch ch
  case R0_HOME: home_read(m);
  case WRITEBACK_HOME: home_write(m);
  case WINDOW_HOME: home_window(m);
  case HOME_WINDOW: window_receive(m);
  case OUTPUT_HOME: home_output(m);
  case WRITER_HOME: home_writer(m);
  case LLR: llr_receive(m);
  case EXT: detector_receive(m);
  end;
end;

startstate
begin
  for ch: channel_t do
    net[ch].full := false;
    undefine net[ch].message;
  end;

  active := false;
  position := 0;
  undefine iteration;
  undefine iterations;
  undefine window_iterations;
  sector := 0;
  window_open := false;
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
  release_ownership();
  gather_sector := 0;
  gathered := 0;
  refreshes := 0;

  for p: 0..WEIGHT-1 do undefine reading[p]; end;
  read_count := 0;
  for p: pending_t do undefine writeback[p]; end;
  writeback_count := 0;

  end_job();
  drop_refresh();
  walk := 0;

  output_column := 0;
  output_sector := 0;
  detector_column := 0;
  detector_refreshes := 0;
  progress := false;
end;

-- a request that the home cannot serve yet stays in its channel, as R0 holds its entry while it
-- stalls; a message that its receiver does not expect in its present state fails an assertion
ruleset ch: channel_t do
  rule "deliver"
    net[ch].full & servable(ch)
  ==>
  begin
    progress := false;
    deliver(ch);
  end;
end;

-- sector start once R0 has passed the last entry and all priors of the next sector are in
ruleset i: iteration_t; k: iteration_t do
  rule "sector start"
    !active & gathered = COLUMNS & !net[R0_HOME].full
  ==>
  var
    old: array[slot_t] of prior_t;
  begin
    progress := false;
    old := prior;
    for s: slot_t do
      if s < COLUMNS then
        prior[s] := old[(s + COLUMNS) % RING];
      else
        undefine prior[s];
      end;
    end;
    assert !owned "window job still owned at the next sector start";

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
    detector_column := 0;
    detector_refreshes := 0;
  end;
end;

-- a layer closes only while the write-back queue has room for it
rule "R0 asks for its entry"
  active & !net[R0_HOME].full
  & (read_count < WEIGHT - 1 | writeback_count = 0)
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := READ;
  m.column := rom_column(position);
  send(R0_HOME, m);
end;

rule "W5 write-back"
  writeback_count > 0 & !net[WRITEBACK_HOME].full
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := WRITE;
  m.column := writeback[0].column;
  m.sector := writeback[0].sector;
  m.value.sector := writeback[0].value.sector;
  m.value.base := writeback[0].value.base;
  m.value.count := writeback[0].value.count + 1;
  m.first := writeback[0].first;
  m.final := writeback[0].final;
  send(WRITEBACK_HOME, m);
  for p: 0..PENDING-2 do
    writeback[p] := writeback[p + 1];
  end;
  undefine writeback[PENDING - 1];
  writeback_count := writeback_count - 1;
end;

-- window port: refresh first, then the next extrinsic column once the extrinsic link is free
rule "window port asks for ownership"
  job_state = JOB_IDLE & window_open & !net[WINDOW_HOME].full
  & (refresh_valid | !net[EXT].full)
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := OWN;
  if refresh_valid then
    job_kind := JOB_REFRESH;
    job_column := refresh_column;
  else
    job_kind := JOB_EXTRINSIC;
    job_column := walk;
  end;
  m.column := job_column;
  send(WINDOW_HOME, m);
  job_state := JOB_ASK;
end;

rule "window port finishes"
  job_state = JOB_DATA & !net[WINDOW_HOME].full
  & (job_kind = JOB_REFRESH | !net[EXT].full)
==>
var
  m: message_t;
  beat: message_t;
  ext_value: count_t;
begin
  progress := false;
  undefine m;
  m.column := job_column;
  if job_touched then
    assert job_posterior.base = job_prior.version & job_posterior.sector = job_prior.sector
      "window port sees a posterior and prior that disagree";
  end;
  if job_kind = JOB_REFRESH then
    m.kind := COMMIT;
    m.touched := job_touched;
    m.prior := job_prior;
    m.prior.version := 1;
    if job_touched then
      m.value := job_posterior;
      m.value.base := 1;
    end;
    drop_refresh();
  else
    m.kind := RELEASE;
    if job_touched then
      ext_value := job_posterior.count;
    else
      ext_value := 0;
    end;
    assert owner[job_column] = job_prior.sector "extrinsic of a column that another sector owns";
    assert ext_value = updates[job_column] "extrinsic differs from posterior minus prior";
    cover "extrinsic of a touched column" job_touched;
    cover "extrinsic of an untouched column" !job_touched;
    undefine beat;
    beat.kind := EXTRINSIC;
    beat.sector := job_prior.sector;
    beat.value.sector := job_prior.sector;
    send(EXT, beat);
    walk := (walk + 1) % COLUMNS;
  end;
  send(WINDOW_HOME, m);
  end_job();
end;

-- an abort may come at any time; the home holds R0 back until it comes, as the ownership budget
-- runs out before R0 can pass the look-ahead
rule "window port aborts"
  job_state = JOB_DATA & !net[WINDOW_HOME].full
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := RELEASE;
  m.column := job_column;
  send(WINDOW_HOME, m);
  end_job();
  if !window_open then
    drop_refresh();
  end;
end;

rule "refresh dropped after the close"
  refresh_valid & !window_open & !(job_state != JOB_IDLE & job_kind = JOB_REFRESH)
==>
begin
  progress := false;
  cover "refresh dropped at the close" true;
  drop_refresh();
end;

rule "output port asks for the next column"
  !net[OUTPUT_HOME].full
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := OUTPUT_READ;
  m.column := output_column;
  send(OUTPUT_HOME, m);
end;

rule "detector sends a first-pass column"
  detector_column < COLUMNS & !net[LLR].full & detector_column = gathered + (net[WRITER_HOME].full ? 1 : 0)
==>
var
  m: message_t;
begin
  progress := false;
  undefine m;
  m.kind := FIRST_PASS;
  m.column := detector_column;
  m.sector := gather_sector;
  send(LLR, m);
  detector_column := detector_column + 1;
end;

ruleset c: column_t do
  rule "detector sends a refresh"
    active & detector_refreshes = 0 & !net[LLR].full
  ==>
  var
    m: message_t;
  begin
    progress := false;
    undefine m;
    m.kind := REFRESH;
    m.column := c;
    m.sector := sector;
    send(LLR, m);
    detector_refreshes := 1;
  end;
end;

invariant "window port owns no column in flight or awaiting output"
  owned -> (!in_flight[owned_column] & !awaiting[owned_column]);

invariant "prior and posterior agree on a touched column"
  forall c: column_t do
    (active & owner[c] = sector & touched[c] & !in_flight[c] & !(owned & owned_column = c)
     & !isundefined(prior[c].version) & prior[c].sector = sector & prior[c].column = c)
    -> (posterior[c].sector = sector & posterior[c].base = prior[c].version)
  end;

-- R0 and the output port can always move on, whatever the other agents do
liveness "R0 or the output port makes progress" progress;

liveness "the window port falls idle" job_state = JOB_IDLE & !refresh_valid & !net[EXT].full;
