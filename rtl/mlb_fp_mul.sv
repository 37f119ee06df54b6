module mlb_fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [47:0] exact_product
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

  // stage 1: unpack, booth rows, exponent sum, specials
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [12:0] digit_negative;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [3:0][47:0] rows;
  logic [8:0]  exponent_sum;
  logic        result_nan;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_max = in_a[30:23] == 8'd255;
  assign b_max = in_b[30:23] == 8'd255;
  assign a_significand = {~a_zero, in_a[22:0] & {23{~a_zero}}};
  assign b_significand = {~b_zero, in_b[22:0] & {23{~b_zero}}};

  mlb_booth_encoder u_booth (
    .multiplier     (b_significand),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two)
  );

  mlb_partial_products u_rows (
    .multiplicand   (a_significand),
    .digit_negative (digit_negative),
    .digit_one      (digit_one),
    .digit_two      (digit_two),
    .rows           (rows)
  );

  assign exponent_sum = {1'b0, in_a[30:23]} + {1'b0, in_b[30:23]};
  assign result_nan = (a_max & (in_a[22:0] != 23'd0)) | (b_max & (in_b[22:0] != 23'd0)) | (a_max & b_zero) | (a_zero & b_max);

  logic [8:0]       s1_exponent_sum;
  logic             s1_sign;
  logic             s1_zero;
  logic             s1_nan;
  logic             s1_inf;

  // Row bits that the booth rows never set, whatever the digits, are not held. ROW_HELD
  // marks the held bits, and the others take their value from ROW_FIXED.
  localparam logic [191:0] ROW_HELD = {48'hFFFF_FFFA_0000, 48'hFFFF_FFFF_E800, 48'h003F_FFFF_FFE8, 48'h03FF_FFFF_FFFF};
  localparam logic [191:0] ROW_FIXED = {48'd0, 48'd0, 48'd0, 48'h0400_0000_0000};

  wire [3:0][47:0] s1_rows;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar i = 0; i < 48; i++) begin : g_bit
      if (ROW_HELD[48*r+i]) begin : g_held
        logic bit_q;

        always_ff @(posedge stage_clk[0]) begin
          bit_q <= rows[r][i];
        end

        assign s1_rows[r][i] = bit_q;
      end else begin : g_fixed
        assign s1_rows[r][i] = ROW_FIXED[48*r+i];
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    s1_exponent_sum <= exponent_sum;
    s1_sign <= in_a[31] ^ in_b[31];
    s1_zero <= a_zero | b_zero;
    s1_nan <= result_nan;
    s1_inf <= a_max | b_max;
  end

  // stage 2: exact significand product
  logic [47:0] sum_first;
  logic [47:0] carry_first;
  logic [47:0] sum_second;
  logic [47:0] carry_second;
  logic [47:0] product;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_middle;
  logic [9:0]  exponent_high;

  assign sum_first = s1_rows[0] ^ s1_rows[1] ^ s1_rows[2];
  assign carry_first = {((s1_rows[0][46:0] & s1_rows[1][46:0]) | (s1_rows[0][46:0] & s1_rows[2][46:0]) | (s1_rows[1][46:0] & s1_rows[2][46:0])), 1'b0};
  assign sum_second = sum_first ^ carry_first ^ s1_rows[3];
  assign carry_second = {((sum_first[46:0] & carry_first[46:0]) | (sum_first[46:0] & s1_rows[3][46:0]) | (carry_first[46:0] & s1_rows[3][46:0])), 1'b0};

  mlb_prefix_adder #(.WIDTH(48)) u_product_adder (
    .a            (sum_second),
    .b            (carry_second),
    .carry_in     (1'b0),
    .sum          (product),
    .sum_plus_one (),
    .carry_out    ()
  );

  // field of the result for a top bit at 46, at 47, and at 47 after a rounding carry
  assign exponent_low = {1'b0, s1_exponent_sum} - 10'd127;
  assign exponent_middle = {1'b0, s1_exponent_sum} - 10'd126;
  assign exponent_high = {1'b0, s1_exponent_sum} - 10'd125;

  logic [47:0] s2_product;
  logic [9:0]  s2_exponent_low;
  logic [9:0]  s2_exponent_middle;
  logic [9:0]  s2_exponent_high;
  logic        s2_sign;
  logic        s2_zero;
  logic        s2_nan;
  logic        s2_inf;

  always_ff @(posedge stage_clk[1]) begin
    s2_product <= product;
    s2_exponent_low <= exponent_low;
    s2_exponent_middle <= exponent_middle;
    s2_exponent_high <= exponent_high;
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
  end

  assign exact_product = s2_product;

  // stage 3: round both alignments in parallel, then pick one
  logic        top;
  logic [23:0] kept_high;
  logic [23:0] kept_low;
  logic [23:0] high_incremented;
  logic [23:0] low_incremented;
  logic        round_high;
  logic        round_low;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction;
  logic [9:0]  exponent;
  logic [31:0] packed_result;

  assign top = s2_product[47];
  assign kept_high = s2_product[47:24];
  assign kept_low = s2_product[46:23];
  assign round_high = s2_product[23] & ((|s2_product[22:0]) | s2_product[24]);
  assign round_low = s2_product[22] & ((|s2_product[21:0]) | s2_product[23]);
  assign round_up = top ? round_high : round_low;

  mlb_prefix_adder #(.WIDTH(24)) u_high_round (
    .a            (kept_high),
    .b            (24'd0),
    .carry_in     (1'b1),
    .sum          (high_incremented),
    .sum_plus_one (),
    .carry_out    ()
  );

  mlb_prefix_adder #(.WIDTH(24)) u_low_round (
    .a            (kept_low),
    .b            (24'd0),
    .carry_in     (1'b1),
    .sum          (low_incremented),
    .sum_plus_one (),
    .carry_out    ()
  );

  assign round_carry = top ? (round_high & (&kept_high)) : (round_low & (&kept_low));

  always_comb begin
    case ({top, round_up})
      2'b11: fraction = high_incremented[22:0];
      2'b10: fraction = kept_high[22:0];
      2'b01: fraction = low_incremented[22:0];
      default: fraction = kept_low[22:0];
    endcase
  end

  always_comb begin
    if (top & round_carry) begin
      exponent = s2_exponent_high;
    end else if (top | round_carry) begin
      exponent = s2_exponent_middle;
    end else begin
      exponent = s2_exponent_low;
    end
  end

  always_comb begin
    if (s2_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      packed_result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero | exponent[9] | (exponent == 10'd0)) begin
      packed_result = {s2_sign, 31'd0};
    end else if (exponent[8] | (exponent[7:0] == 8'hFF)) begin
      packed_result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {s2_sign, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    out_result <= packed_result;
  end
endmodule
