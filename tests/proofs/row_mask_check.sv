module row_mask_check #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] HELD = '0
) (
  input logic [WIDTH-1:0] rows,
  input logic [WIDTH-1:0] kept
);
  logic [WIDTH-1:0] mismatch;

  assign mismatch = (rows ^ kept) & ~HELD;

  always_comb begin
    assert (mismatch == '0);
  end
endmodule

// The masks are read in the scope of each multiplier, so a changed mask or row module is proved as it stands.
bind mlb_fp_mul row_mask_check #(
  .WIDTH ($bits(rows)),
  .HELD  (ROW_HELD)
) u_row_masks (
  .rows (rows),
  .kept (s1_rows)
);

bind mlb_fp_lane row_mask_check #(
  .WIDTH ($bits(product_pair)),
  .HELD  ({($bits(product_pair) / $bits(PAIR_HELD)){PAIR_HELD}})
) u_row_masks (
  .rows (product_pair),
  .kept (s1_rows)
);
