module ldpc_register_file (
  input  logic         apb_clock,
  input  logic         apb_reset_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  output logic         request,
  input  logic         acknowledge,
  output logic [9:0]   config_hold,
  input  logic [102:0] status_hold
);

  logic [9:0]   config_value;
  logic [102:0] status_copy;
  logic         acknowledge_sync;

  ldpc_sync_bit u_acknowledge_sync (
    .clock   (apb_clock),
    .reset_n (apb_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // four-phase loop, CONFIG out with the request and the status words back with the acknowledge

  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
    end else begin
      if (!request && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // The held CONFIG has no reset, so that a reset of this domain never changes it while the clk side captures it.
  always_ff @(posedge apb_clock) begin
    if (apb_reset_n && !request && !acknowledge_sync) begin
      config_hold <= config_value;
    end
  end

  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      status_copy <= '0;
    end else if (request && acknowledge_sync) begin
      status_copy <= status_hold;
    end
  end

  // APB read data and error come straight from the address, so a transfer held through a reset completes with them

  logic        mapped;
  logic        read_only;
  logic        error;
  logic [9:0]  word;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign mapped = (word <= 10'd8) & (apb_paddr[1:0] == 2'd0);
  assign read_only = word != 10'd0;
  assign error = ~mapped | (apb_pwrite & read_only);

  always_comb begin
    case (word)
      10'd0: read_value = {21'd0, config_value[9:7], 1'b0, config_value[6:0]};
      10'd1: read_value = {25'd0, status_copy[6:0]};
      10'd2: read_value = {16'd0, status_copy[22:7]};
      10'd3: read_value = {16'd0, status_copy[38:23]};
      10'd4: read_value = {16'd0, status_copy[54:39]};
      10'd5: read_value = {16'd0, status_copy[70:55]};
      10'd6: read_value = {16'd0, status_copy[86:71]};
      10'd7: read_value = {16'd0, status_copy[102:87]};
      10'd8: read_value = 32'h4C445043;
      default: read_value = '0;
    endcase
  end

  assign apb_prdata = (apb_psel & ~apb_pwrite & ~error) ? read_value : 32'd0;
  assign apb_pslverr = apb_psel & apb_penable & error;

  always_ff @(posedge apb_clock) begin
    if (!apb_reset_n) begin
      config_value <= 10'h0a8;
    end else if (apb_psel && apb_penable && apb_pwrite && !error) begin
      config_value <= {apb_pwdata[10:8], apb_pwdata[6:0]};
    end
  end

endmodule
