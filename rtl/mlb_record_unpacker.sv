module mlb_record_unpacker
  import mlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic [255:0] record_data,
  output logic         record_ready,

  input  logic         batch_open_next,
  input  logic [2:0]   survivor_queue_free,
  input  logic [2:0]   rect_queue_free,
  input  logic         held_survivor_in,
  input  logic         held_rect_in,
  input  logic         dec_valid,
  input  logic         dec_token,
  output logic         items_in_flight,

  output logic         issue_valid,
  output logic         issue_token,
  output logic         issue_flush,
  output logic [8:0]   issue_bin_size,
  output logic [31:0]  rec_centre_x,
  output logic [31:0]  rec_centre_y,
  output logic [31:0]  rec_centre_z,
  output logic [31:0]  rec_radius,
  output logic [7:0]   rec_axis_x,
  output logic [7:0]   rec_axis_y,
  output logic [7:0]   rec_axis_z,
  output logic [7:0]   rec_cutoff,
  output logic [23:0]  rec_id,
  output logic [6:0]   rec_tri_count,
  output logic [6:0]   rec_vert_count,
  output logic         rec_radius_bad,

  output logic [191:0] cfg_plane_nx,
  output logic [191:0] cfg_plane_ny,
  output logic [191:0] cfg_plane_nz,
  output logic [191:0] cfg_plane_w,
  output logic [31:0]  cfg_camera_x,
  output logic [31:0]  cfg_camera_y,
  output logic [31:0]  cfg_camera_z,
  output logic [31:0]  cfg_scale_x,
  output logic [31:0]  cfg_scale_y,
  output logic [15:0]  cfg_centre_x,
  output logic [15:0]  cfg_centre_y,
  output logic [31:0]  cfg_near,

  output logic         error_packet,
  output logic         error_radius,
  output logic [3:0]   clear_flags
);

  function automatic logic [31:0] flush_fp32(input logic [31:0] value);
    flush_fp32 = (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

  logic         handshake;
  logic         in_valid_q;
  logic         in_valid_d;
  logic [255:0] in_data_q;
  logic         input_clk;
  logic         record_ready_q;
  logic         record_ready_d;
  logic [3:0]   window_q;
  logic [2:0]   in_flight_q;
  logic [2:0]   in_flight_d;
  logic         token_pending_q;

  assign record_ready = record_ready_q;

  // ready counts as busy, because a record can arrive at the next edge
  assign items_in_flight = record_ready_q | in_valid_q | (in_flight_q != 3'd0);

  // input register
  assign handshake = record_valid & record_ready_q;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data_q <= record_data;
  end

  // packet decode
  logic [7:0] packet_type;
  logic       is_meshlet;
  logic       is_plane;
  logic       is_camera;
  logic       is_projection;
  logic       is_bin_size;
  logic       is_flush;
  logic       is_clear;
  logic [2:0] plane_index;
  logic [8:0] bin_size;
  logic       bin_size_ok;
  logic       is_config;
  logic       issue_record;
  logic       issue_closing;
  logic       issue_any;
  logic       drop;
  logic       apply_config;

  assign packet_type = in_data_q[255:248];
  assign plane_index = in_data_q[242:240];
  assign bin_size = in_data_q[8:0];
  assign is_meshlet = packet_type == PKT_MESHLET;
  assign is_plane = (packet_type == PKT_PLANE) & (plane_index < 3'd6);
  assign is_camera = packet_type == PKT_CAMERA;
  assign is_projection = packet_type == PKT_PROJECTION;
  assign bin_size_ok = (bin_size >= 9'd64) & (bin_size <= 9'd256);
  assign is_bin_size = (packet_type == PKT_BIN_SIZE) & bin_size_ok;
  assign is_flush = packet_type == PKT_FLUSH;
  assign is_clear = packet_type == PKT_CLEAR;
  assign is_config = is_plane | is_camera | is_projection;

  assign issue_record = in_valid_q & is_meshlet;
  assign issue_closing = in_valid_q & (is_flush | is_bin_size);
  assign issue_any = issue_record | issue_closing;
  assign drop = in_valid_q & ~is_meshlet & ~is_flush & ~is_bin_size & ~is_config & ~is_clear;
  assign apply_config = in_valid_q & is_config & (in_flight_q == 3'd0);

  // a configuration packet holds the input register until the lane is empty
  assign in_valid_d = handshake | (in_valid_q & is_config & ~apply_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_d;
    end
  end

  // items in flight
  always_comb begin
    in_flight_d = in_flight_q;
    if (issue_any && !dec_valid) begin
      in_flight_d = in_flight_q + 3'd1;
    end else if (!issue_any && dec_valid) begin
      in_flight_d = in_flight_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 3'd0;
      token_pending_q <= 1'b0;
    end else begin
      in_flight_q <= in_flight_d;
      token_pending_q <= issue_closing | (token_pending_q & ~(dec_valid & dec_token));
    end
  end

  // issue window, counted from cycle 1 of the last record or token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= 4'd0;
    end else if (issue_any) begin
      window_q <= 4'(ISSUE_INTERVAL - 3);
    end else if (window_q != 4'd0) begin
      window_q <= window_q - 4'd1;
    end
  end

  // admission, predicted one cycle ahead: the ready flop of cycle k + 1 reads the
  // batch state of cycle k + 1, which the binner gives as batch_open_next in cycle k
  logic window_open;
  logic config_blocking;
  logic queue_room;
  logic admit;

  assign window_open = (window_q == 4'd0) & ~issue_any;
  assign config_blocking = in_valid_q & is_config & ~apply_config;
  // room for one more entry, for every record in flight and for a held entry that
  // moves into a queue in this cycle
  assign queue_room = ({1'b0, survivor_queue_free} > {1'b0, in_flight_q} + {3'd0, held_survivor_in})
                    & ({1'b0, rect_queue_free} > {1'b0, in_flight_q} + {3'd0, held_rect_in});
  assign admit = window_open & ~config_blocking & ~token_pending_q & ~issue_closing & batch_open_next & queue_room;
  assign record_ready_d = admit & ~handshake;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      record_ready_q <= 1'b0;
    end else begin
      record_ready_q <= record_ready_d;
    end
  end

  // checks, armed once a reset has cleared the state as in the binner: no packet is
  // taken while the batch is closed, or while either queue lacks room for one more
  // entry and every record in flight. The flops feed nothing but the checks.
  logic [1:0] reset_low_q = '0;
  logic       reset_seen_q = 1'b0;
  logic [3:0] check_armed_q;
  logic       batch_open_q;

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
    batch_open_q <= batch_open_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n && port_rst_n && reset_seen_q && &check_armed_q) begin
      assert (!(handshake && !batch_open_q));
      assert (!(handshake && !(survivor_queue_free > in_flight_q)));
      assert (!(handshake && !(rect_queue_free > in_flight_q)));
    end
  end

  // radius check
  logic [31:0] radius_raw;
  logic        radius_bad;

  assign radius_raw = in_data_q[127:96];
  assign radius_bad = ((radius_raw[30:23] == 8'hff) & (radius_raw[22:0] != 23'd0))
                    | (radius_raw[31] & (radius_raw[30:23] != 8'd0));

  // issue interface
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_token <= 1'b0;
      issue_flush <= 1'b0;
      issue_bin_size <= BIN_SIZE_RESET;
    end else if (issue_any) begin
      issue_token <= issue_closing;
      issue_flush <= is_flush;
      issue_bin_size <= bin_size;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_record),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    rec_centre_x <= flush_fp32(in_data_q[31:0]);
    rec_centre_y <= flush_fp32(in_data_q[63:32]);
    rec_centre_z <= flush_fp32(in_data_q[95:64]);
    rec_radius <= flush_fp32(in_data_q[127:96]);
    rec_axis_x <= in_data_q[135:128];
    rec_axis_y <= in_data_q[143:136];
    rec_axis_z <= in_data_q[151:144];
    rec_cutoff <= in_data_q[159:152];
    rec_id <= in_data_q[183:160];
    rec_tri_count <= {1'b0, in_data_q[189:184]} + 7'd1;
    rec_vert_count <= {1'b0, in_data_q[195:190]} + 7'd1;
    rec_radius_bad <= radius_bad;
  end

  // error flags, write one to clear
  // A flag raised at the edge where a clear acts stays set, so that no error is lost.
  assign clear_flags = {4{in_valid_q & is_clear}} & in_data_q[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_packet <= 1'b0;
      error_radius <= 1'b0;
    end else begin
      error_packet <= (error_packet & ~clear_flags[0]) | drop;
      error_radius <= (error_radius & ~clear_flags[1]) | (issue_record & radius_bad);
    end
  end

  // configuration registers
  logic [5:0] plane_apply;
  logic [5:0] plane_clk;
  logic       camera_apply;
  logic       camera_clk;
  logic       projection_apply;
  logic       projection_clk;

  for (genvar i = 0; i < 6; i++) begin : g_plane
    logic [31:0] plane_nx_q;
    logic [31:0] plane_ny_q;
    logic [31:0] plane_nz_q;
    logic [31:0] plane_w_q;

    assign plane_apply[i] = apply_config & is_plane & (plane_index == 3'(i));

    clock_gate u_plane_gate (
      .clk(clk),
      .enable(plane_apply[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(plane_clk[i])
    );

    always_ff @(posedge plane_clk[i]) begin
      if (!rst_n) begin
        plane_nx_q <= 32'd0;
        plane_ny_q <= 32'd0;
        plane_nz_q <= 32'd0;
        plane_w_q <= 32'd0;
      end else begin
        plane_nx_q <= flush_fp32(in_data_q[31:0]);
        plane_ny_q <= flush_fp32(in_data_q[63:32]);
        plane_nz_q <= flush_fp32(in_data_q[95:64]);
        plane_w_q <= flush_fp32(in_data_q[127:96]);
      end
    end

    assign cfg_plane_nx[32*i +: 32] = plane_nx_q;
    assign cfg_plane_ny[32*i +: 32] = plane_ny_q;
    assign cfg_plane_nz[32*i +: 32] = plane_nz_q;
    assign cfg_plane_w[32*i +: 32] = plane_w_q;
  end

  assign camera_apply = apply_config & is_camera;

  clock_gate u_camera_gate (
    .clk(clk),
    .enable(camera_apply | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(camera_clk)
  );

  always_ff @(posedge camera_clk) begin
    if (!rst_n) begin
      cfg_camera_x <= 32'd0;
      cfg_camera_y <= 32'd0;
      cfg_camera_z <= 32'd0;
    end else begin
      cfg_camera_x <= flush_fp32(in_data_q[31:0]);
      cfg_camera_y <= flush_fp32(in_data_q[63:32]);
      cfg_camera_z <= flush_fp32(in_data_q[95:64]);
    end
  end

  assign projection_apply = apply_config & is_projection;

  clock_gate u_projection_gate (
    .clk(clk),
    .enable(projection_apply | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    if (!rst_n) begin
      cfg_scale_x <= 32'd0;
      cfg_scale_y <= 32'd0;
      cfg_centre_x <= 16'd0;
      cfg_centre_y <= 16'd0;
      cfg_near <= 32'd0;
    end else begin
      cfg_scale_x <= flush_fp32(in_data_q[31:0]);
      cfg_scale_y <= flush_fp32(in_data_q[63:32]);
      cfg_centre_x <= in_data_q[79:64];
      cfg_centre_y <= in_data_q[95:80];
      cfg_near <= flush_fp32(in_data_q[127:96]);
    end
  end

endmodule
