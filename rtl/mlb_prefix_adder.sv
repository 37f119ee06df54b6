module mlb_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry_out
);
  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;
  logic [WIDTH:0]   carry_plus_one;

  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  // kogge-stone prefix tree over [i:0]
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        localparam int J = i - (1 << level);
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][J]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][J];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry[0] = carry_in;
  assign carry_plus_one[0] = 1'b1;
  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    assign carry[i+1] = group_generate[LEVELS][i] | (group_propagate[LEVELS][i] & carry_in);
    assign carry_plus_one[i+1] = group_generate[LEVELS][i] | group_propagate[LEVELS][i];
  end

  assign sum = propagate_bit ^ carry[WIDTH-1:0];
  assign sum_plus_one = propagate_bit ^ carry_plus_one[WIDTH-1:0];
  assign carry_out = carry[WIDTH];
endmodule
