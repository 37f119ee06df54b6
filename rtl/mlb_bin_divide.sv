module mlb_bin_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [11:0] dividend,
  input  logic [8:0]  bin_size,
  output logic        out_valid,
  output logic [3:0]  quotient
);
  logic valid_q;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_valid = valid_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // restoring steps against 8B, 4B, 2B and B; the dividend is below 16B
  logic [3:0][12:0] divisor_shifted;
  logic [3:0][11:0] step_in;
  logic [3:0][11:0] step_out;
  logic [3:0]       fits;
  logic [11:0]      middle_q;
  logic [1:0]       quotient_high_q;

  for (genvar step = 0; step < 4; step++) begin : g_step
    logic [12:0] difference;

    assign divisor_shifted[step] = {1'b0, bin_size, 3'b000} >> step;

    mlb_prefix_adder #(.WIDTH(13)) u_subtract (
      .a            ({1'b0, step_in[step]}),
      .b            (~divisor_shifted[step]),
      .carry_in     (1'b1),
      .sum          (difference),
      .sum_plus_one (),
      .carry_out    (fits[step])
    );

    assign step_out[step] = fits[step] ? difference[11:0] : step_in[step];
  end

  assign step_in[0] = dividend;
  assign step_in[1] = step_out[0];
  assign step_in[2] = middle_q;
  assign step_in[3] = step_out[2];

  always_ff @(posedge stage_clk) begin
    middle_q <= step_out[1];
    quotient_high_q <= {fits[0], fits[1]};
  end

  assign quotient = {quotient_high_q, fits[2], fits[3]};
endmodule
