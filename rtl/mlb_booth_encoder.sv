module mlb_booth_encoder (
  input  logic [23:0] multiplier,
  output logic [12:0] digit_negative,
  output logic [12:0] digit_one,
  output logic [12:0] digit_two
);
  logic [26:0] padded;

  assign padded = {2'b00, multiplier, 1'b0};

  for (genvar j = 0; j < 13; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = padded[2*j+2];
    assign middle = padded[2*j+1];
    assign low = padded[2*j];
    assign digit_negative[j] = high;
    assign digit_one[j] = middle ^ low;
    assign digit_two[j] = (high & ~middle & ~low) | (~high & middle & low);
  end
endmodule
