module mlb_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less,
  output logic        less_equal
);
  logic        a_zero;
  logic        b_zero;
  logic        unordered;
  logic        a_negative;
  logic        b_negative;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_not_below;
  logic        magnitude_less;
  logic        magnitude_equal;

  // flushed zeros compare as +0
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign unordered = ((a[30:23] == 8'hFF) & (a[22:0] != 23'd0)) | ((b[30:23] == 8'hFF) & (b[22:0] != 23'd0));
  assign a_negative = a[31] & ~a_zero;
  assign b_negative = b[31] & ~b_zero;
  assign a_magnitude = a[30:0] & {31{~a_zero}};
  assign b_magnitude = b[30:0] & {31{~b_zero}};

  mlb_prefix_adder #(.WIDTH(31)) u_magnitude (
    .a            (a_magnitude),
    .b            (~b_magnitude),
    .carry_in     (1'b1),
    .sum          (),
    .sum_plus_one (),
    .carry_out    (a_not_below)
  );

  assign magnitude_less = ~a_not_below;
  assign magnitude_equal = a_magnitude == b_magnitude;

  always_comb begin
    if (unordered) begin
      less = 1'b0;
    end else if (a_negative != b_negative) begin
      less = a_negative;
    end else if (a_negative) begin
      less = ~magnitude_less & ~magnitude_equal;
    end else begin
      less = magnitude_less;
    end
  end

  assign less_equal = ~unordered & (less | (magnitude_equal & (a_negative == b_negative)));
endmodule
