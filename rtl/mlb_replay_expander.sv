module mlb_replay_expander
  import mlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         replay_start,
  output logic         replay_done,
  input  logic [255:0] occupancy,

  output logic [31:0]  desc_select,
  input  logic [23:0]  desc_id,
  input  logic [6:0]   desc_tri_count,

  output logic         bitmask_ce,
  output logic [7:0]   bitmask_addr,
  input  logic [31:0]  bitmask_rd_data,
  output logic [7:0]   bank_ce,
  output logic [63:0]  bank_addr,
  input  logic [255:0] bank_rd_data,
  output logic         vertex_ce,
  output logic [5:0]   vertex_addr,
  input  logic [255:0] vertex_rd_data,

  output logic         replay_valid,
  output logic [95:0]  replay_data,
  input  logic         replay_ready
);

  localparam int TEST_CYCLES = 64 / TESTERS;
  localparam int STEP_BITS = $clog2(TEST_CYCLES);
  localparam int INDEX_BITS = $clog2(TESTERS);
  localparam int READS = 3 * TESTERS;
  localparam int KEPT = 64 - TESTERS;

  // only 4 and 8 testers split the 64 triangles into whole cycles
  if ((TESTERS != 4) && (TESTERS != 8)) begin : g_illegal_testers
    mlb_replay_testers_must_be_4_or_8 u_illegal ();
  end

  function automatic logic [31:0] lowest_set(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    below = below | (below << 16);
    return bits & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // walk state
  logic        walk_active_q;
  logic [8:0]  walk_pointer_q;
  logic        search_row_q;
  logic [15:0] row_hit_q;
  logic        search_column_q;
  logic        row_found_q;
  logic [3:0]  found_row_q;
  logic [15:0] found_columns_q;
  logic        bitmask_ce_q;
  logic [7:0]  bitmask_addr_q;
  logic        bitmask_wait_q;
  logic        head_valid_q;
  logic [7:0]  head_bin_q;
  logic [31:0] head_word_q;
  logic        tail_valid_q;
  logic [7:0]  tail_bin_q;
  logic [31:0] tail_word_q;
  logic        pick_valid_q;
  logic [7:0]  pick_bin_q;
  logic [4:0]  pick_slot_q;
  logic [31:0] pick_select_q;

  // pair state
  logic                 pair_valid_q;
  logic [7:0]           pair_bin_q;
  logic [4:0]           pair_slot_q;
  logic [23:0]          pair_id_q;
  logic [6:0]           pair_count_q;
  logic                 launch_q;
  logic [1:0]           credit_q;
  logic                 vertex_ce_q;
  logic [5:0]           vertex_addr_q;
  logic                 issue_valid_q;
  logic [STEP_BITS-1:0] issue_step_q;
  logic [7:0]           issue_bin_q;
  logic [23:0]          issue_id_q;
  logic [6:0]           issue_count_q;
  logic [7:0]           bank_ce_q;
  logic [7:0]           bank_addr_q;
  logic                 read_valid_q;
  logic                 read_first_q;
  logic                 read_last_q;
  logic                 read_odd_q;
  logic [TESTERS-1:0]   read_enable_q;
  logic                 select_valid_q;
  logic                 select_first_q;
  logic                 select_last_q;
  logic                 test_valid_q;
  logic                 test_first_q;
  logic                 test_last_q;
  logic [7:0]           test_bin_q;
  logic                 mask_valid_q;
  logic                 mask_first_q;
  logic                 mask_last_q;
  logic [7:0]           beat_bin_q;
  logic [23:0]          beat_id_q;
  logic [KEPT-1:0]      mask_q;
  logic                 mask_any_q;
  logic                 zero_retire_q;
  logic                 pop_q;
  logic                 spare_valid_q;
  logic [95:0]          spare_data_q;
  logic                 replay_valid_q;
  logic [95:0]          replay_data_q;
  logic                 replay_done_q;

  // control between stages
  logic        replay_finish;
  logic        pick_advance;
  logic        pick_free;
  logic        beat_nonzero;
  logic        beat_last;
  logic        beat_push;
  logic [95:0] beat;

  // search, first stage: rows holding an occupied bin at or after the pointer
  logic [3:0]  pointer_row;
  logic [3:0]  pointer_column;
  logic [15:0] columns_from;
  logic [15:0] row_hit;
  logic        search_busy;
  logic        search_start;

  assign pointer_row = walk_pointer_q[7:4];
  assign pointer_column = walk_pointer_q[3:0];

  for (genvar c = 0; c < 16; c++) begin : g_columns_from
    assign columns_from[c] = 4'(c) >= pointer_column;
  end

  for (genvar j = 0; j < 16; j++) begin : g_row_hit
    logic [15:0] row_mask;
    assign row_mask = (4'(j) > pointer_row) ? 16'hffff : ((4'(j) == pointer_row) ? columns_from : 16'h0000);
    assign row_hit[j] = |(occupancy[16*j +: 16] & row_mask);
  end

  assign search_busy = search_row_q | search_column_q | bitmask_ce_q | bitmask_wait_q;
  assign search_start = walk_active_q & ~walk_pointer_q[8] & ~search_busy & ~tail_valid_q;

  // search, second stage: the first such row and its columns from the pointer
  logic [15:0] row_one_hot;
  logic [3:0]  found_row;
  logic [15:0] found_row_bits;

  assign row_one_hot = 16'(lowest_set({16'h0000, row_hit_q}));
  assign found_row = 4'(encode({16'h0000, row_one_hot}));

  always_comb begin
    found_row_bits = '0;
    for (int j = 0; j < 16; j++) begin
      found_row_bits = found_row_bits | (occupancy[16*j +: 16] & {16{row_one_hot[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      row_hit_q <= row_hit;
    end
    if (search_row_q) begin
      row_found_q <= |row_hit_q;
      found_row_q <= found_row;
      found_columns_q <= found_row_bits & (row_one_hot[pointer_row] ? columns_from : 16'hffff);
    end
  end

  // search, third stage: the first column, and the pointer moves past it
  logic [3:0] found_column;
  logic [7:0] found_bin;

  assign found_column = 4'(encode(lowest_set({16'h0000, found_columns_q})));
  assign found_bin = {found_row_q, found_column};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_pointer_q <= 9'h100;
      search_row_q <= 1'b0;
      search_column_q <= 1'b0;
      bitmask_ce_q <= 1'b0;
      bitmask_wait_q <= 1'b0;
    end else begin
      if (replay_start) begin
        walk_active_q <= 1'b1;
      end else if (replay_finish) begin
        walk_active_q <= 1'b0;
      end
      if (replay_start) begin
        walk_pointer_q <= 9'h000;
      end else if (search_column_q) begin
        walk_pointer_q <= row_found_q ? ({1'b0, found_bin} + 9'd1) : 9'h100;
      end
      search_row_q <= search_start;
      search_column_q <= search_row_q;
      bitmask_ce_q <= search_column_q & row_found_q;
      bitmask_wait_q <= bitmask_ce_q;
    end
  end

  always_ff @(posedge clk) begin
    if (search_column_q) begin
      bitmask_addr_q <= found_bin;
    end
  end

  // bitmask words: the read lands in the tail, slots are taken from the head
  logic [31:0] head_lowest;
  logic        head_empty;
  logic        extract;
  logic        head_take;

  // a head word is retired one cycle after its last slot is taken, which
  // keeps the lowest-bit search out of the head load decision
  assign head_lowest = lowest_set(head_word_q);
  assign head_empty = ~(|head_word_q);
  assign extract = head_valid_q & ~head_empty & pick_free;
  assign head_take = tail_valid_q & (~head_valid_q | head_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      pick_valid_q <= 1'b0;
    end else begin
      tail_valid_q <= bitmask_wait_q | (tail_valid_q & ~head_take);
      head_valid_q <= head_take | (head_valid_q & ~head_empty);
      pick_valid_q <= extract | (pick_valid_q & ~pick_advance);
    end
  end

  logic tail_clk;
  logic head_clk;

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(bitmask_wait_q),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_take | extract),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_word_q <= bitmask_rd_data;
    tail_bin_q <= bitmask_addr_q;
  end

  always_ff @(posedge head_clk) begin
    head_word_q <= head_take ? tail_word_q : (head_word_q & ~head_lowest);
    head_bin_q <= head_take ? tail_bin_q : head_bin_q;
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      pick_bin_q <= head_bin_q;
      pick_slot_q <= encode(head_lowest);
      pick_select_q <= head_lowest;
    end
  end

  // descriptor lookup into the next pair
  logic launch;
  logic pair_clk;

  assign pick_advance = pick_valid_q & (~pair_valid_q | launch_q);
  assign pick_free = ~pick_valid_q | pick_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= pick_advance | (pair_valid_q & ~launch_q);
    end
  end

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(pick_advance),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bin_q <= pick_bin_q;
    pair_slot_q <= pick_slot_q;
  end

  // The descriptor read is registered in the binner, so its data arrives one
  // cycle after the pick. A launch never comes before that cycle's edge.
  logic lookup_q;
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= pick_advance;
    end
  end

  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_q),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    pair_id_q <= desc_id;
    pair_count_q <= desc_tri_count;
  end

  // launch two cycles ahead of the first test read, so that vertex word 0
  // is read one cycle before it and word 1 alongside it
  logic issue_last;
  logic issue_ending;

  assign issue_last = issue_step_q == STEP_BITS'(TEST_CYCLES - 1);
  assign issue_ending = issue_step_q >= STEP_BITS'(TEST_CYCLES - 2);
  assign launch = pair_valid_q & ~launch_q & (credit_q != 2'd0) & (~issue_valid_q | issue_ending);

  // beat credits for the pairs in flight and both skid entries
  // a credit returns two cycles after its beat leaves, which with 8 testers
  // is just in time for the next launch, so a deeper pipeline costs pair rate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      credit_q <= 2'd2;
      vertex_ce_q <= 1'b0;
    end else begin
      launch_q <= launch;
      credit_q <= credit_q - {1'b0, launch} + {1'b0, zero_retire_q} + {1'b0, pop_q};
      vertex_ce_q <= launch | launch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (launch | launch_q) begin
      vertex_addr_q <= {pair_slot_q, launch_q};
    end
  end

  // issue stage: bank addresses for test step k
  logic                 issue_next_valid;
  logic [STEP_BITS-1:0] issue_next_step;
  logic [4:0]           issue_next_slot;
  logic [7:0]           issue_next_ce;
  logic                 issue_clk;

  assign issue_next_valid = launch_q | (issue_valid_q & ~issue_last);
  assign issue_next_step = launch_q ? '0 : (issue_step_q + STEP_BITS'(1));
  assign issue_next_slot = launch_q ? pair_slot_q : bank_addr_q[7:3];

  if (TESTERS == 8) begin : g_issue_eight
    assign issue_next_ce = {8{issue_next_valid}};
  end else begin : g_issue_four
    assign issue_next_ce = {{4{issue_next_valid & issue_next_step[0]}}, {4{issue_next_valid & ~issue_next_step[0]}}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_step_q <= '0;
      bank_ce_q <= '0;
    end else begin
      issue_valid_q <= issue_next_valid;
      issue_step_q <= issue_next_valid ? issue_next_step : '0;
      bank_ce_q <= issue_next_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next_valid) begin
      bank_addr_q <= {issue_next_slot, issue_next_step[STEP_BITS-1 -: 3]};
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(launch_q),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bin_q <= pair_bin_q;
    issue_id_q <= pair_id_q;
    issue_count_q <= pair_count_q;
  end

  // read stage: bank data arrives, triangles within the count are enabled
  logic [TESTERS-1:0] issue_enable;

  for (genvar i = 0; i < TESTERS; i++) begin : g_issue_enable
    assign issue_enable[i] = {1'b0, issue_step_q, INDEX_BITS'(i)} < issue_count_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      test_valid_q <= 1'b0;
      mask_valid_q <= 1'b0;
      zero_retire_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      select_valid_q <= read_valid_q;
      test_valid_q <= select_valid_q;
      mask_valid_q <= test_valid_q;
      zero_retire_q <= beat_last & ~beat_nonzero;
      pop_q <= replay_valid_q & replay_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_first_q <= issue_step_q == '0;
    read_last_q <= issue_last;
    read_odd_q <= issue_step_q[0];
    read_enable_q <= issue_enable;
    select_first_q <= read_first_q;
    select_last_q <= read_last_q;
    test_first_q <= select_first_q;
    test_last_q <= select_last_q;
    mask_first_q <= test_first_q;
    mask_last_q <= test_last_q;
  end

  // triangle words in front of the testers
  logic [TESTERS-1:0][24:0] triangle_word;

  for (genvar i = 0; i < TESTERS; i++) begin : g_triangle_word
    if (TESTERS == 8) begin : g_direct
      assign triangle_word[i] = bank_rd_data[32*i +: 25];
    end else begin : g_alternate
      assign triangle_word[i] = read_odd_q ? bank_rd_data[32*(i+4) +: 25] : bank_rd_data[32*i +: 25];
    end
  end

  // vertex file, loaded for the pair whose first step is in the read stage
  logic                  load_staging;
  logic                  load_active;
  logic [READS-1:0][5:0] read_index;
  logic [READS-1:0][7:0] read_entry;

  assign load_staging = issue_valid_q & (issue_step_q == '0);
  assign load_active = read_valid_q & read_first_q;

  mlb_vertex_file #(
    .READS(READS)
  ) u_vertex_file (
    .clk(clk),
    .scan_en(scan_en),
    .load_staging(load_staging),
    .load_active(load_active),
    .vertex_word(vertex_rd_data),
    .read_index(read_index),
    .read_entry(read_entry)
  );

  // bin of the pair in the test stage, bin and meshlet in the mask stage
  logic test_pair_clk;
  logic beat_pair_clk;

  clock_gate u_test_pair_gate (
    .clk(clk),
    .enable(select_valid_q & select_first_q),
    .test_enable(scan_en),
    .gated_clk(test_pair_clk)
  );

  always_ff @(posedge test_pair_clk) begin
    test_bin_q <= issue_bin_q;
  end

  clock_gate u_beat_pair_gate (
    .clk(clk),
    .enable(test_valid_q & test_first_q),
    .test_enable(scan_en),
    .gated_clk(beat_pair_clk)
  );

  always_ff @(posedge beat_pair_clk) begin
    beat_bin_q <= issue_bin_q;
    beat_id_q <= issue_id_q;
  end

  // testers: triangle register in the read stage, vertex entries in the
  // select stage, box test in the test stage
  logic               triangle_clk;
  logic               entry_clk;
  logic               test_clk;
  logic [TESTERS-1:0] pass;

  clock_gate u_triangle_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_en),
    .gated_clk(triangle_clk)
  );

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(select_valid_q),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  clock_gate u_test_gate (
    .clk(clk),
    .enable(test_valid_q),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  for (genvar i = 0; i < TESTERS; i++) begin : g_tester
    mlb_triangle_tester u_tester (
      .triangle_clk(triangle_clk),
      .entry_clk(entry_clk),
      .test_clk(test_clk),
      .triangle_word(triangle_word[i]),
      .triangle_enable(read_enable_q[i]),
      .vertex_index(read_index[3*i +: 3]),
      .vertex_entry(read_entry[3*i +: 3]),
      .bin_column(test_bin_q[3:0]),
      .bin_row(test_bin_q[7:4]),
      .pass(pass[i])
    );
  end

  // mask assembly: each step shifts its results in from the top
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_valid_q),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_q <= {pass, mask_q[KEPT-1:TESTERS]};
    mask_any_q <= (mask_any_q & ~mask_first_q) | (|pass);
  end

  assign beat_nonzero = mask_any_q | (|pass);
  assign beat_last = mask_valid_q & mask_last_q;
  assign beat_push = beat_last & beat_nonzero;
  assign beat = {beat_id_q, beat_bin_q, pass, mask_q};

  // output skid: the port register and one spare entry
  // the credits keep the spare empty whenever a pair finishes, so a beat
  // never meets a full skid
  logic output_load;
  logic output_clk;
  logic spare_clk;

  assign output_load = ~replay_valid_q | replay_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      replay_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= ~output_load | spare_valid_q | beat_push;
      spare_valid_q <= ~output_load & (spare_valid_q | beat_push);
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load & (spare_valid_q | beat_last)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(beat_last),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge output_clk) begin
    replay_data_q <= spare_valid_q ? spare_data_q : beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= beat;
  end

  // end of the walk: every pair tested and its beat in the skid
  assign replay_finish = walk_active_q & walk_pointer_q[8] & ~search_busy & ~tail_valid_q & ~head_valid_q & ~pick_valid_q & ~pair_valid_q & ~launch_q & ~issue_valid_q & ~read_valid_q & ~select_valid_q & ~test_valid_q & ~mask_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_done_q <= 1'b0;
    end else begin
      replay_done_q <= replay_finish;
    end
  end

  // outputs
  assign replay_done = replay_done_q;
  assign desc_select = pick_select_q;
  assign bitmask_ce = bitmask_ce_q;
  assign bitmask_addr = bitmask_addr_q;
  assign bank_ce = bank_ce_q;
  assign bank_addr = {8{bank_addr_q}};
  assign vertex_ce = vertex_ce_q;
  assign vertex_addr = vertex_addr_q;
  assign replay_valid = replay_valid_q;
  assign replay_data = replay_data_q;

endmodule
