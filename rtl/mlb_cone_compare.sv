module mlb_cone_compare (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] axis_product,
  input  logic [47:0] view_product,
  input  logic        axis_sign,
  input  logic [7:0]  axis_exponent,
  input  logic        axis_finite,
  input  logic [7:0]  view_exponent,
  input  logic        view_finite,
  input  logic [7:0]  cut_exponent,
  input  logic [7:0]  cutoff,
  output logic        culled
);
  // L*L = P_L * 2^(2 eL - 300) against cut^2 * Q = P_R * 2^(ec + eQ - 314), with ec the exponent of cutoff^2
  logic [10:0] left_top;
  logic [10:0] right_base;
  logic [10:0] top_difference;
  logic        difference_positive;
  logic        difference_zero;
  logic        difference_one;
  logic        difference_above_one;
  logic        exponent_greater;
  logic        exponent_equal;
  logic [47:0] left_normalized;
  logic [47:0] right_normalized;
  logic        mantissa_not_below;
  logic        mantissa_equal;
  logic        left_zero;
  logic        right_zero;
  logic        at_least;
  logic        at_most;
  logic        skipped;
  logic        cull_now;

  assign left_top = {2'b00, axis_exponent, axis_product[47]};
  assign right_base = {3'b000, cut_exponent} + {3'b000, view_exponent} - 11'd14;

  mlb_prefix_adder #(.WIDTH(11)) u_top_difference (
    .a            (left_top),
    .b            (~right_base),
    .carry_in     (1'b1),
    .sum          (top_difference),
    .sum_plus_one (),
    .carry_out    ()
  );

  // the right-hand top bit adds one to its exponent
  assign difference_zero = top_difference == 11'd0;
  assign difference_one = top_difference == 11'd1;
  assign difference_positive = ~top_difference[10] & ~difference_zero;
  assign difference_above_one = difference_positive & ~difference_one;
  assign exponent_greater = view_product[47] ? difference_above_one : difference_positive;
  assign exponent_equal = view_product[47] ? difference_one : difference_zero;

  assign left_normalized = axis_product[47] ? axis_product : {axis_product[46:0], 1'b0};
  assign right_normalized = view_product[47] ? view_product : {view_product[46:0], 1'b0};

  mlb_prefix_adder #(.WIDTH(48)) u_mantissa (
    .a            (left_normalized),
    .b            (~right_normalized),
    .carry_in     (1'b1),
    .sum          (),
    .sum_plus_one (),
    .carry_out    (mantissa_not_below)
  );

  assign mantissa_equal = left_normalized == right_normalized;
  assign left_zero = axis_exponent == 8'd0;
  assign right_zero = (view_exponent == 8'd0) | (cut_exponent == 8'd0);
  assign at_least = right_zero | (~left_zero & (exponent_greater | (exponent_equal & mantissa_not_below)));
  assign at_most = left_zero | (~right_zero & ~(exponent_greater | (exponent_equal & mantissa_not_below & ~mantissa_equal)));

  // cutoff -128 disables the test
  assign skipped = (cutoff == 8'h80) | ~axis_finite | ~view_finite;
  assign cull_now = ~skipped & (cutoff[7] ? (~axis_sign | at_most) : (~axis_sign & at_least));

  logic result_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    culled <= cull_now;
  end
endmodule
