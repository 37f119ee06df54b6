module mlb_fp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a0,
  input  logic [31:0] in_b0,
  input  logic [31:0] in_a1,
  input  logic [31:0] in_b1,
  input  logic [31:0] in_a2,
  input  logic [31:0] in_b2,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);
  logic [2:0][31:0] in_a;
  logic [2:0][31:0] in_b;

  assign in_a = {in_a2, in_a1, in_a0};
  assign in_b = {in_b2, in_b1, in_b0};

  // valid chain and stage clocks
  logic [7:0] valid_q;
  logic [7:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:0], in_valid};
    end
  end

  assign out_valid = valid_q[7];

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  for (genvar s = 1; s < 8; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // operand unpack and booth encoding
  logic [2:0][23:0] a_significand;
  logic [2:0][12:0] b_negative;
  logic [2:0][12:0] b_one;
  logic [2:0][12:0] b_two;
  logic [2:0]       term_zero;
  logic [2:0]       term_nan;
  logic [2:0]       term_inf;
  logic [2:0]       term_sign;
  logic [2:0][7:0]  a_exponent;
  logic [2:0][7:0]  b_exponent;
  logic [23:0]      c_significand;
  logic             c_zero;
  logic             c_nan;
  logic             c_inf;

  for (genvar m = 0; m < 3; m++) begin : g_unpack
    logic        a_zero;
    logic        b_zero;
    logic        a_max;
    logic        b_max;
    logic        a_fraction_zero;
    logic        b_fraction_zero;
    logic [23:0] b_significand;

    assign a_zero = in_a[m][30:23] == 8'd0;
    assign b_zero = in_b[m][30:23] == 8'd0;
    assign a_max = in_a[m][30:23] == 8'd255;
    assign b_max = in_b[m][30:23] == 8'd255;
    assign a_fraction_zero = in_a[m][22:0] == 23'd0;
    assign b_fraction_zero = in_b[m][22:0] == 23'd0;
    assign a_significand[m] = {~a_zero, in_a[m][22:0] & {23{~a_zero}}};
    assign b_significand = {~b_zero, in_b[m][22:0] & {23{~b_zero}}};
    assign term_zero[m] = a_zero | b_zero;
    assign term_nan[m] = (a_max & ~a_fraction_zero) | (b_max & ~b_fraction_zero) | (a_max & b_zero) | (a_zero & b_max);
    assign term_inf[m] = a_max | b_max;
    assign term_sign[m] = in_a[m][31] ^ in_b[m][31];
    assign a_exponent[m] = in_a[m][30:23];
    assign b_exponent[m] = in_b[m][30:23];

    mlb_booth_encoder u_booth (
      .multiplier     (b_significand),
      .digit_negative (b_negative[m]),
      .digit_one      (b_one[m]),
      .digit_two      (b_two[m])
    );
  end

  assign c_zero = in_c[30:23] == 8'd0;
  assign c_nan = (in_c[30:23] == 8'd255) & (in_c[22:0] != 23'd0);
  assign c_inf = (in_c[30:23] == 8'd255) & (in_c[22:0] == 23'd0);
  assign c_significand = {~c_zero, in_c[22:0] & {23{~c_zero}}};

  // operand registers, one set per multiplier
  logic [2:0][23:0] issue_a_significand;
  logic [2:0][12:0] issue_b_negative;
  logic [2:0][12:0] issue_b_one;
  logic [2:0][12:0] issue_b_two;
  logic [2:0][7:0]  issue_a_exponent;
  logic [2:0][7:0]  issue_b_exponent;
  logic [2:0]       issue_term_zero;
  logic [2:0]       issue_term_nan;
  logic [2:0]       issue_term_inf;
  logic [2:0]       issue_term_sign;
  logic [23:0]      issue_c_significand;
  logic [7:0]       issue_c_exponent;
  logic             issue_c_zero;
  logic             issue_c_nan;
  logic             issue_c_inf;
  logic             issue_c_sign;

  always_ff @(posedge stage_clk[0]) begin
    for (int m = 0; m < 3; m++) begin
      issue_a_significand[m] <= a_significand[m];
      issue_b_negative[m] <= b_negative[m];
      issue_b_one[m] <= b_one[m];
      issue_b_two[m] <= b_two[m];
      issue_a_exponent[m] <= a_exponent[m];
      issue_b_exponent[m] <= b_exponent[m];
    end
    issue_term_zero <= term_zero;
    issue_term_nan <= term_nan;
    issue_term_inf <= term_inf;
    issue_term_sign <= term_sign;
    issue_c_significand <= c_significand;
    issue_c_exponent <= in_c[30:23];
    issue_c_zero <= c_zero;
    issue_c_nan <= c_nan;
    issue_c_inf <= c_inf;
    issue_c_sign <= in_c[31];
  end

  // stage 1: partial products, term exponents, specials
  logic [2:0][3:0][47:0] product_rows;
  logic [2:0][1:0][47:0] product_pair;
  logic [3:0][8:0]       term_exponent;
  logic [3:0]            term_negative;
  logic [5:0]            exponent_ge;
  logic                  any_nan;
  logic                  any_positive_inf;
  logic                  any_negative_inf;

  for (genvar m = 0; m < 3; m++) begin : g_array
    logic [8:0] exponent_sum;

    mlb_partial_products u_rows (
      .multiplicand   (issue_a_significand[m]),
      .digit_negative (issue_b_negative[m]),
      .digit_one      (issue_b_one[m]),
      .digit_two      (issue_b_two[m]),
      .rows           (product_rows[m])
    );

    mlb_prefix_adder #(.WIDTH(8)) u_exponent_sum (
      .a            (issue_a_exponent[m]),
      .b            (issue_b_exponent[m]),
      .carry_in     (1'b0),
      .sum          (exponent_sum[7:0]),
      .sum_plus_one (),
      .carry_out    (exponent_sum[8])
    );

    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;
    logic [47:0] w;
    logic [47:0] sum_first;
    logic [47:0] carry_first;

    // two more carry-save levels, 4 to 2 rows
    assign x = product_rows[m][0];
    assign y = product_rows[m][1];
    assign z = product_rows[m][2];
    assign w = product_rows[m][3];
    assign sum_first = x ^ y ^ z;
    assign carry_first = {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), 1'b0};
    assign product_pair[m][0] = sum_first ^ carry_first ^ w;
    assign product_pair[m][1] = {((sum_first[46:0] & carry_first[46:0]) | (sum_first[46:0] & w[46:0]) | (carry_first[46:0] & w[46:0])), 1'b0};

    assign term_exponent[m] = issue_term_zero[m] ? 9'd0 : exponent_sum;
    assign term_negative[m] = issue_term_sign[m];
  end

  // the addend sits 24 bits above its significand, biased like the products
  assign term_exponent[3] = issue_c_zero ? 9'd0 : ({1'b0, issue_c_exponent} + 9'd126);
  assign term_negative[3] = issue_c_sign;

  // pairwise order of the four exponents: pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  for (genvar p = 0; p < 6; p++) begin : g_order
    localparam int I = (p < 3) ? 0 : ((p < 5) ? 1 : 2);
    localparam int J = (p < 3) ? (p + 1) : ((p < 5) ? (p - 1) : 3);

    mlb_prefix_adder #(.WIDTH(9)) u_compare (
      .a            (term_exponent[I]),
      .b            (~term_exponent[J]),
      .carry_in     (1'b1),
      .sum          (),
      .sum_plus_one (),
      .carry_out    (exponent_ge[p])
    );
  end

  always_comb begin
    any_nan = issue_c_nan;
    any_positive_inf = issue_c_inf & ~issue_c_sign;
    any_negative_inf = issue_c_inf & issue_c_sign;
    for (int m = 0; m < 3; m++) begin
      any_nan = any_nan | issue_term_nan[m];
      any_positive_inf = any_positive_inf | (issue_term_inf[m] & ~issue_term_sign[m]);
      any_negative_inf = any_negative_inf | (issue_term_inf[m] & issue_term_sign[m]);
    end
  end

  logic [3:0][8:0]       s1_exponent;
  logic [5:0]            s1_exponent_ge;
  logic [3:0]            s1_negative;
  logic [23:0]           s1_c_significand;
  logic                  s1_nan;
  logic                  s1_inf;
  logic                  s1_inf_sign;

  // Bits 4 to 0 and 6 of a carry row are zero whatever the digits, so they are not held.
  localparam logic [95:0] PAIR_HELD = {48'hFFFF_FFFF_FFA0, 48'hFFFF_FFFF_FFFF};

  wire [2:0][1:0][47:0] s1_rows;

  for (genvar m = 0; m < 3; m++) begin : g_pair
    for (genvar k = 0; k < 2; k++) begin : g_row
      for (genvar i = 0; i < 48; i++) begin : g_bit
        if (PAIR_HELD[48*k+i]) begin : g_held
          logic bit_q;

          always_ff @(posedge stage_clk[1]) begin
            bit_q <= product_pair[m][k][i];
          end

          assign s1_rows[m][k][i] = bit_q;
        end else begin : g_fixed
          assign s1_rows[m][k][i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_exponent <= term_exponent;
    s1_exponent_ge <= exponent_ge;
    s1_negative <= term_negative;
    s1_c_significand <= issue_c_significand;
    s1_nan <= any_nan | (any_positive_inf & any_negative_inf);
    s1_inf <= any_positive_inf | any_negative_inf;
    s1_inf_sign <= any_negative_inf;
  end

  // stage 2: product adders, window top, alignment distances
  logic [2:0][47:0] product;
  logic [3:0]       is_max;
  logic [8:0]       max_exponent;
  logic [3:0][5:0]  distance;
  logic [3:0]       at_max;

  for (genvar m = 0; m < 3; m++) begin : g_product
    mlb_prefix_adder #(.WIDTH(48)) u_product_adder (
      .a            (s1_rows[m][0]),
      .b            (s1_rows[m][1]),
      .carry_in     (1'b0),
      .sum          (product[m]),
      .sum_plus_one (),
      .carry_out    ()
    );
  end

  // lowest index wins a tie
  assign is_max[0] = s1_exponent_ge[0] & s1_exponent_ge[1] & s1_exponent_ge[2];
  assign is_max[1] = ~s1_exponent_ge[0] & s1_exponent_ge[3] & s1_exponent_ge[4];
  assign is_max[2] = ~s1_exponent_ge[1] & ~s1_exponent_ge[3] & s1_exponent_ge[5];
  assign is_max[3] = ~s1_exponent_ge[2] & ~s1_exponent_ge[4] & ~s1_exponent_ge[5];

  always_comb begin
    max_exponent = '0;
    for (int t = 0; t < 4; t++) begin
      max_exponent = max_exponent | ({9{is_max[t]}} & s1_exponent[t]);
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_distance
    logic [8:0] difference;

    mlb_prefix_adder #(.WIDTH(9)) u_distance (
      .a            (max_exponent),
      .b            (~s1_exponent[t]),
      .carry_in     (1'b1),
      .sum          (difference),
      .sum_plus_one (),
      .carry_out    ()
    );

    assign distance[t] = (difference[8:6] != 3'd0) ? 6'd63 : difference[5:0];
    assign at_max[t] = s1_exponent[t] == max_exponent;
  end

  // The alignment shift is decoded here into one-hot selects for the byte and bit
  // parts of the distance, and thermometer codes for the sticky mask, so that stage 3
  // starts from registered selects.
  logic [3:0][7:0] shift_byte;
  logic [3:0][7:0] shift_bit;
  logic [3:0][7:0] byte_above;
  logic [3:0][7:0] bit_above;
  logic [3:0]      product_msb;
  logic            top_msb;

  for (genvar t = 0; t < 4; t++) begin : g_decode
    for (genvar v = 0; v < 8; v++) begin : g_value
      assign shift_byte[t][v] = distance[t][5:3] == 3'(v);
      assign shift_bit[t][v] = distance[t][2:0] == 3'(v);
      assign byte_above[t][v] = distance[t][5:3] > 3'(v);
      assign bit_above[t][v] = distance[t][2:0] > 3'(v);
    end
  end

  // one more place when no maximal term reaches the top bit
  for (genvar m = 0; m < 3; m++) begin : g_product_msb
    assign product_msb[m] = product[m][47];
  end
  assign product_msb[3] = s1_c_significand[23];
  assign top_msb = |(at_max & product_msb);

  logic [2:0][47:0]      s2_product;
  logic [3:0][7:0]       s2_shift_byte;
  logic [3:0][7:0]       s2_shift_bit;
  logic [3:0][7:0]       s2_byte_above;
  logic [3:0][7:0]       s2_bit_above;
  logic                  s2_top_msb;
  logic [8:0]            s2_max_exponent;
  logic [3:0]            s2_negative;
  logic [23:0]           s2_c_significand;
  logic                  s2_nan;
  logic                  s2_inf;
  logic                  s2_inf_sign;

  always_ff @(posedge stage_clk[2]) begin
    s2_product <= product;
    s2_shift_byte <= shift_byte;
    s2_shift_bit <= shift_bit;
    s2_byte_above <= byte_above;
    s2_bit_above <= bit_above;
    s2_top_msb <= top_msb;
    s2_max_exponent <= max_exponent;
    s2_negative <= s1_negative;
    s2_c_significand <= s1_c_significand;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // stage 3: alignment into the 50-bit window and first compression
  logic [3:0][50:0] window_input;
  logic [3:0][52:0] signed_term;
  logic [3:0]       term_sticky;
  logic [52:0]      align_sum_first;
  logic [52:0]      align_carry_first;
  logic [52:0]      align_sum;
  logic [52:0]      align_carry;
  logic [2:0]       negative_count;
  logic [10:0]      window_exponent;

  for (genvar m = 0; m < 3; m++) begin : g_window_product
    assign window_input[m] = {s2_product[m], 3'b000};
  end
  assign window_input[3] = {s2_c_significand, 27'd0};

  for (genvar t = 0; t < 4; t++) begin : g_align
    logic [50:0] bit_shifted;
    logic [50:0] shifted;
    logic [50:0] sticky_mask;
    logic [50:0] aligned;

    // right shift by the distance, bit part then byte part
    always_comb begin
      bit_shifted = '0;
      shifted = '0;
      for (int k = 0; k < 51; k++) begin
        for (int v = 0; v < 8; v++) begin
          if (k + v < 51) begin
            bit_shifted[k] = bit_shifted[k] | (s2_shift_bit[t][v] & window_input[t][k+v]);
          end
        end
      end
      for (int k = 0; k < 51; k++) begin
        for (int v = 0; v < 7; v++) begin
          if (k + 8 * v < 51) begin
            shifted[k] = shifted[k] | (s2_shift_byte[t][v] & bit_shifted[k+8*v]);
          end
        end
      end
    end

    // bits below the distance
    for (genvar k = 0; k < 51; k++) begin : g_mask
      assign sticky_mask[k] = s2_byte_above[t][k/8] | (s2_shift_byte[t][k/8] & s2_bit_above[t][k%8]);
    end

    assign aligned = s2_top_msb ? {1'b0, shifted[50:1]} : shifted;
    assign term_sticky[t] = (|(window_input[t] & sticky_mask)) | (s2_top_msb & shifted[0]);

    for (genvar k = 0; k < 53; k++) begin : g_invert
      if (k < 51) begin : g_value
        assign signed_term[t][k] = aligned[k] ^ s2_negative[t];
      end else begin : g_extend
        assign signed_term[t][k] = s2_negative[t];
      end
    end
  end

  assign align_sum_first = signed_term[0] ^ signed_term[1] ^ signed_term[2];
  assign align_carry_first = {((signed_term[0][51:0] & signed_term[1][51:0]) | (signed_term[0][51:0] & signed_term[2][51:0]) | (signed_term[1][51:0] & signed_term[2][51:0])), 1'b0};
  assign align_sum = align_sum_first ^ align_carry_first ^ signed_term[3];
  assign align_carry = {((align_sum_first[51:0] & align_carry_first[51:0]) | (align_sum_first[51:0] & signed_term[3][51:0]) | (align_carry_first[51:0] & signed_term[3][51:0])), 1'b0};

  always_comb begin
    negative_count = '0;
    for (int t = 0; t < 4; t++) begin
      negative_count = negative_count + 3'(s2_negative[t]);
    end
  end

  // the correction row makes the pair sum to S - 1, so S and -S come from one compound adder
  logic [52:0] correction;
  logic [52:0] final_sum;
  logic [52:0] final_carry;

  assign correction = (negative_count == 3'd0) ? {53{1'b1}} : {50'd0, negative_count - 3'd1};
  assign final_sum = align_sum ^ align_carry ^ correction;
  assign final_carry = {((align_sum[51:0] & align_carry[51:0]) | (align_sum[51:0] & correction[51:0]) | (align_carry[51:0] & correction[51:0])), 1'b0};

  // exponent field of a result whose top bit is bit 51 of the window
  assign window_exponent = {2'b00, s2_max_exponent} + 11'(s2_top_msb) - 11'd125;

  logic [52:0] s3_sum;
  logic [52:1] s3_carry;
  logic        s3_sticky;
  logic [10:0] s3_exponent;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge stage_clk[3]) begin
    s3_sum <= final_sum;
    s3_carry <= final_carry[52:1];
    s3_sticky <= |term_sticky;
    s3_exponent <= window_exponent;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // stage 4: carry-propagate add and magnitude
  logic [52:0] total_minus_one;
  logic [52:0] total;
  logic        total_negative;
  logic [51:0] magnitude;

  mlb_prefix_adder #(.WIDTH(53)) u_total_adder (
    .a            (s3_sum),
    .b            ({s3_carry, 1'b0}),
    .carry_in     (1'b0),
    .sum          (total_minus_one),
    .sum_plus_one (total),
    .carry_out    ()
  );

  assign total_negative = total[52];
  assign magnitude = total_negative ? ~total_minus_one[51:0] : total[51:0];

  logic [51:0] s4_magnitude;
  logic        s4_negative;
  logic        s4_sticky;
  logic [10:0] s4_exponent;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge stage_clk[4]) begin
    s4_magnitude <= magnitude;
    s4_negative <= total_negative;
    s4_sticky <= s3_sticky;
    s4_exponent <= s3_exponent;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // stage 5: normalization
  logic [5:0]  leading_zeros;
  logic        magnitude_zero;
  logic [51:0] normalized;
  logic [10:0] normalized_exponent;

  mlb_leading_zeros #(.WIDTH(52)) u_leading_zeros (
    .value    (s4_magnitude),
    .count    (leading_zeros),
    .all_zero (magnitude_zero)
  );

  assign normalized = s4_magnitude << leading_zeros;
  assign normalized_exponent = s4_exponent - {5'd0, leading_zeros};

  logic [51:0] s5_normalized;
  logic [10:0] s5_exponent;
  logic        s5_negative;
  logic        s5_zero;
  logic        s5_sticky;
  logic        s5_nan;
  logic        s5_inf;
  logic        s5_inf_sign;

  always_ff @(posedge stage_clk[5]) begin
    s5_normalized <= normalized;
    s5_exponent <= normalized_exponent;
    s5_negative <= s4_negative;
    s5_zero <= magnitude_zero;
    s5_sticky <= s4_sticky;
    s5_nan <= s4_nan;
    s5_inf <= s4_inf;
    s5_inf_sign <= s4_inf_sign;
  end

  // stage 6: round to nearest even
  logic [23:0] kept;
  logic        round_bit;
  logic        below_round;
  logic        round_up;
  logic [23:0] kept_incremented;
  logic        round_carry;
  logic [22:0] rounded_fraction;
  logic [7:0]  exponent_incremented;
  logic        underflow;
  logic        overflow;

  assign kept = s5_normalized[51:28];
  assign round_bit = s5_normalized[27];
  assign below_round = (|s5_normalized[26:0]) | s5_sticky;
  assign round_up = round_bit & (below_round | kept[0]);

  mlb_prefix_adder #(.WIDTH(24)) u_round_adder (
    .a            (kept),
    .b            (24'd0),
    .carry_in     (1'b1),
    .sum          (kept_incremented),
    .sum_plus_one (),
    .carry_out    ()
  );

  assign round_carry = round_up & (&kept);
  assign rounded_fraction = round_up ? kept_incremented[22:0] : kept[22:0];
  assign exponent_incremented = s5_exponent[7:0] + 8'd1;

  // field limits checked on the signed exponent before and after the rounding carry
  always_comb begin
    if (round_carry) begin
      underflow = s5_exponent[10];
      overflow = ~s5_exponent[10] & ((s5_exponent[9:8] != 2'b00) | (s5_exponent[7:1] == 7'h7F));
    end else begin
      underflow = s5_exponent[10] | (s5_exponent == 11'd0);
      overflow = ~s5_exponent[10] & ((s5_exponent[9:8] != 2'b00) | (s5_exponent[7:0] == 8'hFF));
    end
  end

  logic [22:0] s6_fraction;
  logic [7:0]  s6_exponent;
  logic        s6_negative;
  logic        s6_zero;
  logic        s6_underflow;
  logic        s6_overflow;
  logic        s6_nan;
  logic        s6_inf;
  logic        s6_inf_sign;

  always_ff @(posedge stage_clk[6]) begin
    s6_fraction <= rounded_fraction;
    s6_exponent <= round_carry ? exponent_incremented : s5_exponent[7:0];
    s6_negative <= s5_negative;
    s6_zero <= s5_zero;
    s6_underflow <= underflow;
    s6_overflow <= overflow;
    s6_nan <= s5_nan;
    s6_inf <= s5_inf;
    s6_inf_sign <= s5_inf_sign;
  end

  // stage 7: specials and packing
  logic [31:0] packed_result;

  always_comb begin
    if (s6_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s6_inf) begin
      packed_result = {s6_inf_sign, 8'hFF, 23'd0};
    end else if (s6_zero) begin
      packed_result = 32'd0;
    end else if (s6_overflow) begin
      packed_result = {s6_negative, 8'hFF, 23'd0};
    end else if (s6_underflow) begin
      packed_result = {s6_negative, 31'd0};
    end else begin
      packed_result = {s6_negative, s6_exponent, s6_fraction};
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    out_result <= packed_result;
  end
endmodule
