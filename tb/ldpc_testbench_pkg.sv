package ldpc_testbench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMNS = 288;
  localparam int LANES = 128;
  localparam int ENTRIES = 1152;
  localparam int BEATS = 1152;
  localparam int MAX_WEIGHT = 48;
  localparam int MAX_STATES = 40;

  // run bookkeeping shared by the bench module and its classes
  longint cycle;
  int error_count;
  bit trace;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // random numbers independent of the simulator
  int unsigned random_state;

  function automatic void random_seed(int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // code description, read from the code file
  int entry_column[ENTRIES];
  int entry_shift[ENTRIES];
  int entry_layer[ENTRIES];
  int column_first_entry[COLUMNS];
  int column_last_entry[COLUMNS];
  bit code_ready;

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int beat_llr(logic [191:0] beat, int i);
    logic signed [5:0] raw;
    raw = beat[6*i +: 6];
    return int'(raw);
  endfunction

  function automatic logic [191:0] make_beat(int values[32]);
    logic [191:0] beat;
    beat = '0;
    for (int i = 0; i < 32; i++)
      beat[6*i +: 6] = values[i][5:0];
    return beat;
  endfunction

  // json reader for the schedule table
  function automatic string load_code(string path);
    int fd;
    int ch;
    bit in_text;
    bit in_number;
    bit negative;
    int number;
    string text;
    string token_text[$];
    int token_number[$];
    bit token_is_number[$];
    string fields[$];
    int values[$];
    int field_column;
    int field_shift;
    int field_layer;
    int stride;
    int i;

    code_ready = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return {"cannot open ", path};

    in_text = 0;
    in_number = 0;
    number = 0;
    negative = 0;
    text = "";
    while (1) begin
      ch = $fgetc(fd);
      if (in_text) begin
        if (ch == -1)
          break;
        if (ch == 34) begin
          token_text.push_back(text);
          token_number.push_back(0);
          token_is_number.push_back(0);
          in_text = 0;
        end else begin
          text = $sformatf("%s%c", text, ch[7:0]);
        end
        continue;
      end
      if (ch >= 48 && ch <= 57) begin
        number = number * 10 + (ch - 48);
        in_number = 1;
        continue;
      end
      if (in_number) begin
        token_text.push_back("");
        token_number.push_back(negative ? -number : number);
        token_is_number.push_back(1);
        in_number = 0;
        number = 0;
        negative = 0;
      end
      if (ch == -1)
        break;
      if (ch == 45) begin
        negative = 1;
      end else if (ch == 34) begin
        in_text = 1;
        text = "";
      end else if (ch == 91 || ch == 93 || ch == 58 || ch == 123 || ch == 125) begin
        token_text.push_back($sformatf("%c", ch[7:0]));
        token_number.push_back(0);
        token_is_number.push_back(0);
      end
    end
    $fclose(fd);

    // schedule_fields names the columns of each schedule row
    i = 0;
    while (i < token_text.size() && !(token_is_number[i] == 0 && token_text[i] == "schedule_fields"))
      i++;
    if (i >= token_text.size())
      return "no schedule_fields in the code file";
    i += 3;
    while (i < token_text.size() && token_text[i] != "]") begin
      fields.push_back(token_text[i]);
      i++;
    end

    i = 0;
    while (i + 1 < token_text.size() && !(token_is_number[i] == 0 && token_text[i] == "schedule" && token_text[i + 1] == ":"))
      i++;
    if (i + 1 >= token_text.size())
      return "no schedule in the code file";
    i += 2;
    begin
      int depth;
      depth = 0;
      while (i < token_text.size()) begin
        if (token_is_number[i])
          values.push_back(token_number[i]);
        else if (token_text[i] == "[")
          depth++;
        else if (token_text[i] == "]") begin
          depth--;
          if (depth == 0)
            break;
        end
        i++;
      end
    end

    field_column = -1;
    field_shift = -1;
    field_layer = -1;
    foreach (fields[f]) begin
      if (fields[f] == "column")
        field_column = f;
      if (fields[f] == "shift")
        field_shift = f;
      if (fields[f] == "layer")
        field_layer = f;
    end
    stride = fields.size();
    if (field_column < 0 || field_shift < 0 || field_layer < 0)
      return "schedule_fields lacks column, shift or layer";
    if (values.size() != ENTRIES * stride)
      return $sformatf("schedule has %0d numbers, expected %0d", values.size(), ENTRIES * stride);

    for (int c = 0; c < COLUMNS; c++)
      column_first_entry[c] = -1;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_column[e] = values[e * stride + field_column];
      entry_shift[e] = values[e * stride + field_shift];
      entry_layer[e] = values[e * stride + field_layer];
      if (entry_column[e] < 0 || entry_column[e] >= COLUMNS || entry_shift[e] < 0 || entry_shift[e] >= LANES)
        return $sformatf("schedule entry %0d out of range", e);
      if (e > 0 && entry_layer[e] < entry_layer[e - 1])
        return "schedule is not in layer order";
      if (column_first_entry[entry_column[e]] < 0)
        column_first_entry[entry_column[e]] = e;
      column_last_entry[entry_column[e]] = e;
    end
    for (int c = 0; c < COLUMNS; c++)
      if (column_first_entry[c] < 0)
        return $sformatf("column %0d is not in the schedule", c);
    code_ready = 1;
    return "";
  endfunction

  // expected results of one sector
  class outcome;
    string label;
    bit has_decision;
    logic [127:0] decision[COLUMNS];
    bit has_states;
    logic [1023:0] state[COLUMNS][MAX_STATES];
    int state_count[COLUMNS];
    int refresh_gap;

    function new(string label);
      this.label = label;
      has_decision = 0;
      has_states = 0;
      refresh_gap = -1;
      foreach (state_count[c])
        state_count[c] = 0;
    endfunction
  endclass

  // layered min-sum decoder with the fixed-point rules of the datapath
  class decoder;
    byte posterior[COLUMNS][LANES];
    byte prior[COLUMNS][LANES];
    byte message[ENTRIES][LANES];
    byte operand[MAX_WEIGHT][LANES];
    int updates[COLUMNS];
    int refresh_column;
    int refresh_gap;
    byte refresh_value[LANES];

    function new();
      refresh_column = -1;
      refresh_gap = 0;
    endfunction

    function void set_refresh(int column, int gap, logic [191:0] beats[4]);
      refresh_column = column;
      refresh_gap = gap;
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < 32; i++)
          refresh_value[32*q + i] = byte'(beat_llr(beats[q], i));
    endfunction

    function logic [1023:0] extrinsic(int column);
      logic [1023:0] value;
      for (int lane = 0; lane < LANES; lane++)
        value[8*lane +: 8] = 8'(saturate(int'(posterior[column][lane]) - int'(prior[column][lane])));
      return value;
    endfunction

    function void record(outcome result, int column);
      if (result.state_count[column] < MAX_STATES) begin
        result.state[column][result.state_count[column]] = extrinsic(column);
        result.state_count[column]++;
      end
    endfunction

    function void apply_refresh(outcome result);
      int column;
      column = refresh_column;
      if (updates[column] == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          prior[column][lane] = refresh_value[lane];
          posterior[column][lane] = refresh_value[lane];
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          posterior[column][lane] = byte'(saturate(int'(posterior[column][lane]) + int'(refresh_value[lane]) - int'(prior[column][lane])));
          prior[column][lane] = refresh_value[lane];
        end
        record(result, column);
      end
      result.refresh_gap = refresh_gap;
    endfunction

    function outcome run(logic [191:0] beats[BEATS], int iterations, int offset, string label);
      outcome result;
      int min1[LANES];
      int min2[LANES];
      int index[LANES];
      bit parity[LANES];
      int first;
      int width;
      int column;
      int shift;
      int lane;
      int value;
      int magnitude;
      bit sign;

      result = new(label);
      for (int c = 0; c < COLUMNS; c++) begin
        for (int q = 0; q < 4; q++)
          for (int i = 0; i < 32; i++) begin
            prior[c][32*q + i] = byte'(beat_llr(beats[4*c + q], i));
            posterior[c][32*q + i] = prior[c][32*q + i];
          end
        updates[c] = 0;
        result.state[c][0] = '0;
        result.state_count[c] = 1;
      end
      if (refresh_column >= 0 && refresh_gap == 0)
        apply_refresh(result);

      for (int iteration = 1; iteration <= iterations; iteration++) begin
        first = 0;
        while (first < ENTRIES) begin
          width = 1;
          while (first + width < ENTRIES && entry_layer[first + width] == entry_layer[first])
            width++;

          // read and minimum search
          for (int j = 0; j < LANES; j++) begin
            min1[j] = 31;
            min2[j] = 31;
            index[j] = 0;
            parity[j] = 0;
          end
          for (int k = 0; k < width; k++) begin
            column = entry_column[first + k];
            shift = entry_shift[first + k];
            for (int j = 0; j < LANES; j++) begin
              lane = (j + shift) % LANES;
              value = int'(posterior[column][lane]);
              if (iteration > 1)
                value = value - int'(message[first + k][j]);
              value = saturate(value);
              operand[k][j] = byte'(value);
              magnitude = absolute(value);
              if (magnitude > 31)
                magnitude = 31;
              if (magnitude < min1[j]) begin
                min2[j] = min1[j];
                min1[j] = magnitude;
                index[j] = k;
              end else if (magnitude < min2[j]) begin
                min2[j] = magnitude;
              end
              parity[j] ^= value < 0;
            end
          end

          // write-back
          for (int k = 0; k < width; k++) begin
            column = entry_column[first + k];
            shift = entry_shift[first + k];
            for (int j = 0; j < LANES; j++) begin
              lane = (j + shift) % LANES;
              magnitude = (k == index[j] ? min2[j] : min1[j]) - offset;
              if (magnitude < 0)
                magnitude = 0;
              sign = parity[j] ^ (operand[k][j] < 0);
              message[first + k][j] = byte'(sign ? -magnitude : magnitude);
              posterior[column][lane] = byte'(saturate(int'(operand[k][j]) + int'(message[first + k][j])));
            end
            updates[column]++;
            record(result, column);
            if (column == refresh_column && updates[column] == refresh_gap)
              apply_refresh(result);
          end
          first += width;
        end
      end

      for (int c = 0; c < COLUMNS; c++)
        for (int lane = 0; lane < LANES; lane++)
          result.decision[c][lane] = posterior[c][lane] < 0;
      result.has_decision = 1;
      result.has_states = 1;
      return result;
    endfunction
  endclass

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit vector_file(string path, int lines);
    int found;
    found = count_lines(path);
    if (found < 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    if (found != lines) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, found, lines));
      return 0;
    end
    return 1;
  endfunction

  // test vectors of one sector
  class sector_vectors;
    logic [191:0] llr[BEATS];
    logic [127:0] decoded[COLUMNS];
    logic [1023:0] snapshot[BEATS];
    bit has_snapshot;

    function bit load(string directory, int index);
      string path;
      path = $sformatf("%s/sector%0d_llr.hex", directory, index);
      if (!vector_file(path, BEATS))
        return 0;
      $readmemh(path, llr);
      path = $sformatf("%s/sector%0d_dec.hex", directory, index);
      if (!vector_file(path, COLUMNS))
        return 0;
      $readmemh(path, decoded);
      path = $sformatf("%s/sector%0d_snap.hex", directory, index);
      has_snapshot = 0;
      if (count_lines(path) >= 0) begin
        if (!vector_file(path, BEATS))
          return 0;
        $readmemh(path, snapshot);
        has_snapshot = 1;
      end
      return 1;
    endfunction

    // sat8(L - P) of a snapshot
    function logic [1023:0] snapshot_extrinsic(int column, int update);
      logic [1023:0] value;
      for (int lane = 0; lane < LANES; lane++)
        value[8*lane +: 8] = 8'(saturate(int'($signed(snapshot[4*column + update][8*lane +: 8]))
                                         - beat_llr(llr[4*column + lane/32], lane % 32)));
      return value;
    endfunction
  endclass

  // test vectors of one case
  class case_vectors;
    string name;
    int iterations;
    int offset;
    int window;
    int sectors;
    bit has_snapshots;
    sector_vectors sector[$];

    function new(string name);
      this.name = name;
      iterations = 0;
      offset = -1;
      window = 0;
      sectors = 0;
      has_snapshots = 0;
    endfunction

    function bit load(string directory);
      string path;
      string line;
      string key;
      int value;
      int fd;
      sector_vectors vectors;

      path = {directory, "/case.txt"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return 0;
      end
      while ($fgets(line, fd) > 0)
        if ($sscanf(line, "%s %d", key, value) == 2) begin
          if (key == "iterations")
            iterations = value;
          if (key == "offset")
            offset = value;
          if (key == "window")
            window = value;
          if (key == "sectors")
            sectors = value;
        end
      $fclose(fd);
      if (iterations < 1 || offset < 0 || window < 1 || sectors < 1) begin
        fail($sformatf("%s lacks iterations, offset, window or sectors", path));
        return 0;
      end
      for (int k = 0; k < sectors; k++) begin
        vectors = new;
        if (!vectors.load(directory, k))
          return 0;
        has_snapshots = vectors.has_snapshot;
        sector.push_back(vectors);
      end
      note($sformatf("case %s: %0d sectors, %0d iterations, offset %0d, window %0d%s", name, sectors, iterations,
                     offset, window, has_snapshots ? string'(", snapshots") : string'("")));
      return 1;
    endfunction
  endclass

  typedef class sector_record;

  // one beat on the detector link
  class link_beat;
    logic [191:0] data;
    int column;
    int quarter;
    bit next;
    int tag;
    longint release_cycle;
    int gate;
    bit echo;
    sector_record owner;

    function new(logic [191:0] data, int column, int quarter, bit next, int tag);
      this.data = data;
      this.column = column;
      this.quarter = quarter;
      this.next = next;
      this.tag = tag;
      release_cycle = 0;
      gate = 0;
      echo = 0;
      owner = null;
    endfunction
  endclass

  // a sector in flight through the decoder
  class sector_record;
    int serial;
    int tag;
    string label;
    logic [191:0] beats[BEATS];
    int iterations;
    int offset;
    int window;
    outcome options[$];
    bit option_alive[$];
    outcome observed;
    sector_record copy_from;
    int output_count;
    bit output_failed;
    int changed_column;
    int first_pass_accepted;
    longint last_first_pass_cycle;
    longint first_extrinsic_cycle;
    longint last_extrinsic_cycle;
    longint first_output_cycle;
    logic [1023:0] extrinsic_value[$];
    int extrinsic_column[$];
    longint extrinsic_cycle[$];
    real extrinsic_time[$];
    longint extrinsic_earliest_read[$];
    longint extrinsic_start_cycle[$];
    longint extrinsic_start;
    longint output_cycle[COLUMNS];
    int untouched_reads[$];
    logic [1023:0] extrinsic_buffer;
    int zero_extrinsics;

    function new(int serial, int tag, string label);
      this.serial = serial;
      this.tag = tag;
      this.label = label;
      observed = new({label, " observed"});
      copy_from = null;
      output_count = 0;
      output_failed = 0;
      changed_column = -1;
      first_pass_accepted = 0;
      last_first_pass_cycle = -1;
      first_extrinsic_cycle = -1;
      last_extrinsic_cycle = -1;
      first_output_cycle = -1;
      zero_extrinsics = 0;
      extrinsic_start = -1;
    endfunction

    function void add_option(outcome option);
      options.push_back(option);
      option_alive.push_back(1);
    endfunction

    function void zero_columns(int columns[$]);
      foreach (columns[m])
        for (int q = 0; q < 4; q++)
          beats[4*columns[m] + q] = '0;
    endfunction
  endclass

  // expected results from the vectors and from the bench's decoder
  class predictor;
    outcome state_cache[string];
    bit model_checked[string];

    // the bench's decoder must agree with the vectors before it predicts anything else
    function void check_model(case_vectors vectors, int index);
      decoder model;
      outcome result;
      string key;
      int wrong;
      key = $sformatf("%s/%0d", vectors.name, index);
      if (model_checked.exists(key) || !code_ready)
        return;
      model_checked[key] = 1;
      model = new;
      result = model.run(vectors.sector[index].llr, vectors.iterations, vectors.offset, "model");
      wrong = 0;
      for (int c = 0; c < COLUMNS; c++)
        if (result.decision[c] !== vectors.sector[index].decoded[c])
          wrong++;
      if (wrong != 0)
        fail($sformatf("bench decoder and %s disagree on %0d columns of the decoded data", key, wrong));
      if (vectors.sector[index].has_snapshot) begin
        wrong = 0;
        for (int c = 0; c < COLUMNS; c++)
          for (int u = 0; u < 4; u++)
            if (result.state[c][u + 1] !== vectors.sector[index].snapshot_extrinsic(c, u))
              wrong++;
        if (wrong != 0)
          fail($sformatf("bench decoder and %s disagree on %0d snapshots", key, wrong));
      end
    endfunction

    function void expect_vectors(sector_record s, case_vectors vectors, int index);
      outcome result;
      outcome states;
      decoder model;
      string key;
      int depth;

      if (s.iterations != vectors.iterations || s.offset != vectors.offset) begin
        fail($sformatf("bench error: %s runs %0d iterations with offset %0d, the vectors %0d and %0d", s.label,
                       s.iterations, s.offset, vectors.iterations, vectors.offset));
        return;
      end
      result = new("vectors");
      result.decision = vectors.sector[index].decoded;
      result.has_decision = 1;
      if (vectors.sector[index].has_snapshot && s.iterations == 1) begin
        for (int c = 0; c < COLUMNS; c++) begin
          result.state[c][0] = '0;
          for (int u = 0; u < 4; u++)
            result.state[c][u + 1] = vectors.sector[index].snapshot_extrinsic(c, u);
          result.state_count[c] = 5;
        end
        result.has_states = 1;
      end else if (code_ready) begin
        depth = s.window + 1 < s.iterations ? s.window + 1 : s.iterations;
        key = $sformatf("%s/%0d/%0d", vectors.name, index, depth);
        if (!state_cache.exists(key)) begin
          model = new;
          state_cache[key] = model.run(vectors.sector[index].llr, depth, vectors.offset, "states");
        end
        states = state_cache[key];
        result.state = states.state;
        result.state_count = states.state_count;
        result.has_states = 1;
      end
      s.add_option(result);
    endfunction

    function void expect_model(sector_record s, string label);
      decoder model;
      if (!code_ready) begin
        fail($sformatf("cannot predict %s: no code description", s.label));
        return;
      end
      model = new;
      s.add_option(model.run(s.beats, s.iterations, s.offset, label));
    endfunction

    // every commit point of one changed refresh, and its loss
    function void expect_refresh_options(sector_record s, int column, logic [191:0] data[4]);
      decoder model;
      s.changed_column = column;
      if (!code_ready) begin
        fail($sformatf("cannot predict the changed refresh of %s: no code description", s.label));
        return;
      end
      for (int gap = 0; gap <= 4 * s.window; gap++) begin
        model = new;
        model.set_refresh(column, gap, data);
        s.add_option(model.run(s.beats, s.iterations, s.offset, $sformatf("refresh after update %0d", gap)));
      end
      model = new;
      s.add_option(model.run(s.beats, s.iterations, s.offset, "refresh dropped"));
    endfunction
  endclass

  // beats waiting for the detector link
  class link;
    link_beat first_pass_queue[$];
    link_beat refresh_queue[$];
    link_beat current;
    int gap_percent;
    int gap_max;
    longint idle_until;
    bit take_refresh;
    int accepted_first_pass;
    int accepted_refresh;
    longint last_refresh_cycle;
    longint refresh_cycles[$];
    longint refresh_complete[int];
    longint first_pass_complete[int];
    longint worst_wait;

    function new();
      current = null;
      gap_percent = 0;
      gap_max = 1;
      idle_until = 0;
      take_refresh = 0;
      accepted_first_pass = 0;
      accepted_refresh = 0;
      last_refresh_cycle = -1;
      worst_wait = 0;
    endfunction

    function link_beat next_beat(int sectors_done, int latest_tag);
      bit first_pass_due;
      bit refresh_due;

      // an echo of a sector that has left the window port is never sent
      while (refresh_queue.size() > 0 && refresh_queue[0].release_cycle <= cycle && refresh_queue[0].echo
             && refresh_queue[0].quarter == 0 && refresh_queue[0].tag != latest_tag)
        for (int q = 0; q < 4 && refresh_queue.size() > 0; q++)
          void'(refresh_queue.pop_front());

      first_pass_due = first_pass_queue.size() > 0 && first_pass_queue[0].release_cycle <= cycle
                       && sectors_done >= first_pass_queue[0].gate;
      refresh_due = refresh_queue.size() > 0 && refresh_queue[0].release_cycle <= cycle;
      if (first_pass_due && refresh_due) begin
        take_refresh = !take_refresh;
        if (take_refresh)
          return refresh_queue.pop_front();
        return first_pass_queue.pop_front();
      end
      if (first_pass_due)
        return first_pass_queue.pop_front();
      if (refresh_due)
        return refresh_queue.pop_front();
      return null;
    endfunction

    function void accepted();
      if (current.release_cycle > 0 && cycle - current.release_cycle > worst_wait)
        worst_wait = cycle - current.release_cycle;
      if (current.quarter == 3) begin
        if (current.next)
          first_pass_complete[current.column] = cycle;
        else
          refresh_complete[current.column] = cycle;
      end
      if (current.next) begin
        accepted_first_pass++;
        if (current.owner != null) begin
          current.owner.first_pass_accepted++;
          current.owner.last_first_pass_cycle = cycle;
          if (trace && current.owner.first_pass_accepted == BEATS)
            note($sformatf("%s: last first-pass beat taken", current.owner.label));
        end
      end else begin
        accepted_refresh++;
        last_refresh_cycle = cycle;
        refresh_cycles.push_back(cycle);
      end
      current = null;
      if (gap_percent > 0 && random_range(0, 99) < gap_percent)
        idle_until = cycle + 1 + random_range(1, gap_max);
    endfunction

    function bit idle();
      return first_pass_queue.size() == 0 && refresh_queue.size() == 0 && current == null;
    endfunction

    function void first_pass_beat(sector_record owner, logic [191:0] data, int column, int quarter, int tag,
                                  longint release_cycle = 0, int gate = 0);
      link_beat beat;
      beat = new(data, column, quarter, 1'b1, tag);
      beat.owner = owner;
      beat.release_cycle = release_cycle;
      beat.gate = gate;
      first_pass_queue.push_back(beat);
    endfunction

    function void refresh_beat(logic [191:0] data, int column, int quarter, int tag, longint release_cycle = 0,
                               bit echo = 0);
      link_beat beat;
      beat = new(data, column, quarter, 1'b0, tag);
      beat.release_cycle = release_cycle;
      beat.echo = echo;
      refresh_queue.push_back(beat);
    endfunction

    function void sector(sector_record s, longint release_base = 0, int spacing = 0, int gate = 0);
      for (int b = 0; b < BEATS; b++)
        first_pass_beat(s, s.beats[b], b / 4, b % 4, s.tag, release_base + longint'(spacing) * b, gate);
    endfunction

    function void refresh(sector_record s, int column, longint release_cycle = 0, bit echo = 0);
      for (int q = 0; q < 4; q++)
        refresh_beat(s.beats[4*column + q], column, q, s.tag, release_cycle, echo);
    endfunction

    function void changed_refresh(sector_record s, int column, logic [191:0] data[4], longint release_cycle = 0);
      for (int q = 0; q < 4; q++)
        refresh_beat(data[q], column, q, s.tag, release_cycle, 1'b0);
    endfunction

    // first-pass beats that belong to no sector any more, after rst_n
    function int orphan(sector_record abandoned);
      link_beat kept[$];
      foreach (first_pass_queue[i])
        if (first_pass_queue[i].owner != abandoned) begin
          first_pass_queue[i].owner = null;
          first_pass_queue[i].gate = 0;
          kept.push_back(first_pass_queue[i]);
        end
      first_pass_queue = kept;
      refresh_queue.delete();
      if (current != null)
        current.owner = null;
      return first_pass_queue.size() + (current != null && current.next ? 1 : 0);
    endfunction
  endclass

  function automatic int effective_iterations(int value);
    if (value == 0)
      return 1;
    if (value > 8)
      return 8;
    return value;
  endfunction

  function automatic int effective_window(int value, int iterations);
    int window;
    window = value == 0 ? 1 : (value > 6 ? 6 : value);
    return window > iterations ? iterations : window;
  endfunction

  // columns of LLRs made up by the tests
  class column_maker;
    static function void random(output logic [191:0] data[4]);
      int values[32];
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 32; i++)
          values[i] = random_range(-32, 31);
        data[q] = make_beat(values);
      end
    endfunction

    // the strongest LLR of the other sign in every lane
    static function void opposite(input logic [191:0] original[4], output logic [191:0] data[4]);
      int values[32];
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 32; i++)
          values[i] = beat_llr(original[q], i) >= 0 ? -32 : 31;
        data[q] = make_beat(values);
      end
    endfunction
  endclass

  // one register access
  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic error;
    int waits;
    bit done;
    bit wait_allowed;

    function new(bit write, logic [11:0] address, logic [31:0] write_data);
      this.write = write;
      this.address = address;
      this.write_data = write_data;
      done = 0;
      waits = 0;
      wait_allowed = 0;
    endfunction

    function void check(bit expect_error);
      if (error !== expect_error)
        fail($sformatf("%s 0x%03h: pslverr %b, expected %b", write ? string'("write to") : string'("read of"), address, error,
                       expect_error));
      if (waits != 0 && !wait_allowed)
        fail($sformatf("%s 0x%03h took %0d wait states", write ? string'("write to") : string'("read of"), address, waits));
      if (!write && expect_error && read_data !== 32'd0)
        fail($sformatf("read of 0x%03h with pslverr returned 0x%08h, expected 0", address, read_data));
    endfunction

    function void expect_value(logic [31:0] expected, logic [31:0] mask, string name);
      check(0);
      if ((read_data & mask) !== (expected & mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, read_data, expected, mask));
    endfunction
  endclass

  // sectors in the decoder, their output and their extrinsics
  class scoreboard;
    sector_record live[$];
    sector_record retired[$];
    int next_serial;
    int next_tag;
    int sectors_done;
    int sectors_checked;
    longint dec_last_cycles[$];
    int ext_serial;
    int ext_column;
    int ext_quarter;
    int latest_tag;
    bit echo;
    int extrinsic_total;
    longint last_extrinsic_cycle;
    longint column_earliest_read;
    link detector;

    function new(link detector);
      this.detector = detector;
      next_serial = 0;
      next_tag = 0;
      sectors_checked = 0;
      extrinsic_total = 0;
      echo = 0;
      clear();
    endfunction

    function void clear();
      flush();
      live.delete();
      sectors_done = 0;
      dec_last_cycles.delete();
      ext_serial = -1;
      ext_column = 0;
      ext_quarter = 3;
      latest_tag = -1;
      last_extrinsic_cycle = cycle;
      column_earliest_read = -1;
    endfunction

    function void launch(sector_record s);
      live.push_back(s);
    endfunction

    // a sector of a case, with the settings that CONFIG gives it at its start
    function sector_record create(case_vectors vectors, int index, logic [31:0] config_value, string what = "");
      sector_record s;
      s = new(next_serial, next_tag, $sformatf("sector %0d (%s %0d%s)", next_serial, vectors.name, index, what));
      next_serial++;
      next_tag = (next_tag + 1) % 4;
      s.beats = vectors.sector[index].llr;
      s.iterations = effective_iterations(int'(config_value[3:0]));
      s.window = effective_window(int'(config_value[6:4]), s.iterations);
      s.offset = int'(config_value[10:8]);
      return s;
    endfunction

    function sector_record sector_of_tag(int tag);
      foreach (retired[i])
        if (retired[i].tag == tag)
          return retired[i];
      foreach (live[i])
        if (live[i].tag == tag)
          return live[i];
      return null;
    endfunction

    // extrinsics of a finished sector can still be on their way, so they are judged once a later sector's begin to arrive
    function void flush(int serial_limit = -1);
      sector_record kept[$];
      foreach (retired[i])
        if (serial_limit < 0 || retired[i].serial < serial_limit)
          check_extrinsic_values(retired[i]);
        else
          kept.push_back(retired[i]);
      retired = kept;
    endfunction

    function int extrinsic_mismatches(sector_record s, outcome option, bit report);
      int floor[COLUMNS];
      int bad;
      int found;
      int column;
      int zeros;
      int earlier;
      int lane;
      int untouched[$];
      logic [1023:0] value;

      foreach (floor[c])
        floor[c] = 0;
      bad = 0;
      zeros = 0;
      foreach (s.extrinsic_value[i]) begin
        column = s.extrinsic_column[i];
        value = s.extrinsic_value[i];
        found = -1;
        for (int st = floor[column]; st < option.state_count[column]; st++)
          if (option.state[column][st] === value) begin
            found = st;
            break;
          end
        if (found < 0) begin
          bad++;
          if (report && bad <= 4) begin
            earlier = -1;
            for (int st = 0; st < floor[column]; st++)
              if (option.state[column][st] === value)
                earlier = st;
            lane = 0;
            while (lane < LANES - 1 && value[8*lane +: 8] === option.state[column][floor[column]][8*lane +: 8])
              lane++;
            if (earlier >= 0)
              fail($sformatf("%s: extrinsic of column %0d (read %0d) returns to state %0d after state %0d", s.label,
                             column, i, earlier, floor[column]));
            else
              fail($sformatf("%s: extrinsic of column %0d (read %0d) is no state of the column (%s), lane %0d is %0d, state %0d has %0d",
                             s.label, column, i, option.label, lane, $signed(value[8*lane +: 8]), floor[column],
                             $signed(option.state[column][floor[column]][8*lane +: 8])));
          end
        end else begin
          // a read that must have seen the column touched takes the first touched state that matches, if any
          if (found == 0 && !untouched_allowed(s, i, 0))
            for (int st = 1; st < option.state_count[column]; st++)
              if (option.state[column][st] === value) begin
                found = st;
                break;
              end
          floor[column] = found;
          if (found == 0) begin
            zeros++;
            untouched.push_back(i);
            if (!untouched_allowed(s, i, report))
              bad++;
          end
        end
      end
      if (bad == 0) begin
        s.zero_extrinsics = zeros;
        s.untouched_reads = untouched;
      end
      return bad;
    endfunction

    // latest cycle of a column's first write-back, from the first dec beat. R0 takes at most one entry a cycle
    // and the stages after it never stall, so column 0's last write of the sector follows it by at least the
    // entries between them.
    function longint touched_by(sector_record s, int column);
      longint entries;
      if (s.first_output_cycle < 0)
        return -1;
      entries = longint'(s.iterations - 1) * ENTRIES + column_last_entry[0] - column_first_entry[column];
      if (entries <= 0)
        return -1;
      return s.first_output_cycle - entries;
    endfunction

    // every first touch is in iteration 1 and a column is output after its last write, so a read that surely
    // came after the column's own dec beat, or after any dec beat of a sector of two or more iterations, must
    // see the column touched
    function bit untouched_allowed(sector_record s, int read, bit report);
      int column;
      longint earliest;
      longint walked;
      longint touched;
      column = s.extrinsic_column[read];
      earliest = s.extrinsic_earliest_read[read];
      // a column is read only after the beats of the column two places before it in the walk have left, and
      // its touched flag is sampled a cycle before the read
      walked = read >= 2 ? s.extrinsic_cycle[read - 2] - 4 : -1;
      touched = code_ready ? touched_by(s, column) : -1;
      if (touched >= 0 && walked >= touched) begin
        if (report)
          fail($sformatf("%s: extrinsic of column %0d is 0 in every lane (beat at cycle %0d, %0.3f ns), read at cycle %0d or later, after the column's first write-back at cycle %0d at the latest (first dec beat at cycle %0d)",
                         s.label, column, s.extrinsic_cycle[read], s.extrinsic_time[read], walked, touched,
                         s.first_output_cycle));
        return 0;
      end
      if (earliest < 0)
        return 1;
      if (s.output_count > column && earliest > s.output_cycle[column]) begin
        if (report)
          fail($sformatf("%s: extrinsic of column %0d is 0 in every lane (beat at cycle %0d, %0.3f ns), read at cycle %0d or later, after the column left on dec at cycle %0d",
                         s.label, column, s.extrinsic_cycle[read], s.extrinsic_time[read], earliest,
                         s.output_cycle[column]));
        return 0;
      end
      if (s.iterations > 1 && s.first_output_cycle >= 0 && earliest > s.first_output_cycle) begin
        if (report)
          fail($sformatf("%s: extrinsic of column %0d is 0 in every lane (beat at cycle %0d, %0.3f ns), read at cycle %0d or later, in the last iteration (first dec beat at cycle %0d)",
                         s.label, column, s.extrinsic_cycle[read], s.extrinsic_time[read], earliest,
                         s.first_output_cycle));
        return 0;
      end
      return 1;
    endfunction

    function void check_extrinsic_values(sector_record s);
      outcome first;
      first = null;
      foreach (s.options[i])
        if (s.option_alive[i] && s.options[i].has_states) begin
          if (first == null)
            first = s.options[i];
          if (extrinsic_mismatches(s, s.options[i], 0) == 0) begin
            if (s.extrinsic_value.size() > 0)
              note($sformatf("%s: %0d extrinsic columns match the states of %s (%0d untouched)", s.label,
                             s.extrinsic_value.size(), s.options[i].label, s.zero_extrinsics));
            foreach (s.untouched_reads[k])
              if (k < 3)
                note($sformatf("%s: column %0d read untouched, %0d cycles after the last first-pass beat", s.label,
                               s.extrinsic_column[s.untouched_reads[k]],
                               s.extrinsic_cycle[s.untouched_reads[k]] - s.last_first_pass_cycle));
            return;
          end
        end
      if (first != null)
        void'(extrinsic_mismatches(s, first, 1));
    endfunction

    function void sector_finished(sector_record s);
      int alive;
      int differ;
      string chosen;
      void'(live.pop_front());
      sectors_done++;
      dec_last_cycles.push_back(cycle);
      s.observed.has_decision = 1;

      if (s.copy_from != null) begin
        differ = 0;
        foreach (s.observed.decision[c])
          if (s.observed.decision[c] !== s.copy_from.observed.decision[c])
            differ++;
        if (differ != 0)
          fail($sformatf("%s: %0d columns differ from %s", s.label, differ, s.copy_from.label));
      end
      if (s.options.size() == 0 && s.copy_from == null)
        fail($sformatf("%s: no expected result", s.label));

      alive = 0;
      chosen = "";
      foreach (s.options[i])
        if (s.option_alive[i]) begin
          if (alive == 0)
            chosen = s.options[i].label;
          alive++;
        end
      if (s.options.size() > 0 && alive == 0) begin
        differ = 0;
        foreach (s.observed.decision[c])
          if (s.observed.decision[c] !== s.options[0].decision[c])
            differ++;
        fail($sformatf("%s: decoded data matches no expected result, %0d of 288 columns differ from %s", s.label,
                       differ, s.options[0].label));
      end else begin
        sectors_checked++;
        note($sformatf("%s tag %0d: decoded data matches %s%s", s.label, s.tag, chosen,
                       alive > 1 ? $sformatf(" and %0d more", alive - 1) : ""));
      end
      if (alive > 0) begin
        if (ext_serial > s.serial)
          check_extrinsic_values(s);
        else
          retired.push_back(s);
      end
    endfunction

    function void take_output(logic [127:0] data, logic last);
      sector_record s;
      int n;
      if (live.size() == 0) begin
        fail($sformatf("dec beat with no sector in the decoder (dec_last %b)", last));
        return;
      end
      s = live[0];
      n = s.output_count;
      if (n == 0) begin
        s.first_output_cycle = cycle;
        if (trace)
          note($sformatf("%s: first dec beat", s.label));
      end
      if (last !== (n == COLUMNS - 1))
        fail($sformatf("%s: dec_last is %b on column %0d", s.label, last, n));
      s.observed.decision[n] = data;
      s.output_cycle[n] = cycle;
      foreach (s.options[i])
        if (s.option_alive[i] && s.options[i].decision[n] !== data) begin
          s.option_alive[i] = 0;
          if (i == 0 && !s.output_failed && s.options.size() == 1) begin
            s.output_failed = 1;
            fail($sformatf("%s: column %0d decoded 0x%032h, expected 0x%032h", s.label, n, data,
                           s.options[i].decision[n]));
          end
        end
      s.output_count++;
      if (n == COLUMNS - 1)
        sector_finished(s);
    endfunction

    // idle: det_ext_ready was high in every cycle since the last extrinsic beat
    function void take_extrinsic(logic [255:0] data, int column, int quarter, int tag, bit idle);
      sector_record s;
      longint gap;
      extrinsic_total++;
      s = sector_of_tag(tag);
      if (s == null) begin
        fail($sformatf("extrinsic beat tagged %0d (column %0d) with no such sector in the decoder", tag, column));
        return;
      end
      if (column >= COLUMNS)
        fail($sformatf("%s: extrinsic beat of column %0d", s.label, column));
      if (s.serial < ext_serial) begin
        fail($sformatf("extrinsic beat of %s after beats of a later sector", s.label));
      end else if (s.serial != ext_serial) begin
        flush(s.serial);
        if (ext_serial >= 0 && ext_quarter != 3)
          fail($sformatf("the extrinsic walk before %s stopped at quarter %0d of column %0d", s.label, ext_quarter,
                         ext_column));
        if (column != 0 || quarter != 0)
          fail($sformatf("%s: the extrinsic walk starts at column %0d quarter %0d", s.label, column, quarter));
        s.first_extrinsic_cycle = cycle;
      end else if (ext_quarter == 3) begin
        if (column != (ext_column + 1) % COLUMNS || quarter != 0)
          fail($sformatf("%s: extrinsic column %0d quarter %0d follows column %0d quarter 3", s.label, column,
                         quarter, ext_column));
      end else if (column != ext_column || quarter != ext_quarter + 1) begin
        fail($sformatf("%s: extrinsic column %0d quarter %0d follows column %0d quarter %0d", s.label, column,
                       quarter, ext_column, ext_quarter));
      end
      // a beat that follows a long wait with det_ext_ready high comes at most 32 cycles after its read
      if (quarter == 0) begin
        gap = cycle - last_extrinsic_cycle;
        column_earliest_read = idle && gap > 32 ? cycle - 32 : -1;
      end
      last_extrinsic_cycle = cycle;
      ext_serial = s.serial;
      ext_column = column;
      ext_quarter = quarter;
      latest_tag = s.tag;
      s.last_extrinsic_cycle = cycle;
      s.extrinsic_buffer[256*quarter +: 256] = data;
      if (quarter == 0)
        s.extrinsic_start = cycle;
      if (quarter == 3 && column < COLUMNS) begin
        s.extrinsic_value.push_back(s.extrinsic_buffer);
        s.extrinsic_column.push_back(column);
        s.extrinsic_cycle.push_back(cycle);
        s.extrinsic_time.push_back($realtime);
        s.extrinsic_earliest_read.push_back(column_earliest_read);
        s.extrinsic_start_cycle.push_back(s.extrinsic_start);
        if (trace)
          note($sformatf("%s: extrinsic column %0d", s.label, column));
        if (echo && column != s.changed_column)
          detector.refresh(s, column, 0, 1'b1);
      end
    endfunction

    function bit walked_to(sector_record s, int column, int quarter);
      return ext_serial == s.serial && (ext_column > column || (ext_column == column && ext_quarter >= quarter));
    endfunction
  endclass

endpackage
