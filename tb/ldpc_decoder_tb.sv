module ldpc_decoder_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ldpc_testbench_pkg::*;

  localparam logic [11:0] CONFIG_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SECTORS_ADDRESS = 12'h008;
  localparam logic [11:0] DROP_COLUMN_ADDRESS = 12'h00C;
  localparam logic [11:0] DROP_REFRESH_ADDRESS = 12'h010;
  localparam logic [11:0] DROP_GATHER_ADDRESS = 12'h014;
  localparam logic [11:0] DROP_SYNC_ADDRESS = 12'h018;
  localparam logic [11:0] FILLED_ADDRESS = 12'h01C;
  localparam logic [11:0] ID_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0128;
  localparam int ITERATION_CYCLES = 1152;
  localparam int SECTOR_CYCLES = 9216;
  localparam int LINE_RATE_SPACING = 8;
  localparam int START_DELAY = 4;
  // cycles from a refresh's last beat to its prior read when the prior is free, not seen at the ports
  localparam int REFRESH_READ_DELAY = 5;

  // clocks and resets
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;
  real clk_period;

  // detector input
  logic det_llr_valid;
  logic det_llr_ready;
  logic [191:0] det_llr_data;
  logic [8:0] det_llr_column;
  logic [1:0] det_llr_quarter;
  logic det_llr_next;
  logic [1:0] det_llr_sector;

  // extrinsic output
  logic det_ext_valid;
  logic det_ext_ready;
  logic [255:0] det_ext_data;
  logic [8:0] det_ext_column;
  logic [1:0] det_ext_quarter;
  logic [1:0] det_ext_sector;

  // decoded output
  logic dec_valid;
  logic dec_ready;
  logic [127:0] dec_data;
  logic dec_last;

  // registers
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // test
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .det_llr_valid  (det_llr_valid),
    .det_llr_ready  (det_llr_ready),
    .det_llr_data   (det_llr_data),
    .det_llr_column (det_llr_column),
    .det_llr_quarter(det_llr_quarter),
    .det_llr_next   (det_llr_next),
    .det_llr_sector (det_llr_sector),
    .det_ext_valid  (det_ext_valid),
    .det_ext_ready  (det_ext_ready),
    .det_ext_data   (det_ext_data),
    .det_ext_column (det_ext_column),
    .det_ext_quarter(det_ext_quarter),
    .det_ext_sector (det_ext_sector),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // run control
  string test_name;
  string case_name;
  string cases_directory;
  string code_path;
  int seed;
  longint watchdog_cycles;
  bit checks_armed;
  link detector;
  scoreboard board;
  predictor prediction;
  case_vectors loaded_cases[string];
  logic [31:0] config_value;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.714;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.1;
    forever #2.5 apb_clk = ~apb_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("%s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
      finish_run();
    end

  function automatic case_vectors load_case(string name);
    case_vectors vectors;
    if (loaded_cases.exists(name))
      return loaded_cases[name];
    vectors = new(name);
    if (!vectors.load({cases_directory, "/", name}))
      return null;
    loaded_cases[name] = vectors;
    return vectors;
  endfunction

  function automatic sector_record new_sector(case_vectors vectors, int index, string what = "");
    return board.create(vectors, index, config_value, what);
  endfunction

  // apb requester
  apb_request apb_queue[$];

  initial begin : apb_requester
    apb_request request;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    forever begin
      @(posedge apb_clk);
      if (apb_queue.size() > 0) begin
        request = apb_queue.pop_front();
        #0.1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.write_data;
        @(posedge apb_clk);
        #0.1;
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_clk);
          if (apb_pready === 1'b1 || request.waits >= 100)
            break;
          request.waits++;
        end
        if (apb_pready !== 1'b1)
          fail($sformatf("apb transfer to 0x%03h never completed", request.address));
        request.read_data = apb_prdata;
        request.error = apb_pslverr;
        request.done = 1;
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    end
  end

  task automatic apb_access(apb_request request);
    apb_queue.push_back(request);
    while (!request.done)
      @(posedge apb_clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    apb_request request;
    request = new(1'b1, address, value);
    apb_access(request);
    request.check(expect_error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    apb_request request;
    request = new(1'b0, address, 32'd0);
    apb_access(request);
    request.check(expect_error);
    value = request.read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    apb_request request;
    request = new(1'b0, address, 32'd0);
    apb_access(request);
    request.expect_value(expected, mask, name);
  endtask

  // a status copy is at most 100 ns old
  task automatic settle_status();
    #120;
  endtask

  task automatic write_config(int iterations, int window, int offset);
    logic [31:0] value;
    value = 32'd0;
    value[3:0] = iterations[3:0];
    value[6:4] = window[2:0];
    value[10:8] = offset[2:0];
    apb_write(CONFIG_ADDRESS, value);
    config_value = value;
  endtask

  task automatic expect_counters(int column, int refresh, int gather, int sync, int filled, string where);
    expect_register(DROP_COLUMN_ADDRESS, column, {"DROP_COLUMN ", where});
    if (refresh >= 0)
      expect_register(DROP_REFRESH_ADDRESS, refresh, {"DROP_REFRESH ", where});
    expect_register(DROP_GATHER_ADDRESS, gather, {"DROP_GATHER ", where});
    expect_register(DROP_SYNC_ADDRESS, sync, {"DROP_SYNC ", where});
    expect_register(FILLED_ADDRESS, filled, {"FILLED ", where});
  endtask

  task automatic check_clean_counters(int sectors, string where);
    settle_status();
    expect_counters(0, -1, 0, 0, 0, where);
    expect_register(SECTORS_ADDRESS, sectors, {"SECTORS ", where}, 32'h0000_FFFF);
  endtask

  task automatic report_refresh_drops();
    logic [31:0] value;
    apb_read(DROP_REFRESH_ADDRESS, value);
    note($sformatf("%0d refresh beats taken, DROP_REFRESH %0d", detector.accepted_refresh, value));
  endtask

  // detector link
  always @(posedge clk) begin : link_driver
    if (det_llr_valid === 1'b1 && det_llr_ready === 1'b1 && detector.current != null)
      detector.accepted();
    if (detector.current == null && cycle + 1 >= detector.idle_until)
      detector.current = detector.next_beat(board.sectors_done, board.latest_tag);
    if (detector.current != null) begin
      det_llr_valid <= 1'b1;
      det_llr_data <= detector.current.data;
      det_llr_column <= 9'(detector.current.column);
      det_llr_quarter <= 2'(detector.current.quarter);
      det_llr_next <= detector.current.next;
      det_llr_sector <= 2'(detector.current.tag);
    end else begin
      det_llr_valid <= 1'b0;
    end
  end

  // decoded output
  int dec_ready_percent;
  longint dec_hold_until;
  bit dec_pending;
  logic [128:0] dec_pending_beat;

  always @(posedge clk) begin : output_monitor
    if (rst_n !== 1'b1 || !checks_armed) begin
      dec_pending = 0;
    end else begin
      if (dec_pending && !(dec_valid === 1'b1 && {dec_last, dec_data} === dec_pending_beat))
        fail("dec_valid fell or the dec beat changed before its transfer");
      dec_pending = 0;
      if (dec_valid === 1'b1) begin
        if (dec_ready) begin
          board.take_output(dec_data, dec_last);
        end else begin
          dec_pending = 1;
          dec_pending_beat = {dec_last, dec_data};
        end
      end else if (dec_valid !== 1'b0) begin
        fail("dec_valid is unknown");
      end
    end
    dec_ready <= cycle + 1 >= dec_hold_until && random_range(0, 99) < dec_ready_percent;
  end

  // extrinsic output
  int ext_ready_percent;
  longint ext_hold_until;
  bit ext_pending;
  logic [268:0] ext_pending_beat;
  bit ext_ready_held;

  always @(posedge clk) begin : extrinsic_monitor
    if (rst_n !== 1'b1 || !checks_armed) begin
      ext_pending = 0;
    end else begin
      if (ext_pending && !(det_ext_valid === 1'b1
                           && {det_ext_sector, det_ext_quarter, det_ext_column, det_ext_data} === ext_pending_beat))
        fail("det_ext_valid fell or the extrinsic beat changed before its transfer");
      ext_pending = 0;
      if (det_ext_valid === 1'b1) begin
        if (det_ext_ready) begin
          board.take_extrinsic(det_ext_data, int'(det_ext_column), int'(det_ext_quarter), int'(det_ext_sector),
                               ext_ready_held);
          ext_ready_held = 1;
        end else begin
          ext_pending = 1;
          ext_pending_beat = {det_ext_sector, det_ext_quarter, det_ext_column, det_ext_data};
        end
      end else if (det_ext_valid !== 1'b0) begin
        fail("det_ext_valid is unknown");
      end
    end
    if (!det_ext_ready || rst_n !== 1'b1)
      ext_ready_held = 0;
    det_ext_ready <= cycle + 1 >= ext_hold_until && random_range(0, 99) < ext_ready_percent;
  end

  // nothing is offered or taken in reset
  always @(posedge clk)
    if (checks_armed && rst_n === 1'b0 && (det_llr_ready !== 1'b0 || det_ext_valid !== 1'b0 || dec_valid !== 1'b0))
      fail($sformatf("in rst_n: det_llr_ready %b det_ext_valid %b dec_valid %b", det_llr_ready, det_ext_valid, dec_valid));

  always @(posedge apb_clk)
    if (checks_armed && apb_rst_n === 1'b0 && apb_pready !== 1'b0)
      fail($sformatf("in apb_rst_n: apb_pready %b", apb_pready));

  always @(posedge clk)
    if (checks_armed && rst_n === 1'b1 && det_llr_ready !== 1'b0 && det_llr_ready !== 1'b1)
      fail("det_llr_ready is unknown");

  function automatic void clear_clk_side();
    board.clear();
    detector.refresh_queue.delete();
    dec_pending = 0;
    ext_pending = 0;
  endfunction

  // rst_n falls between clock edges, and the ready and valid outputs must follow before the next edge
  task automatic assert_rst_n();
    rst_n = 1'b0;
    #0.01;
    if (det_llr_ready !== 1'b0 || det_ext_valid !== 1'b0 || dec_valid !== 1'b0)
      fail($sformatf("after rst_n fell, before a clock edge: det_llr_ready %b det_ext_valid %b dec_valid %b",
                     det_llr_ready, det_ext_valid, dec_valid));
    clear_clk_side();
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    clear_clk_side();
    detector.first_pass_queue.delete();
    detector.current = null;
    repeat (12)
      @(posedge clk);
    repeat (3)
      @(posedge apb_clk);
    checks_armed = 1;
    #0.3;
    rst_n = 1'b1;
    #1.7;
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge apb_clk);
    repeat (4)
      @(posedge clk);
    config_value = CONFIG_RESET;
  endtask

  task automatic wait_sectors(int count);
    while (board.sectors_done < count)
      @(posedge clk);
  endtask

  task automatic wait_extrinsic(sector_record s, int column = 0, int quarter = 0);
    while (!board.walked_to(s, column, quarter) && s.output_count < COLUMNS)
      @(posedge clk);
    if (!board.walked_to(s, column, quarter))
      fail($sformatf("%s: the extrinsic walk never reached column %0d quarter %0d", s.label, column, quarter));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_link_idle();
    while (!detector.idle())
      @(posedge clk);
    @(posedge clk);
  endtask

  function automatic int latest_first_touch_column();
    int column;
    column = COLUMNS - 1;
    if (code_ready)
      for (int c = 0; c < COLUMNS; c++)
        if (column_first_entry[c] > column_first_entry[column])
          column = c;
    return column;
  endfunction

  // sustained workload at the line rate
  task automatic run_workload();
    case_vectors vectors;
    sector_record s;
    int count;
    int index;
    longint base;
    longint interval;
    longint worst;

    vectors = load_case(case_name == "" ? "noisy_8it" : case_name);
    if (vectors == null)
      return;
    if (!$value$plusargs("sectors=%d", count))
      count = 3;
    if (count < 2)
      count = 2;
    watchdog_cycles = longint'(count + 3) * SECTOR_CYCLES;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    prediction.check_model(vectors, 0);
    board.echo = 1;
    base = cycle + 4;
    for (int n = 0; n < count; n++) begin
      index = n % vectors.sectors;
      s = new_sector(vectors, index);
      prediction.expect_vectors(s, vectors, index);
      board.launch(s);
      detector.sector(s, base + longint'(n) * SECTOR_CYCLES, LINE_RATE_SPACING, 0);
    end
    wait_sectors(count);

    worst = 0;
    for (int n = 1; n < board.dec_last_cycles.size(); n++) begin
      interval = board.dec_last_cycles[n] - board.dec_last_cycles[n - 1];
      note($sformatf("%0d cycles between dec_last %0d and %0d", interval, n - 1, n));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE sector_cycles %0d", worst);
    if (worst > SECTOR_CYCLES)
      fail($sformatf("%0d cycles a sector, more than %0d", worst, SECTOR_CYCLES));
    check_clean_counters(count, "after the workload");
    report_refresh_drops();
  endtask

  // bit-exact decoding of one case
  task automatic run_exact();
    case_vectors vectors;
    sector_record s;
    int count;
    int index;

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    count = vectors.sectors < 2 ? 2 : vectors.sectors;
    watchdog_cycles = longint'(count + 2) * (vectors.iterations + 1) * ITERATION_CYCLES + 5000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    for (int k = 0; k < vectors.sectors; k++)
      prediction.check_model(vectors, k);
    board.echo = vectors.iterations > 1;
    for (int n = 0; n < count; n++) begin
      index = n % vectors.sectors;
      s = new_sector(vectors, index);
      prediction.expect_vectors(s, vectors, index);
      board.launch(s);
      detector.sector(s, 0, 0, n > 0 ? n - 1 : 0);
    end
    wait_sectors(count);
    check_clean_counters(count, "after the last sector");
    report_refresh_drops();
  endtask

  // long back-pressure on every link
  task automatic run_backpressure();
    case_vectors vectors;
    sector_record s[4];
    int index;

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    watchdog_cycles = 4 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 20000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    board.echo = 1;
    detector.gap_percent = 25;
    detector.gap_max = 12;
    ext_ready_percent = 70;
    dec_ready_percent = 60;
    for (int n = 0; n < 4; n++) begin
      index = n % vectors.sectors;
      s[n] = new_sector(vectors, index);
      prediction.expect_vectors(s[n], vectors, index);
      board.launch(s[n]);
      detector.sector(s[n], 0, 0, n > 0 ? n - 1 : 0);
    end

    fork
      begin
        while (detector.accepted_first_pass < BEATS + 600)
          @(posedge clk);
        detector.idle_until = cycle + 1500;
        note("det_llr_valid low for 1500 cycles inside a first-pass sector");
      end
      begin
        wait_extrinsic(s[1], 20, 0);
        ext_hold_until = cycle + 3000;
        note("det_ext_ready low for 3000 cycles across the window close");
      end
      begin
        while (s[0].output_count < 100)
          @(posedge clk);
        dec_hold_until = cycle + 3000;
        note("dec_ready low for 3000 cycles inside a sector's output");
        while (s[2].output_count < 1)
          @(posedge clk);
        dec_hold_until = cycle + 1200;
        note("dec_ready low for 1200 cycles across a sector hand-over");
      end
    join_none

    wait_sectors(4);
    check_clean_counters(4, "after back-pressure");
    report_refresh_drops();
  endtask

  // refreshes with unchanged and with changed LLRs
  task automatic run_refresh();
    case_vectors vectors;
    sector_record a;
    sector_record b;
    sector_record c;
    sector_record d;
    sector_record e;
    int restored;
    int changed;
    int storm;
    int second;
    int early;
    logic [191:0] original[4];
    logic [191:0] wrong[4];
    logic [191:0] fresh[4];
    logic [191:0] early_original[4];

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    second = 1 % vectors.sectors;
    watchdog_cycles = 5 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 12000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    for (int k = 0; k < vectors.sectors; k++)
      prediction.check_model(vectors, k);

    a = new_sector(vectors, 0, ", unchanged refreshes");
    prediction.expect_vectors(a, vectors, 0);
    board.launch(a);
    detector.sector(a);

    // the column is sent wrong and set right by a refresh before its first touch
    restored = latest_first_touch_column();
    b = new_sector(vectors, second, $sformatf(", column %0d restored by refresh", restored));
    for (int q = 0; q < 4; q++)
      original[q] = b.beats[4*restored + q];
    column_maker::opposite(original, wrong);
    for (int q = 0; q < 4; q++)
      b.beats[4*restored + q] = wrong[q];
    prediction.expect_vectors(b, vectors, second);
    prediction.expect_refresh_options(b, restored, original);
    board.launch(b);
    detector.sector(b);

    changed = random_range(1, 40);
    c = new_sector(vectors, 0, $sformatf(", changed refresh of column %0d", changed));
    column_maker::random(fresh);
    prediction.expect_refresh_options(c, changed, fresh);
    board.launch(c);
    detector.sector(c, 0, 0, 1);

    d = new_sector(vectors, second);
    prediction.expect_vectors(d, vectors, second);
    board.launch(d);
    detector.sector(d, 0, 0, 2);

    // column 170 after a sector that touched it, refreshed between the free prior cycles at entries 92 and 124.
    // Untouched, it commits at entries 124 to 130, before its first read at entry 192. Taken as touched, it waits
    // for its posterior and steps, misses its budget before the free entry 156 and then meets its look-ahead, so it
    // lands after that read.
    early = 170;
    if (code_ready && (column_first_entry[early] < 156 || column_first_entry[early] > 196))
      fail($sformatf("column %0d is first read at entry %0d, outside entries 156 to 196 (clear of the look-ahead at entry 124, in it at entry 165), so the case does not apply",
                     early, column_first_entry[early]));
    e = new_sector(vectors, 0, $sformatf(", column %0d restored after a sector that touched it", early));
    column_beats(e, early, early_original);
    column_maker::opposite(early_original, wrong);
    for (int q = 0; q < 4; q++)
      e.beats[4*early + q] = wrong[q];
    prediction.expect_vectors(e, vectors, 0);
    prediction.expect_refresh_options(e, early, early_original);
    for (int i = 2; i < e.options.size(); i++)
      if (same_decision(e.options[i], e.options[0]))
        fail($sformatf("%s: %s decodes as the refresh before the first touch, so the case cannot tell them apart",
                       e.label, e.options[i].label));
    board.launch(e);
    detector.sector(e, 0, 0, 3);

    fork
      begin
        wait_extrinsic(a);
        storm = 0;
        while (cycle < a.first_extrinsic_cycle + a.window * ITERATION_CYCLES - 250) begin
          detector.refresh(a, random_range(0, COLUMNS - 1));
          storm++;
          wait_cycles(random_range(6, 20));
        end
        note($sformatf("%0d unchanged refreshes queued in the window of %s", storm, a.label));
      end
      begin
        wait_extrinsic(b);
        detector.changed_refresh(b, restored, original);
      end
      begin
        wait_extrinsic(c, 50, 0);
        detector.changed_refresh(c, changed, fresh);
      end
      begin
        wait_extrinsic(e);
        detector.changed_refresh(e, early, early_original);
      end
    join_none

    wait_sectors(5);
    if (!b.option_alive[0])
      fail($sformatf("%s: the refresh before the first touch did not act as a new prior", b.label));
    if (!detector.refresh_complete.exists(early) || detector.refresh_complete[early] < e.first_extrinsic_cycle
        || detector.refresh_complete[early] > e.first_extrinsic_cycle + 16)
      fail($sformatf("%s: the refresh was not complete within 16 cycles of the first extrinsic beat, so the case does not apply",
                     e.label));
    else if (!e.option_alive[0])
      fail($sformatf("%s: the refresh complete %0d cycles after the first extrinsic beat landed after the column's first read (%s)",
                     e.label, detector.refresh_complete[early] - e.first_extrinsic_cycle, matched_options(e)));
    check_clean_counters(5, "after the refreshes");
    report_refresh_drops();
  endtask

  // extrinsic order, tags and values against the snapshots
  task automatic run_extrinsic();
    case_vectors vectors;
    sector_record s[3];
    int index;
    int zeros;

    vectors = load_case(case_name == "" ? "noisy_1it" : case_name);
    if (vectors == null)
      return;
    if (!vectors.has_snapshots)
      fail($sformatf("case %s has no snapshots", vectors.name));
    watchdog_cycles = 3 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 8000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    for (int k = 0; k < vectors.sectors; k++)
      prediction.check_model(vectors, k);
    board.echo = 1;
    ext_ready_percent = 80;
    for (int n = 0; n < 3; n++) begin
      index = n % vectors.sectors;
      s[n] = new_sector(vectors, index);
      prediction.expect_vectors(s[n], vectors, index);
      board.launch(s[n]);
      detector.sector(s[n], 0, 0, n > 0 ? n - 1 : 0);
    end
    wait_sectors(3);
    board.flush();
    zeros = 0;
    for (int n = 0; n < 3; n++) begin
      if (s[n].extrinsic_value.size() == 0)
        fail($sformatf("%s: no extrinsic column in its window", s[n].label));
      zeros += s[n].zero_extrinsics;
    end
    note($sformatf("%0d extrinsic columns read before their first update", zeros));
    check_clean_counters(3, "after the extrinsic run");
  endtask

  // each reset alone in mid-traffic
  task automatic run_reset();
    case_vectors vectors;
    sector_record s[3];
    sector_record t[4];
    int index;
    int stale;
    int edges;
    int taken;
    logic sampled;
    logic [31:0] restored_config;

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    watchdog_cycles = 8 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 30000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    restored_config = config_value;
    board.echo = 1;
    for (int n = 0; n < 3; n++) begin
      index = n % vectors.sectors;
      s[n] = new_sector(vectors, index);
      prediction.expect_vectors(s[n], vectors, index);
      board.launch(s[n]);
      detector.sector(s[n], 0, 0, n > 0 ? n - 1 : 0);
    end

    // rst_n 0.3 of a period after an edge, while a first-pass beat is offered
    forever begin
      @(posedge clk);
      #(clk_period * 0.3);
      if (detector.accepted_first_pass >= BEATS + 500 && s[0].extrinsic_value.size() > 4 && detector.current != null
          && detector.current.next && det_llr_ready === 1'b1)
        break;
    end
    note($sformatf("rst_n asserted after %s has been sent, while %s gathers", s[0].label, s[1].label));
    assert_rst_n();

    // the rest of the lost sector keeps coming and is dropped until column 0 quarter 0
    stale = detector.orphan(s[2]);
    expect_register(ID_ADDRESS, ID_VALUE, "ID in rst_n");
    expect_register(CONFIG_ADDRESS, config_value, "CONFIG in rst_n");
    wait_cycles(20);

    // the domain leaves reset at the second edge after the release, so the offered beat goes at the third
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    taken = detector.accepted_first_pass;
    edges = 0;
    while (detector.accepted_first_pass == taken && edges < 12) begin
      @(posedge clk);
      edges++;
      #0.01;
    end
    if (detector.accepted_first_pass == taken)
      fail("no det_llr transfer within 12 cycles after the release of rst_n");
    else if (edges < 3 || edges > 4)
      fail($sformatf("first det_llr transfer at edge %0d after the release of rst_n, expected 3", edges));
    else
      note($sformatf("first det_llr transfer at edge %0d after the release of rst_n", edges));

    for (int n = 0; n < 4; n++) begin
      index = n % vectors.sectors;
      t[n] = new_sector(vectors, index, ", after rst_n");
      prediction.expect_vectors(t[n], vectors, index);
      board.launch(t[n]);
      detector.sector(t[n], 0, 0, n > 0 ? n - 1 : 0);
    end
    wait_sectors(2);
    settle_status();
    expect_counters(0, -1, 0, stale, 0, "after rst_n");
    expect_register(SECTORS_ADDRESS, 2, "SECTORS after rst_n", 32'h0000_FFFF);

    // apb_rst_n in mid-traffic, through a transfer held in its access phase
    wait_extrinsic(t[2]);
    wait_cycles(random_range(0, 150));
    while (apb_queue.size() > 0 || apb_psel !== 1'b0)
      @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDRESS;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    #1.2;
    if (apb_pready !== 1'b1)
      fail("apb_pready is not 1 in an access phase out of reset");
    note($sformatf("apb_rst_n asserted in an access phase while %s decodes", t[2].label));
    apb_rst_n = 1'b0;
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready did not fall at once with apb_rst_n");
    repeat (4)
      @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    edges = 0;
    forever begin
      @(negedge apb_clk);
      sampled = apb_pready;
      @(posedge apb_clk);
      edges++;
      if (sampled === 1'b1 || edges > 10)
        break;
    end
    if (edges < 3 || edges > 4)
      fail($sformatf("the transfer held through apb_rst_n completed at edge %0d after the release, expected 3", edges));
    if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
      fail($sformatf("the transfer held through apb_rst_n returned 0x%08h, pslverr %b", apb_prdata, apb_pslverr));
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // a second apb_rst_n, with a write set up in the first cycle after the release
    @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b0;
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready did not fall at once with apb_rst_n");
    repeat (3)
      @(posedge apb_clk);
    #0.5;
    apb_rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = CONFIG_ADDRESS;
    apb_pwdata = restored_config;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    edges = 0;
    forever begin
      @(posedge apb_clk);
      edges++;
      if (apb_pready === 1'b1 || edges > 10)
        break;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("the write set up at the release of apb_rst_n: pready %b pslverr %b", apb_pready, apb_pslverr));
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    @(posedge apb_clk);
    expect_register(CONFIG_ADDRESS, restored_config, "CONFIG written at the release of apb_rst_n");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after apb_rst_n");

    wait_sectors(4);
    settle_status();
    expect_counters(0, -1, 0, stale, 0, "after apb_rst_n");
    expect_register(SECTORS_ADDRESS, 4, "SECTORS after apb_rst_n", 32'h0000_FFFF);

    reset_mid_decode();
    reset_status_reads();
  endtask

  // rst_n while one sector decodes, the sector before it is part way out on dec and the next one gathers. The
  // output is slowed so that the decoding sector's first touches wait for it, which leaves columns in flight and
  // awaiting output at the reset.
  task automatic reset_mid_decode();
    case_vectors noisy;
    sector_record u[3];
    sector_record v;
    longint deadline;
    int stale;
    bit ok;

    noisy = load_case("noisy_8it");
    if (noisy == null)
      return;
    dec_ready_percent = 20;
    board.echo = 0;
    for (int n = 0; n < 3; n++) begin
      u[n] = new_sector(noisy, n, ", abandoned in rst_n");
      prediction.expect_model(u[n], "model of 2 iterations");
      board.launch(u[n]);
      detector.sector(u[n]);
    end

    deadline = cycle + 12 * ITERATION_CYCLES;
    forever begin
      @(posedge clk);
      #(clk_period * 0.3);
      if (u[1].first_extrinsic_cycle >= 0)
        board.echo = 1;
      if ((u[1].extrinsic_value.size() > 4 && u[0].output_count > 0 && u[2].first_pass_accepted >= 4)
          || cycle >= deadline)
        break;
    end
    if (u[1].extrinsic_value.size() <= 4 || u[0].output_count == 0 || u[0].output_count >= COLUMNS
        || u[2].first_pass_accepted < 4 || u[2].first_pass_accepted >= BEATS) begin
      report_stuck("rst_n in mid-decode: the traffic never reached the planned state, so the case does not apply");
      return;
    end
    note($sformatf("rst_n asserted while %s decodes (%0d extrinsic columns out), %s has %0d of 288 columns out on dec and %s has %0d beats gathered",
                   u[1].label, u[1].extrinsic_value.size(), u[0].label, u[0].output_count, u[2].label,
                   u[2].first_pass_accepted));
    assert_rst_n();
    dec_ready_percent = 100;
    stale = detector.orphan(u[2]);
    board.check_extrinsic_values(u[0]);
    board.check_extrinsic_values(u[1]);

    // nothing of the abandoned sectors may leave after the release
    wait_cycles(20);
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    wait_link_idle();
    wait_cycles(100);
    settle_status();
    expect_register(STATUS_ADDRESS, 0, "STATUS after rst_n in mid-decode");
    expect_register(SECTORS_ADDRESS, 0, "SECTORS after rst_n in mid-decode");
    expect_counters(0, -1, 0, stale, 0, "after rst_n in mid-decode");

    v = new_sector(noisy, 3, ", after rst_n in mid-decode");
    prediction.expect_model(v, "model of 2 iterations");
    board.launch(v);
    detector.sector(v);
    finish_sectors(1, cycle + 2 * SECTOR_CYCLES, "after rst_n in mid-decode", ok);
    settle_status();
    expect_counters(0, -1, 0, stale, 0, "after the sector that follows rst_n in mid-decode");
    expect_register(SECTORS_ADDRESS, 1, "SECTORS after the sector that follows rst_n in mid-decode", 32'h0000_FFFF);
  endtask

  // a status read while rst_n is held returns the copy taken before the assertion. Each round sets every status
  // word to a value of its own, with a sector closed early and decoded while the next one gathers, and asserts
  // rst_n at a random point of the status handshake.
  task automatic reset_status_reads();
    case_vectors vectors;
    sector_record s;
    outcome model[int];
    decoder bench_decoder;
    logic [11:0] address[7];
    string name[7];
    logic [31:0] expected[7];
    logic [31:0] value;
    logic [191:0] zero;
    int zeros[$];
    int dropped;
    int reads;
    int wrong;
    int failed;
    int k;
    real phase;
    real asserted;
    string first_wrong;

    vectors = load_case("noisy_1it");
    if (vectors == null)
      return;
    address = '{STATUS_ADDRESS, SECTORS_ADDRESS, DROP_COLUMN_ADDRESS, DROP_REFRESH_ADDRESS, DROP_GATHER_ADDRESS,
                DROP_SYNC_ADDRESS, FILLED_ADDRESS};
    name = '{"STATUS", "SECTORS", "DROP_COLUMN", "DROP_REFRESH", "DROP_GATHER", "DROP_SYNC", "FILLED"};
    watchdog_cycles = cycle + 16 * 8000 + 10000;
    board.echo = 0;
    dec_ready_percent = 100;
    write_config(1, 1, vectors.offset);
    zero = '0;
    for (int c = 10; c < COLUMNS; c++)
      zeros.push_back(c);
    failed = 0;

    // start from cleared status words
    @(posedge clk);
    #(clk_period * 0.3);
    assert_rst_n();
    wait_cycles(20);
    @(posedge clk);
    #(clk_period * 0.45);
    rst_n = 1'b1;
    wait_cycles(10);

    for (int n = 0; n < 16; n++) begin
      s = new_sector(vectors, n % vectors.sectors, ", closed early before rst_n");
      s.zero_columns(zeros);
      if (!model.exists(n % vectors.sectors)) begin
        bench_decoder = new;
        model[n % vectors.sectors] = bench_decoder.run(s.beats, s.iterations, s.offset, "model with zero columns");
      end
      s.add_option(model[n % vectors.sectors]);
      board.launch(s);
      dropped = 1 + n % 4;
      for (int b = 0; b < dropped; b++)
        detector.first_pass_beat(null, zero, 300, 0, s.tag);
      detector.first_pass_beat(null, s.beats[20], 5, 0, s.tag);
      detector.refresh_beat(s.beats[20], 5, 0, s.tag);
      send_columns(s, 0, 5, 0);
      detector.first_pass_beat(null, s.beats[18], 4, 2, s.tag);
      send_columns(s, 6, 9, 0);
      for (int q = 0; q < 4; q++)
        detector.first_pass_beat(null, s.beats[q], 0, q, (s.tag + 1) % 4);
      wait_sectors(1);
      wait_link_idle();
      settle_status();
      expected = '{32'h02 | (s.tag << 2) | (((s.tag + 1) % 4) << 4), 1, dropped, 1, 1, 1, COLUMNS - 10};
      foreach (address[i])
        expect_register(address[i], expected[i], $sformatf("%s before rst_n %0d", name[i], n));

      // rst_n between two clk edges, then every status word in turn until the release
      wait_cycles(random_range(0, 63));
      phase = 0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0;
      #(clk_period * phase);
      asserted = $realtime;
      assert_rst_n();
      reads = 0;
      wrong = 0;
      while ($realtime < asserted + 1000.0) begin
        k = reads % 7;
        apb_read(address[k], value);
        if (value !== expected[k]) begin
          if (wrong == 0)
            first_wrong = $sformatf("%s read 0x%08h %0.1f ns after the assertion, expected 0x%08h", name[k], value,
                                    $realtime - asserted, expected[k]);
          wrong++;
        end
        reads++;
        repeat (random_range(0, 2))
          @(posedge apb_clk);
      end
      if (wrong > 0) begin
        failed++;
        fail($sformatf("status read in rst_n %0d (asserted at %0.3f ns, %0.2f of a clk period after an edge): %0d of %0d reads returned another value, the first: %s",
                       n, asserted, phase, wrong, reads, first_wrong));
      end else begin
        note($sformatf("status read in rst_n %0d (asserted at %0.3f ns, %0.2f of a clk period after an edge): %0d reads returned the copy from before the assertion",
                       n, asserted, phase, reads));
      end

      // the first handshake round after the release brings the cleared words
      @(posedge clk);
      #(clk_period * 0.45);
      rst_n = 1'b1;
      wait_cycles(10);
      settle_status();
      foreach (address[i])
        expect_register(address[i], 0, $sformatf("%s after rst_n %0d", name[i], n));
    end
    note($sformatf("status read in rst_n: %0d of 16 assertions read another value than the copy from before", failed));
  endtask

  // the window is open from the first R0 to the last R0 of iteration K, or to the sector's first final write if
  // that comes earlier (iterations of K or fewer)
  function automatic longint window_close(int iterations, int window);
    longint last_read;
    longint final_write;
    last_read = longint'(window) * ITERATION_CYCLES - 1;
    final_write = earliest_final_write(iterations);
    return final_write >= 0 && final_write < last_read ? final_write : last_read;
  endfunction

  function automatic void check_window(sector_record s);
    longint span;
    longint nominal;
    span = s.last_extrinsic_cycle - s.first_extrinsic_cycle;
    if (s.first_extrinsic_cycle < 0) begin
      fail($sformatf("%s: no extrinsic beat", s.label));
      return;
    end
    if (!code_ready) begin
      fail($sformatf("%s: no code description to give the window length", s.label));
      return;
    end
    nominal = window_close(s.iterations, s.window) + 1;
    if (span < nominal - 200 || span > nominal + 60)
      fail($sformatf("%s: extrinsics span %0d cycles, expected a window of %0d cycles (%0d iterations, K %0d)", s.label,
                     span, nominal, s.iterations, s.window));
    else
      note($sformatf("%s: extrinsics span %0d cycles for a window of %0d cycles (%0d iterations, K %0d)", s.label, span,
                     nominal, s.iterations, s.window));
  endfunction

  // registers, clamping and latching at sector start
  task automatic run_registers();
    case_vectors one;
    case_vectors two;
    case_vectors eight;
    sector_record p;
    sector_record q;
    sector_record r;
    sector_record x;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] unmapped[14];
    logic [11:0] readonly[8];

    one = load_case("noisy_1it");
    two = load_case("offset_2it");
    eight = load_case("noisy_8it");
    if (one == null || two == null || eight == null)
      return;
    watchdog_cycles = 40000;
    reset_both();

    // reset values
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after reset");
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(STATUS_ADDRESS, 0, "STATUS after reset");
    expect_register(SECTORS_ADDRESS, 0, "SECTORS after reset");
    expect_counters(0, 0, 0, 0, 0, "after reset");

    // CONFIG holds the written fields only
    for (int n = 0; n < 8; n++) begin
      case (n)
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h0000_0000;
        2: value = 32'h0000_0555;
        3: value = 32'h0000_02AA;
        default: value = random_word();
      endcase
      apb_write(CONFIG_ADDRESS, value);
      expect_register(CONFIG_ADDRESS, value & 32'h0000_077F, $sformatf("CONFIG after writing 0x%08h", value));
    end

    // read-only registers
    readonly = '{STATUS_ADDRESS, SECTORS_ADDRESS, DROP_COLUMN_ADDRESS, DROP_REFRESH_ADDRESS, DROP_GATHER_ADDRESS,
                 DROP_SYNC_ADDRESS, FILLED_ADDRESS, ID_ADDRESS};
    foreach (readonly[i]) begin
      apb_write(readonly[i], random_word() | 32'h1, 1'b1);
      apb_read(readonly[i], value);
      expected = readonly[i] == ID_ADDRESS ? ID_VALUE : 32'd0;
      if (value !== expected)
        fail($sformatf("0x%03h reads 0x%08h after a refused write, expected 0x%08h", readonly[i], value, expected));
    end

    // unmapped addresses, the aliases of CONFIG among them
    write_config(5, 3, 2);
    unmapped = '{12'h024, 12'h028, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hC00, 12'hFFC, 12'h001, 12'h002,
                 12'h003, 12'h006, 12'h021};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'h0000_0111, 1'b1);
    end
    expect_register(CONFIG_ADDRESS, config_value, "CONFIG after writes to unmapped addresses");

    // iterations 0 acts as 1, window 0 as 1
    write_config(0, 0, one.offset);
    expect_register(CONFIG_ADDRESS, config_value, "CONFIG with iterations 0");
    p = new_sector(one, 0, ", iterations 0, window 0");
    prediction.expect_vectors(p, one, 0);
    board.launch(p);
    detector.sector(p);
    wait_extrinsic(p);

    // window 5 acts as the 2 iterations
    write_config(2, 5, two.offset);
    q = new_sector(two, 0, ", window 5");
    prediction.expect_vectors(q, two, 0);
    board.launch(q);
    detector.sector(q);
    wait_extrinsic(q);

    // a write in mid-sector leaves the running sector alone
    wait_cycles(300);
    write_config(13, 7, eight.offset);
    r = new_sector(eight, 0, ", iterations 13, window 7");
    prediction.expect_vectors(r, eight, 0);
    board.launch(r);
    detector.sector(r, 0, 0, 1);
    wait_extrinsic(r);

    // the next first pass at the line rate, whose columns 224 to 287 come after a window of 6 has closed
    write_config(1, 1, one.offset);
    x = new_sector(one, 1, ", first pass at the line rate in a window of 6");
    prediction.expect_vectors(x, one, 1);
    board.launch(x);
    detector.worst_wait = 0;
    detector.sector(x, cycle + 2, LINE_RATE_SPACING, 0);

    wait_cycles(2000);
    expect_register(STATUS_ADDRESS, 32'h43 | (r.tag << 2) | (x.tag << 4), "STATUS in the window", 32'h0000_007F);
    while (cycle < r.first_extrinsic_cycle + 6 * ITERATION_CYCLES + 400)
      @(posedge clk);
    expect_register(STATUS_ADDRESS, 32'h03 | (r.tag << 2) | (x.tag << 4), "STATUS after the window", 32'h0000_007F);

    wait_sectors(4);
    if (detector.worst_wait > 64)
      fail($sformatf("a first-pass beat at the line rate waited %0d cycles during a window of 6 iterations",
                     detector.worst_wait));
    settle_status();
    expect_register(STATUS_ADDRESS, (x.tag << 2) | (x.tag << 4), "STATUS after the last sector");
    check_window(p);
    check_window(q);
    check_window(r);
    check_window(x);
    expect_register(SECTORS_ADDRESS, 4, "SECTORS", 32'h0000_FFFF);
    expect_counters(0, 0, 0, 0, 0, "after the register run");
  endtask

  // every dropped and counted case
  task automatic run_drops();
    case_vectors vectors;
    sector_record a;
    sector_record b;
    sector_record c;
    sector_record d;
    logic [191:0] zero;
    int tag;
    int second;
    int missing[$];

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    if (vectors.iterations < 2)
      fail($sformatf("case %s needs 2 iterations to close a window in mid-sector", vectors.name));
    second = 1 % vectors.sectors;
    watchdog_cycles = 6 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 10000;
    reset_both();
    write_config(vectors.iterations, 1, vectors.offset);
    tag = board.next_tag;
    zero = '0;

    // before the first column 0 quarter 0
    for (int q = 0; q < 4; q++)
      detector.first_pass_beat(null, vectors.sector[0].llr[20 + q], 5, q, tag);
    detector.first_pass_beat(null, vectors.sector[0].llr[1], 0, 1, tag);
    detector.first_pass_beat(null, vectors.sector[0].llr[2], 0, 2, tag);
    detector.first_pass_beat(null, zero, 300, 0, tag);
    for (int q = 0; q < 4; q++)
      detector.refresh_beat(vectors.sector[0].llr[40 + q], 10, q, tag);
    wait_link_idle();
    settle_status();
    expect_counters(1, 4, 0, 6, 0, "before the first sector");

    // first sector, with stray beats among its columns
    a = new_sector(vectors, 0, ", stray beats");
    prediction.expect_vectors(a, vectors, 0);
    board.launch(a);
    for (int beat = 0; beat < 40; beat++)
      detector.first_pass_beat(a, a.beats[beat], beat / 4, beat % 4, a.tag);
    detector.first_pass_beat(null, zero, 300, 0, a.tag);
    detector.refresh_beat(zero, 400, 2, a.tag);
    detector.first_pass_beat(null, a.beats[50], 12, 2, a.tag);
    detector.first_pass_beat(null, a.beats[40], 10, 0, a.tag);
    detector.first_pass_beat(null, a.beats[41], 10, 1, a.tag);
    for (int beat = 44; beat < BEATS; beat++)
      detector.first_pass_beat(a, a.beats[beat], beat / 4, beat % 4, a.tag);
    for (int beat = 40; beat < 44; beat++)
      detector.first_pass_beat(a, a.beats[beat], beat / 4, beat % 4, a.tag);

    // refreshes in the window: a wrong tag, an interrupted gather and a column left partial
    wait_extrinsic(a);
    for (int q = 0; q < 4; q++)
      detector.refresh_beat(a.beats[120 + q], 30, q, (a.tag + 3) % 4);
    detector.refresh_beat(a.beats[160], 40, 0, a.tag);
    detector.refresh_beat(a.beats[161], 40, 1, a.tag);
    detector.refresh(a, 41);
    detector.refresh_beat(a.beats[180], 45, 0, a.tag);
    detector.refresh_beat(a.beats[181], 45, 1, a.tag);
    wait_link_idle();

    // a refresh after the window has closed
    while (cycle < a.first_extrinsic_cycle + ITERATION_CYCLES + 100)
      @(posedge clk);
    detector.refresh(a, 50);
    wait_link_idle();
    settle_status();
    expect_counters(3, 13, 3, 6, 0, "in the first sector");

    // a short sector closed by the next tag
    missing = '{100, 150, 200};
    b = new_sector(vectors, second, ", columns 100, 150 and 200 missing");
    b.zero_columns(missing);
    if (code_ready)
      prediction.expect_model(b, "model with zero columns");
    board.launch(b);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat / 4 != 100 && beat / 4 != 150 && beat / 4 != 200)
        detector.first_pass_beat(b, b.beats[beat], beat / 4, beat % 4, b.tag);

      // late beats of the first sector, which has started, one between columns and one inside a column
      if (beat == 4 * 40 - 1)
        detector.first_pass_beat(null, a.beats[80], 20, 0, a.tag);
      if (beat == 4 * 60 + 1)
        detector.first_pass_beat(null, a.beats[242], 60, 2, a.tag);
    end
    detector.first_pass_beat(b, zero, 150, 0, b.tag);
    detector.first_pass_beat(b, zero, 150, 1, b.tag);

    c = new_sector(vectors, 0, ", closes the short sector");
    prediction.expect_vectors(c, vectors, 0);
    board.launch(c);
    detector.sector(c);

    // late beats of the complete sector. It starts about when its last beat arrives, and its tag is dropped both while
    // it waits and once it has started, where any other tag would begin a sector.
    while (c.first_pass_accepted < BEATS)
      @(posedge clk);
    detector.first_pass_beat(null, c.beats[20], 5, 0, c.tag);
    detector.first_pass_beat(null, c.beats[800], 200, 0, c.tag);

    d = new_sector(vectors, second, ", columns 100, 150 and 200 sent as zeros");
    d.zero_columns(missing);
    if (code_ready)
      prediction.expect_model(d, "model with zero columns");
    d.copy_from = b;
    board.launch(d);
    detector.sector(d);

    // a late refresh of the previous sector
    wait_extrinsic(c);
    for (int q = 0; q < 4; q++)
      detector.refresh_beat(b.beats[240 + q], 60, q, b.tag);

    wait_sectors(4);
    settle_status();
    expect_counters(3, 17, 4, 10, 3, "at the end");
    expect_register(SECTORS_ADDRESS, 4, "SECTORS at the end", 32'h0000_FFFF);
  endtask

  // DROP_GATHER for each way a gather can be cut, read 150 ns after the last beat of each step
  logic [31:0] gather_count_seen;

  task automatic gather_step(string label, int increment);
    logic [31:0] value;
    wait_link_idle();
    #150;
    apb_read(DROP_GATHER_ADDRESS, value);
    if (value !== gather_count_seen + increment)
      fail($sformatf("gather count: %s raised DROP_GATHER from %0d to %0d, expected %0d", label, gather_count_seen,
                     value, gather_count_seen + increment));
    else
      note($sformatf("gather count: %s raised DROP_GATHER from %0d to %0d", label, gather_count_seen, value));
    gather_count_seen = value;
  endtask

  function automatic void send_quarters(sector_record s, int column, int first, int last, bit refresh = 0);
    for (int q = first; q <= last; q++)
      if (refresh)
        detector.refresh_beat(s.beats[4*column + q], column, q, s.tag);
      else
        detector.first_pass_beat(null, s.beats[4*column + q], column, q, s.tag);
  endfunction

  task automatic run_gather_count();
    case_vectors vectors;
    sector_record a;
    logic [31:0] value;

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    watchdog_cycles = cycle + 3 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 10000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    gather_count_seen = 0;
    a = new_sector(vectors, 0, ", gathers cut in its first pass and in its window");
    prediction.expect_vectors(a, vectors, 0);
    board.launch(a);

    // first pass, column 0 quarter 0 syncs
    send_columns(a, 0, 0, 0);
    send_quarters(a, 3, 0, 1);
    gather_step("column 0 and quarters 0 and 1 of column 3", 0);
    send_quarters(a, 3, 3, 3);
    gather_step("quarter 3 of column 3 after its quarter 1", 2);
    send_quarters(a, 5, 0, 1);
    send_quarters(a, 6, 1, 1);
    gather_step("quarter 1 of column 6 after quarters 0 and 1 of column 5", 2);
    send_quarters(a, 7, 0, 1);
    send_columns(a, 8, 8, 0);
    gather_step("column 8 after quarters 0 and 1 of column 7", 1);
    send_quarters(a, 9, 2, 2);
    gather_step("quarter 2 of column 9 with no gather in progress", 1);
    send_columns(a, 1, COLUMNS - 1, 0);
    gather_step("the whole sector", 0);

    // refresh, with the sector's own LLRs so that an applied column changes nothing
    wait_extrinsic(a);
    send_quarters(a, 10, 0, 1, 1'b1);
    send_quarters(a, 20, 2, 2, 1'b1);
    gather_step("refresh quarter 2 of column 20 after quarters 0 and 1 of column 10", 2);
    send_quarters(a, 30, 0, 1, 1'b1);
    detector.refresh(a, 31);
    gather_step("refresh column 31 after quarters 0 and 1 of column 30", 1);
    send_quarters(a, 40, 1, 1, 1'b1);
    gather_step("refresh quarter 1 of column 40 with no gather in progress", 1);
    apb_read(STATUS_ADDRESS, value);
    if (value[6] !== 1'b1)
      fail($sformatf("gather count: the window of %s had closed before the last refresh step (STATUS 0x%02h), so the refresh steps do not apply",
                     a.label, value));

    wait_sectors(1);
    settle_status();
    expect_counters(0, 0, 10, 0, 0, "after the gather run");
    expect_register(SECTORS_ADDRESS, 1, "SECTORS after the gather run", 32'h0000_FFFF);
  endtask

  // sector tags: wrong data after a lost part of a sector, a lost sector, late and held beats
  function automatic sector_record tagged_sector(case_vectors vectors, int index, int tag, string what);
    sector_record s;
    s = new_sector(vectors, index, what);
    s.tag = tag;
    return s;
  endfunction

  task automatic tags_wrong_data();
    case_vectors noisy;
    case_vectors rails;
    sector_record s[5];
    int zeros[$];
    bit ok;

    noisy = load_case("noisy_1it");
    rails = load_case("rails_1it");
    if (noisy == null || rails == null)
      return;
    begin_case("wrong data: CONFIG 0x111, columns 0 to 99 of tag 0, then tags 2, 3, 0 (columns 100 to 287 first) and 1");
    write_config(1, 1, 1);
    for (int c = 100; c < COLUMNS; c++)
      zeros.push_back(c);
    s[0] = tagged_sector(noisy, 0, 0, ", tag 0, columns 0 to 99, closed by tag 2");
    s[0].zero_columns(zeros);
    prediction.expect_model(s[0], "model with columns 100 to 287 zero");
    s[1] = tagged_sector(rails, 0, 2, ", tag 2");
    prediction.expect_vectors(s[1], rails, 0);
    s[2] = tagged_sector(noisy, 1, 3, ", tag 3");
    prediction.expect_vectors(s[2], noisy, 1);
    s[3] = tagged_sector(rails, 1, 0, ", tag 0, columns 100 to 287 first");
    prediction.expect_vectors(s[3], rails, 1);
    s[4] = tagged_sector(noisy, 0, 1, ", tag 1");
    prediction.expect_vectors(s[4], noisy, 0);
    foreach (s[n])
      board.launch(s[n]);

    send_columns(s[0], 0, 99, 0);
    detector.sector(s[1]);
    detector.sector(s[2]);
    send_columns(s[3], 100, COLUMNS - 1, 0);
    send_columns(s[3], 0, 99, 0);
    detector.sector(s[4]);
    finish_sectors(5, cycle + 25000, "wrong data", ok);
    wait_link_idle();
    settle_status();
    expect_counters(0, 0, 0, 0, COLUMNS - 100, "after the wrong-data case");
    expect_register(SECTORS_ADDRESS, 5, "SECTORS after the wrong-data case", 32'h0000_FFFF);
    end_case("wrong data");
  endtask

  task automatic tags_lost_data();
    case_vectors noisy;
    case_vectors rails;
    sector_record s[5];
    int tags[5];
    bit ok;

    noisy = load_case("noisy_1it");
    rails = load_case("rails_1it");
    if (noisy == null || rails == null)
      return;
    begin_case("lost data: CONFIG 0x111, tag 0, tag 1 lost, then tags 2, 3, 0 and 1");
    write_config(1, 1, 1);
    tags = '{0, 2, 3, 0, 1};
    for (int n = 0; n < 5; n++) begin
      if (n % 2 == 0) begin
        s[n] = tagged_sector(noisy, (n / 2) % 2, tags[n], $sformatf(", tag %0d", tags[n]));
        prediction.expect_vectors(s[n], noisy, (n / 2) % 2);
      end else begin
        s[n] = tagged_sector(rails, n / 2, tags[n], $sformatf(", tag %0d", tags[n]));
        prediction.expect_vectors(s[n], rails, n / 2);
      end
      board.launch(s[n]);
      detector.sector(s[n]);
    end
    finish_sectors(5, cycle + 20000, "lost data", ok);
    wait_link_idle();
    settle_status();
    expect_counters(0, 0, 0, 0, 0, "after the lost-data case");
    expect_register(SECTORS_ADDRESS, 5, "SECTORS after the lost-data case", 32'h0000_FFFF);
    end_case("lost data");
  endtask

  // 4 iterations, so that a complete sector waits about 2300 cycles for the pipeline
  task automatic tags_late_beats();
    case_vectors vectors;
    sector_record x;
    sector_record y;
    sector_record z;
    longint y_start;
    longint held;
    longint resumed;
    bit ok;

    vectors = load_case("noisy_1it");
    if (vectors == null)
      return;
    begin_case("late and held beats: 4 iterations, K 1, tags 0, 1 and 3");
    write_config(4, 1, 1);
    x = tagged_sector(vectors, 0, 0, ", tag 0");
    y = tagged_sector(vectors, 1, 1, ", tag 1, a late beat of tag 0 inside column 120");
    z = tagged_sector(vectors, 0, 3, ", tag 3, held while tag 1 waits, a late beat of tag 1 inside column 200");
    prediction.expect_model(x, "model of 4 iterations");
    prediction.expect_model(y, "model of 4 iterations");
    prediction.expect_model(z, "model of 4 iterations");
    board.launch(x);
    board.launch(y);
    board.launch(z);
    detector.sector(x);

    // a late beat of the started sector while the next one gathers
    send_columns(y, 0, 119, 0);
    for (int q = 0; q < 2; q++)
      detector.first_pass_beat(y, y.beats[4*120 + q], 120, q, y.tag);
    detector.first_pass_beat(null, x.beats[4*120 + 2], 120, 2, x.tag);
    for (int b = 4*120 + 2; b < BEATS; b++)
      detector.first_pass_beat(y, y.beats[b], b / 4, b % 4, y.tag);

    // late beats of the waiting and of the started sector, then a new tag that must be held
    while (y.first_pass_accepted < BEATS)
      @(posedge clk);
    y_start = x.last_first_pass_cycle + 4 * ITERATION_CYCLES;
    if (cycle > y_start - 500)
      fail($sformatf("late beats: %s was complete at cycle %0d, too close to its start at about cycle %0d, so the case does not apply",
                     y.label, y.last_first_pass_cycle, y_start));
    detector.first_pass_beat(null, y.beats[20], 5, 0, y.tag);
    detector.first_pass_beat(null, x.beats[20], 5, 0, x.tag);
    send_columns(z, 0, 199, 0);
    for (int q = 0; q < 2; q++)
      detector.first_pass_beat(z, z.beats[4*200 + q], 200, q, z.tag);
    detector.first_pass_beat(null, y.beats[4*200 + 2], 200, 2, y.tag);
    for (int b = 4*200 + 2; b < BEATS; b++)
      detector.first_pass_beat(z, z.beats[b], b / 4, b % 4, z.tag);

    while (z.first_pass_accepted < 1 && cycle < y_start + 1000)
      @(posedge clk);
    held = z.last_first_pass_cycle;
    while (z.first_pass_accepted < 2 && cycle < y_start + 1000)
      @(posedge clk);
    resumed = z.first_pass_accepted >= 2 ? z.last_first_pass_cycle : longint'(-1);
    finish_sectors(3, y_start + 3 * 4 * ITERATION_CYCLES, "late beats", ok);

    // the start of the waiting sector lies between the end of 4 iterations and its first extrinsic beat
    note($sformatf("late beats: %s complete at cycle %0d, the first beat of %s taken at cycle %0d and its second at cycle %0d, %s started at cycles %0d to %0d",
                   y.label, y.last_first_pass_cycle, z.label, held, resumed, y.label, y_start, y.first_extrinsic_cycle));
    if (held < 0 || held > y_start - 500 || resumed < y_start - 16 || resumed > y.first_extrinsic_cycle)
      fail($sformatf("late beats: the first beat of %s was not held until %s started (taken at cycle %0d, the next at cycle %0d, the start at cycles %0d to %0d)",
                     z.label, y.label, held, resumed, y_start, y.first_extrinsic_cycle));
    wait_link_idle();
    settle_status();
    expect_counters(0, 0, 0, 4, 0, "after the late beats");
    expect_register(SECTORS_ADDRESS, 3, "SECTORS after the late beats", 32'h0000_FFFF);
    end_case("late beats");
  endtask

  task automatic run_sector_tags();
    if (!code_ready) begin
      fail("the sector tag run needs the code description");
      return;
    end
    watchdog_cycles = cycle + 150000;
    tags_wrong_data();
    tags_lost_data();
    tags_late_beats();
  endtask

  // a sector short of its last column with nothing after it, closed by the quiet link
  task automatic short_alone();
    case_vectors vectors;
    sector_record whole;
    sector_record cut;
    logic [31:0] value;
    longint quiet_from;
    longint filled_seen;
    longint gathering_seen;
    longint start_latency;
    longint output_latency;
    longint limit;
    longint give_up;
    int lost[$];

    vectors = load_case("noisy_1it");
    if (vectors == null)
      return;
    begin_case("short sector: CONFIG 0x111, a whole sector, then one without column 287 and nothing after it");
    write_config(1, 1, vectors.offset);
    whole = new_sector(vectors, 0, ", whole");
    cut = new_sector(vectors, 1, ", column 287 lost");
    prediction.expect_vectors(whole, vectors, 0);
    lost.push_back(COLUMNS - 1);
    cut.zero_columns(lost);
    prediction.expect_model(cut, "model with column 287 zero");
    board.launch(whole);
    board.launch(cut);
    detector.sector(whole);
    send_columns(cut, 0, COLUMNS - 2, 0);

    // the last column may wait for its prior slot, which holds det_llr_ready low
    while (cut.first_pass_accepted < BEATS - 4)
      @(posedge clk);
    do
      @(posedge clk);
    while (det_llr_ready !== 1'b1);
    quiet_from = cycle;
    note($sformatf("short sector: last beat taken at cycle %0d, det_llr_ready high from cycle %0d", cut.last_first_pass_cycle,
                   quiet_from));

    // completion is seen only through the status copy, at most 100 ns late
    filled_seen = -1;
    gathering_seen = -1;
    give_up = quiet_from + 60000;
    while (board.sectors_done < 2 && cycle < give_up) begin
      apb_read(FILLED_ADDRESS, value);
      if (filled_seen < 0 && value != 0)
        filled_seen = cycle;
      apb_read(STATUS_ADDRESS, value);
      if (gathering_seen < 0 && value[1] === 1'b0)
        gathering_seen = cycle;
    end
    if (board.sectors_done < 2) begin
      report_stuck($sformatf("short sector: %s not decoded within %0d cycles after the link went quiet", cut.label,
                             give_up - quiet_from));
      end_case("short sector");
      return;
    end

    start_latency = whole.first_extrinsic_cycle - whole.last_first_pass_cycle;
    output_latency = whole.output_cycle[COLUMNS - 1] - whole.last_first_pass_cycle;
    note($sformatf("short sector: from the quiet link, FILLED read 1 after %0d cycles and STATUS showed no gathering after %0d (each copy up to 140 cycles old), the first extrinsic beat came after %0d and dec_last after %0d",
                   filled_seen - quiet_from, gathering_seen - quiet_from, cut.first_extrinsic_cycle - quiet_from,
                   cut.output_cycle[COLUMNS - 1] - quiet_from));
    note($sformatf("short sector: %s took %0d cycles from its last beat to its first extrinsic beat and %0d to dec_last",
                   whole.label, start_latency, output_latency));

    // closed after 4096 quiet cycles, started within 600 more, then decoded as the whole sector was
    if (cut.first_extrinsic_cycle < quiet_from + 4000)
      fail($sformatf("short sector: %s started %0d cycles after the link went quiet, so it was closed while the detector could still send",
                     cut.label, cut.first_extrinsic_cycle - quiet_from));
    limit = quiet_from + 4096 + 600 + start_latency;
    if (cut.first_extrinsic_cycle > limit)
      fail($sformatf("short sector: first extrinsic beat of %s at cycle %0d, after the bound at cycle %0d", cut.label,
                     cut.first_extrinsic_cycle, limit));
    limit = quiet_from + 4096 + 600 + output_latency;
    if (cut.output_cycle[COLUMNS - 1] > limit)
      fail($sformatf("short sector: dec_last of %s at cycle %0d, after the bound at cycle %0d", cut.label,
                     cut.output_cycle[COLUMNS - 1], limit));
    settle_status();
    expect_counters(0, 0, 0, 0, 1, "after the short sector");
    expect_register(SECTORS_ADDRESS, 2, "SECTORS after the short sector", 32'h0000_FFFF);
    end_case("short sector");
  endtask

  // beats first to last of s, with a pause of the given cycles after beat stop
  task automatic pause_beats(sector_record s, int first, int stop, int last, int gap, string label, output bit applies);
    longint stopped;
    int low;

    for (int b = first; b <= stop; b++)
      detector.first_pass_beat(s, s.beats[b], b / 4, b % 4, s.tag);
    while (s.first_pass_accepted <= stop)
      @(posedge clk);
    stopped = s.last_first_pass_cycle;
    detector.first_pass_beat(s, s.beats[stop + 1], (stop + 1) / 4, (stop + 1) % 4, s.tag, stopped + longint'(gap) - 1);
    for (int b = stop + 2; b <= last; b++)
      detector.first_pass_beat(s, s.beats[b], b / 4, b % 4, s.tag);
    low = 0;
    while (s.first_pass_accepted <= stop + 1) begin
      @(posedge clk);
      if (det_llr_ready !== 1'b1)
        low++;
    end
    note($sformatf("pauses: %s: %0d cycles from the beat of column %0d quarter %0d to the next, det_llr_ready low in %0d of them",
                   label, s.last_first_pass_cycle - stopped, stop / 4, stop % 4, low));
    applies = s.last_first_pass_cycle - stopped >= longint'(gap) && low <= 2;
    if (!applies)
      fail($sformatf("pauses: %s: the pause was not %0d cycles with det_llr_ready high, so the case does not apply", label,
                     gap));
  endtask

  task automatic short_pauses();
    case_vectors vectors;
    sector_record lead;
    sector_record paused;
    bit ok;

    vectors = load_case("noisy_1it");
    if (vectors == null)
      return;
    begin_case("pauses: CONFIG 0x111, the second sector paused 4000 cycles after column 100 and inside column 180");
    write_config(1, 1, vectors.offset);
    lead = new_sector(vectors, 0, ", whole");
    paused = new_sector(vectors, 1, ", paused twice for 4000 cycles");
    prediction.expect_vectors(lead, vectors, 0);
    prediction.expect_vectors(paused, vectors, 1);
    board.launch(lead);
    board.launch(paused);
    detector.sector(lead);
    pause_beats(paused, 0, 4*100 + 3, 4*180 + 1, 4000, "between columns", ok);
    pause_beats(paused, 4*180 + 2, 4*180 + 1, BEATS - 1, 4000, "between quarters", ok);
    finish_sectors(2, cycle + 6000, "pauses", ok);
    settle_status();
    expect_counters(0, 0, 0, 0, 0, "after the pauses");
    expect_register(SECTORS_ADDRESS, 2, "SECTORS after the pauses", 32'h0000_FFFF);
    end_case("pauses");
  endtask

  // the wait of columns 224 to 287 for the window close keeps det_llr_ready low for longer than the quiet limit
  task automatic short_held();
    case_vectors vectors;
    sector_record first;
    sector_record next;
    longint stall;
    longint longest;
    longint deadline;
    int stalled_column;
    int column;
    bit ok;

    vectors = load_case("noisy_8it");
    if (vectors == null)
      return;
    begin_case("hold: 8 iterations, K 6, the next sector at the link's full rate while the first decodes");
    write_config(8, 6, vectors.offset);
    first = new_sector(vectors, 0, ", decodes while the next one gathers");
    next = new_sector(vectors, 1, ", columns 224 to 287 held for the window close");
    prediction.expect_vectors(first, vectors, 0);
    prediction.expect_vectors(next, vectors, 1);
    board.launch(first);
    board.launch(next);
    detector.sector(first);
    detector.sector(next);

    stall = 0;
    longest = 0;
    column = -1;
    stalled_column = -1;
    deadline = cycle + 4 * SECTOR_CYCLES;
    while (next.first_pass_accepted < BEATS && cycle < deadline) begin
      @(posedge clk);
      if (next.first_pass_accepted > 0 && det_llr_valid === 1'b1 && det_llr_ready !== 1'b1) begin
        if (stall == 0)
          column = detector.current != null ? detector.current.column : -1;
        stall++;
        if (stall > longest) begin
          longest = stall;
          stalled_column = column;
        end
      end else begin
        stall = 0;
      end
    end
    note($sformatf("hold: det_llr_ready low for at most %0d cycles in a row while %s gathered, with column %0d offered",
                   longest, next.label, stalled_column));
    if (longest <= 4096)
      fail($sformatf("hold: det_llr_ready was low for at most %0d cycles in a row, not longer than 4096, so the case does not apply",
                     longest));
    finish_sectors(2, cycle + 3 * SECTOR_CYCLES, "hold", ok);
    settle_status();
    expect_counters(0, 0, 0, 0, 0, "after the hold");
    expect_register(SECTORS_ADDRESS, 2, "SECTORS after the hold", 32'h0000_FFFF);
    end_case("hold");
  endtask

  task automatic run_short_sector();
    if (!code_ready) begin
      fail("the short sector run needs the code description");
      return;
    end
    watchdog_cycles = cycle + 250000;
    short_alone();
    short_pauses();
    short_held();
  endtask

  // unchanged refreshes aimed at a read of their column, and one changed refresh among them
  task automatic aim_refreshes(sector_record s, longint start, int low, int high, int changed_entry,
                               int changed_distance, logic [191:0] changed_data[4]);
    int entry;
    int distance;
    int column;
    int aimed;
    bit changed_queued;
    longint release_cycle;
    longint changed_release;

    aimed = 0;
    changed_queued = 0;
    changed_release = start + changed_entry - changed_distance - 3;
    for (int iteration = 1; iteration <= s.window; iteration++) begin
      entry = random_range(8, 30);
      while (entry < ENTRIES) begin
        column = entry_column[entry];
        distance = low + aimed % (high - low + 1);
        release_cycle = start + longint'(iteration - 1) * ITERATION_CYCLES + entry - distance - 3;
        if (!changed_queued && release_cycle + 40 > changed_release) begin
          detector.changed_refresh(s, s.changed_column, changed_data, changed_release);
          changed_queued = 1;
          entry += 50;
          continue;
        end
        if (column != s.changed_column && release_cycle > cycle) begin
          detector.refresh(s, column, release_cycle);
          aimed++;
        end
        entry += 40 + random_range(0, 8);
      end
    end
    note($sformatf("%s: %0d unchanged refreshes aimed %0d to %0d cycles before a layer read of their column", s.label,
                   aimed, low, high));
  endtask

  // ordering cases from the protocol models
  task automatic run_ordering();
    case_vectors vectors;
    sector_record part_a[3];
    sector_record part_b[2];
    sector_record part_c[2];
    logic [191:0] fresh[4];
    int index;
    int changed_entry;
    int walk_column;

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    if (!code_ready) begin
      fail("the ordering run needs the code description");
      return;
    end
    watchdog_cycles = 10 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 20000;
    reset_both();
    write_config(vectors.iterations, vectors.window, vectors.offset);
    for (int k = 0; k < vectors.sectors; k++)
      prediction.check_model(vectors, k);

    // output against the next sector's first writes, and the bypass at the layer wrap
    for (int n = 0; n < 3; n++) begin
      index = n % vectors.sectors;
      part_a[n] = new_sector(vectors, index, ", hand-over");
      prediction.expect_vectors(part_a[n], vectors, index);
      board.launch(part_a[n]);
      detector.sector(part_a[n], 0, 0, n > 0 ? n - 1 : 0);
    end
    fork
      begin
        while (part_a[0].output_count < 1)
          @(posedge clk);
        wait_cycles(500);
        dec_hold_until = cycle + 40;
        while (part_a[1].output_count < 1)
          @(posedge clk);
        dec_hold_until = cycle + 700;
        while (part_a[2].output_count < 1)
          @(posedge clk);
        dec_ready_percent = 30;
        while (part_a[2].output_count < COLUMNS)
          @(posedge clk);
        dec_ready_percent = 100;
      end
    join_none
    wait_sectors(3);

    // refreshes aimed at the look-ahead boundary, each sector started from an idle pipeline
    for (int n = 0; n < 2; n++) begin
      index = (n + 1) % vectors.sectors;
      changed_entry = random_range(300, 700);
      part_b[n] = new_sector(vectors, index, $sformatf(", aimed refreshes, changed column %0d",
                                                        entry_column[changed_entry]));
      column_maker::random(fresh);
      prediction.expect_refresh_options(part_b[n], entry_column[changed_entry], fresh);
      board.launch(part_b[n]);
      detector.sector(part_b[n], 0, 0, 3 + n);
      while (part_b[n].first_pass_accepted < BEATS)
        @(posedge clk);
      aim_refreshes(part_b[n], part_b[n].last_first_pass_cycle + START_DELAY, 20, 44, changed_entry, n == 0 ? 31 : 34,
                    fresh);
      wait_sectors(4 + n);
    end

    // an extrinsic read of a column with a refresh waiting for it
    for (int n = 0; n < 2; n++) begin
      index = n % vectors.sectors;
      walk_column = random_range(8, 40);
      part_c[n] = new_sector(vectors, index, $sformatf(", refresh of column %0d as the walk reaches it", walk_column));
      column_maker::random(fresh);
      prediction.expect_refresh_options(part_c[n], walk_column, fresh);
      board.launch(part_c[n]);
      detector.sector(part_c[n], 0, 0, 5);
      wait_extrinsic(part_c[n], walk_column - 1, n == 0 ? 1 : 3);
      detector.changed_refresh(part_c[n], walk_column, fresh);
      if (n == 1)
        ext_hold_until = cycle + 8;
    end
    wait_sectors(7);
  endtask

  // cases of the ordering protocol models, each after a reset and with its own time limit
  string protocol_part;
  int protocol_errors;

  function automatic int read_entry(int column, int read);
    int found;
    found = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_column[e] == column) begin
        found++;
        if (found == read)
          return e;
      end
    return -1;
  endfunction

  // W5 of the first write-back of a last touch in the last iteration, in cycles after the sector's first R0,
  // with the elastic write-back start and no stalls
  function automatic longint earliest_final_write(int iterations);
    int last_entry[COLUMNS];
    int first;
    int width;
    longint layer_start;
    longint writeback;
    longint last_operand_read;
    longint earliest;

    for (int e = 0; e < ENTRIES; e++)
      last_entry[entry_column[e]] = e;
    last_operand_read = -1000;
    earliest = -1;
    for (int iteration = 1; iteration <= iterations; iteration++) begin
      first = 0;
      while (first < ENTRIES) begin
        width = 1;
        while (first + width < ENTRIES && entry_layer[first + width] == entry_layer[first])
          width++;
        layer_start = longint'(iteration - 1) * ENTRIES + first;
        writeback = layer_start + width + 6;
        if (writeback < last_operand_read + 1)
          writeback = last_operand_read + 1;
        last_operand_read = writeback + width - 1;
        if (iteration == iterations)
          for (int k = 0; k < width; k++)
            if (last_entry[entry_column[first + k]] == first + k && (earliest < 0 || writeback + k + 5 < earliest))
              earliest = writeback + k + 5;
        first += width;
      end
    end
    return earliest;
  endfunction

  // the first R0 of a sector comes after its last first-pass beat and before its first extrinsic beat
  function automatic longint start_earliest(sector_record s);
    return s.last_first_pass_cycle + 1;
  endfunction

  function automatic longint start_latest(sector_record s);
    return s.first_extrinsic_cycle - 1;
  endfunction

  function automatic void report_stuck(string label);
    sector_record s;
    string where;
    int waiting;
    where = "no sector expected";
    if (board.live.size() > 0) begin
      s = board.live[0];
      where = $sformatf("%s has sent %0d of 288 columns", s.label, s.output_count);
      if (s.output_count > 0)
        where = $sformatf("%s, the last at cycle %0d", where, s.output_cycle[s.output_count - 1]);
    end
    waiting = detector.first_pass_queue.size();
    if (detector.current != null)
      waiting++;
    fail($sformatf("%s (cycle %0d): %s, dec_valid %b dec_ready %b, det_llr_ready %b with %0d first-pass beats waiting, det_ext_valid %b",
                   label, cycle, where, dec_valid, dec_ready, det_llr_ready, waiting, det_ext_valid));
  endfunction

  task automatic begin_case(string label);
    checks_armed = 0;
    #(clk_period * 0.3);
    dec_ready_percent = 100;
    dec_hold_until = 0;
    ext_ready_percent = 100;
    ext_hold_until = 0;
    reset_both();
    protocol_errors = error_count;
    note({"case ", label});
  endtask

  function automatic void end_case(string label);
    note($sformatf("case %s: %0d errors", label, error_count - protocol_errors));
  endfunction

  task automatic finish_sectors(int count, longint deadline, string label, output bit finished);
    while (board.sectors_done < count && cycle < deadline)
      @(posedge clk);
    finished = board.sectors_done >= count;
    if (!finished)
      report_stuck($sformatf("%s: %0d of %0d sectors out", label, board.sectors_done, count));
  endtask

  task automatic wait_start(sector_record s, longint deadline, string label, output bit started);
    while (s.first_extrinsic_cycle < 0 && cycle < deadline)
      @(posedge clk);
    started = s.first_extrinsic_cycle >= 0;
    if (!started)
      report_stuck($sformatf("%s: no extrinsic beat of %s", label, s.label));
  endtask

  task automatic wait_refresh(int beats, longint deadline, string label, output bit taken);
    while (detector.accepted_refresh < beats && cycle < deadline)
      @(posedge clk);
    taken = detector.accepted_refresh >= beats;
    if (!taken)
      report_stuck($sformatf("%s: refresh beats not taken", label));
  endtask

  function automatic void send_columns(sector_record s, int first, int last, longint release_cycle);
    for (int b = 4 * first; b < 4 * last + 4; b++)
      detector.first_pass_beat(s, s.beats[b], b / 4, b % 4, s.tag, release_cycle, 0);
  endfunction

  // the last quarter completes the gather at the given cycle when det_llr_ready is high then
  function automatic void split_refresh(sector_record s, int column, logic [191:0] data[4], longint first_release,
                                        longint complete);
    for (int q = 0; q < 3; q++)
      detector.refresh_beat(data[q], column, q, s.tag, first_release);
    detector.refresh_beat(data[3], column, 3, s.tag, complete - 1);
  endfunction

  function automatic void column_beats(sector_record s, int column, output logic [191:0] data[4]);
    for (int q = 0; q < 4; q++)
      data[q] = s.beats[4*column + q];
  endfunction

  // first-pass columns one at a time, so that the link is quiet from the given cycle on
  task automatic feed_columns(sector_record s, int first, longint quiet_from, output int next);
    next = first;
    while (next < COLUMNS && cycle < quiet_from - 16) begin
      if (detector.first_pass_queue.size() == 0 && detector.current == null) begin
        send_columns(s, next, next, 0);
        next++;
      end
      @(posedge clk);
    end
  endtask

  // no layer read holds the column and it awaits no output while R0 is between entries low and high of the last
  // iteration (in flight up to 60 entries after a read, in the look-ahead from 32 entries before it)
  function automatic bit column_free(int column, int low, int high);
    int entry;
    for (int read = 1; read <= 4; read++) begin
      entry = read_entry(column, read);
      if (entry >= 0 && entry - 32 <= high && entry + 60 >= low)
        return 0;
      if (read == 4 && entry + 53 <= high)
        return 0;
    end
    return 1;
  endfunction

  function automatic outcome refresh_outcome(sector_record s, int column, int gap, logic [191:0] data[4]);
    decoder model;
    model = new;
    if (gap < 0)
      return model.run(s.beats, s.iterations, s.offset, "refresh dropped");
    model.set_refresh(column, gap, data);
    return model.run(s.beats, s.iterations, s.offset, $sformatf("refresh after update %0d", gap));
  endfunction

  function automatic bit same_decision(outcome a, outcome b);
    for (int c = 0; c < COLUMNS; c++)
      if (a.decision[c] !== b.decision[c])
        return 0;
    return 1;
  endfunction

  function automatic bit observed_is(sector_record s, outcome expected);
    for (int c = 0; c < COLUMNS; c++)
      if (s.observed.decision[c] !== expected.decision[c])
        return 0;
    return 1;
  endfunction

  function automatic string matched_options(sector_record s);
    string text;
    text = "";
    foreach (s.options[i])
      if (s.option_alive[i])
        text = text == "" ? s.options[i].label : {text, ", ", s.options[i].label};
    return text == "" ? "nothing" : text;
  endfunction

  // hand-over: a stalled first touch that reads the prior must not hold the bank the output port needs
  task automatic protocol_handover();
    case_vectors vectors;
    sector_record first;
    sector_record second;
    longint deadline;
    longint resume;
    bit ok;

    vectors = load_case("noisy_8it");
    if (vectors == null)
      return;
    begin_case("hand-over: reset settings, dec_ready low from the first dec_valid to 200 cycles into the next sector");
    dec_hold_until = cycle + 4 * SECTOR_CYCLES;
    first = new_sector(vectors, 0, ", output held over the hand-over");
    second = new_sector(vectors, 1, ", starts while the output is held");
    prediction.expect_vectors(first, vectors, 0);
    prediction.expect_vectors(second, vectors, 1);
    board.launch(first);
    board.launch(second);
    detector.sector(first);
    detector.sector(second);

    deadline = cycle + 3 * SECTOR_CYCLES;
    wait_start(first, cycle + 4 * ITERATION_CYCLES, "hand-over", ok);
    if (!ok)
      return;
    while (dec_valid !== 1'b1 && cycle < deadline)
      @(posedge clk);
    note($sformatf("hand-over: first dec_valid at cycle %0d with dec_ready %b", cycle, dec_ready));

    // the second sector is complete before the first one's last R0, so it starts in the next cycle; its
    // extrinsic walk may wait for the held output and does not show the start
    if (second.first_pass_accepted < BEATS || second.last_first_pass_cycle >= start_earliest(first) + SECTOR_CYCLES - 1)
      fail($sformatf("hand-over: %s was not complete before the last R0 of %s, so the case does not apply",
                     second.label, first.label));
    resume = start_latest(first) + SECTOR_CYCLES + 200;
    dec_hold_until = resume;
    note($sformatf("hand-over: %s starts at cycles %0d to %0d, dec_ready low until cycle %0d", second.label,
                   start_earliest(first) + SECTOR_CYCLES, start_latest(first) + SECTOR_CYCLES, resume));
    while (first.output_count < COLUMNS && cycle < resume + 1000)
      @(posedge clk);
    if (first.output_count < COLUMNS) begin
      report_stuck($sformatf("hand-over: the output did not resume after dec_ready rose at cycle %0d", resume));
      end_case("hand-over");
      return;
    end
    note($sformatf("hand-over: the held sector left by cycle %0d, the first extrinsic beat of %s at cycle %0d", cycle,
                   second.label, second.first_extrinsic_cycle));
    finish_sectors(2, resume + SECTOR_CYCLES + 3000, "hand-over", ok);
    end_case("hand-over");
  endtask

  // early close: the window closes at the sector's first final write, so a refresh after a dec beat is dropped
  task automatic protocol_early_close(string name);
    case_vectors vectors;
    sector_record decoding;
    sector_record following;
    logic [191:0] fresh[4];
    logic [31:0] value;
    longint deadline;
    longint last_read;
    int taken;
    int late;
    int column;
    bit ok;

    vectors = load_case(name);
    if (vectors == null)
      return;
    begin_case($sformatf("early close: %0d iterations, K 2, refresh of column 0 after its dec beat", vectors.iterations));
    write_config(vectors.iterations, 2, vectors.offset);
    decoding = new_sector(vectors, 0, ", refresh of column 0 after its dec beat");
    following = new_sector(vectors, 1 % vectors.sectors, ", next sector");
    prediction.expect_vectors(decoding, vectors, 0);
    prediction.expect_vectors(following, vectors, 1 % vectors.sectors);
    board.launch(decoding);
    board.launch(following);
    detector.sector(decoding);
    deadline = cycle + longint'(3 * vectors.iterations + 6) * ITERATION_CYCLES;
    wait_start(decoding, cycle + 4 * ITERATION_CYCLES, "early close", ok);
    if (!ok)
      return;

    // the next sector's columns 224 to 287 come after the refresh, so they cannot hold det_llr_ready low before it
    send_columns(following, 0, 223, 0);
    while (decoding.output_count < 1 && cycle < deadline)
      @(posedge clk);
    column_maker::random(fresh);
    taken = detector.accepted_refresh;
    detector.changed_refresh(decoding, 0, fresh);
    send_columns(following, 224, COLUMNS - 1, cycle + 12);
    wait_refresh(taken + 4, cycle + 200, "early close", ok);
    if (!ok)
      return;
    last_read = start_earliest(decoding) + longint'(vectors.iterations) * ITERATION_CYCLES - 1;
    note($sformatf("early close: column 0 left on dec at cycle %0d, its refresh was taken by cycle %0d, the last R0 is at cycle %0d or later",
                   decoding.output_cycle[0], detector.last_refresh_cycle, last_read));
    if (detector.last_refresh_cycle >= last_read)
      fail("early close: the refresh came after the last R0, so the case does not apply");

    finish_sectors(2, deadline, "early close", ok);
    settle_status();
    apb_read(DROP_REFRESH_ADDRESS, value);
    if (value !== 32'd4)
      fail($sformatf("early close: DROP_REFRESH reads %0d, expected 4: the refresh of column 0 (beats at cycles %0d to %0d) came after column 0 left on dec at cycle %0d, so the window was closed",
                     value, detector.last_refresh_cycle - 3, detector.last_refresh_cycle, decoding.output_cycle[0]));

    // no extrinsic column may leave after its dec beat
    late = 0;
    foreach (decoding.extrinsic_column[i]) begin
      column = decoding.extrinsic_column[i];
      if (column < decoding.output_count && decoding.extrinsic_start_cycle[i] > decoding.output_cycle[column]) begin
        late++;
        if (late <= 3)
          fail($sformatf("early close: extrinsic beat of column %0d of %s at cycle %0d, after its dec beat at cycle %0d",
                         column, decoding.label, decoding.extrinsic_start_cycle[i], decoding.output_cycle[column]));
      end
    end
    if (late > 3)
      fail($sformatf("early close: %0d extrinsic columns of %s in all left after their dec beat (the first dec beat at cycle %0d, the last extrinsic beat at cycle %0d)",
                     late, decoding.label, decoding.output_cycle[0], decoding.last_extrinsic_cycle));
    end_case("early close");
  endtask

  // extrinsic tag: beats held across the next sector start keep the tag of the sector that was read
  task automatic protocol_extrinsic_tag();
    case_vectors vectors;
    sector_record earlier;
    sector_record later;
    longint hold_from;
    longint hold_to;
    longint latency;
    longint first_seen;
    int tag;
    int column;
    int quarter;
    bit ok;

    vectors = load_case("zero_2it");
    if (vectors == null)
      return;
    begin_case("extrinsic tag: 2 iterations, K 1, det_ext_ready low over the next sector start");
    write_config(2, 1, vectors.offset);
    earlier = new_sector(vectors, 0, ", extrinsic beats held over the next start");
    later = new_sector(vectors, 1, ", starts while beats of the earlier sector wait");
    prediction.expect_vectors(earlier, vectors, 0);
    prediction.expect_vectors(later, vectors, 1);
    board.launch(earlier);
    board.launch(later);
    detector.sector(earlier);
    wait_start(earlier, cycle + 4 * ITERATION_CYCLES, "extrinsic tag", ok);
    if (!ok)
      return;
    detector.sector(later);

    hold_from = start_earliest(earlier) + ITERATION_CYCLES - 1 - 100;
    while (cycle < hold_from - 1)
      @(posedge clk);
    ext_hold_until = cycle + 10 * ITERATION_CYCLES;
    while (later.first_pass_accepted < BEATS && cycle < hold_from + 4 * ITERATION_CYCLES)
      @(posedge clk);

    // the later sector starts after the earlier one's last R0, and after its last first-pass beat with the delay
    // seen at the earlier start
    latency = earlier.first_extrinsic_cycle - earlier.last_first_pass_cycle;
    hold_to = start_latest(earlier) + 2 * ITERATION_CYCLES;
    if (later.last_first_pass_cycle + latency > hold_to)
      hold_to = later.last_first_pass_cycle + latency;
    hold_to += 50;
    ext_hold_until = hold_to;
    while (cycle < hold_to - 1)
      @(posedge clk);

    first_seen = -1;
    while (first_seen < 0 && cycle < hold_to + 300) begin
      @(posedge clk);
      if (det_ext_valid === 1'b1 && det_ext_ready === 1'b1) begin
        first_seen = cycle;
        tag = int'(det_ext_sector);
        column = int'(det_ext_column);
        quarter = int'(det_ext_quarter);
      end
    end
    if (first_seen < 0)
      report_stuck("extrinsic tag: no extrinsic beat after det_ext_ready rose");
    else if (tag != earlier.tag)
      fail($sformatf("extrinsic tag: the first beat after the hold (cycle %0d, column %0d quarter %0d) is tagged %0d, expected %0d of %s, whose window closed before cycle %0d",
                     first_seen, column, quarter, tag, earlier.tag, earlier.label, start_latest(earlier) + ITERATION_CYCLES));
    else
      note($sformatf("extrinsic tag: det_ext_ready low from cycle %0d to %0d, the later sector complete at cycle %0d, the held beat of column %0d quarter %0d left at cycle %0d with tag %0d",
                     hold_from, hold_to, later.last_first_pass_cycle, column, quarter, first_seen, tag));
    finish_sectors(2, hold_to + 3 * ITERATION_CYCLES, "extrinsic tag", ok);
    end_case("extrinsic tag");
  endtask

  // slots: those of columns 0 to 63 free only after the close and the end of the window port's job.
  // A refresh of a column that is free at the close and the next sector's column that shares its slot complete
  // their gathers over offsets that cover the unseen cycle of the close. While a refresh job runs or a gathered
  // column waits for its slot, det_llr_ready stays low, so the second of the two gathers can end after the close.
  task automatic protocol_slots();
    case_vectors vectors;
    sector_record s[5];
    logic [191:0] data[4];
    logic [31:0] value;
    longint final_write;
    longint close;
    longint complete;
    int shift[4];
    longint arrivals[$];
    int free_columns[$];
    int busy_columns[$];
    int probe;
    int next;
    int entry;
    bit ok;

    vectors = load_case("noisy_8it");
    if (vectors == null)
      return;
    begin_case("slots: 2 iterations, K 2, refreshes of columns 0 to 7 over the close, next first pass at full rate");
    write_config(2, 2, vectors.offset);
    final_write = earliest_final_write(2);
    entry = int'(final_write) - ENTRIES;
    for (int column = 0; column < 8; column++)
      if (column_free(column, entry - 90, entry + 15))
        free_columns.push_back(column);
      else
        busy_columns.push_back(column);
    if (free_columns.size() == 0) begin
      fail("slots: none of the columns 0 to 7 is free at the close");
      return;
    end
    shift = '{-14, -10, -6, -2};
    for (int n = 0; n < 5; n++) begin
      s[n] = new_sector(vectors, n % vectors.sectors,
                        n < 4 ? $sformatf(", refresh of column %0d and column %0d of the next sector %0d cycles from the close",
                                          free_columns[n % free_columns.size()], 224 + free_columns[n % free_columns.size()],
                                          shift[n])
                              : string'(", after the last close"));
      prediction.expect_model(s[n], "model of 2 iterations");
      board.launch(s[n]);
    end
    detector.sector(s[0]);

    // every refresh carries the sector's own LLRs, so only a slot taken too early can change a decoded sector
    for (int n = 0; n < 4; n++) begin
      wait_start(s[n], cycle + 4 * ITERATION_CYCLES, "slots", ok);
      if (!ok)
        return;
      close = start_latest(s[n]) + final_write;
      probe = free_columns[n % free_columns.size()];
      detector.refresh_complete.delete();
      detector.first_pass_complete.delete();
      complete = close - 100;
      foreach (free_columns[i])
        if (free_columns[i] != probe) begin
          column_beats(s[n], free_columns[i], data);
          split_refresh(s[n], free_columns[i], data, close - 130, complete);
          complete += 25;
        end
      column_beats(s[n], probe, data);
      split_refresh(s[n], probe, data, close - 50, close - 2 + shift[n]);
      foreach (busy_columns[i])
        detector.refresh(s[n], busy_columns[i], close + 10 + shift[n] + 8 * i);

      feed_columns(s[n + 1], 0, close - 140, next);
      for (int q = 0; q < 4; q++)
        detector.first_pass_beat(s[n + 1], s[n + 1].beats[4 * (224 + probe) + q], 224 + probe, q, s[n + 1].tag,
                                 q < 3 ? close - 50 : close - 2 + shift[n], 0);
      for (int column = next; column < COLUMNS; column++)
        if (column != 224 + probe)
          send_columns(s[n + 1], column, column, close + 10 + shift[n]);
      while (!(detector.first_pass_complete.exists(224 + probe) && detector.refresh_complete.exists(probe))
             && cycle < close + 3 * ITERATION_CYCLES)
        @(posedge clk);
      arrivals.push_back(detector.refresh_complete.exists(probe) ? detector.refresh_complete[probe] : longint'(-1));
      arrivals.push_back(detector.first_pass_complete.exists(224 + probe) ? detector.first_pass_complete[224 + probe]
                                                                          : longint'(-1));
    end
    finish_sectors(5, cycle + 6 * ITERATION_CYCLES, "slots", ok);
    for (int n = 0; n < 4; n++) begin
      probe = free_columns[n % free_columns.size()];
      note($sformatf("slots: %s: refresh of column %0d complete at cycle %0d, column %0d of the next sector at cycle %0d, first final write at cycles %0d to %0d",
                     s[n].label, probe, arrivals[2*n], 224 + probe, arrivals[2*n + 1],
                     start_earliest(s[n]) + final_write, start_latest(s[n]) + final_write));
    end
    settle_status();
    apb_read(DROP_REFRESH_ADDRESS, value);
    note($sformatf("slots: %0d refresh beats taken, DROP_REFRESH %0d", detector.accepted_refresh, value));
    end_case("slots");
  endtask

  // a read of a column whose previous write-back ends long before the look-ahead reaches it, and refresh data whose
  // landing before that read decodes unlike every later landing and unlike its loss
  function automatic bit choose_lookahead_target(sector_record s, int first_column, bit boundary, output int column,
                                                 output int read, output logic [191:0] data[4],
                                                 output outcome forbidden);
    logic [191:0] original[4];
    outcome dropped;
    outcome later[$];
    int tries;
    int previous;
    int entry;
    bit distinct;

    dropped = refresh_outcome(s, 0, -1, data);
    tries = 0;
    for (int k = 0; k < COLUMNS && tries < 12; k++) begin
      column = (first_column + k) % COLUMNS;
      for (read = 2; read <= 4; read++) begin
        previous = read_entry(column, read - 1);
        entry = read_entry(column, read);
        if (entry - previous < 110 || entry < 150 || entry > 380)
          continue;
        tries++;
        for (int q = 0; q < 4; q++)
          original[q] = s.beats[4*column + q];
        column_maker::opposite(original, data);
        forbidden = refresh_outcome(s, column, read - 1, data);
        distinct = !same_decision(forbidden, dropped);
        later.delete();
        for (int gap = read; gap <= 4 && distinct; gap++) begin
          later.push_back(refresh_outcome(s, column, gap, data));
          distinct = !same_decision(forbidden, later[$]);
        end
        if (!distinct)
          continue;
        if (!boundary)
          s.add_option(forbidden);
        foreach (later[i])
          s.add_option(later[i]);
        s.add_option(dropped);
        s.changed_column = column;
        return 1;
      end
    end
    return 0;
  endfunction

  // look-ahead: a refresh of a column at most 31 entries ahead of R0 lands after that read, or is lost.
  // At the ports the first R0 is known only between the last first-pass beat and the first extrinsic beat, and the
  // cycle in which the window port decides on a gathered refresh is not seen at all. The refresh is timed for the
  // latest start, so the column is at most 31 entries ahead in the first cycle that can act on it. Whether ownership
  // at exactly 32 entries is taken, and whether a fault of one entry is caught, depends on those unseen cycles.
  task automatic protocol_lookahead();
    case_vectors vectors;
    sector_record s[3];
    logic [191:0] data[4];
    outcome forbidden;
    int column[3];
    int read;
    int entry;
    int margin;
    int taken;
    longint target;
    longint ahead;
    bit ok;

    vectors = load_case("noisy_1it");
    if (vectors == null)
      return;
    begin_case("look-ahead: a changed refresh timed 31 entries ahead of its column's read");
    write_config(vectors.iterations, vectors.window, vectors.offset);
    for (int k = 0; k < vectors.sectors; k++)
      prediction.check_model(vectors, k);
    for (int n = 0; n < 3; n++) begin
      margin = n == 2 ? 40 : 0;
      s[n] = new_sector(vectors, n % vectors.sectors, margin == 0 ? ", refresh at the look-ahead boundary"
                                                                  : ", refresh 40 entries before the boundary");
      if (!choose_lookahead_target(s[n], random_range(64, COLUMNS - 1), margin == 0, column[n], read, data, forbidden)) begin
        fail("look-ahead: no column found whose refresh before a read decodes unlike every later landing");
        return;
      end
      entry = read_entry(column[n], read);
      board.launch(s[n]);
      detector.sector(s[n], 0, 0, n);
      wait_start(s[n], cycle + 4 * ITERATION_CYCLES, "look-ahead", ok);
      if (!ok)
        return;
      target = start_latest(s[n]) + entry - 32 - margin;
      taken = detector.accepted_refresh;
      split_refresh(s[n], column[n], data, target - 40, target);
      wait_refresh(taken + 4, target + 200, "look-ahead", ok);
      if (!ok)
        return;
      ahead = start_latest(s[n]) + entry - detector.last_refresh_cycle - 1;
      note($sformatf("look-ahead: %s started at cycles %0d to %0d, refresh of column %0d complete at cycle %0d, its read %0d at entry %0d at most %0d entries ahead",
                     s[n].label, start_earliest(s[n]), start_latest(s[n]), column[n], detector.last_refresh_cycle, read,
                     entry, ahead));
      if (margin == 0 && ahead > 31)
        fail($sformatf("look-ahead: the refresh of column %0d came %0d entries ahead, not at the boundary", column[n], ahead));
      finish_sectors(n + 1, cycle + 3 * ITERATION_CYCLES, "look-ahead", ok);
      if (!ok)
        return;
      if (margin == 0 && observed_is(s[n], forbidden))
        fail($sformatf("look-ahead: the refresh of column %0d landed before its read at entry %0d, which was at most %0d entries ahead of R0 when the refresh was complete",
                       column[n], entry, ahead));
      note($sformatf("look-ahead: %s decoded as %s", s[n].label, matched_options(s[n])));
    end
    end_case("look-ahead");
  endtask

  // close drop: a refresh whose gather completes in the cycle of the close is dropped and counted, and
  // det_llr_ready stays free for the next sector. The close is known at the ports only within the start window of
  // the sector, and a sector that finds the pipeline idle starts a few cycles after its last first-pass beat. The last
  // quarter is therefore moved by bisection from the earliest possible close to the last cycle in which the block
  // still gathers it, which is taken as the cycle of the close, and then sent there once more.
  task automatic protocol_close_drop();
    case_vectors vectors;
    sector_record s[6];
    logic [191:0] original[4];
    logic [191:0] data[5][4];
    logic [31:0] value;
    logic [31:0] counted;
    longint close_cycles;
    longint final_write;
    longint close[5];
    longint close_latest[5];
    longint arrival[5][4];
    longint latest_start;
    int offset[5];
    int dropped[5];
    int earliest_offset;
    int latest_offset;
    int low;
    int high;
    int column;
    int next;
    int taken;
    int after;
    int straddled;
    int gathered;
    bit telling[5];
    bit allowed;
    bit ok;

    vectors = load_case("noisy_8it");
    if (vectors == null)
      return;
    begin_case("close drop: 2 iterations, K 1, last refresh quarter moved over the close");
    write_config(2, 1, vectors.offset);
    close_cycles = window_close(2, 1);
    final_write = earliest_final_write(2);
    column = -1;
    for (int k = 0; k < COLUMNS - 64 && column < 0; k++)
      if (read_entry(64 + (k + 37 * seed) % (COLUMNS - 64), 4) <= 1020)
        column = 64 + (k + 37 * seed) % (COLUMNS - 64);
    for (int n = 0; n < 6; n++) begin
      s[n] = new_sector(vectors, n % vectors.sectors,
                        n < 5 ? $sformatf(", refresh of column %0d over the close", column)
                              : string'(", after the last close"));
      if (n < 5) begin
        for (int q = 0; q < 4; q++)
          original[q] = s[n].beats[4*column + q];
        column_maker::opposite(original, data[n]);
        s[n].add_option(refresh_outcome(s[n], column, 4, data[n]));
        s[n].add_option(refresh_outcome(s[n], column, -1, data[n]));
        s[n].changed_column = column;
        telling[n] = !same_decision(s[n].options[0], s[n].options[1]);
      end else begin
        prediction.expect_model(s[n], "model of 2 iterations");
      end
      board.launch(s[n]);
    end
    detector.sector(s[0]);

    // offsets from the earliest possible close; a gather completed after the close leaves the partial column and
    // the last beat to be counted, two in all
    earliest_offset = -3;
    latest_offset = 13;
    low = earliest_offset;
    high = latest_offset;
    counted = 0;
    for (int n = 0; n < 5; n++) begin
      offset[n] = n < 4 ? (low + high) / 2 : low;
      wait_start(s[n], cycle + 4 * ITERATION_CYCLES, "close drop", ok);
      if (!ok)
        return;
      close[n] = start_earliest(s[n]) + close_cycles;
      taken = detector.accepted_refresh;
      split_refresh(s[n], column, data[n], close[n] - 36, close[n] + offset[n]);

      // the next first pass keeps off the link around the close, so the last quarter goes in its planned cycle
      feed_columns(s[n + 1], 0, close[n] - 40, next);
      send_columns(s[n + 1], next, COLUMNS - 1, close[n] + latest_offset + 12);
      wait_refresh(taken + 4, close[n] + 200, "close drop", ok);
      if (!ok)
        return;
      for (int q = 0; q < 4; q++)
        arrival[n][q] = detector.refresh_cycles[taken + q];
      while (cycle < start_latest(s[n]) + close_cycles + 40)
        @(posedge clk);
      settle_status();
      apb_read(DROP_REFRESH_ADDRESS, value);
      dropped[n] = int'(value - counted);
      counted = value;
      if (n < 4) begin
        if (dropped[n] >= 2)
          high = int'(arrival[n][3] - close[n]);
        else
          low = int'(arrival[n][3] - close[n]);
      end
      note($sformatf("close drop: %s started at cycles %0d to %0d, close at cycles %0d to %0d, refresh quarters at cycles %0d, %0d, %0d and %0d (the last %0d from the earliest close), DROP_REFRESH up by %0d",
                     s[n].label, start_earliest(s[n]), start_latest(s[n]), close[n], start_latest(s[n]) + close_cycles,
                     arrival[n][0], arrival[n][1], arrival[n][2], arrival[n][3], arrival[n][3] - close[n], dropped[n]));
    end
    finish_sectors(6, cycle + 5 * ITERATION_CYCLES, "close drop", ok);
    if (!ok)
      return;

    // column 0 leaves on dec after its final write, which bounds the start more closely than the first extrinsic beat
    for (int n = 0; n < 5; n++) begin
      latest_start = start_latest(s[n]);
      if (s[n].first_output_cycle >= 0 && s[n].first_output_cycle - final_write - 1 < latest_start)
        latest_start = s[n].first_output_cycle - final_write - 1;
      close_latest[n] = latest_start + close_cycles;
    end

    note($sformatf("close drop: the last quarter is still gathered %0d cycles from the earliest possible close and dropped at %0d",
                   low, high));
    straddled = 0;
    gathered = 0;
    for (int n = 0; n < 5; n++) begin
      note($sformatf("close drop: %s (last quarter at %0d, the close at most %0d cycles after the earliest) decoded as %s%s",
                     s[n].label, arrival[n][3] - close[n], close_latest[n] - close[n], matched_options(s[n]),
                     telling[n] ? string'("") : string'(" (the two cannot be told apart)")));
      if (dropped[n] >= 2)
        straddled++;
      else
        gathered++;

      // each beat after the close counts once, and a column held at the close once more
      allowed = 0;
      for (longint c = close[n] - 1; c <= close_latest[n] + 1 && !allowed; c++) begin
        after = 0;
        for (int q = 0; q < 4; q++)
          if (arrival[n][q] > c)
            after++;
        if (after == 0)
          allowed = dropped[n] <= 1;
        else if (after < 4)
          allowed = dropped[n] == after + 1;
        else
          allowed = dropped[n] == 4;
      end
      if (!allowed)
        fail($sformatf("close drop: the refresh of column %0d with quarters at cycles %0d, %0d, %0d and %0d, and the close at cycles %0d to %0d, raised DROP_REFRESH by %0d, not one for each beat after the close and one for a column held at the close",
                       column, arrival[n][0], arrival[n][1], arrival[n][2], arrival[n][3], close[n], close_latest[n],
                       dropped[n]));
      if (telling[n] && dropped[n] > 0 && !s[n].option_alive[1])
        fail($sformatf("close drop: the refresh of column %0d complete at cycle %0d was counted as dropped but changed the decoded data",
                       column, arrival[n][3]));
      if (telling[n] && dropped[n] == 0 && !s[n].option_alive[0])
        fail($sformatf("close drop: the refresh of column %0d complete at cycle %0d was neither applied nor counted",
                       column, arrival[n][3]));
    end
    if (straddled == 0 || gathered == 0)
      fail($sformatf("close drop: the last quarter was %s in every sector, so it never met the close between %0d and %0d cycles from the earliest possible close",
                     gathered == 0 ? string'("dropped") : string'("gathered"), earliest_offset, latest_offset));
    end_case("close drop");
  endtask

  // R0 entries of iteration 1 up to last that begin a run of at least five first touches after four entries
  // without one
  function automatic void first_touch_runs(int last, ref int starts[$]);
    bit run;
    starts.delete();
    for (int e = 4; e <= last; e++) begin
      run = 1;
      for (int k = -4; k <= 4; k++)
        if ((column_first_entry[entry_column[e + k]] == e + k) != (k >= 0))
          run = 0;
      if (run)
        starts.push_back(e);
    end
  endfunction

  // late read: a refresh of an untouched column reads its prior as it takes ownership and can commit in the next
  // cycle, while that read is still on its way. The walk then reads its next column, which is touched, and a run of
  // first touches holds back the walk's prior read but not its posterior read, so a prior of the refresh that landed
  // after the commit would be stepped as the walk's own. Each refresh is aimed so that its prior read falls two to
  // four entries ahead of a run, and det_ext_ready is low over the end of its gather so that the walk holds a column
  // and is not stepping when the refresh arrives. The first R0 and the refresh's prior read are not seen at the
  // ports, so the aim is spread over two cycles either way.
  task automatic protocol_late_read();
    case_vectors vectors;
    sector_record s[2];
    logic [191:0] data[4];
    int starts[$];
    int column;
    int attempt;
    int on_time;
    longint read_cycle;
    longint complete;
    bit ok;

    vectors = load_case("zero_2it");
    if (vectors == null)
      return;
    begin_case("late read: 2 iterations, K 1, unchanged refreshes of an untouched column ahead of runs of first touches");
    write_config(vectors.iterations, 1, vectors.offset);
    detector.refresh_complete.delete();

    // the refreshed column stays untouched and out of the look-ahead past the last run
    column = latest_first_touch_column();
    first_touch_runs(column_first_entry[column] - 64, starts);
    if (starts.size() == 0) begin
      fail("late read: no run of first touches ahead of the last first touch");
      return;
    end
    for (int n = 0; n < 2; n++) begin
      s[n] = new_sector(vectors, n % vectors.sectors,
                        $sformatf(", refreshes of column %0d ahead of %0d runs of first touches", column, starts.size()));
      prediction.expect_vectors(s[n], vectors, n % vectors.sectors);
      board.launch(s[n]);
    end
    detector.sector(s[0]);

    attempt = 0;
    on_time = 0;
    for (int n = 0; n < 2; n++) begin
      while (s[n].first_pass_accepted < BEATS)
        @(posedge clk);
      column_beats(s[n], column, data);
      foreach (starts[i]) begin
        read_cycle = s[n].last_first_pass_cycle + START_DELAY + longint'(starts[i] - 3 + attempt % 5 - 2);
        complete = read_cycle - REFRESH_READ_DELAY;
        attempt++;
        while (cycle < complete - 12)
          @(posedge clk);
        ext_hold_until = complete + 2;
        split_refresh(s[n], column, data, complete - 30, complete);
        while (cycle < complete + 2)
          @(posedge clk);
        if (detector.refresh_complete.exists(column) && detector.refresh_complete[column] == complete)
          on_time++;
      end

      // the next first pass keeps off the link until the last refresh
      if (n == 0)
        detector.sector(s[1]);
    end

    finish_sectors(2, cycle + 3 * SECTOR_CYCLES, "late read", ok);
    board.flush();
    note($sformatf("late read: %0d of %0d refreshes of column %0d complete in their planned cycle", on_time, attempt,
                   column));
    if (on_time < attempt / 2)
      fail("late read: most refreshes missed their planned cycle, so the case does not apply");
    end_case("late read");
  endtask

  task automatic run_protocol();
    if (!code_ready) begin
      fail("the protocol run needs the code description");
      return;
    end
    if (!$value$plusargs("part=%s", protocol_part))
      protocol_part = "";
    watchdog_cycles = 150000;
    if (protocol_part == "" || protocol_part == "tag")
      protocol_extrinsic_tag();
    if (protocol_part == "" || protocol_part == "slots")
      protocol_slots();
    if (protocol_part == "" || protocol_part == "lookahead")
      protocol_lookahead();
    if (protocol_part == "" || protocol_part == "drop")
      protocol_close_drop();
    if (protocol_part == "" || protocol_part == "close") begin
      protocol_early_close("zero_2it");
      protocol_early_close("noisy_1it");
    end

    if (protocol_part == "" || protocol_part == "late")
      protocol_late_read();

    // the hand-over case goes last, because an assertion that fails inside the design ends the simulation
    if (protocol_part == "" || protocol_part == "handover")
      protocol_handover();
  endtask

  function automatic void expect_all_out();
    if (board.live.size() != 0)
      fail($sformatf("%0d sectors still expected at the end", board.live.size()));
  endfunction

  // A run that follows another starts with a reset, which forgets the sectors still expected, so they are counted
  // here. The reset checks are off until that reset has begun, as in begin_case, because an APB transfer that ends
  // in the cycle of the reset still shows apb_pready high.
  task automatic next_run();
    expect_all_out();
    checks_armed = 0;
    #(clk_period * 0.3);
  endtask

  initial begin : main
    string message;

    error_count = 0;
    cycle = 0;
    checks_armed = 0;
    watchdog_cycles = 0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    det_llr_valid = 1'b0;
    det_llr_data = '0;
    det_llr_column = '0;
    det_llr_quarter = '0;
    det_llr_next = 1'b0;
    det_llr_sector = '0;
    det_ext_ready = 1'b0;
    dec_ready = 1'b0;
    dec_ready_percent = 100;
    dec_hold_until = 0;
    ext_ready_percent = 100;
    ext_hold_until = 0;
    ext_ready_held = 0;
    config_value = CONFIG_RESET;
    detector = new;
    board = new(detector);
    prediction = new;
    clear_clk_side();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("cases=%s", cases_directory))
      cases_directory = "tests/cases";
    if (!$value$plusargs("code=%s", code_path))
      code_path = "code/ldpc_code.json";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_seed(seed);
    board.next_tag = random_range(0, 3);
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name == "" ? "default" : case_name,
             seed, clk_period);

    message = load_code(code_path);
    if (message != "")
      note({"no code description, the bench's decoder is off: ", message});

    case (test_name)
      "workload": run_workload();
      "exact": run_exact();
      "backpressure": run_backpressure();
      "refresh": run_refresh();
      "extrinsic": run_extrinsic();
      "reset": run_reset();
      "registers": run_registers();
      "drops": begin
        run_drops();
        next_run();
        run_gather_count();
      end
      "ordering": begin
        run_ordering();
        next_run();
        run_sector_tags();
        next_run();
        run_short_sector();
      end
      "protocol": run_protocol();
      "gather_count": run_gather_count();
      "sector_tags": run_sector_tags();
      "short_sector": run_short_sector();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    expect_all_out();
    board.flush();
    note($sformatf("%0d sectors checked, %0d extrinsic beats, %0d refresh beats taken", board.sectors_checked,
                   board.extrinsic_total, detector.accepted_refresh));
    finish_run();
  end

endmodule
