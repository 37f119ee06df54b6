`timescale 1ns/1ps

module reset_x_tb;

  parameter int CHAINS = 21;

  // minimum reset length
  parameter int RESET_EDGES = 3;
  parameter int CHECK_CYCLES = 64;

  localparam real PERIOD_NS = 1.0;

  logic clk;
  logic rst_n;
  wire record_ready;
  wire survivor_valid;
  wire [31:0] survivor_data;
  wire payload_ready;
  wire replay_valid;
  wire [95:0] replay_data;
  wire [3:0] error_flags;
  wire [CHAINS-1:0] scan_out;

  // inputs idle throughout
  meshlet_binner dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .scan_en(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  wire [7:0] control = {record_ready, survivor_valid, payload_ready, replay_valid, error_flags};

  function automatic string values();
    return $sformatf("record_ready %b survivor_valid %b payload_ready %b replay_valid %b error_flags %b",
                     record_ready, survivor_valid, payload_ready, replay_valid, error_flags);
  endfunction

  // Inputs change and outputs are read a quarter period before each rising
  // edge. Nothing is randomised, so every register starts unknown.
  task automatic step();
    #(PERIOD_NS / 4.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
    #(PERIOD_NS / 4.0);
  endtask

  int unknown_cycles;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    unknown_cycles = 0;

    repeat (RESET_EDGES) step();
    rst_n = 1'b1;
    $display("rst_n sampled low at %0d edges, then released for %0d cycles", RESET_EDGES, CHECK_CYCLES);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          $display("cycle %0d after release: unknown: %s", cycle, values());
        end
      end else if (cycle == 0 || cycle == CHECK_CYCLES - 1) begin
        $display("cycle %0d after release: %s", cycle, values());
      end
      step();
    end

    if (unknown_cycles == 0) begin
      $display("reset x: PASS");
    end else begin
      $display("reset x: FAIL unknown control outputs in %0d of %0d cycles", unknown_cycles, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
