module mlb_triangle_tester (
  input  logic            triangle_clk,
  input  logic            entry_clk,
  input  logic            test_clk,
  input  logic [24:0]     triangle_word,
  input  logic            triangle_enable,
  output logic [2:0][5:0] vertex_index,
  input  logic [2:0][7:0] vertex_entry,
  input  logic [3:0]      bin_column,
  input  logic [3:0]      bin_row,
  output logic            pass
);

  logic            triangle_valid_q;
  logic [2:0][7:0] entry_q;
  logic            entry_valid_q;
  logic [2:0]      column_low;
  logic [2:0]      column_high;
  logic [2:0]      row_low;
  logic [2:0]      row_high;
  logic            covers_bin;

  // triangle register
  always_ff @(posedge triangle_clk) begin
    vertex_index[0] <= triangle_word[5:0];
    vertex_index[1] <= triangle_word[13:8];
    vertex_index[2] <= triangle_word[21:16];
    triangle_valid_q <= triangle_word[24] & triangle_enable;
  end

  // the register-file read, the box test and the mask update take a cycle each
  always_ff @(posedge entry_clk) begin
    entry_q <= vertex_entry;
    entry_valid_q <= triangle_valid_q;
  end

  // bounding box against the bin
  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign column_low[v] = entry_q[v][3:0] <= bin_column;
    assign column_high[v] = entry_q[v][3:0] >= bin_column;
    assign row_low[v] = entry_q[v][7:4] <= bin_row;
    assign row_high[v] = entry_q[v][7:4] >= bin_row;
  end

  assign covers_bin = (|column_low) & (|column_high) & (|row_low) & (|row_high);

  always_ff @(posedge test_clk) begin
    pass <= entry_valid_q & covers_bin;
  end

endmodule
