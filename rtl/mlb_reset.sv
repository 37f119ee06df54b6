module mlb_reset (
  input  logic clk,
  input  logic rst_n,
  output logic unpacker_rst_n,
  output logic cull_rst_n,
  output logic binner_rst_n,
  output logic payload_rst_n,
  output logic replay_rst_n,
  output logic record_port_rst_n,
  output logic survivor_port_rst_n,
  output logic payload_port_rst_n,
  output logic replay_port_rst_n
);

  logic       rst_pin_q;
  logic [4:0] unit_rst_n;
  logic [3:0] port_release;

  // pin register
  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  // one copy per unit, kept apart because synthesis would merge the identical flops
  for (genvar i = 0; i < 5; i++) begin : g_unit
    logic unit_rst_n_q;

    (* keep *) always_ff @(posedge clk) begin
      unit_rst_n_q <= rst_pin_q;
    end

    assign unit_rst_n[i] = unit_rst_n_q;
  end

  assign unpacker_rst_n = unit_rst_n[0];
  assign cull_rst_n = unit_rst_n[1];
  assign binner_rst_n = unit_rst_n[2];
  assign payload_rst_n = unit_rst_n[3];
  assign replay_rst_n = unit_rst_n[4];

  // port flops drop with the pin register, one edge ahead of the units, and
  // are released one edge after the units
  for (genvar i = 0; i < 4; i++) begin : g_port
    logic port_release_q;

    (* keep *) always_ff @(posedge clk) begin
      port_release_q <= unit_rst_n[(i == 0) ? 0 : i + 1];
    end

    assign port_release[i] = port_release_q;
  end

  assign record_port_rst_n = rst_pin_q & port_release[0];
  assign survivor_port_rst_n = rst_pin_q & port_release[1];
  assign payload_port_rst_n = rst_pin_q & port_release[2];
  assign replay_port_rst_n = rst_pin_q & port_release[3];

endmodule
