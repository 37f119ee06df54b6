module mlb_vertex_file #(
  parameter int READS = 24
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_staging,
  input  logic                  load_active,
  input  logic [255:0]          vertex_word,
  input  logic [READS-1:0][5:0] read_index,
  output logic [READS-1:0][7:0] read_entry
);

  logic            staging_clk;
  logic            active_low_clk;
  logic            active_high_clk;
  logic [255:0]    staging_q;
  logic [255:0]    active_low_q;
  logic [255:0]    active_high_q;
  logic [63:0][7:0] active;

  // clock gates
  clock_gate u_staging_gate (
    .clk(clk),
    .enable(load_staging),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  clock_gate u_active_low_gate (
    .clk(clk),
    .enable(load_active),
    .test_enable(scan_en),
    .gated_clk(active_low_clk)
  );

  clock_gate u_active_high_gate (
    .clk(clk),
    .enable(load_active),
    .test_enable(scan_en),
    .gated_clk(active_high_clk)
  );

  // vertices 0 to 31 pass through the staging half, 32 to 63 load directly
  always_ff @(posedge staging_clk) begin
    staging_q <= vertex_word;
  end

  always_ff @(posedge active_low_clk) begin
    active_low_q <= staging_q;
  end

  always_ff @(posedge active_high_clk) begin
    active_high_q <= vertex_word;
  end

  // read ports
  assign active = {active_high_q, active_low_q};

  // an and-or select on two one-hot halves of the index maps to less than
  // half the cells of a binary 64:1 tree
  for (genvar r = 0; r < READS; r++) begin : g_read
    logic [7:0]      low_select;
    logic [7:0]      high_select;
    logic [7:0][7:0] group_entry;
    logic [7:0]      entry;

    for (genvar i = 0; i < 8; i++) begin : g_decode
      assign low_select[i] = read_index[r][2:0] == 3'(i);
      assign high_select[i] = read_index[r][5:3] == 3'(i);
    end

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_entry[g] = '0;
        for (int i = 0; i < 8; i++) begin
          group_entry[g] = group_entry[g] | (active[8*g + i] & {8{low_select[i]}});
        end
      end
      entry = '0;
      for (int g = 0; g < 8; g++) begin
        entry = entry | (group_entry[g] & {8{high_select[g]}});
      end
    end

    assign read_entry[r] = entry;
  end

endmodule
