module mlb_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_sum,
  output logic [31:0] next_sum
);
  logic [2:0] valid_q;
  logic [2:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  for (genvar s = 1; s < 3; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // stage 1: order by magnitude and align the smaller operand
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_not_smaller;
  logic        b_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [23:0] large_significand;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic        small_sign;
  logic [26:0] aligned;
  logic        sticky;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_max = in_a[30:23] == 8'd255;
  assign b_max = in_b[30:23] == 8'd255;
  assign a_magnitude = in_a[30:0] & {31{~a_zero}};
  assign b_magnitude = in_b[30:0] & {31{~b_zero}};

  mlb_prefix_adder #(.WIDTH(31)) u_order (
    .a            (a_magnitude),
    .b            (~b_magnitude),
    .carry_in     (1'b1),
    .sum          (),
    .sum_plus_one (),
    .carry_out    (a_not_smaller)
  );

  assign b_larger = ~a_not_smaller;

  mlb_prefix_adder #(.WIDTH(8)) u_a_minus_b (
    .a            (in_a[30:23]),
    .b            (~in_b[30:23]),
    .carry_in     (1'b1),
    .sum          (a_minus_b),
    .sum_plus_one (),
    .carry_out    ()
  );

  mlb_prefix_adder #(.WIDTH(8)) u_b_minus_a (
    .a            (in_b[30:23]),
    .b            (~in_a[30:23]),
    .carry_in     (1'b1),
    .sum          (b_minus_a),
    .sum_plus_one (),
    .carry_out    ()
  );

  // both alignments are formed while the magnitudes are compared; the compare only picks one
  logic [26:0] a_window;
  logic [26:0] b_window;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;

  assign a_window = {~a_zero, a_magnitude[22:0], 3'b000};
  assign b_window = {~b_zero, b_magnitude[22:0], 3'b000};
  assign a_aligned = (b_minus_a > 8'd26) ? 27'd0 : (a_window >> b_minus_a[4:0]);
  assign b_aligned = (a_minus_b > 8'd26) ? 27'd0 : (b_window >> a_minus_b[4:0]);
  assign a_sticky = |(a_window & ((b_minus_a > 8'd26) ? {27{1'b1}} : ~({27{1'b1}} << b_minus_a[4:0])));
  assign b_sticky = |(b_window & ((a_minus_b > 8'd26) ? {27{1'b1}} : ~({27{1'b1}} << a_minus_b[4:0])));

  assign large_significand = b_larger ? {~b_zero, b_magnitude[22:0]} : {~a_zero, a_magnitude[22:0]};
  assign large_exponent = b_larger ? in_b[30:23] : in_a[30:23];
  assign large_sign = b_larger ? in_b[31] : in_a[31];
  assign small_sign = b_larger ? in_a[31] : in_b[31];
  assign aligned = b_larger ? a_aligned : b_aligned;
  assign sticky = b_larger ? a_sticky : b_sticky;

  logic [26:3] s1_large;
  logic [26:0] s1_small;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_both_zero;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge stage_clk[0]) begin
    s1_large <= large_significand;
    s1_small <= {aligned[26:1], aligned[0] | sticky};
    s1_exponent <= large_exponent;
    s1_sign <= large_sign;
    s1_subtract <= large_sign ^ small_sign;
    s1_both_zero <= a_zero & b_zero;
    s1_zero_sign <= in_a[31] & in_b[31];
    s1_nan <= (a_max & (in_a[22:0] != 23'd0)) | (b_max & (in_b[22:0] != 23'd0)) | (a_max & b_max & (in_a[31] ^ in_b[31]));
    s1_inf <= a_max | b_max;
    s1_inf_sign <= a_max ? in_a[31] : in_b[31];
  end

  // stage 2: add or subtract, count leading zeros
  logic [27:0] sum;
  logic        sum_zero;
  logic [4:0]  leading_zeros;

  mlb_prefix_adder #(.WIDTH(28)) u_adder (
    .a            ({1'b0, s1_large, 3'b000}),
    .b            ({1'b0, s1_small} ^ {28{s1_subtract}}),
    .carry_in     (s1_subtract),
    .sum          (sum),
    .sum_plus_one (),
    .carry_out    ()
  );

  mlb_leading_zeros #(.WIDTH(28), .COUNT_WIDTH(5)) u_leading_zeros (
    .value    (sum),
    .count    (leading_zeros),
    .all_zero (sum_zero)
  );

  logic [27:0] s2_sum;
  logic [4:0]  s2_leading_zeros;
  logic        s2_zero;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_both_zero;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge stage_clk[1]) begin
    s2_sum <= sum;
    s2_leading_zeros <= leading_zeros;
    s2_zero <= sum_zero;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_both_zero <= s1_both_zero;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // stage 3: round at the position the leading zeros give, then normalize
  // only a count of 0 to 3 leaves bits below the kept field; a rounding carry leaves a zero fraction
  logic [27:0] round_increment;
  logic [27:0] sum_incremented;
  logic        round_bit;
  logic        below_round;
  logic        kept_lsb;
  logic        kept_ones;
  logic        round_up;
  logic        round_carry;
  logic [27:0] rounded;
  logic [27:0] normalized;
  logic [22:0] fraction;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent_carried;
  logic [9:0]  exponent_rounded;
  logic [31:0] packed_sum;

  always_comb begin
    round_increment = 28'd0;
    round_bit = 1'b0;
    below_round = 1'b0;
    kept_lsb = 1'b0;
    kept_ones = 1'b0;
    case (s2_leading_zeros)
      5'd0: begin
        round_increment = 28'd16;
        round_bit = s2_sum[3];
        below_round = |s2_sum[2:0];
        kept_lsb = s2_sum[4];
        kept_ones = &s2_sum[27:4];
      end
      5'd1: begin
        round_increment = 28'd8;
        round_bit = s2_sum[2];
        below_round = |s2_sum[1:0];
        kept_lsb = s2_sum[3];
        kept_ones = &s2_sum[26:3];
      end
      5'd2: begin
        round_increment = 28'd4;
        round_bit = s2_sum[1];
        below_round = s2_sum[0];
        kept_lsb = s2_sum[2];
        kept_ones = &s2_sum[25:2];
      end
      5'd3: begin
        round_increment = 28'd2;
        round_bit = s2_sum[0];
        kept_lsb = s2_sum[1];
        kept_ones = &s2_sum[24:1];
      end
      default: begin
      end
    endcase
  end

  mlb_prefix_adder #(.WIDTH(28)) u_round_adder (
    .a            (s2_sum),
    .b            (round_increment),
    .carry_in     (1'b0),
    .sum          (sum_incremented),
    .sum_plus_one (),
    .carry_out    ()
  );

  assign round_up = round_bit & (below_round | kept_lsb);
  assign round_carry = round_up & kept_ones;
  assign rounded = round_up ? sum_incremented : s2_sum;
  assign normalized = rounded << s2_leading_zeros;
  assign fraction = normalized[26:4];
  assign exponent_plain = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_leading_zeros};
  assign exponent_carried = {2'b00, s2_exponent} + 10'd2 - {5'd0, s2_leading_zeros};
  assign exponent_rounded = round_carry ? exponent_carried : exponent_plain;

  always_comb begin
    if (s2_nan) begin
      packed_sum = 32'h7FC0_0000;
    end else if (s2_inf) begin
      packed_sum = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_both_zero) begin
      packed_sum = {s2_zero_sign, 31'd0};
    end else if (s2_zero) begin
      packed_sum = 32'd0;
    end else if (exponent_rounded[9] | (exponent_rounded == 10'd0)) begin
      packed_sum = {s2_sign, 31'd0};
    end else if (exponent_rounded[8] | (exponent_rounded[7:0] == 8'hFF)) begin
      packed_sum = {s2_sign, 8'hFF, 23'd0};
    end else begin
      packed_sum = {s2_sign, exponent_rounded[7:0], fraction};
    end
  end

  // the sum is also offered one cycle early to a unit that registers it itself
  assign next_sum = packed_sum;

  always_ff @(posedge stage_clk[2]) begin
    out_sum <= packed_sum;
  end
endmodule
