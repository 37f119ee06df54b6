module mlb_cull_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic         issue_token,
  input  logic         issue_flush,
  input  logic [8:0]   issue_bin_size,
  input  logic [31:0]  rec_centre_x,
  input  logic [31:0]  rec_centre_y,
  input  logic [31:0]  rec_centre_z,
  input  logic [31:0]  rec_radius,
  input  logic [7:0]   rec_axis_x,
  input  logic [7:0]   rec_axis_y,
  input  logic [7:0]   rec_axis_z,
  input  logic [7:0]   rec_cutoff,
  input  logic [23:0]  rec_id,
  input  logic [6:0]   rec_tri_count,
  input  logic [6:0]   rec_vert_count,
  input  logic         rec_radius_bad,
  input  logic [191:0] cfg_plane_nx,
  input  logic [191:0] cfg_plane_ny,
  input  logic [191:0] cfg_plane_nz,
  input  logic [191:0] cfg_plane_w,
  input  logic [31:0]  cfg_camera_x,
  input  logic [31:0]  cfg_camera_y,
  input  logic [31:0]  cfg_camera_z,
  input  logic [31:0]  cfg_scale_x,
  input  logic [31:0]  cfg_scale_y,
  input  logic [15:0]  cfg_centre_x,
  input  logic [15:0]  cfg_centre_y,
  input  logic [31:0]  cfg_near,
  output logic         dec_valid,
  output logic         dec_token,
  output logic         dec_flush,
  output logic         dec_survive,
  output logic [23:0]  dec_id,
  output logic [6:0]   dec_tri_count,
  output logic [6:0]   dec_vert_count,
  output logic [3:0]   dec_x0,
  output logic [3:0]   dec_x1,
  output logic [3:0]   dec_y0,
  output logic [3:0]   dec_y1,
  output logic [8:0]   dec_bin_size
);
  // exact conversion of a signed 8-bit code to FP32 code / 128
  function automatic logic [31:0] code_value(input logic [7:0] code);
    logic [7:0]  magnitude;
    logic [3:0]  length;
    logic [23:0] significand;
    magnitude = code[7] ? (~code + 8'd1) : code;
    length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (magnitude[i]) begin
        length = 4'(i + 1);
      end
    end
    significand = {magnitude, 16'd0} << (4'd8 - length);
    if (magnitude == 8'd0) begin
      code_value = 32'd0;
    end else begin
      code_value = {code[7], 8'(length) + 8'd119, significand[22:0]};
    end
  endfunction

  // exact conversion of cutoff^2 (at most 2^14) to FP32
  function automatic logic [31:0] square_value(input logic [14:0] square);
    logic [4:0]  length;
    logic [23:0] significand;
    length = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (square[i]) begin
        length = 5'(i + 1);
      end
    end
    significand = {square, 9'd0} << (5'd15 - length);
    if (square == 15'd0) begin
      square_value = 32'd0;
    end else begin
      square_value = {1'b0, 8'(length) + 8'd126, significand[22:0]};
    end
  endfunction

  // A code's value has bit 30 and fraction bits 16 to 0 at zero, so only the sign,
  // exponent bits 6 to 0 and fraction bits 22 to 17 are held.
  function automatic logic [13:0] code_fields(input logic [7:0] code);
    logic [31:0] value;
    value = code_value(code);
    code_fields = {value[31], value[29:17]};
  endfunction

  function automatic logic [31:0] code_word(input logic [13:0] fields);
    code_word = {fields[13], 1'b0, fields[12:0], 17'd0};
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    negate = {~value[31], value[30:0]};
  endfunction

  function automatic logic not_finite(input logic [31:0] value);
    not_finite = value[30:23] == 8'hFF;
  endfunction

  // cycle of each item in flight, counted from acceptance
  logic [21:1] in_cycle;
  logic [21:2] stage_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[20:2], issue_valid};
    end
  end

  assign in_cycle = {stage_valid_q, issue_valid};

  // record context for cycles 2 to 11
  logic        context_a_clk;
  logic [31:0] centre_x_q;
  logic [31:0] centre_y_q;
  logic [31:0] centre_z_q;
  logic [31:0] radius_q;
  logic [13:0] axis_x_q;
  logic [13:0] axis_y_q;
  logic [13:0] axis_z_q;
  logic [7:0]  cutoff_q;
  logic [14:2] cut_square_q;
  logic [14:0] cut_square;
  logic [23:0] id_q;
  logic [6:0]  tri_count_q;
  logic [6:0]  vert_count_q;
  logic        token_q;
  logic        flush_q;
  logic [8:0]  token_bin_size_q;
  logic        radius_bad_q;
  logic [7:0]  cutoff_magnitude;
  logic [14:0] cutoff_square;

  clock_gate u_gate_context_a (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (context_a_clk)
  );

  assign cutoff_magnitude = rec_cutoff[7] ? (~rec_cutoff + 8'd1) : rec_cutoff;
  assign cutoff_square = 15'(cutoff_magnitude * cutoff_magnitude);

  // a square is odd exactly when its root is, and bit 1 of a square is always zero
  assign cut_square = {cut_square_q, 1'b0, cutoff_q[0]};

  always_ff @(posedge context_a_clk) begin
    centre_x_q <= rec_centre_x;
    centre_y_q <= rec_centre_y;
    centre_z_q <= rec_centre_z;
    radius_q <= rec_radius;
    axis_x_q <= code_fields(rec_axis_x);
    axis_y_q <= code_fields(rec_axis_y);
    axis_z_q <= code_fields(rec_axis_z);
    cutoff_q <= rec_cutoff;
    cut_square_q <= cutoff_square[14:2];
    id_q <= rec_id;
    tri_count_q <= rec_tri_count;
    vert_count_q <= rec_vert_count;
    token_q <= issue_token;
    flush_q <= issue_flush;
    token_bin_size_q <= issue_bin_size;
    radius_bad_q <= rec_radius_bad;
  end

  // record context for cycles 12 to 21
  logic        context_b_clk;
  logic [23:0] late_id_q;
  logic [6:0]  late_tri_count_q;
  logic [6:0]  late_vert_count_q;
  logic        late_token_q;
  logic        late_flush_q;
  logic [8:0]  late_token_bin_size_q;
  logic        late_radius_bad_q;
  logic [7:0]  late_cutoff_q;
  logic [30:9] cut_square_value_q;
  logic [31:0] cut_square_word;
  logic [16:0] origin_x_right_q;
  logic [16:0] origin_x_left_q;
  logic [16:0] origin_y_right_q;
  logic [16:0] origin_y_left_q;

  clock_gate u_gate_context_b (
    .clk         (clk),
    .enable      (in_cycle[11]),
    .test_enable (scan_en),
    .gated_clk   (context_b_clk)
  );

  // the value of a square below 2^15 is positive and has fraction bits 8 to 0 at zero
  assign cut_square_word = square_value(cut_square);

  always_ff @(posedge context_b_clk) begin
    late_id_q <= id_q;
    late_tri_count_q <= tri_count_q;
    late_vert_count_q <= vert_count_q;
    late_token_q <= token_q;
    late_flush_q <= flush_q;
    late_token_bin_size_q <= token_bin_size_q;
    late_radius_bad_q <= radius_bad_q;
    late_cutoff_q <= cutoff_q;
    cut_square_value_q <= cut_square_word[30:9];
    origin_x_right_q <= {1'b0, cfg_centre_x} + 17'd1;
    origin_x_left_q <= {1'b0, cfg_centre_x} - 17'd1;
    origin_y_right_q <= {1'b0, cfg_centre_y} + 17'd1;
    origin_y_left_q <= {1'b0, cfg_centre_y} - 17'd1;
  end

  // lane slot selects, one registered copy per operand
  // a0: 0 projection x, 1 projection y, 2..7 planes, 8 cone L, 9 cone Q
  logic [9:0] select_a0_q;
  logic [7:0] select_a1_q;
  logic [7:0] select_a2_q;
  logic [6:0] select_c_q;
  logic [3:0] select_b0_q;
  logic [1:0] select_b1_q;
  logic [1:0] select_b2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_a0_q <= 10'd1;
      select_a1_q <= '0;
      select_a2_q <= '0;
      select_c_q <= '0;
      select_b0_q <= 4'd1;
      select_b1_q <= '0;
      select_b2_q <= '0;
    end else begin
      select_a0_q <= {in_cycle[9:1], ~|in_cycle[9:1]};
      select_a1_q <= in_cycle[9:2];
      select_a2_q <= in_cycle[9:2];
      select_c_q <= in_cycle[8:2];
      select_b0_q <= {|in_cycle[9:8], |in_cycle[7:2], in_cycle[1], ~|in_cycle[9:1]};
      select_b1_q <= {|in_cycle[9:8], |in_cycle[7:2]};
      select_b2_q <= {|in_cycle[9:8], |in_cycle[7:2]};
    end
  end

  // lane operands
  logic [31:0] view_x_q;
  logic [31:0] view_y_q;
  logic [31:0] view_z_q;
  logic [31:0] lane_a0;
  logic [31:0] lane_a1;
  logic [31:0] lane_a2;
  logic [31:0] lane_b0;
  logic [31:0] lane_b1;
  logic [31:0] lane_b2;
  logic [31:0] lane_c;
  logic        lane_valid;
  logic [31:0] lane_result;

  always_comb begin
    lane_a0 = ({32{select_a0_q[0]}} & cfg_scale_x) | ({32{select_a0_q[1]}} & cfg_scale_y) | ({32{select_a0_q[8]}} & code_word(axis_x_q)) | ({32{select_a0_q[9]}} & view_x_q);
    lane_a1 = ({32{select_a1_q[6]}} & code_word(axis_y_q)) | ({32{select_a1_q[7]}} & view_y_q);
    lane_a2 = ({32{select_a2_q[6]}} & code_word(axis_z_q)) | ({32{select_a2_q[7]}} & view_z_q);
    lane_c = {32{select_c_q[6]}} & negate(radius_q);
    for (int plane = 0; plane < 6; plane++) begin
      lane_a0 = lane_a0 | ({32{select_a0_q[2+plane]}} & cfg_plane_nx[32*plane +: 32]);
      lane_a1 = lane_a1 | ({32{select_a1_q[plane]}} & cfg_plane_ny[32*plane +: 32]);
      lane_a2 = lane_a2 | ({32{select_a2_q[plane]}} & cfg_plane_nz[32*plane +: 32]);
      lane_c = lane_c | ({32{select_c_q[plane]}} & cfg_plane_w[32*plane +: 32]);
    end
  end

  assign lane_b0 = ({32{select_b0_q[0]}} & rec_centre_x) | ({32{select_b0_q[1]}} & centre_y_q) | ({32{select_b0_q[2]}} & centre_x_q) | ({32{select_b0_q[3]}} & view_x_q);
  assign lane_b1 = ({32{select_b1_q[0]}} & centre_y_q) | ({32{select_b1_q[1]}} & view_y_q);
  assign lane_b2 = ({32{select_b2_q[0]}} & centre_z_q) | ({32{select_b2_q[1]}} & view_z_q);
  assign lane_valid = |in_cycle[10:1];

  mlb_fp_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (lane_valid),
    .in_a0      (lane_a0),
    .in_b0      (lane_b0),
    .in_a1      (lane_a1),
    .in_b1      (lane_b1),
    .in_a2      (lane_a2),
    .in_b2      (lane_b2),
    .in_c       (lane_c),
    .out_valid  (),
    .out_result (lane_result)
  );

  // subtractors: near depth then view x and z, far depth then view y
  logic [2:0]  select_near_a_q;
  logic [2:0]  select_near_b_q;
  logic [1:0]  select_far_a_q;
  logic [1:0]  select_far_b_q;
  logic [31:0] near_adder_a;
  logic [31:0] near_adder_b;
  logic [31:0] far_adder_a;
  logic [31:0] far_adder_b;
  logic [31:0] near_adder_sum;
  logic [31:0] far_adder_sum;
  logic [31:0] near_depth_next;
  logic [31:0] far_depth_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_near_a_q <= 3'd1;
      select_near_b_q <= 3'd1;
      select_far_a_q <= 2'd1;
      select_far_b_q <= 2'd1;
    end else begin
      select_near_a_q <= {in_cycle[2], in_cycle[1], ~(in_cycle[1] | in_cycle[2])};
      select_near_b_q <= {in_cycle[2], in_cycle[1], ~(in_cycle[1] | in_cycle[2])};
      select_far_a_q <= {in_cycle[1], ~in_cycle[1]};
      select_far_b_q <= {in_cycle[1], ~in_cycle[1]};
    end
  end

  assign near_adder_a = ({32{select_near_a_q[0]}} & rec_centre_z) | ({32{select_near_a_q[1]}} & centre_x_q) | ({32{select_near_a_q[2]}} & centre_z_q);
  assign near_adder_b = ({32{select_near_b_q[0]}} & negate(rec_radius)) | ({32{select_near_b_q[1]}} & negate(cfg_camera_x)) | ({32{select_near_b_q[2]}} & negate(cfg_camera_z));
  assign far_adder_a = ({32{select_far_a_q[0]}} & rec_centre_z) | ({32{select_far_a_q[1]}} & centre_y_q);
  assign far_adder_b = ({32{select_far_b_q[0]}} & rec_radius) | ({32{select_far_b_q[1]}} & negate(cfg_camera_y));

  mlb_fp_add u_near_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_cycle[1] | in_cycle[2] | in_cycle[3]),
    .in_a      (near_adder_a),
    .in_b      (near_adder_b),
    .out_valid (),
    .out_sum   (near_adder_sum),
    .next_sum  (near_depth_next)
  );

  mlb_fp_add u_far_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_cycle[1] | in_cycle[2]),
    .in_a      (far_adder_a),
    .in_b      (far_adder_b),
    .out_valid (),
    .out_sum   (far_adder_sum),
    .next_sum  (far_depth_next)
  );

  // view vector captures
  logic view_xy_clk;
  logic view_z_clk;

  clock_gate u_gate_view_xy (
    .clk         (clk),
    .enable      (in_cycle[5]),
    .test_enable (scan_en),
    .gated_clk   (view_xy_clk)
  );

  clock_gate u_gate_view_z (
    .clk         (clk),
    .enable      (in_cycle[6]),
    .test_enable (scan_en),
    .gated_clk   (view_z_clk)
  );

  always_ff @(posedge view_xy_clk) begin
    view_x_q <= near_adder_sum;
    view_y_q <= far_adder_sum;
  end

  always_ff @(posedge view_z_clk) begin
    view_z_q <= near_adder_sum;
  end

  // near test: the whole grid unless near < z - r, so a NaN on either side gives the whole grid
  logic near_clk;
  logic near_below_depth;
  logic near_fail_q;

  clock_gate u_gate_near (
    .clk         (clk),
    .enable      (in_cycle[4]),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  mlb_fp_compare u_near_compare (
    .a          (cfg_near),
    .b          (near_adder_sum),
    .less       (near_below_depth),
    .less_equal ()
  );

  always_ff @(posedge near_clk) begin
    near_fail_q <= ~near_below_depth;
  end

  // reciprocals of both depths, taken as the adders round them in cycle 3 and ready in cycle 12
  logic [31:0] near_reciprocal;
  logic [31:0] far_reciprocal;

  mlb_fp_rcp u_near_reciprocal (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (in_cycle[3]),
    .operand    (near_depth_next),
    .out_valid  (),
    .out_result (near_reciprocal)
  );

  mlb_fp_rcp u_far_reciprocal (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (in_cycle[3]),
    .operand    (far_depth_next),
    .out_valid  (),
    .out_result (far_reciprocal)
  );

  // multipliers: radius terms in cycles 8 and 9, edge terms in 12 to 15, cone squares in 17 and 18
  // each multiplier is used within a span of nine cycles, so records ten or more cycles apart never collide
  logic [2:0]  select_centre_a_q;
  logic [3:0]  select_centre_b_q;
  logic [2:0]  select_radius_a_q;
  logic [3:0]  select_radius_b_q;
  logic        near_select_q;
  logic [31:0] depth_reciprocal;
  logic [31:0] numerator_x_q;
  logic [31:0] numerator_y_q;
  logic [31:0] radius_term_x_q;
  logic [31:0] radius_term_y_q;
  logic        left_x_near_q;
  logic        right_y_near_q;
  logic        left_y_near_q;
  logic        right_near;
  logic        left_near;
  logic [31:0] centre_mul_a;
  logic [31:0] centre_mul_b;
  logic [31:0] radius_mul_a;
  logic [31:0] radius_mul_b;
  logic [31:0] centre_term;
  logic [31:0] radius_term;
  logic [47:0] axis_square;
  logic [47:0] view_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_centre_a_q <= '0;
      select_centre_b_q <= '0;
      select_radius_a_q <= '0;
      select_radius_b_q <= '0;
      near_select_q <= 1'b0;
    end else begin
      select_centre_a_q <= {in_cycle[16], |in_cycle[14:11], in_cycle[7]};
      select_centre_b_q <= {in_cycle[16], |in_cycle[14:13], |in_cycle[12:11], in_cycle[7]};
      select_radius_a_q <= {in_cycle[17], |in_cycle[14:11], in_cycle[8]};
      select_radius_b_q <= {in_cycle[17], |in_cycle[14:13], |in_cycle[12:11], in_cycle[8]};
      near_select_q <= (in_cycle[11] & right_near) | (in_cycle[12] & left_x_near_q) | (in_cycle[13] & right_y_near_q) | (in_cycle[14] & left_y_near_q);
    end
  end

  assign depth_reciprocal = near_select_q ? near_reciprocal : far_reciprocal;
  assign centre_mul_a = ({32{select_centre_a_q[0]}} & cfg_scale_x) | ({32{select_centre_a_q[1]}} & depth_reciprocal) | ({32{select_centre_a_q[2]}} & lane_result);
  assign centre_mul_b = ({32{select_centre_b_q[0]}} & radius_q) | ({32{select_centre_b_q[1]}} & numerator_x_q) | ({32{select_centre_b_q[2]}} & numerator_y_q) | ({32{select_centre_b_q[3]}} & lane_result);
  assign radius_mul_a = ({32{select_radius_a_q[0]}} & cfg_scale_y) | ({32{select_radius_a_q[1]}} & depth_reciprocal) | ({32{select_radius_a_q[2]}} & {1'b0, cut_square_value_q, 9'd0});
  assign radius_mul_b = ({32{select_radius_b_q[0]}} & radius_q) | ({32{select_radius_b_q[1]}} & radius_term_x_q) | ({32{select_radius_b_q[2]}} & radius_term_y_q) | ({32{select_radius_b_q[3]}} & lane_result);

  mlb_fp_mul u_centre_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_cycle[8] | (|in_cycle[15:12]) | in_cycle[17]),
    .in_a          (centre_mul_a),
    .in_b          (centre_mul_b),
    .out_valid     (),
    .out_result    (centre_term),
    .exact_product (axis_square)
  );

  mlb_fp_mul u_radius_multiplier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_cycle[9] | (|in_cycle[15:12]) | in_cycle[18]),
    .in_a          (radius_mul_a),
    .in_b          (radius_mul_b),
    .out_valid     (),
    .out_result    (radius_term),
    .exact_product (view_square)
  );

  // depth choice per edge: right uses the near depth when N >= -R, left when N <= R
  // x is decided in cycle 11 and y in cycle 12, as the radius terms leave the multipliers
  logic        numerator_x_clk;
  logic        numerator_y_clk;
  logic        choice_x_clk;
  logic        choice_y_clk;
  logic        choice_x_select_q;
  logic [31:0] compare_numerator;
  logic [31:0] compare_radius;
  logic [31:0] radius_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_x_select_q <= 1'b0;
    end else begin
      choice_x_select_q <= in_cycle[10];
    end
  end

  assign compare_numerator = choice_x_select_q ? numerator_x_q : numerator_y_q;
  assign compare_radius = choice_x_select_q ? centre_term : radius_term;

  mlb_fp_compare u_right_compare (
    .a          (negate(compare_radius)),
    .b          (compare_numerator),
    .less       (),
    .less_equal (right_near)
  );

  mlb_fp_compare u_left_compare (
    .a          (compare_numerator),
    .b          (compare_radius),
    .less       (),
    .less_equal (left_near)
  );

  clock_gate u_gate_numerator_x (
    .clk         (clk),
    .enable      (in_cycle[9]),
    .test_enable (scan_en),
    .gated_clk   (numerator_x_clk)
  );

  clock_gate u_gate_numerator_y (
    .clk         (clk),
    .enable      (in_cycle[10]),
    .test_enable (scan_en),
    .gated_clk   (numerator_y_clk)
  );

  clock_gate u_gate_choice_x (
    .clk         (clk),
    .enable      (in_cycle[11]),
    .test_enable (scan_en),
    .gated_clk   (choice_x_clk)
  );

  clock_gate u_gate_choice_y (
    .clk         (clk),
    .enable      (in_cycle[12]),
    .test_enable (scan_en),
    .gated_clk   (choice_y_clk)
  );

  always_ff @(posedge numerator_x_clk) begin
    numerator_x_q <= lane_result;
  end

  always_ff @(posedge numerator_y_clk) begin
    numerator_y_q <= lane_result;
    radius_late_q <= radius_q;
  end

  always_ff @(posedge choice_x_clk) begin
    radius_term_x_q <= centre_term;
    left_x_near_q <= left_near;
  end

  always_ff @(posedge choice_y_clk) begin
    radius_term_y_q <= radius_term;
    right_y_near_q <= right_near;
    left_y_near_q <= left_near;
  end

  // plane tests, cycles 11 to 16
  logic plane_clk;
  logic plane_below;
  logic plane_cull_q;

  clock_gate u_gate_plane (
    .clk         (clk),
    .enable      (|in_cycle[16:11]),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  mlb_fp_compare u_plane_compare (
    .a          (lane_result),
    .b          (negate(radius_late_q)),
    .less       (plane_below),
    .less_equal ()
  );

  always_ff @(posedge plane_clk) begin
    plane_cull_q <= (plane_cull_q & ~in_cycle[11]) | plane_below;
  end

  // whole-grid conditions known before the edge terms
  logic whole_early_clk;
  logic whole_early_q;

  clock_gate u_gate_whole_early (
    .clk         (clk),
    .enable      (in_cycle[13]),
    .test_enable (scan_en),
    .gated_clk   (whole_early_clk)
  );

  always_ff @(posedge whole_early_clk) begin
    whole_early_q <= near_fail_q | not_finite(near_reciprocal) | not_finite(far_reciprocal) | not_finite(numerator_x_q) | not_finite(numerator_y_q) | not_finite(radius_term_x_q) | not_finite(radius_term_y_q);
  end

  // cone test: L in cycle 17, Q in cycle 18, squares compared in cycle 20
  // L*L is held from cycle 19 because the next record may reuse its multiplier then
  logic        axis_clk;
  logic        axis_square_clk;
  logic [47:0] axis_square_q;
  logic       view_clk;
  logic       axis_sign_q;
  logic [7:0] axis_exponent_q;
  logic       axis_finite_q;
  logic [7:0] view_exponent_q;
  logic       view_finite_q;
  logic       cone_cull;

  clock_gate u_gate_axis (
    .clk         (clk),
    .enable      (in_cycle[17]),
    .test_enable (scan_en),
    .gated_clk   (axis_clk)
  );

  clock_gate u_gate_view (
    .clk         (clk),
    .enable      (in_cycle[18]),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  clock_gate u_gate_axis_square (
    .clk         (clk),
    .enable      (in_cycle[19]),
    .test_enable (scan_en),
    .gated_clk   (axis_square_clk)
  );

  always_ff @(posedge axis_square_clk) begin
    axis_square_q <= axis_square;
  end

  always_ff @(posedge axis_clk) begin
    axis_sign_q <= lane_result[31];
    axis_exponent_q <= lane_result[30:23];
    axis_finite_q <= ~not_finite(lane_result);
  end

  always_ff @(posedge view_clk) begin
    view_exponent_q <= lane_result[30:23];
    view_finite_q <= ~not_finite(lane_result);
  end

  mlb_cone_compare u_cone (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_valid      (in_cycle[20]),
    .axis_product  (axis_square_q),
    .view_product  (view_square),
    .axis_sign     (axis_sign_q),
    .axis_exponent (axis_exponent_q),
    .axis_finite   (axis_finite_q),
    .view_exponent (view_exponent_q),
    .view_finite   (view_finite_q),
    .cut_exponent  (cut_square_value_q[30:23]),
    .cutoff        (late_cutoff_q),
    .culled        (cone_cull)
  );

  // screen edges, one per cycle: x right, x left, y right, y left
  logic [3:0]  select_offset_q;
  logic [16:0] edge_offset;
  logic [3:0]  edge_bin;
  logic        edge_off_grid;
  logic        edge_special;
  logic [8:0]  bin_size_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_offset_q <= '0;
    end else begin
      select_offset_q <= in_cycle[17:14];
    end
  end

  assign edge_offset = ({17{select_offset_q[0]}} & origin_x_right_q) | ({17{select_offset_q[1]}} & origin_x_left_q) | ({17{select_offset_q[2]}} & origin_y_right_q) | ({17{select_offset_q[3]}} & origin_y_left_q);

  mlb_rect_unit u_rect (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (|in_cycle[18:15]),
    .in_right       (in_cycle[15] | in_cycle[17]),
    .in_centre_term (centre_term),
    .in_radius_term (radius_term),
    .in_offset      (edge_offset),
    .bin_size       (bin_size_q),
    .out_valid      (),
    .out_bin        (edge_bin),
    .out_off_grid   (edge_off_grid),
    .out_special    (edge_special)
  );

  // collect edges of cycles 18 to 20; the last edge joins the decision directly
  logic       edge_clk;
  logic [3:0] bin_right_x_q;
  logic [3:0] bin_left_x_q;
  logic [3:0] bin_right_y_q;
  logic       off_grid_q;
  logic       edge_special_q;

  clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (|in_cycle[20:18]),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (in_cycle[18]) begin
      bin_right_x_q <= edge_bin;
    end
    if (in_cycle[19]) begin
      bin_left_x_q <= edge_bin;
    end
    if (in_cycle[20]) begin
      bin_right_y_q <= edge_bin;
    end
    off_grid_q <= (off_grid_q & ~in_cycle[18]) | edge_off_grid;
    edge_special_q <= (edge_special_q & ~in_cycle[18]) | edge_special;
  end

  // decision in cycle 21, registered for cycle 22
  logic decision_clk;
  logic whole_grid;
  logic off_grid;
  logic survive;
  logic bin_size_token;
  logic bin_size_clk;

  assign whole_grid = whole_early_q | edge_special_q | edge_special;
  assign off_grid = off_grid_q | edge_off_grid;
  assign survive = ~late_token_q & ~late_radius_bad_q & ~plane_cull_q & ~cone_cull & (whole_grid | ~off_grid);
  assign bin_size_token = late_token_q & ~late_flush_q;

  clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (in_cycle[21]),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= in_cycle[21];
    end
  end

  always_ff @(posedge decision_clk) begin
    dec_token <= late_token_q;
    dec_flush <= late_flush_q;
    dec_survive <= survive;
    dec_id <= late_id_q;
    dec_tri_count <= late_tri_count_q;
    dec_vert_count <= late_vert_count_q;
    dec_x0 <= whole_grid ? 4'd0 : bin_left_x_q;
    dec_x1 <= whole_grid ? 4'd15 : bin_right_x_q;
    dec_y0 <= whole_grid ? 4'd0 : edge_bin;
    dec_y1 <= whole_grid ? 4'd15 : bin_right_y_q;
    dec_bin_size <= bin_size_token ? late_token_bin_size_q : bin_size_q;
  end

  // division bin size: a bin-size token sets it as it leaves, reset is folded into the gate enable
  clock_gate u_gate_bin_size (
    .clk         (clk),
    .enable      ((in_cycle[21] & bin_size_token) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bin_size_clk)
  );

  always_ff @(posedge bin_size_clk) begin
    if (!rst_n) begin
      bin_size_q <= 9'd64;
    end else begin
      bin_size_q <= late_token_bin_size_q;
    end
  end

  // every accepted item is decided exactly 21 cycles after it reaches this unit
  // The check waits for a reset, because the state before the first reset is random. A
  // random start can hold the two reset flops ahead of this unit low for two edges, so only
  // a third low sample, which comes from the pin, counts. The flags start at zero in
  // simulation and feed nothing but the check.
  logic [1:0]  reset_low_q = '0;
  logic        reset_seen_q = 1'b0;
  logic [20:0] issue_history_q;
  logic [3:0]  check_armed_q;

  always_ff @(posedge clk) begin
    reset_low_q <= {reset_low_q[0], ~rst_n};
    if (!rst_n && &reset_low_q) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history_q <= '0;
      check_armed_q <= '0;
    end else begin
      issue_history_q <= {issue_history_q[19:0], issue_valid};
      check_armed_q <= {check_armed_q[2:0], 1'b1};
      if (reset_seen_q && &check_armed_q) begin
        assert (dec_valid == issue_history_q[20]);
      end
    end
  end
endmodule
