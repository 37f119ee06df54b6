`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 21;
  parameter int LEAD = 16;
  parameter int PATTERN = 128;
  parameter int CYCLES = 744;
  parameter int SEED = 1;

  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire record_ready;
  wire survivor_valid;
  wire [31:0] survivor_data;
  wire payload_ready;
  wire replay_valid;
  wire [95:0] replay_data;
  wire [3:0] error_flags;

  // functional inputs idle and out of reset, so that only scan_en opens the clock gates
  meshlet_binner dut (
    .clk(clk),
    .rst_n(1'b1),
    .record_valid(1'b0),
    .record_data(256'd0),
    .record_ready(record_ready),
    .survivor_valid(survivor_valid),
    .survivor_data(survivor_data),
    .survivor_ready(1'b1),
    .payload_valid(1'b0),
    .payload_data(128'd0),
    .payload_ready(payload_ready),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_ready(1'b1),
    .error_flags(error_flags),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each chain gets its own random pattern between runs of zeros, which keep the
  // rest of the netlist quiet. Each line gives the bits driven before an edge and
  // the chain outputs seen before it, and scripts/scan_shift.py finds the chains
  // in these lines.
  int seed;

  initial begin
    seed = SEED;
    clk = 1'b0;
    scan_in = '0;
    $display("shift chains %0d cycles %0d", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle >= LEAD && cycle < LEAD + PATTERN) ? $random(seed) : 1'b0;
      end
      #(PERIOD_NS / 4.0);
      $display("shift %0d in %b out %b", cycle, scan_in, scan_out);
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
