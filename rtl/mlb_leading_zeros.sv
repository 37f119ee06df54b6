module mlb_leading_zeros #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   all_zero
);
  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int PADDED = 1 << LEVELS;

  // a one below the value stops the count at WIDTH when the value is zero
  logic [PADDED-1:0] padded;

  if (PADDED == WIDTH + 1) begin : g_pad_exact
    assign padded = {value, 1'b1};
  end else begin : g_pad_zero
    assign padded = {value, 1'b1, {(PADDED - WIDTH - 1){1'b0}}};
  end

  // merge pairs of groups, upper group first
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [(PADDED >> level)-1:0]              found;
    logic [(PADDED >> level)-1:0][LEVELS-1:0] partial;

    if (level == 0) begin : g_leaf
      assign found = padded;
      assign partial = '0;
    end else begin : g_merge
      for (genvar group = 0; group < (PADDED >> level); group++) begin : g_group
        logic upper_found;

        assign upper_found = g_level[level-1].found[2*group+1];
        assign found[group] = upper_found | g_level[level-1].found[2*group];
        assign partial[group] = upper_found ? g_level[level-1].partial[2*group+1] : (g_level[level-1].partial[2*group] | (LEVELS'(1) << (level - 1)));
      end
    end
  end

  assign count = COUNT_WIDTH'(g_level[LEVELS].partial[0]);
  assign all_zero = ~|value;
endmodule
