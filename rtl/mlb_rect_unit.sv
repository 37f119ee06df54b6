module mlb_rect_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_right,
  input  logic [31:0] in_centre_term,
  input  logic [31:0] in_radius_term,
  input  logic [16:0] in_offset,
  input  logic [8:0]  bin_size,
  output logic        out_valid,
  output logic [3:0]  out_bin,
  output logic        out_off_grid,
  output logic        out_special
);
  logic [1:0] valid_q;
  logic [2:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], in_valid};
    end
  end

  clock_gate u_gate_convert (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  clock_gate u_gate_clamp (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  // stage 1: floor(term * 256) of both terms, folded with the pixel offset into a carry-save pair
  logic [1:0][31:0] term;
  logic [1:0][27:0] whole_part;
  logic [1:0]       inexact;
  logic [1:0]       saturated;
  logic [1:0]       not_finite;
  logic [1:0]       invert;
  logic [1:0][30:0] addend;
  logic [1:0]       carry_in;
  logic [30:0]      offset_row;
  logic [30:0]      pair_sum;
  logic [30:0]      pair_carry;

  assign term = {in_radius_term, in_centre_term};

  for (genvar t = 0; t < 2; t++) begin : g_convert
    logic [7:0]  exponent;
    logic [23:0] significand;
    logic [7:0]  shift;
    logic [27:0] window;
    logic [27:0] sticky_mask;

    assign exponent = term[t][30:23];
    assign significand = {exponent != 8'd0, term[t][22:0] & {23{exponent != 8'd0}}};
    assign not_finite[t] = exponent == 8'hFF;

    // |x| >= 2^20 from the exponent alone; below that x * 256 = (M << 4) >> (146 - e)
    assign saturated[t] = exponent >= 8'd147;
    assign shift = 8'd146 - exponent;
    assign window = {significand, 4'b0000};
    assign whole_part[t] = (shift > 8'd27) ? 28'd0 : (window >> shift[4:0]);
    assign sticky_mask = (shift > 8'd27) ? {28{1'b1}} : ~({28{1'b1}} << shift[4:0]);
    assign inexact[t] = |(window & sticky_mask);
  end

  // floor(-m) = ~F + ~inexact, and the left edge subtracts the radius term: -floor(-m) = F + inexact
  assign invert[0] = term[0][31];
  assign carry_in[0] = term[0][31] & ~inexact[0];
  assign invert[1] = term[1][31] ^ ~in_right;
  assign carry_in[1] = in_right ? (term[1][31] & ~inexact[1]) : (term[1][31] ? inexact[1] : 1'b1);

  for (genvar t = 0; t < 2; t++) begin : g_addend
    assign addend[t] = {3'b000, whole_part[t]} ^ {31{invert[t]}};
  end

  assign offset_row = {{6{in_offset[16]}}, in_offset, 6'd0, carry_in[0] & carry_in[1], carry_in[0] ^ carry_in[1]};
  assign pair_sum = addend[0] ^ addend[1] ^ offset_row;
  assign pair_carry = {((addend[0][29:0] & addend[1][29:0]) | (addend[0][29:0] & offset_row[29:0]) | (addend[1][29:0] & offset_row[29:0])), 1'b0};

  logic [30:0] s1_sum;
  logic [30:1] s1_carry;
  logic [30:0] carry_row;
  logic        s1_right;
  logic        s1_saturated;
  logic        s1_special;

  always_ff @(posedge stage_clk[0]) begin
    s1_sum <= pair_sum;
    s1_carry <= pair_carry[30:1];
    s1_right <= in_right;
    s1_saturated <= |saturated;
    s1_special <= |not_finite;
  end

  assign carry_row = {s1_carry, 1'b0};

  // stage 2: pixel edge, off-grid test against 16B, clamp
  logic [30:0] edge_sum;
  logic [30:0] limit_row;
  logic [30:0] limit_sum;
  logic [30:0] limit_carry;
  logic [30:0] beyond_difference;
  logic        below_zero;
  logic        beyond_grid;
  logic [11:0] last_pixel;
  logic [11:0] clamped;
  logic        off_grid;

  mlb_prefix_adder #(.WIDTH(31)) u_edge_adder (
    .a            (s1_sum),
    .b            (carry_row),
    .carry_in     (1'b0),
    .sum          (edge_sum),
    .sum_plus_one (),
    .carry_out    ()
  );

  // edge - 16B * 256 in parallel with the edge itself
  assign limit_row = ~{10'd0, bin_size, 12'd0};
  assign limit_sum = s1_sum ^ carry_row ^ limit_row;
  assign limit_carry = {((s1_sum[29:0] & carry_row[29:0]) | (s1_sum[29:0] & limit_row[29:0]) | (carry_row[29:0] & limit_row[29:0])), 1'b0};

  mlb_prefix_adder #(.WIDTH(31)) u_limit_adder (
    .a            (limit_sum),
    .b            (limit_carry),
    .carry_in     (1'b1),
    .sum          (beyond_difference),
    .sum_plus_one (),
    .carry_out    ()
  );

  assign below_zero = edge_sum[30];
  assign beyond_grid = ~beyond_difference[30];
  assign last_pixel = {bin_size[7:0] - 8'd1, 4'hF};

  always_comb begin
    if (s1_saturated) begin
      clamped = s1_right ? last_pixel : 12'd0;
    end else if (below_zero) begin
      clamped = 12'd0;
    end else if (beyond_grid) begin
      clamped = last_pixel;
    end else begin
      clamped = edge_sum[19:8];
    end
  end

  assign off_grid = ~s1_saturated & (s1_right ? below_zero : beyond_grid);

  logic [11:0] s2_clamped;
  logic        s2_off_grid;
  logic        s2_special;

  always_ff @(posedge stage_clk[1]) begin
    s2_clamped <= clamped;
    s2_off_grid <= off_grid;
    s2_special <= s1_special;
  end

  // stages 3 and 4: bin index
  logic s3_off_grid;
  logic s3_special;

  mlb_bin_divide u_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[1]),
    .dividend  (s2_clamped),
    .bin_size  (bin_size),
    .out_valid (out_valid),
    .quotient  (out_bin)
  );

  always_ff @(posedge stage_clk[2]) begin
    s3_off_grid <= s2_off_grid;
    s3_special <= s2_special;
  end

  assign out_off_grid = s3_off_grid;
  assign out_special = s3_special;
endmodule
