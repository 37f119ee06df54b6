module mlb_payload_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         payload_valid,
  input  logic [127:0] payload_data,
  output logic         payload_ready,

  input  logic         replay_active_next,
  input  logic [8:0]   batch_bin_size,
  output logic         payload_busy,

  output logic [4:0]   desc_slot,
  input  logic         desc_waiting,
  input  logic [6:0]   desc_tri_count,
  input  logic [6:0]   desc_vert_count,
  output logic         complete,
  output logic [4:0]   complete_slot,

  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_addr,
  output logic [99:0]  bank_wdata,
  output logic         vertex_ce,
  output logic [5:0]   vertex_addr,
  output logic [255:0] vertex_wdata,

  input  logic [1:0]   clear_flags,
  output logic         error_header,
  output logic         error_index
);

  // single input register, enough because the writer decodes a beat every cycle
  logic         push;
  logic         pop;
  logic         payload_ready_q;
  logic         beat_valid_q;
  logic [127:0] beat_q;
  logic         input_clk;

  assign payload_ready = payload_ready_q;
  assign push = payload_valid & payload_ready_q;
  assign pop = beat_valid_q;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_q <= payload_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      payload_ready_q <= 1'b0;
    end else begin
      payload_ready_q <= ~replay_active_next;
    end
  end

  // beat decode
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_TRIANGLES,
    EXPECT_VERTICES
  } phase_t;

  phase_t     phase_q;
  logic [4:0] slot_q;
  logic [6:0] tri_count_q;
  logic [6:0] vert_count_q;
  logic [3:0] beat_index_q;
  logic       header_beat;
  logic       triangle_beat;
  logic       vertex_beat;
  logic       header_accepted;
  logic       header_refused;
  logic       last_triangle_beat;
  logic       last_vertex_beat;
  logic [8:0] beat_first;
  logic       complete_q;
  logic [4:0] complete_slot_q;

  assign header_beat = pop & (phase_q == EXPECT_HEADER);
  assign triangle_beat = pop & (phase_q == EXPECT_TRIANGLES);
  assign vertex_beat = pop & (phase_q == EXPECT_VERTICES);

  // the descriptor sets complete one cycle late, so the slot finishing now is refused here
  assign desc_slot = beat_q[4:0];
  assign header_accepted = header_beat & desc_waiting & ~(complete_q & (complete_slot_q == beat_q[4:0]));
  assign header_refused = header_beat & ~header_accepted;

  assign beat_first = {3'd0, beat_index_q, 2'd0};
  assign last_triangle_beat = (beat_first + 9'd4) >= {2'd0, tri_count_q};
  assign last_vertex_beat = (beat_first + 9'd4) >= {2'd0, vert_count_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= EXPECT_HEADER;
    end else if (header_accepted) begin
      phase_q <= EXPECT_TRIANGLES;
    end else if (triangle_beat && last_triangle_beat) begin
      phase_q <= EXPECT_VERTICES;
    end else if (vertex_beat && last_vertex_beat) begin
      phase_q <= EXPECT_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accepted) begin
      slot_q <= beat_q[4:0];
      tri_count_q <= desc_tri_count;
      vert_count_q <= desc_vert_count;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accepted || (triangle_beat && last_triangle_beat)) begin
      beat_index_q <= 4'd0;
    end else if (triangle_beat || vertex_beat) begin
      beat_index_q <= beat_index_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= vertex_beat & last_vertex_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_beat && last_vertex_beat) begin
      complete_slot_q <= slot_q;
    end
  end

  assign complete = complete_q;
  assign complete_slot = complete_slot_q;

  // triangle words, lane j to bank j or j + 4
  logic [3:0] lane_used;
  logic [3:0] lane_bad;
  logic [7:0] bank_ce_q;
  logic [7:0] bank_addr_q;
  logic       bank_clk;

  for (genvar j = 0; j < 4; j++) begin : g_triangle
    logic [7:0] index0;
    logic [7:0] index1;
    logic [7:0] index2;
    logic [8:0] triangle;

    assign index0 = beat_q[32*j +: 8];
    assign index1 = beat_q[32*j + 8 +: 8];
    assign index2 = beat_q[32*j + 16 +: 8];
    assign triangle = beat_first + 9'(j);
    assign lane_used[j] = triangle < {2'd0, tri_count_q};
    assign lane_bad[j] = ({1'b0, index0} >= {2'd0, vert_count_q})
                       | ({1'b0, index1} >= {2'd0, vert_count_q})
                       | ({1'b0, index2} >= {2'd0, vert_count_q});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= 8'd0;
    end else if (triangle_beat) begin
      bank_ce_q <= beat_index_q[0] ? {lane_used, 4'd0} : {4'd0, lane_used};
    end else begin
      bank_ce_q <= 8'd0;
    end
  end

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(triangle_beat),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_addr_q <= {slot_q, beat_index_q[3:1]};
    for (int j = 0; j < 4; j++) begin
      bank_wdata[25*j +: 25] <= {~lane_bad[j], beat_q[32*j +: 24]};
    end
  end

  assign bank_ce = bank_ce_q;
  assign bank_addr = bank_addr_q;

  // vertex positions to whole pixels
  logic        stage0_valid_q;
  logic [2:0]  stage0_group_q;
  logic        stage0_write_q;
  logic [5:0]  stage0_addr_q;
  logic [11:0] stage0_pixel_q [8];
  logic        stage0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
    end else begin
      stage0_valid_q <= vertex_beat;
    end
  end

  clock_gate u_stage0_gate (
    .clk(clk),
    .enable(vertex_beat),
    .test_enable(scan_en),
    .gated_clk(stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_group_q <= beat_index_q[2:0];
    stage0_write_q <= (beat_index_q[2:0] == 3'd7) | last_vertex_beat;
    stage0_addr_q <= {slot_q, beat_index_q[3]};
    for (int j = 0; j < 4; j++) begin
      stage0_pixel_q[2*j] <= beat_q[32*j + 4 +: 12];
      stage0_pixel_q[2*j + 1] <= beat_q[32*j + 20 +: 12];
    end
  end

  // bin size multiples, stable for a whole batch
  logic [8:0]  bin_size_q;
  logic [10:0] bin_size_x3_q;
  logic [12:0] bin_size_x1;
  logic [12:0] bin_size_x2;
  logic [12:0] bin_size_x3;
  logic [12:0] bin_size_x4;
  logic [12:0] bin_size_x8;
  logic [12:0] bin_size_x12;
  logic [12:0] bin_size_x16;

  always_ff @(posedge clk) begin
    bin_size_q <= batch_bin_size;
    bin_size_x3_q <= {2'd0, batch_bin_size} + {1'b0, batch_bin_size, 1'b0};
  end

  assign bin_size_x1 = {4'd0, bin_size_q};
  assign bin_size_x2 = {3'd0, bin_size_q, 1'b0};
  assign bin_size_x3 = {2'd0, bin_size_x3_q};
  assign bin_size_x4 = {2'd0, bin_size_q, 2'd0};
  assign bin_size_x8 = {1'b0, bin_size_q, 3'd0};
  assign bin_size_x12 = {bin_size_x3_q[10:0], 2'd0};
  assign bin_size_x16 = {bin_size_q, 4'd0};

  // bin coordinates, two quotient bits per stage from parallel compares
  logic        stage1_valid_q;
  logic [2:0]  stage1_group_q;
  logic        stage1_write_q;
  logic [5:0]  stage1_addr_q;
  logic [7:0]  stage1_clamp_q;
  logic [1:0]  stage1_quotient_q [8];
  logic [10:0] stage1_rest_q [8];
  logic        stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= stage0_valid_q;
    end
  end

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage0_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  // the differences double as the compares, so one subtraction sets the depth
  for (genvar d = 0; d < 8; d++) begin : g_divide_high
    logic [13:0] pixel;
    logic [13:0] minus_4;
    logic [13:0] minus_8;
    logic [13:0] minus_12;
    logic        at_least_4;
    logic        at_least_8;
    logic        at_least_12;
    logic [1:0]  quotient;
    logic [10:0] rest;

    assign pixel = {2'd0, stage0_pixel_q[d]};
    assign minus_4 = pixel - {1'b0, bin_size_x4};
    assign minus_8 = pixel - {1'b0, bin_size_x8};
    assign minus_12 = pixel - {1'b0, bin_size_x12};
    assign at_least_4 = ~minus_4[13];
    assign at_least_8 = ~minus_8[13];
    assign at_least_12 = ~minus_12[13];
    assign quotient = {at_least_8, at_least_8 ? at_least_12 : at_least_4};

    assign rest = quotient[1] ? (quotient[0] ? minus_12[10:0] : minus_8[10:0])
                              : (quotient[0] ? minus_4[10:0] : pixel[10:0]);

    always_ff @(posedge stage1_clk) begin
      stage1_clamp_q[d] <= pixel >= {1'b0, bin_size_x16};
      stage1_quotient_q[d] <= quotient;
      stage1_rest_q[d] <= rest;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_group_q <= stage0_group_q;
    stage1_write_q <= stage0_write_q;
    stage1_addr_q <= stage0_addr_q;
  end

  // word assembly, 32 vertices to a word
  logic [3:0]  coordinate [8];
  logic [7:0]  group_enable;
  logic        vertex_ce_q;
  logic [5:0]  vertex_addr_q;

  for (genvar d = 0; d < 8; d++) begin : g_divide_low
    logic [12:0] rest;
    logic        at_least_1;
    logic        at_least_2;
    logic        at_least_3;

    assign rest = {2'd0, stage1_rest_q[d]};
    assign at_least_1 = rest >= bin_size_x1;
    assign at_least_2 = rest >= bin_size_x2;
    assign at_least_3 = rest >= bin_size_x3;
    assign coordinate[d] = stage1_clamp_q[d] ? 4'd15
                         : {stage1_quotient_q[d], at_least_2, at_least_2 ? at_least_3 : at_least_1};
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        group_clk;
    logic [31:0] word_q;

    assign group_enable[g] = stage1_valid_q & (stage1_group_q == 3'(g));

    clock_gate u_group_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 4; j++) begin
        word_q[8*j +: 8] <= {coordinate[2*j + 1], coordinate[2*j]};
      end
    end

    assign vertex_wdata[32*g +: 32] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_ce_q <= 1'b0;
    end else begin
      vertex_ce_q <= stage1_valid_q & stage1_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      vertex_addr_q <= stage1_addr_q;
    end
  end

  assign vertex_ce = vertex_ce_q;
  assign vertex_addr = vertex_addr_q;

  // writes still on their way to the memories
  assign payload_busy = stage0_valid_q | stage1_valid_q | vertex_ce_q | (bank_ce_q != 8'd0);

  // error flags, cleared by the unpacker's decode of a clear packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_header <= 1'b0;
      error_index <= 1'b0;
    end else begin
      error_header <= (error_header & ~clear_flags[0]) | header_refused;
      error_index <= (error_index & ~clear_flags[1]) | (triangle_beat & |(lane_used & lane_bad));
    end
  end

endmodule
