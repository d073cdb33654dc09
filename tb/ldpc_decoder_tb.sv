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
    int restored;
    int changed;
    int storm;
    int second;
    logic [191:0] original[4];
    logic [191:0] wrong[4];
    logic [191:0] fresh[4];

    vectors = load_case(case_name == "" ? "zero_2it" : case_name);
    if (vectors == null)
      return;
    second = 1 % vectors.sectors;
    watchdog_cycles = 4 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 10000;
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
    join_none

    wait_sectors(4);
    if (!b.option_alive[0])
      fail($sformatf("%s: the refresh before the first touch did not act as a new prior", b.label));
    check_clean_counters(4, "after the refreshes");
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
    watchdog_cycles = 8 * longint'(vectors.iterations + 1) * ITERATION_CYCLES + 10000;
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
    note($sformatf("rst_n asserted while %s decodes and %s gathers", s[0].label, s[1].label));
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
  endtask

  function automatic void check_window(sector_record s);
    longint span;
    longint nominal;
    span = s.last_extrinsic_cycle - s.first_extrinsic_cycle;
    nominal = longint'(s.window) * ITERATION_CYCLES;
    if (s.first_extrinsic_cycle < 0)
      fail($sformatf("%s: no extrinsic beat", s.label));
    else if (span < nominal - 200 || span > nominal + 60)
      fail($sformatf("%s: extrinsics span %0d cycles, expected a window of %0d iterations (%0d cycles)", s.label, span,
                     s.window, nominal));
    else
      note($sformatf("%s: extrinsics span %0d cycles for a window of %0d iterations", s.label, span, s.window));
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
    detector.first_pass_beat(null, a.beats[80], 20, 0, (a.tag + 2) % 4);
    detector.first_pass_beat(null, a.beats[80], 20, 0, (a.tag + 3) % 4);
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
    expect_counters(3, 13, 3, 8, 0, "in the first sector");

    // a short sector closed by the next tag
    missing = '{100, 150, 200};
    b = new_sector(vectors, second, ", columns 100, 150 and 200 missing");
    b.zero_columns(missing);
    if (code_ready)
      prediction.expect_model(b, "model with zero columns");
    board.launch(b);
    for (int beat = 0; beat < BEATS; beat++)
      if (beat / 4 != 100 && beat / 4 != 150 && beat / 4 != 200)
        detector.first_pass_beat(b, b.beats[beat], beat / 4, beat % 4, b.tag);
    detector.first_pass_beat(b, zero, 150, 0, b.tag);
    detector.first_pass_beat(b, zero, 150, 1, b.tag);

    c = new_sector(vectors, 0, ", closes the short sector");
    prediction.expect_vectors(c, vectors, 0);
    board.launch(c);
    detector.sector(c);

    // tags the complete sector must drop while it waits
    while (c.first_pass_accepted < BEATS)
      @(posedge clk);
    detector.first_pass_beat(null, c.beats[20], 5, 0, c.tag);
    detector.first_pass_beat(null, c.beats[20], 5, 0, (c.tag + 2) % 4);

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
      "drops": run_drops();
      "ordering": run_ordering();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (board.live.size() != 0)
      fail($sformatf("%0d sectors still expected at the end", board.live.size()));
    board.flush();
    note($sformatf("%0d sectors checked, %0d extrinsic beats, %0d refresh beats taken", board.sectors_checked,
                   board.extrinsic_total, detector.accepted_refresh));
    finish_run();
  end

endmodule
