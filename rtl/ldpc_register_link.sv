module ldpc_register_link (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         request,
  output logic         acknowledge,
  input  logic [9:0]   config_hold,
  input  logic [102:0] status,
  output logic [102:0] status_hold,

  output logic [3:0]   config_iterations,
  output logic [2:0]   config_window,
  output logic [2:0]   config_offset
);

  logic        request_sync;
  logic [9:0]  config_copy;

  ldpc_sync_bit u_request_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (request),
    .data_out(request_sync)
  );

  // the held words stay stable while the acknowledge is high
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      config_copy <= 10'h0a8;
    end else begin
      if (request_sync && !acknowledge) begin
        acknowledge <= 1'b1;
        config_copy <= config_hold;
      end else if (!request_sync && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The status words have no reset. A reset that falls while the APB side captures them would otherwise change
  // them under that capture, and the APB side keeps its last copy through a reset of this domain.
  always_ff @(posedge clock) begin
    if (reset_n && request_sync && !acknowledge) begin
      status_hold <= status;
    end
  end

  assign config_iterations = config_copy[3:0];
  assign config_window = config_copy[6:4];
  assign config_offset = config_copy[9:7];

endmodule
