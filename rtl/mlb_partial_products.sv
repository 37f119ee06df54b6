module mlb_partial_products (
  input  logic [23:0]       multiplicand,
  input  logic [12:0]       digit_negative,
  input  logic [12:0]       digit_one,
  input  logic [12:0]       digit_two,
  output logic [3:0][47:0]  rows
);
  logic [12:0][47:0] product_row;
  logic [8:0][47:0]  first_level;
  logic [5:0][47:0]  second_level;
  logic [24:0]       shifted_once;

  assign shifted_once = {multiplicand, 1'b0};

  // booth rows with the sign extension folded into constant ones
  for (genvar j = 0; j < 13; j++) begin : g_row
    logic [24:0] magnitude;
    logic [24:0] selected;

    assign magnitude = ({25{digit_one[j]}} & {1'b0, multiplicand}) | ({25{digit_two[j]}} & shifted_once);
    assign selected = magnitude ^ {25{digit_negative[j]}};

    if (j == 0) begin : g_first
      assign product_row[j] = {20'b0, ~digit_negative[0], digit_negative[0], digit_negative[0], selected};
    end else begin : g_other
      logic [49:0] wide;

      assign wide = 50'({1'b1, ~digit_negative[j], selected, 1'b0, digit_negative[j-1]}) << (2 * j - 2);
      assign product_row[j] = wide[47:0];
    end
  end

  // three carry-save levels, 13 to 4 rows
  for (genvar g = 0; g < 4; g++) begin : g_first_level
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;

    assign x = product_row[3*g];
    assign y = product_row[3*g+1];
    assign z = product_row[3*g+2];
    assign first_level[2*g] = x ^ y ^ z;
    assign first_level[2*g+1] = {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), 1'b0};
  end
  assign first_level[8] = product_row[12];

  for (genvar g = 0; g < 3; g++) begin : g_second_level
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;

    assign x = first_level[3*g];
    assign y = first_level[3*g+1];
    assign z = first_level[3*g+2];
    assign second_level[2*g] = x ^ y ^ z;
    assign second_level[2*g+1] = {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), 1'b0};
  end

  for (genvar g = 0; g < 2; g++) begin : g_third_level
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;

    assign x = second_level[3*g];
    assign y = second_level[3*g+1];
    assign z = second_level[3*g+2];
    assign rows[2*g] = x ^ y ^ z;
    assign rows[2*g+1] = {((x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0])), 1'b0};
  end
endmodule
