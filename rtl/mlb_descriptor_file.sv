module mlb_descriptor_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [4:0]  write_slot,
  input  logic [23:0] write_id,
  input  logic [6:0]  write_tri_count,
  input  logic [6:0]  write_vert_count,
  input  logic        clear,
  input  logic [1:0]  held_count,
  input  logic [47:0] held_id,
  input  logic [13:0] held_tri_count,
  input  logic [13:0] held_vert_count,

  input  logic        complete_valid,
  input  logic [4:0]  complete_slot,

  input  logic [4:0]  payload_slot,
  output logic        payload_waiting,
  output logic [6:0]  payload_tri_count,
  output logic [6:0]  payload_vert_count,

  input  logic [31:0] replay_select,
  output logic [23:0] replay_id,
  output logic [6:0]  replay_tri_count,

  output logic        all_complete
);

  logic [23:0] id [32];
  logic [6:0]  tri_count [32];
  logic [6:0]  vert_count [32];
  logic [31:0] allocated_q;
  logic [31:0] complete_q;

  // Held entries go to slots 0 and 1 with the clear at the end of a replay, through
  // a write path of their own, and are allocated there.
  logic [31:0] held_q;

  assign held_q = {30'd0, held_count == 2'd2, held_count != 2'd0};

  // slot contents
  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic        slot_clk;
    logic        held_write;
    logic [23:0] id_q;
    logic [6:0]  tri_count_q;
    logic [6:0]  vert_count_q;

    assign held_write = clear & held_q[s];

    clock_gate u_slot_gate (
      .clk(clk),
      .enable((write_valid & (write_slot == 5'(s))) | held_write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    if (s < 2) begin : g_held
      always_ff @(posedge slot_clk) begin
        if (held_write) begin
          id_q <= held_id[24*s +: 24];
          tri_count_q <= held_tri_count[7*s +: 7];
          vert_count_q <= held_vert_count[7*s +: 7];
        end else begin
          id_q <= write_id;
          tri_count_q <= write_tri_count;
          vert_count_q <= write_vert_count;
        end
      end
    end else begin : g_plain
      always_ff @(posedge slot_clk) begin
        id_q <= write_id;
        tri_count_q <= write_tri_count;
        vert_count_q <= write_vert_count;
      end
    end

    assign id[s] = id_q;
    assign tri_count[s] = tri_count_q;
    assign vert_count[s] = vert_count_q;
  end

  // payload state
  logic state_clk;
  logic state_enable;

  assign state_enable = write_valid | complete_valid | clear | ~rst_n;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      allocated_q <= 32'd0;
      complete_q <= 32'd0;
    end else if (clear) begin
      allocated_q <= held_q;
      complete_q <= 32'd0;
    end else begin
      if (write_valid) begin
        allocated_q[write_slot] <= 1'b1;
      end
      if (complete_valid) begin
        complete_q[complete_slot] <= 1'b1;
      end
    end
  end

  // read ports
  assign payload_waiting = allocated_q[payload_slot] & ~complete_q[payload_slot];
  assign payload_tri_count = tri_count[payload_slot];
  assign payload_vert_count = vert_count[payload_slot];
  // The replay read is registered here, beside the file, because the replay
  // expander sits across the die and takes the data one cycle later. Its slot
  // comes one-hot, so that no select bit fans out over the whole file.
  logic [23:0] replay_id_next;
  logic [6:0]  replay_tri_count_next;

  always_comb begin
    replay_id_next = '0;
    replay_tri_count_next = '0;
    for (int s = 0; s < 32; s++) begin
      replay_id_next = replay_id_next | (id[s] & {24{replay_select[s]}});
      replay_tri_count_next = replay_tri_count_next | (tri_count[s] & {7{replay_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    replay_id <= replay_id_next;
    replay_tri_count <= replay_tri_count_next;
  end
  assign all_complete = &(~allocated_q | complete_q);

endmodule
