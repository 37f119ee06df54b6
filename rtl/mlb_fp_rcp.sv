module mlb_fp_rcp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [31:0] operand,
  output logic        out_valid,
  output logic [31:0] out_result
);
  // step control; the operand comes with the request and the eight steps follow
  logic       start;
  logic       busy_q;
  logic [2:0] step_q;
  logic       last_step;
  logic       step_clk;
  logic       result_clk;

  assign last_step = busy_q & (step_q == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy_q <= 1'b0;
      step_q <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      start <= request;
      out_valid <= last_step & ~start;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 3'd1;
      end else if (last_step) begin
        busy_q <= 1'b0;
        step_q <= 3'd0;
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
      end
    end
  end

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (request | start | busy_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (last_step & ~start),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // operand registers
  logic [23:0] divisor_q;
  logic [23:0] remainder_q;
  logic [20:0] quotient_q;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        fraction_zero;
  logic        operand_nan;
  logic        operand_infinite;
  logic        operand_zero;
  logic        operand_power_of_two;

  // radix-8 restoring step: digit = floor(8R / M), R <- 8R mod M
  // the first step starts from R = 2^24 - M, the remainder after the implicit leading one;
  // the request loads ~M = R - 1, so 8R = {~M, 111} + 1 with the extra one in the spare carry slot
  logic [23:0] first_remainder;
  logic [27:0] scaled;
  logic [7:1]  not_negative;
  logic [27:0] candidate [8];
  logic [2:0]  digit;
  logic [23:0] next_remainder;

  assign scaled = {1'b0, remainder_q, {3{start}}};

  // 8R itself is only needed as data when the digit is zero
  mlb_prefix_adder #(.WIDTH(24)) u_first_remainder (
    .a            (remainder_q),
    .b            (24'd0),
    .carry_in     (1'b1),
    .sum          (first_remainder),
    .sum_plus_one (),
    .carry_out    ()
  );

  assign candidate[0] = start ? {1'b0, first_remainder, 3'b000} : scaled;

  // 8R - kM as 8R plus two shifted multiples of M and carry-ins
  for (genvar k = 1; k < 8; k++) begin : g_candidate
    logic [27:0] first_term;
    logic [27:0] second_term;
    logic [27:0] third_term;
    logic        slot_carry;
    logic [27:0] partial_sum;
    logic [27:0] partial_carry;
    logic [27:0] total;

    if (k == 1) begin : g_one
      assign first_term = scaled;
      assign second_term = ~{4'd0, divisor_q};
      assign third_term = 28'd0;
      assign slot_carry = start;
    end else if (k == 2) begin : g_two
      assign first_term = scaled;
      assign second_term = ~{3'd0, divisor_q, 1'b0};
      assign third_term = 28'd0;
      assign slot_carry = start;
    end else if (k == 3) begin : g_three
      assign first_term = scaled;
      assign second_term = ~{2'd0, divisor_q, 2'b00};
      assign third_term = {4'd0, divisor_q};
      assign slot_carry = start;
    end else if (k == 4) begin : g_four
      assign first_term = scaled;
      assign second_term = ~{2'd0, divisor_q, 2'b00};
      assign third_term = 28'd0;
      assign slot_carry = start;
    end else if (k == 5) begin : g_five
      // first step: 2^27 - 13M as -16M + 2M + M with bit 27 flipped afterwards
      assign first_term = start ? ~{divisor_q, 4'b0000} : scaled;
      assign second_term = start ? {3'd0, divisor_q, 1'b0} : ~{2'd0, divisor_q, 2'b00};
      assign third_term = start ? {4'd0, divisor_q} : ~{4'd0, divisor_q};
      assign slot_carry = ~start;
    end else if (k == 6) begin : g_six
      assign first_term = scaled;
      assign second_term = ~{1'd0, divisor_q, 3'b000};
      assign third_term = {3'd0, divisor_q, 1'b0};
      assign slot_carry = start;
    end else begin : g_seven
      assign first_term = scaled;
      assign second_term = ~{1'd0, divisor_q, 3'b000};
      assign third_term = {4'd0, divisor_q};
      assign slot_carry = start;
    end

    assign partial_sum = first_term ^ second_term ^ third_term;
    assign partial_carry = {((first_term[26:0] & second_term[26:0]) | (first_term[26:0] & third_term[26:0]) | (second_term[26:0] & third_term[26:0])), slot_carry};

    mlb_prefix_adder #(.WIDTH(28)) u_candidate (
      .a            (partial_sum),
      .b            (partial_carry),
      .carry_in     (1'b1),
      .sum          (total),
      .sum_plus_one (),
      .carry_out    ()
    );

    if (k == 5) begin : g_flip
      assign candidate[k] = {total[27] ^ start, total[26:0]};
    end else begin : g_plain
      assign candidate[k] = total;
    end
    assign not_negative[k] = ~candidate[k][27];
  end

  // the candidates fall with k, so the signs form a thermometer code
  always_comb begin
    digit = 3'd0;
    next_remainder = candidate[0][23:0];
    for (int k = 1; k < 8; k++) begin
      if (not_negative[k]) begin
        digit = 3'(k);
        next_remainder = candidate[k][23:0];
      end
    end
  end

  // rounding: the remainder of 2^48 / M is never zero unless M is a power of two
  logic [21:0] kept_high;
  logic [21:0] kept_high_incremented;
  logic [22:0] rounded_fraction;
  logic [7:0]  power_field;
  logic [7:0]  normal_field;
  logic [31:0] packed_result;

  assign kept_high = {1'b1, quotient_q[20:0]};

  mlb_prefix_adder #(.WIDTH(22)) u_round_adder (
    .a            (kept_high),
    .b            (22'd0),
    .carry_in     (1'b1),
    .sum          (kept_high_incremented),
    .sum_plus_one (),
    .carry_out    ()
  );

  // the last digit is the thermometer count, so candidate 7 alone decides the carry into the upper bits
  assign rounded_fraction[22:2] = not_negative[7] ? kept_high_incremented[20:0] : kept_high[20:0];
  assign rounded_fraction[1:0] = not_negative[7] ? 2'b00 : (digit[2:1] + {1'b0, digit[0]});

  // operand classes from the captured fields
  assign fraction_zero = divisor_q[22:0] == 23'd0;
  assign operand_nan = (exponent_q == 8'hFF) & ~fraction_zero;
  assign operand_infinite = (exponent_q == 8'hFF) & fraction_zero;
  assign operand_zero = exponent_q == 8'd0;
  assign operand_power_of_two = fraction_zero;

  assign power_field = 8'd254 - exponent_q;
  assign normal_field = 8'd253 - exponent_q;

  always_comb begin
    if (operand_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (operand_zero) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (operand_infinite) begin
      packed_result = {sign_q, 31'd0};
    end else if (operand_power_of_two) begin
      packed_result = (exponent_q == 8'd254) ? {sign_q, 31'd0} : {sign_q, power_field, 23'd0};
    end else begin
      packed_result = (exponent_q >= 8'd253) ? {sign_q, 31'd0} : {sign_q, normal_field, rounded_fraction};
    end
  end

  always_ff @(posedge step_clk) begin
    if (request) begin
      divisor_q <= {1'b1, operand[22:0]};
      remainder_q <= ~{1'b1, operand[22:0]};
      sign_q <= operand[31];
      exponent_q <= operand[30:23];
    end else begin
      remainder_q <= next_remainder;
      quotient_q <= {quotient_q[17:0], digit};
    end
  end

  always_ff @(posedge result_clk) begin
    out_result <= packed_result;
  end
endmodule
