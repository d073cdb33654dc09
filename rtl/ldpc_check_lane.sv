module ldpc_check_lane (
  input  logic        r4_clock,
  input  logic        r5_clock,
  input  logic        running_clock,
  input  logic        old_clock,
  input  logic        set0_clock,
  input  logic        set1_clock,
  input  logic        w2_clock,
  input  logic        w3_clock,

  input  logic        r3_sign,
  input  logic [5:0]  r3_position,
  input  logic        r3_first_iteration,
  input  logic [15:0] next_set,
  input  logic [7:0]  r4_l,
  input  logic [5:0]  r5_position,
  input  logic        r5_first,
  input  logic [2:0]  r6_offset,
  input  logic [7:0]  w1_q,
  input  logic [5:0]  w1_position,
  input  logic        w1_parity,

  output logic [7:0]  r5_q,
  output logic [16:0] set0,
  output logic [16:0] set1,
  output logic        w2_sign,
  output logic [7:0]  w3_l
);

  // a set holds min1 [4:0], min2 [9:5], index [15:10] and parity [16]. Minima are stored with the offset already
  // taken off, so R_old and R_new need no subtraction.

  logic [15:0] old_set;
  logic [5:0]  r4_old;
  logic [16:0] running;

  // R_old in R3

  logic [4:0] old_magnitude;
  logic [5:0] old_signed;

  assign old_magnitude = (r3_position == old_set[15:10]) ? old_set[9:5] : old_set[4:0];
  assign old_signed = r3_sign ? -{1'b0, old_magnitude} : {1'b0, old_magnitude};

  always_ff @(posedge old_clock) begin
    old_set <= next_set;
  end

  always_ff @(posedge r4_clock) begin
    r4_old <= r3_first_iteration ? 6'd0 : old_signed;
  end

  // Q = sat8(L - R_old) in R4

  logic [8:0] difference;
  logic [7:0] q;

  assign difference = {r4_l[7], r4_l} - {{3{r4_old[5]}}, r4_old};

  always_comb begin
    if (!difference[8] && difference[7]) begin
      q = 8'sd127;
    end else if (difference[8] && (difference[7:0] <= 8'h81)) begin
      q = 8'h81;
    end else begin
      q = difference[7:0];
    end
  end

  always_ff @(posedge r5_clock) begin
    r5_q <= q;
  end

  // running minima in R5

  logic [6:0]  magnitude_full;
  logic [4:0]  magnitude;
  logic [16:0] base;
  logic [16:0] updated;

  assign magnitude_full = r5_q[7] ? 7'(-r5_q) : r5_q[6:0];
  assign magnitude = (magnitude_full > 7'd31) ? 5'd31 : magnitude_full[4:0];
  assign base = r5_first ? {1'b0, 6'd0, 5'd31, 5'd31} : running;

  always_comb begin
    updated = base;
    updated[16] = base[16] ^ r5_q[7];
    if (magnitude < base[4:0]) begin
      updated[9:5] = base[4:0];
      updated[4:0] = magnitude;
      updated[15:10] = r5_position;
    end else if (magnitude < base[9:5]) begin
      updated[9:5] = magnitude;
    end
  end

  always_ff @(posedge running_clock) begin
    running <= updated;
  end

  // at the close the write-back set of the layer parity takes the final minima less the offset

  logic [16:0] closed;

  assign closed[4:0] = (running[4:0] > {2'b00, r6_offset}) ? running[4:0] - {2'b00, r6_offset} : 5'd0;
  assign closed[9:5] = (running[9:5] > {2'b00, r6_offset}) ? running[9:5] - {2'b00, r6_offset} : 5'd0;
  assign closed[16:10] = running[16:10];

  always_ff @(posedge set0_clock) begin
    set0 <= closed;
  end

  always_ff @(posedge set1_clock) begin
    set1 <= closed;
  end

  // R_new in W1, kept as sign and magnitude, the sign being the edge sign

  logic [16:0] write_back_set;
  logic [4:0]  new_magnitude;
  logic        new_sign;
  logic [7:0]  w2_q;
  logic [4:0]  w2_new_magnitude;

  assign write_back_set = w1_parity ? set1 : set0;
  assign new_magnitude = (w1_position == write_back_set[15:10]) ? write_back_set[9:5] : write_back_set[4:0];
  assign new_sign = write_back_set[16] ^ w1_q[7];

  always_ff @(posedge w2_clock) begin
    w2_q <= w1_q;
    w2_new_magnitude <= new_magnitude;
    w2_sign <= new_sign;
  end

  // L_new = sat8(Q + R_new) in W2

  logic [8:0] new_operand;
  logic [8:0] sum;
  logic [7:0] posterior;

  assign new_operand = w2_sign ? ~{4'd0, w2_new_magnitude} : {4'd0, w2_new_magnitude};
  assign sum = {w2_q[7], w2_q} + new_operand + {8'd0, w2_sign};

  always_comb begin
    if (!sum[8] && sum[7]) begin
      posterior = 8'sd127;
    end else if (sum[8] && (sum[7:0] <= 8'h81)) begin
      posterior = 8'h81;
    end else begin
      posterior = sum[7:0];
    end
  end

  always_ff @(posedge w3_clock) begin
    w3_l <= posterior;
  end

endmodule
