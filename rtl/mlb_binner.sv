module mlb_binner
  import mlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic         dec_token,
  input  logic         dec_survive,
  input  logic [23:0]  dec_id,
  input  logic [6:0]   dec_tri_count,
  input  logic [6:0]   dec_vert_count,
  input  logic [3:0]   dec_x0,
  input  logic [3:0]   dec_x1,
  input  logic [3:0]   dec_y0,
  input  logic [3:0]   dec_y1,
  input  logic [8:0]   dec_bin_size,

  input  logic         items_in_flight,
  input  logic         payload_busy,
  output logic         batch_open_next,
  output logic [2:0]   survivor_queue_free,
  output logic [2:0]   rect_queue_free,
  output logic         held_survivor_in,
  output logic         held_rect_in,

  output logic         survivor_valid,
  output logic [31:0]  survivor_data,
  input  logic         survivor_ready,

  input  logic [4:0]   payload_desc_slot,
  output logic         payload_desc_waiting,
  output logic [6:0]   payload_desc_tri_count,
  output logic [6:0]   payload_desc_vert_count,
  input  logic         payload_complete,
  input  logic [4:0]   payload_complete_slot,
  output logic [8:0]   batch_bin_size,

  output logic         replay_start,
  output logic         replay_active,
  output logic         replay_active_next,
  input  logic         replay_done,
  output logic [255:0] occupancy,
  input  logic [31:0]  replay_desc_select,
  output logic [23:0]  replay_desc_id,
  output logic [6:0]   replay_desc_tri_count,

  output logic         bitmask_ce,
  output logic         bitmask_we,
  output logic [7:0]   bitmask_addr,
  output logic [31:0]  bitmask_wdata,
  input  logic [31:0]  bitmask_rd_data
);

  // decision source: the cull lane, or a held overflow entry after a replay
  typedef struct packed {
    logic [23:0] id;
    logic [6:0]  tri_count;
    logic [6:0]  vert_count;
    logic [3:0]  x0;
    logic [3:0]  x1;
    logic [3:0]  y0;
    logic [3:0]  y1;
    logic [8:0]  bin_size;
  } entry_t;

  logic         inject;
  entry_t       overflow_q [2];
  logic [1:0]   overflow_count_q;
  entry_t       lane_entry;
  entry_t       held_first;
  entry_t       held_second;
  entry_t       entry;
  logic         survivor_in;
  logic         token_in;

  assign lane_entry.id = dec_id;
  assign lane_entry.tri_count = dec_tri_count;
  assign lane_entry.vert_count = dec_vert_count;
  assign lane_entry.x0 = dec_x0;
  assign lane_entry.x1 = dec_x1;
  assign lane_entry.y0 = dec_y0;
  assign lane_entry.y1 = dec_y1;
  assign lane_entry.bin_size = dec_bin_size;

  assign held_first = overflow_q[0];
  assign held_second = overflow_q[1];
  assign entry = inject ? held_first : lane_entry;
  assign survivor_in = (dec_valid & ~dec_token & dec_survive) | inject;
  assign token_in = dec_valid & dec_token;

  // batch state
  logic [5:0] fill_q;
  logic       full;
  logic       token_closed_q;
  logic       next_closed_q;
  logic       closed;
  logic       assign_slot;
  logic       overflow_push;
  logic [4:0] slot;

  assign full = fill_q[5];
  assign closed = full | token_closed_q;
  assign slot = fill_q[4:0];
  assign assign_slot = survivor_in & ~full;
  assign overflow_push = survivor_in & full;

  // replay control
  logic rect_idle;
  logic all_complete;
  logic start_condition;
  logic replay_start_q;
  logic replay_active_q;

  assign start_condition = closed & ~replay_active_q & ~items_in_flight & rect_idle & all_complete
                         & ~payload_busy & (full | (overflow_count_q == 2'd0)) & (fill_q != 6'd0) & ~dec_valid;
  assign replay_active_next = start_condition | (replay_active_q & ~replay_done);
  assign replay_start = replay_start_q;
  assign replay_active = replay_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_start_q <= 1'b0;
      replay_active_q <= 1'b0;
    end else begin
      replay_start_q <= start_condition;
      replay_active_q <= replay_active_next;
    end
  end

  logic replay_end;

  assign replay_end = replay_active_q & replay_done;

  // fill counter and closing
  logic [5:0] fill_d;
  logic       token_closed_d;
  logic       next_closed_d;

  always_comb begin
    fill_d = fill_q;
    token_closed_d = token_closed_q;
    next_closed_d = next_closed_q;
    if (replay_end) begin
      fill_d = 6'd0;
      token_closed_d = next_closed_q;
      next_closed_d = 1'b0;
    end else begin
      if (assign_slot) begin
        fill_d = fill_q + 6'd1;
      end
      if (token_in && full && overflow_count_q != 2'd0) begin
        next_closed_d = 1'b1;
      end
      if (token_in && !full && fill_q != 6'd0) begin
        token_closed_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 6'd0;
      token_closed_q <= 1'b0;
      next_closed_q <= 1'b0;
    end else begin
      fill_q <= fill_d;
      token_closed_q <= token_closed_d;
      next_closed_q <= next_closed_d;
    end
  end

  // batch bin size, taken from the first survivor; a batch that starts with held
  // entries takes it at the end of the replay that releases them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_bin_size <= BIN_SIZE_RESET;
    end else if (replay_end && overflow_count_q != 2'd0) begin
      batch_bin_size <= held_first.bin_size;
    end else if (assign_slot && !inject && fill_q == 6'd0) begin
      batch_bin_size <= lane_entry.bin_size;
    end
  end

  // overflow buffer
  logic [1:0] overflow_count_d;
  logic       overflow_pop;
  logic       overflow_clk;

  assign overflow_count_d = overflow_count_q + {1'b0, overflow_push} - {1'b0, overflow_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count_q <= 2'd0;
    end else begin
      overflow_count_q <= overflow_count_d;
    end
  end

  clock_gate u_overflow_gate (
    .clk(clk),
    .enable(overflow_push | overflow_pop),
    .test_enable(scan_en),
    .gated_clk(overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (overflow_pop) begin
      overflow_q[0] <= overflow_q[1];
    end else if (overflow_count_q == 2'd0) begin
      overflow_q[0] <= lane_entry;
    end
    overflow_q[1] <= lane_entry;
  end

  // Held entries take slots 0 and 1. Their descriptors are written at the end of the
  // replay that releases them, so that both slots wait for payload from then on, and
  // their survivor beats and rectangles move in one a cycle once both queues have room.
  logic survivor_room;
  logic rect_room;

  assign inject = (overflow_count_q != 2'd0) & ~full & ~replay_active_q & survivor_room & rect_room;
  assign overflow_pop = inject;

  // admission output: the batch state after the next edge, which the unpacker's
  // ready flop reads, so that the decision that fills the batch or closes it stops
  // admission at that edge. A replay needs no term of its own: it runs only while
  // the batch is closed by its 32nd slot or by a token, and both stay until its end.
  assign batch_open_next = ~fill_d[5] & ~token_closed_d & (overflow_count_d == 2'd0);

  // descriptors
  mlb_descriptor_file u_descriptors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(assign_slot & ~inject),
    .write_slot(slot),
    .write_id(lane_entry.id),
    .write_tri_count(lane_entry.tri_count),
    .write_vert_count(lane_entry.vert_count),
    .clear(replay_end),
    .held_count(overflow_count_q),
    .held_id({held_second.id, held_first.id}),
    .held_tri_count({held_second.tri_count, held_first.tri_count}),
    .held_vert_count({held_second.vert_count, held_first.vert_count}),
    .complete_valid(payload_complete),
    .complete_slot(payload_complete_slot),
    .payload_slot(payload_desc_slot),
    .payload_waiting(payload_desc_waiting),
    .payload_tri_count(payload_desc_tri_count),
    .payload_vert_count(payload_desc_vert_count),
    .replay_select(replay_desc_select),
    .replay_id(replay_desc_id),
    .replay_tri_count(replay_desc_tri_count),
    .all_complete(all_complete)
  );

  // survivor output queue: output register, skid register and two entries behind
  // beat bits 31 to 29 are zero, so only bits 28 to 0 are held
  logic [28:0] beat;
  logic        out_valid_q;
  logic [28:0] out_data_q;
  logic        skid_valid_q;
  logic [28:0] skid_data_q;
  logic [28:0] queue_data_q [2];
  logic [1:0]  queue_count_q;
  logic        queue_read_q;
  logic        queue_write_q;
  logic        upstream_valid;
  logic [28:0] upstream_data;
  logic        upstream_ready;
  logic        to_skid;
  logic        to_queue;
  logic        from_queue;
  logic        out_pop;
  logic        out_load;
  logic        out_clk;
  logic        skid_clk;
  logic        out_valid_d;
  logic        skid_valid_d;
  logic [1:0]  queue_count_d;
  logic [2:0]  survivor_count_d;

  assign beat = {slot, entry.id};
  assign survivor_valid = out_valid_q;
  assign survivor_data = {3'd0, out_data_q};

  assign upstream_ready = ~skid_valid_q;
  assign upstream_valid = (queue_count_q != 2'd0) | assign_slot;
  assign upstream_data = (queue_count_q != 2'd0) ? queue_data_q[queue_read_q] : beat;
  assign to_skid = upstream_valid & upstream_ready;
  assign from_queue = (queue_count_q != 2'd0) & upstream_ready;
  assign to_queue = assign_slot & ((queue_count_q != 2'd0) | ~upstream_ready);

  assign out_pop = out_valid_q & survivor_ready;
  assign out_load = ~out_valid_q | out_pop;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_d;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : upstream_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_d;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(~skid_valid_q),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= upstream_data;
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic queue_clk;
    logic [28:0] data_q;

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(to_queue & (queue_write_q == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      data_q <= beat;
    end

    assign queue_data_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_d;
      queue_read_q <= queue_read_q ^ from_queue;
      queue_write_q <= queue_write_q ^ to_queue;
    end
  end

  assign out_valid_d = out_load ? (skid_valid_q | to_skid) : out_valid_q;
  assign skid_valid_d = skid_valid_q ? ~out_pop : (to_skid & out_valid_q & ~out_pop);
  assign queue_count_d = queue_count_q + {1'b0, to_queue} - {1'b0, from_queue};
  assign survivor_count_d = {2'd0, out_valid_d} + {2'd0, skid_valid_d} + {1'b0, queue_count_d};

  // rectangle queue
  typedef struct packed {
    logic [4:0] slot;
    logic [3:0] x0;
    logic [3:0] x1;
    logic [3:0] y0;
    logic [3:0] y1;
  } rect_t;

  rect_t      rect_entry;
  rect_t      rect_q [4];
  rect_t      rect_head;
  logic [1:0] rect_write_q;
  logic [1:0] rect_read_q;
  logic [2:0] rect_count_q;
  logic [2:0] rect_count_d;
  logic       rect_push;
  logic       rect_pop;

  assign rect_entry.slot = slot;
  assign rect_entry.x0 = entry.x0;
  assign rect_entry.x1 = entry.x1;
  assign rect_entry.y0 = entry.y0;
  assign rect_entry.y1 = entry.y1;
  assign rect_head = rect_q[rect_read_q];

  // an inverted rectangle sets no bin
  assign rect_push = assign_slot & (entry.x0 <= entry.x1) & (entry.y0 <= entry.y1);

  for (genvar i = 0; i < 4; i++) begin : g_rect
    logic  rect_clk;
    rect_t data_q;

    clock_gate u_rect_gate (
      .clk(clk),
      .enable(rect_push & (rect_write_q == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(rect_clk)
    );

    always_ff @(posedge rect_clk) begin
      data_q <= rect_entry;
    end

    assign rect_q[i] = data_q;
  end

  assign rect_count_d = rect_count_q + {2'd0, rect_push} - {2'd0, rect_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rect_count_q <= 3'd0;
      rect_write_q <= 2'd0;
      rect_read_q <= 2'd0;
    end else begin
      rect_count_q <= rect_count_d;
      rect_write_q <= rect_write_q + {1'b0, rect_push};
      rect_read_q <= rect_read_q + {1'b0, rect_pop};
    end
  end

  // queue room seen by admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_queue_free <= 3'd4;
      rect_queue_free <= 3'd4;
    end else begin
      survivor_queue_free <= 3'd4 - survivor_count_d;
      rect_queue_free <= 3'd4 - rect_count_d;
    end
  end

  assign survivor_room = survivor_queue_free != 3'd0;
  assign rect_room = rect_queue_free != 3'd0;

  // A held entry that moves in now is in neither free count of this cycle nor among
  // the unpacker's records in flight, so admission, predicted a cycle ahead, counts
  // it from these. The last one moves in as batch_open_next rises.
  assign held_survivor_in = inject;
  assign held_rect_in = inject & rect_push;

  // bitmask update engine, one bin at a time in raster order
  logic        engine_valid_q;
  logic [4:0]  engine_slot_q;
  logic [3:0]  engine_x0_q;
  logic [3:0]  engine_x1_q;
  logic [3:0]  engine_y1_q;
  logic [3:0]  engine_x_q;
  logic [3:0]  engine_y_q;
  logic        op_ce_q;
  logic        op_we_q;
  logic        op_merge_q;
  logic [7:0]  op_addr_q;
  logic [31:0] op_bit_q;
  logic [255:0] occupancy_q;
  logic [7:0]  bin;
  logic        bin_occupied;
  logic        merge_next;
  logic        issue_bin;
  logic        last_bin;
  logic        engine_load;

  assign bin = {engine_y_q, engine_x_q};
  assign bin_occupied = occupancy_q[bin];
  assign merge_next = op_ce_q & ~op_we_q;
  assign issue_bin = engine_valid_q & ~merge_next;
  assign last_bin = (engine_x_q == engine_x1_q) & (engine_y_q == engine_y1_q);
  assign engine_load = (rect_count_q != 3'd0) & (~engine_valid_q | (issue_bin & last_bin));
  assign rect_pop = engine_load;
  assign rect_idle = (rect_count_q == 3'd0) & ~engine_valid_q & ~op_ce_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid_q <= 1'b0;
    end else if (engine_load) begin
      engine_valid_q <= 1'b1;
    end else if (issue_bin && last_bin) begin
      engine_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_slot_q <= rect_head.slot;
      engine_x0_q <= rect_head.x0;
      engine_x1_q <= rect_head.x1;
      engine_y1_q <= rect_head.y1;
      engine_x_q <= rect_head.x0;
      engine_y_q <= rect_head.y0;
    end else if (issue_bin) begin
      if (engine_x_q == engine_x1_q) begin
        engine_x_q <= engine_x0_q;
        engine_y_q <= engine_y_q + 4'd1;
      end else begin
        engine_x_q <= engine_x_q + 4'd1;
      end
    end
  end

  // a bin not yet touched in this batch is written without a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce_q <= 1'b0;
      op_we_q <= 1'b0;
      op_merge_q <= 1'b0;
    end else begin
      op_ce_q <= merge_next | issue_bin;
      op_we_q <= merge_next | (issue_bin & ~bin_occupied);
      op_merge_q <= merge_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_bin) begin
      op_addr_q <= bin;
      op_bit_q <= 32'd1 << engine_slot_q;
    end
  end

  assign bitmask_ce = op_ce_q;
  assign bitmask_we = op_we_q;
  assign bitmask_addr = op_addr_q;
  assign bitmask_wdata = ({32{op_merge_q}} & bitmask_rd_data) | op_bit_q;

  // occupancy
  logic occupancy_set;
  logic occupancy_clk;

  assign occupancy_set = issue_bin & ~bin_occupied;

  clock_gate u_occupancy_gate (
    .clk(clk),
    .enable(occupancy_set | replay_end | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n || replay_end) begin
      occupancy_q <= 256'd0;
    end else begin
      occupancy_q[bin] <= 1'b1;
    end
  end

  assign occupancy = occupancy_q;

  // checks, armed once a reset has cleared the state
  // A random start can hold the two reset flops ahead of this unit low for two edges, so
  // only a third low sample, which comes from the pin, counts as a reset. The flags start
  // at zero in simulation and feed nothing but the checks.
  logic [1:0] reset_low_q = '0;
  logic       reset_seen_q = 1'b0;
  logic [3:0] check_armed_q;

  always_ff @(posedge clk) begin
    reset_low_q <= {reset_low_q[0], ~rst_n};
    if (!rst_n && &reset_low_q) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed_q <= '0;
    end else begin
      check_armed_q <= {check_armed_q[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q && &check_armed_q) begin
      assert (!(overflow_push && overflow_count_q == 2'd2));
      assert (!(survivor_in && replay_active_q));
      assert (!(inject && dec_valid));
      assert (!(assign_slot && survivor_queue_free == 3'd0));
      assert (!(assign_slot && rect_queue_free == 3'd0));
      assert (!(replay_active_next && batch_open_next));
    end
  end

endmodule
