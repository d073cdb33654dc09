`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CLK_PERIOD = 714;
  localparam int APB_PERIOD = 5000;
  localparam int RELEASE_CYCLES = 10;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] ID_ADDRESS = 12'h020;
  localparam logic [11:0] UNUSED_ADDRESS = 12'h400;

  // clocks
  // Both run from time 0 and never stop. Inputs change on falling edges, so that no input moves at the
  // edge that samples it.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic det_llr_valid = 1'b0;
  logic det_llr_ready;
  logic [191:0] det_llr_data = '0;
  logic [8:0] det_llr_column = '0;
  logic [1:0] det_llr_quarter = '0;
  logic det_llr_next = 1'b1;
  logic [1:0] det_llr_sector = '0;
  logic det_ext_valid;
  logic det_ext_ready = 1'b1;
  logic [255:0] det_ext_data;
  logic [8:0] det_ext_column;
  logic [1:0] det_ext_quarter;
  logic [1:0] det_ext_sector;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic dec_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

  ldpc_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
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

  int findings = 0;
  int checks = 0;
  int unknown_count [string];

  // the first finding of each kind is printed, the rest are counted
  task automatic finding(string kind, string message);
    findings++;
    if (!unknown_count.exists(kind)) begin
      $display("%0t ps: %s", $time, message);
      unknown_count[kind] = 0;
    end
    unknown_count[kind]++;
  endtask

  // checks
  // The handshake outputs of a domain are checked whenever that domain is out of reset or has been reset
  // once. scan_out carries data registers in functional mode, so it is checked only at the points after
  // each reset.
  task automatic expect_known_clk(string when);
    checks++;
    if ($isunknown(det_llr_ready)) finding("det_llr_ready", {"det_llr_ready unknown ", when});
    if ($isunknown(det_ext_valid)) finding("det_ext_valid", {"det_ext_valid unknown ", when});
    if ($isunknown(dec_valid)) finding("dec_valid", {"dec_valid unknown ", when});
  endtask

  task automatic expect_known_apb(string when);
    checks++;
    if ($isunknown(apb_pready)) finding("apb_pready", {"apb_pready unknown ", when});
    if ($isunknown(apb_pslverr)) finding("apb_pslverr", {"apb_pslverr unknown ", when});
  endtask

  task automatic expect_known_scan(string when, bit on_apb_clk);
    checks++;
    for (int chain = 0; chain < 32; chain++) begin
      if ((chain == 31) == on_apb_clk && $isunknown(scan_out[chain])) begin
        finding($sformatf("scan_out[%0d]", chain), $sformatf("scan_out[%0d] unknown %s", chain, when));
      end
    end
  endtask

  task automatic note_data_outputs(string when);
    $display("%0t ps: %s, unknown bits of det_ext %0d, dec_data %0d, dec_last %0d, apb_prdata %0d", $time, when,
             $countbits({det_ext_data, det_ext_column, det_ext_quarter, det_ext_sector}, 1'bx, 1'bz),
             $countbits(dec_data, 1'bx, 1'bz), $countbits(dec_last, 1'bx, 1'bz), $countbits(apb_prdata, 1'bx, 1'bz));
  endtask

  bit clk_checked = 0;
  bit apb_checked = 0;

  always @(negedge clk) begin
    if (clk_checked) expect_known_clk("while running");
  end

  always @(negedge apb_clk) begin
    if (apb_checked) expect_known_apb("while running");
  end

  // detector traffic
  // A beat moves on after a rising edge at which valid and ready were both 1. ready comes from registers
  // and does not depend on valid, so its value at the falling edge is the one that the next rising edge sees.
  bit traffic = 0;
  bit llr_ready_seen = 0;
  int beats = 0;
  int apb_transfers = 0;
  int apb_errors = 0;

  always @(negedge clk) begin
    if (det_llr_valid && llr_ready_seen === 1'b1) begin
      beats++;
      {det_llr_column, det_llr_quarter} <= {det_llr_column, det_llr_quarter} == {9'd287, 2'd3}
          ? '0 : {det_llr_column, det_llr_quarter} + 1'b1;
      for (int word = 0; word < 6; word++) det_llr_data[32 * word +: 32] <= $urandom;
    end
    llr_ready_seen = det_llr_ready;
    det_llr_valid <= traffic;
    det_ext_ready <= $urandom % 4 != 0;
    dec_ready <= $urandom % 4 != 0;
  end

  // register traffic
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] value);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    // pready holds from here to the next rising edge, which ends the transfer when it is 1
    for (int waits = 0; waits < 100; waits++) begin
      automatic bit completes;
      automatic bit error;
      #1;
      completes = apb_pready === 1'b1;
      error = apb_pslverr === 1'b1;
      @(negedge apb_clk);
      if (completes) begin
        apb_transfers++;
        apb_errors += error;
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  bit apb_traffic = 0;

  initial begin
    forever begin
      wait (apb_traffic);
      apb_access(1'b1, CONFIG_ADDRESS, 32'h0000_0224);
      apb_access(1'b0, CONFIG_ADDRESS, '0);
      apb_access(1'b0, STATUS_ADDRESS, '0);
      apb_access(1'b0, UNUSED_ADDRESS, '0);
      apb_access(1'b0, ID_ADDRESS, '0);
    end
  end

  // resets
  // Each reset falls a quarter period after a rising edge of its clock and rises at the middle of a
  // low phase, so that neither meets an edge.
  task automatic assert_rst(string when);
    @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b0;
    #1;
    expect_known_clk({"at once after rst_n falls ", when});
    if (det_llr_ready !== 1'b0 || det_ext_valid !== 1'b0 || dec_valid !== 1'b0) begin
      finding("rst_n forcing", $sformatf("ready and valid not forced low at once by rst_n %s: %b %b %b", when,
                                         det_llr_ready, det_ext_valid, dec_valid));
    end
    repeat (8) @(negedge clk);
    expect_known_clk({"in rst_n ", when});
    expect_known_scan({"in rst_n ", when}, 0);
    note_data_outputs({"in rst_n ", when});
  endtask

  task automatic release_rst(string when);
    @(negedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    for (int cycle = 1; cycle <= RELEASE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known_clk($sformatf("%0d cycles after rst_n rises %s", cycle, when));
      expect_known_scan($sformatf("%0d cycles after rst_n rises %s", cycle, when), 0);
    end
    note_data_outputs({"after rst_n ", when});
  endtask

  task automatic assert_apb_rst(string when);
    @(posedge apb_clk);
    #(APB_PERIOD / 4) apb_rst_n = 1'b0;
    #1;
    expect_known_apb({"at once after apb_rst_n falls ", when});
    if (apb_pready !== 1'b0) finding("apb_rst_n forcing", {"apb_pready not forced low at once by apb_rst_n ", when});
    repeat (8) @(negedge apb_clk);
    expect_known_apb({"in apb_rst_n ", when});
    expect_known_scan({"in apb_rst_n ", when}, 1);
  endtask

  task automatic release_apb_rst(string when);
    @(negedge apb_clk);
    #(APB_PERIOD / 4) apb_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RELEASE_CYCLES; cycle++) begin
      @(negedge apb_clk);
      expect_known_apb($sformatf("%0d cycles after apb_rst_n rises %s", cycle, when));
      expect_known_scan($sformatf("%0d cycles after apb_rst_n rises %s", cycle, when), 1);
    end
    // a domain held in reset would pass every check above, so it must be seen to leave it
    if (apb_pready !== 1'b1) finding("apb_rst_n release", {"apb_pready not 1 after apb_rst_n rises ", when});
  endtask

  task automatic expect_llr_ready(string when);
    for (int cycle = 0; cycle < 64 && det_llr_ready !== 1'b1; cycle++) @(negedge clk);
    if (det_llr_ready !== 1'b1) begin
      finding("rst_n release", {"det_llr_ready not 1 within 64 cycles after rst_n rises ", when});
    end
  endtask

  initial begin
    // from X, both resets low from the start
    #1;
    expect_known_clk("at once from X with rst_n low");
    expect_known_apb("at once from X with apb_rst_n low");
    repeat (8) @(negedge apb_clk);
    expect_known_clk("in rst_n from X");
    expect_known_scan("in rst_n from X", 0);
    expect_known_apb("in apb_rst_n from X");
    expect_known_scan("in apb_rst_n from X", 1);
    note_data_outputs("in both resets from X");
    clk_checked = 1;
    apb_checked = 1;

    release_apb_rst("from X");
    release_rst("from X");
    expect_llr_ready("from X");

    // second resets, each alone, in traffic
    traffic = 1;
    apb_traffic = 1;
    repeat (400) @(negedge clk);
    assert_rst("in traffic");
    release_rst("in traffic");
    expect_llr_ready("in traffic");
    repeat (200) @(negedge clk);

    wait (apb_penable === 1'b1);
    assert_apb_rst("in an access phase");
    release_apb_rst("in an access phase");
    repeat (20) @(negedge apb_clk);

    // both at once in traffic
    fork
      assert_rst("with apb_rst_n");
      assert_apb_rst("with rst_n");
    join
    fork
      release_rst("with apb_rst_n");
      release_apb_rst("with rst_n");
    join
    expect_llr_ready("with apb_rst_n");
    repeat (100) @(negedge clk);

    $display("traffic: %0d detector beats, %0d register transfers (%0d with apb_pslverr)", beats, apb_transfers,
             apb_errors);
    foreach (unknown_count[kind]) $display("%s: %0d findings", kind, unknown_count[kind]);
    if (findings > 0 || checks == 0) begin
      $error("RESET X FAIL: %0d findings in %0d checks", findings, checks);
    end else begin
      $display("RESET X PASS: %0d checks", checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("RESET X FAIL: not finished in 20 us, %0d findings", findings);
    $finish;
  end

endmodule
