module ldpc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         det_llr_valid,
  output logic         det_llr_ready,
  input  logic [191:0] det_llr_data,
  input  logic [8:0]   det_llr_column,
  input  logic [1:0]   det_llr_quarter,
  input  logic         det_llr_next,
  input  logic [1:0]   det_llr_sector,

  output logic         det_ext_valid,
  input  logic         det_ext_ready,
  output logic [255:0] det_ext_data,
  output logic [8:0]   det_ext_column,
  output logic [1:0]   det_ext_quarter,
  output logic [1:0]   det_ext_sector,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets

  logic reset_n;
  logic apb_reset_n;
  logic [1:0] port_reset_n;

  ldpc_reset_sync #(.PORT_COPIES(2)) u_reset_sync (
    .clock      (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_n),
    .port_reset_n(port_reset_n)
  );

  ldpc_reset_sync #(.PORT_COPIES(0)) u_apb_reset_sync (
    .clock      (apb_clk),
    .reset_in_n (apb_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(apb_reset_n),
    .port_reset_n()
  );

  // register file and its crossing

  logic         link_request;
  logic         link_acknowledge;
  logic [9:0]   config_hold;
  logic [102:0] status_hold;
  logic [102:0] status;
  logic [3:0]   config_iterations;
  logic [2:0]   config_window;
  logic [2:0]   config_offset;
  logic [31:0]  apb_read_data;
  logic         apb_error;

  ldpc_register_file u_registers (
    .apb_clock  (apb_clk),
    .apb_reset_n(apb_reset_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_read_data),
    .apb_pslverr(apb_error),
    .request    (link_request),
    .acknowledge(link_acknowledge),
    .config_hold(config_hold),
    .status_hold(status_hold)
  );

  assign apb_prdata = apb_read_data;
  assign apb_pslverr = apb_error;
  assign apb_pready = apb_reset_n;

  ldpc_register_link u_link (
    .clock            (clk),
    .reset_n          (reset_n),
    .request          (link_request),
    .acknowledge      (link_acknowledge),
    .config_hold      (config_hold),
    .status           (status),
    .status_hold      (status_hold),
    .config_iterations(config_iterations),
    .config_window    (config_window),
    .config_offset    (config_offset)
  );

  // sequencer

  logic         next_sector_ready;
  logic [8:0]   next_sector_base;
  logic [1:0]   next_sector_tag;
  logic         sector_start;
  logic         decoding;
  logic         window_open;
  logic [8:0]   sector_base;
  logic [1:0]   sector_tag;
  logic         sector_parity;
  logic         head_valid;
  logic [8:0]   head_column;
  logic [2:0]   head_bank;
  logic         head_first_new;
  logic         head_ready;
  logic [8:0]   entry1_column;
  logic [8:0]   entry2_column;
  logic         shift_enable;
  logic         go;
  logic         bypass;
  logic [8:0]   lookahead_column [32];
  logic [31:0]  lookahead_valid;
  logic         posterior_reserved;
  logic         posterior_read;
  logic [5:0]   posterior_address;
  logic         prior_read;
  logic         prior_reserved;
  logic         prior_row;
  logic [7:0]   prior_address;
  logic         sign_read;
  logic [2:0]   sign_bank;
  logic [7:0]   sign_address;
  logic         minima_read;
  logic         minima_write;
  logic         minima_write_window;
  logic [7:0]   minima_base;
  logic [3:0]   minima_word;
  logic         minima_parity;
  logic         fifo_push;
  logic [19:0]  fifo_entry;
  logic         r0_bypass;
  logic         r0_valid;
  logic [8:0]   r0_column;
  logic [4:0]   r0_bank_select;
  logic         r0_prior_select;
  logic         r1_valid;
  logic [6:0]   r1_shift;
  logic [2:0]   r1_sign_bank;
  logic         r2_valid;
  logic [5:0]   r2_position;
  logic         r2_first_iteration;
  logic         r2_layer_start;
  logic         r3_valid;
  logic         r4_valid;
  logic [5:0]   r4_position;
  logic         r5_valid;
  logic [5:0]   r5_position;
  logic         r5_layer_end;
  logic         r5_parity;
  logic [2:0]   r5_offset;
  logic         r6_valid;
  logic         r6_layer_end;
  logic         r6_parity;

  logic         w4_valid;
  logic         w4_set_awaiting;
  logic         w4_sector;

  ldpc_sequencer u_sequencer (
    .clock             (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .config_iterations (config_iterations),
    .config_window     (config_window),
    .config_offset     (config_offset),
    .next_sector_ready (next_sector_ready),
    .next_sector_base  (next_sector_base),
    .next_sector_tag   (next_sector_tag),
    .sector_start      (sector_start),
    .decoding          (decoding),
    .w4_valid          (w4_valid),
    .w4_set_awaiting   (w4_set_awaiting),
    .w4_sector         (w4_sector),
    .window_open       (window_open),
    .sector_base       (sector_base),
    .sector_tag        (sector_tag),
    .sector_parity     (sector_parity),
    .head_valid        (head_valid),
    .head_column       (head_column),
    .head_bank         (head_bank),
    .head_first_new    (head_first_new),
    .head_ready        (head_ready),
    .entry1_column     (entry1_column),
    .entry2_column     (entry2_column),
    .shift_enable      (shift_enable),
    .go                (go),
    .bypass            (bypass),
    .lookahead_column  (lookahead_column),
    .lookahead_valid   (lookahead_valid),
    .posterior_reserved(posterior_reserved),
    .posterior_read    (posterior_read),
    .posterior_address (posterior_address),
    .prior_read        (prior_read),
    .prior_reserved    (prior_reserved),
    .prior_row         (prior_row),
    .prior_address     (prior_address),
    .sign_read         (sign_read),
    .sign_bank         (sign_bank),
    .sign_address      (sign_address),
    .minima_read       (minima_read),
    .minima_write      (minima_write),
    .minima_write_window(minima_write_window),
    .minima_base       (minima_base),
    .minima_word       (minima_word),
    .minima_parity     (minima_parity),
    .fifo_push         (fifo_push),
    .fifo_entry        (fifo_entry),
    .r0_bypass         (r0_bypass),
    .r0_valid          (r0_valid),
    .r0_column         (r0_column),
    .r0_bank_select    (r0_bank_select),
    .r0_prior_select   (r0_prior_select),
    .r1_valid          (r1_valid),
    .r1_shift          (r1_shift),
    .r1_sign_bank      (r1_sign_bank),
    .r2_valid          (r2_valid),
    .r2_position       (r2_position),
    .r2_first_iteration(r2_first_iteration),
    .r2_layer_start    (r2_layer_start),
    .r3_valid          (r3_valid),
    .r4_valid          (r4_valid),
    .r4_position       (r4_position),
    .r5_valid          (r5_valid),
    .r5_position       (r5_position),
    .r5_layer_end      (r5_layer_end),
    .r5_parity         (r5_parity),
    .r5_offset         (r5_offset),
    .r6_valid          (r6_valid),
    .r6_layer_end      (r6_layer_end),
    .r6_parity         (r6_parity)
  );

  // write-back control

  logic         operand_read;
  logic         operand_bank;
  logic [5:0]   operand_address;
  logic [5:0]   w0_position;
  logic         w0_parity;
  logic         w0_trail;
  logic         w1_valid;
  logic         w2_valid;
  logic [6:0]   w2_shift;
  logic         w3_valid;
  logic [8:0]   w3_column;
  logic [8:0]   w4_column;
  logic [2:0]   w4_bank;
  logic [5:0]   w4_address;
  logic         w4_set_touched;
  logic [2:0]   w4_sign_bank;
  logic [7:0]   w4_sign_address;

  ldpc_writeback_control u_writeback (
    .clock          (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .fifo_push      (fifo_push),
    .fifo_entry     (fifo_entry),
    .close_now      (r6_valid & r6_layer_end),
    .operand_read   (operand_read),
    .operand_bank   (operand_bank),
    .operand_address(operand_address),
    .w0_position    (w0_position),
    .w0_parity      (w0_parity),
    .w0_trail       (w0_trail),
    .w1_valid       (w1_valid),
    .w2_valid       (w2_valid),
    .w2_shift       (w2_shift),
    .w3_valid       (w3_valid),
    .w3_column      (w3_column),
    .w4_valid       (w4_valid),
    .w4_column      (w4_column),
    .w4_bank        (w4_bank),
    .w4_address     (w4_address),
    .w4_set_awaiting(w4_set_awaiting),
    .w4_set_touched (w4_set_touched),
    .w4_sector      (w4_sector),
    .w4_sign_bank   (w4_sign_bank),
    .w4_sign_address(w4_sign_address)
  );

  // scoreboard

  logic         output_grant;
  logic [8:0]   output_column;
  logic         output_awaiting;
  logic [8:0]   output_next_column;
  logic         output_next_awaiting;
  logic [8:0]   window_column;
  logic         window_in_flight;
  logic         window_awaiting;
  logic         window_touched;

  ldpc_scoreboard u_scoreboard (
    .clock           (clk),
    .reset_n         (reset_n),
    .head_valid      (head_valid),
    .head_column     (head_column),
    .head_bank       (head_bank),
    .head_first_new  (head_first_new),
    .head_ready      (head_ready),
    .entry1_column   (entry1_column),
    .entry2_column   (entry2_column),
    .shift_enable    (shift_enable),
    .r0_valid        (r0_valid),
    .r0_column       (r0_column),
    .go              (go),
    .bypass          (bypass),
    .w3_column       (w3_column),
    .w4_valid        (w4_valid),
    .w4_column       (w4_column),
    .w4_bank         (w4_bank),
    .w4_set_awaiting (w4_set_awaiting),
    .w4_set_touched  (w4_set_touched),
    .w4_sector       (w4_sector),
    .sector_start    (sector_start),
    .sector_parity   (sector_parity),
    .output_clear    (output_grant),
    .output_column   (output_column),
    .output_awaiting (output_awaiting),
    .output_next_column(output_next_column),
    .output_next_awaiting(output_next_awaiting),
    .window_column   (window_column),
    .window_in_flight(window_in_flight),
    .window_awaiting (window_awaiting),
    .window_touched  (window_touched)
  );

  // posterior and prior stores

  logic          output_request;
  logic [2:0]    output_bank;
  logic [5:0]    output_address;
  logic          window_posterior_access;
  logic          window_posterior_write;
  logic [2:0]    window_posterior_bank;
  logic [5:0]    window_posterior_address;
  logic [1023:0] window_posterior_data;
  logic          window_posterior_free;
  logic [1023:0] w5_data;
  logic [255:0]  posterior_data [5][4];
  logic [1023:0] port_data;
  logic          window_prior_wanted;
  logic          window_prior_access;
  logic          window_prior_write;
  logic          window_prior_row;
  logic [7:0]    window_prior_address;
  logic [767:0]  window_prior_data;
  logic          window_prior_free;
  logic          fill_request;
  logic          fill_zero;
  logic          fill_row;
  logic [7:0]    fill_address;
  logic [767:0]  fill_data;
  logic          fill_grant;
  logic [767:0]  prior_data;

  ldpc_posterior_store u_posterior (
    .clock            (clk),
    .reset_n          (reset_n),
    .head_reserved    (posterior_reserved),
    .head_bank        (head_bank),
    .posterior_read   (posterior_read),
    .posterior_address(posterior_address),
    .w4_valid         (w4_valid),
    .w4_bank          (w4_bank),
    .w4_address       (w4_address),
    .w5_data          (w5_data),
    .output_request   (output_request),
    .output_bank      (output_bank),
    .output_address   (output_address),
    .output_grant     (output_grant),
    .window_access    (window_posterior_access),
    .window_write     (window_posterior_write),
    .window_bank      (window_posterior_bank),
    .window_address   (window_posterior_address),
    .window_write_data(window_posterior_data),
    .window_free      (window_posterior_free),
    .read_data        (posterior_data),
    .port_data        (port_data)
  );

  ldpc_prior_store u_prior (
    .clock            (clk),
    .reset_n          (reset_n),
    .prior_read       (prior_read),
    .prior_reserved   (prior_reserved),
    .prior_row        (prior_row),
    .prior_address    (prior_address),
    .window_wanted    (window_prior_wanted),
    .window_access    (window_prior_access),
    .window_write     (window_prior_write),
    .window_row       (window_prior_row),
    .window_address   (window_prior_address),
    .window_write_data(window_prior_data),
    .window_free      (window_prior_free),
    .fill_request     (fill_request),
    .fill_zero        (fill_zero),
    .fill_row         (fill_row),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_grant       (fill_grant),
    .read_data        (prior_data)
  );

  // crossbar

  logic [1023:0] r4_l;
  logic [1023:0] w3_l;

  ldpc_crossbar u_crossbar (
    .clock           (clk),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .r0_bypass       (r0_bypass),
    .r0_valid        (r0_valid),
    .r0_bank_select  (r0_bank_select),
    .r0_prior_select (r0_prior_select),
    .r1_valid        (r1_valid),
    .posterior_data  (posterior_data),
    .prior_data      (prior_data),
    .r1_shift        (r1_shift),
    .r2_valid        (r2_valid),
    .r3_valid        (r3_valid),
    .r4_l            (r4_l),
    .w2_shift        (w2_shift),
    .w3_valid        (w3_valid),
    .w3_l            (w3_l),
    .w4_valid        (w4_valid),
    .w5_data         (w5_data)
  );

  // check lanes and their stores

  logic [127:0]  r3_sign;
  logic [1023:0] r5_q;
  logic          minima_load;
  logic [3:0]    minima_load_word;
  logic [255:0]  minima_read_data;
  logic [255:0]  minima_write_data;
  logic [1023:0] w1_q;
  logic [127:0]  w2_sign;

  ldpc_check_lanes u_lanes (
    .clock             (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .r2_layer_start    (r2_layer_start),
    .r3_valid          (r3_valid),
    .r3_sign           (r3_sign),
    .r2_position       (r2_position),
    .r2_first_iteration(r2_first_iteration),
    .r4_valid          (r4_valid),
    .r4_l              (r4_l),
    .r4_position       (r4_position),
    .r5_valid          (r5_valid),
    .r5_offset         (r5_offset),
    .r6_close          (r6_valid & r6_layer_end),
    .r6_parity         (r6_parity),
    .r5_q              (r5_q),
    .minima_load       (minima_load),
    .minima_load_word  (minima_load_word),
    .minima_read_data  (minima_read_data),
    .minima_write_window(minima_write_window),
    .minima_word       (minima_word),
    .minima_parity     (minima_parity),
    .minima_write_data (minima_write_data),
    .w1_valid          (w1_valid),
    .w1_q              (w1_q),
    .w0_position       (w0_position),
    .w0_parity         (w0_parity),
    .w2_valid          (w2_valid),
    .w2_sign           (w2_sign),
    .w3_l              (w3_l)
  );

  ldpc_message_store u_message (
    .clock            (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .sign_read        (sign_read),
    .sign_bank        (sign_bank),
    .sign_address     (sign_address),
    .r1_valid         (r1_valid),
    .r1_sign_bank     (r1_sign_bank),
    .r2_valid         (r2_valid),
    .r3_sign          (r3_sign),
    .w2_valid         (w2_valid),
    .w2_sign          (w2_sign),
    .w3_valid         (w3_valid),
    .w4_valid         (w4_valid),
    .w4_sign_bank     (w4_sign_bank),
    .w4_sign_address  (w4_sign_address),
    .minima_read      (minima_read),
    .minima_write     (minima_write),
    .minima_base      (minima_base),
    .minima_word      (minima_word),
    .minima_write_data(minima_write_data),
    .minima_load      (minima_load),
    .minima_load_word (minima_load_word),
    .minima_read_data (minima_read_data)
  );

  ldpc_operand_store u_operand (
    .clock          (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .r5_valid       (r5_valid),
    .r5_position    (r5_position),
    .r5_layer_end   (r5_layer_end),
    .r5_parity      (r5_parity),
    .r5_q           (r5_q),
    .operand_read   (operand_read),
    .operand_bank   (operand_bank),
    .operand_address(operand_address),
    .w0_parity      (w0_parity),
    .w0_trail       (w0_trail),
    .w1_q           (w1_q)
  );

  // detector links

  logic         refresh_valid;
  logic [8:0]   refresh_column;
  logic [767:0] refresh_data;
  logic         refresh_busy;
  logic         refresh_done;
  logic         window_busy;
  logic         gathering;
  logic [1:0]   gathering_tag;
  logic         llr_ready;
  logic         ext_valid;
  logic [15:0]  drop_column;
  logic [15:0]  drop_refresh;
  logic [15:0]  drop_gather;
  logic [15:0]  drop_sync;
  logic [15:0]  filled;

  ldpc_gather u_gather (
    .clock            (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .det_llr_valid    (det_llr_valid),
    .det_llr_ready    (llr_ready),
    .port_open        (port_reset_n[0]),
    .det_llr_data     (det_llr_data),
    .det_llr_column   (det_llr_column),
    .det_llr_quarter  (det_llr_quarter),
    .det_llr_next     (det_llr_next),
    .det_llr_sector   (det_llr_sector),
    .decoding         (decoding),
    .window_open      (window_open),
    .sector_tag       (sector_tag),
    .sector_start     (sector_start),
    .window_busy      (window_busy),
    .next_sector_ready(next_sector_ready),
    .next_sector_base (next_sector_base),
    .next_sector_tag  (next_sector_tag),
    .gathering        (gathering),
    .gathering_tag    (gathering_tag),
    .refresh_valid    (refresh_valid),
    .refresh_column   (refresh_column),
    .refresh_data     (refresh_data),
    .refresh_busy     (refresh_busy),
    .refresh_done     (refresh_done),
    .fill_request     (fill_request),
    .fill_zero        (fill_zero),
    .fill_row         (fill_row),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_grant       (fill_grant),
    .drop_column      (drop_column),
    .drop_refresh     (drop_refresh),
    .drop_gather      (drop_gather),
    .drop_sync        (drop_sync),
    .filled           (filled)
  );

  // ready and valid fall as soon as the reset asserts, through a copy for the west ports and one for the east
  assign det_llr_ready = llr_ready & port_reset_n[0];

  ldpc_window_port u_window (
    .clock            (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .window_open      (window_open),
    .sector_start     (sector_start),
    .sector_base      (sector_base),
    .sector_tag       (sector_tag),
    .lookahead_column (lookahead_column),
    .lookahead_valid  (lookahead_valid),
    .query_column     (window_column),
    .in_flight        (window_in_flight),
    .awaiting         (window_awaiting),
    .touched          (window_touched),
    .refresh_valid    (refresh_valid),
    .refresh_column   (refresh_column),
    .refresh_data     (refresh_data),
    .refresh_busy     (refresh_busy),
    .refresh_done     (refresh_done),
    .busy             (window_busy),
    .posterior_access (window_posterior_access),
    .posterior_write  (window_posterior_write),
    .posterior_bank   (window_posterior_bank),
    .posterior_address(window_posterior_address),
    .posterior_write_data(window_posterior_data),
    .posterior_free   (window_posterior_free),
    .port_data        (port_data),
    .prior_wanted     (window_prior_wanted),
    .prior_access     (window_prior_access),
    .prior_write      (window_prior_write),
    .prior_row        (window_prior_row),
    .prior_address    (window_prior_address),
    .prior_write_data (window_prior_data),
    .prior_free       (window_prior_free),
    .prior_data       (prior_data),
    .det_ext_valid    (ext_valid),
    .det_ext_ready    (det_ext_ready),
    .det_ext_data     (det_ext_data),
    .det_ext_column   (det_ext_column),
    .det_ext_quarter  (det_ext_quarter),
    .det_ext_sector   (det_ext_sector)
  );

  assign det_ext_valid = ext_valid & port_reset_n[0];

  // decoded output

  logic        decoded_valid;
  logic [15:0] sectors;

  ldpc_output_port u_output (
    .clock         (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .column        (output_column),
    .next_column   (output_next_column),
    .awaiting      (output_awaiting),
    .next_awaiting (output_next_awaiting),
    .request       (output_request),
    .bank          (output_bank),
    .address       (output_address),
    .grant         (output_grant),
    .port_data     (port_data),
    .dec_valid     (decoded_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .sectors       (sectors)
  );

  assign dec_valid = decoded_valid & port_reset_n[1];

  // status words for the register file
  assign status = {filled, drop_sync, drop_gather, drop_refresh, drop_column, sectors, window_open, gathering_tag, sector_tag, gathering, decoding};

  // checks
  // The ports open a cycle after the domain leaves reset, when nothing is yet queued to leave them.

  ports_open_empty: assert property (@(posedge clk) (reset_n && !(&port_reset_n) && !test_mode) |-> !ext_valid && !decoded_valid);

endmodule
