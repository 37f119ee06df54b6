module meshlet_binner
  import mlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   record_valid,
  input  logic [255:0]           record_data,
  output logic                   record_ready,

  output logic                   survivor_valid,
  output logic [31:0]            survivor_data,
  input  logic                   survivor_ready,

  input  logic                   payload_valid,
  input  logic [127:0]           payload_data,
  output logic                   payload_ready,

  output logic                   replay_valid,
  output logic [95:0]            replay_data,
  input  logic                   replay_ready,

  output logic [3:0]             error_flags,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // reset distribution
  logic unpacker_rst_n;
  logic cull_rst_n;
  logic binner_rst_n;
  logic payload_rst_n;
  logic replay_rst_n;
  logic record_port_rst_n;
  logic survivor_port_rst_n;
  logic payload_port_rst_n;
  logic replay_port_rst_n;

  mlb_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .unpacker_rst_n(unpacker_rst_n),
    .cull_rst_n(cull_rst_n),
    .binner_rst_n(binner_rst_n),
    .payload_rst_n(payload_rst_n),
    .replay_rst_n(replay_rst_n),
    .record_port_rst_n(record_port_rst_n),
    .survivor_port_rst_n(survivor_port_rst_n),
    .payload_port_rst_n(payload_port_rst_n),
    .replay_port_rst_n(replay_port_rst_n)
  );

  // record unpacker
  logic         batch_open_next;
  logic [2:0]   survivor_queue_free;
  logic [2:0]   rect_queue_free;
  logic         held_survivor_in;
  logic         held_rect_in;
  logic         items_in_flight;
  logic         issue_valid;
  logic         issue_token;
  logic         issue_flush;
  logic [8:0]   issue_bin_size;
  logic [31:0]  rec_centre_x;
  logic [31:0]  rec_centre_y;
  logic [31:0]  rec_centre_z;
  logic [31:0]  rec_radius;
  logic [7:0]   rec_axis_x;
  logic [7:0]   rec_axis_y;
  logic [7:0]   rec_axis_z;
  logic [7:0]   rec_cutoff;
  logic [23:0]  rec_id;
  logic [6:0]   rec_tri_count;
  logic [6:0]   rec_vert_count;
  logic         rec_radius_bad;
  logic [191:0] cfg_plane_nx;
  logic [191:0] cfg_plane_ny;
  logic [191:0] cfg_plane_nz;
  logic [191:0] cfg_plane_w;
  logic [31:0]  cfg_camera_x;
  logic [31:0]  cfg_camera_y;
  logic [31:0]  cfg_camera_z;
  logic [31:0]  cfg_scale_x;
  logic [31:0]  cfg_scale_y;
  logic [15:0]  cfg_centre_x;
  logic [15:0]  cfg_centre_y;
  logic [31:0]  cfg_near;
  logic         error_packet;
  logic         error_radius;
  logic [3:0]   clear_flags;
  logic         dec_valid;
  logic         dec_token;
  logic         dec_flush;
  logic         dec_survive;
  logic [23:0]  dec_id;
  logic [6:0]   dec_tri_count;
  logic [6:0]   dec_vert_count;
  logic [3:0]   dec_x0;
  logic [3:0]   dec_x1;
  logic [3:0]   dec_y0;
  logic [3:0]   dec_y1;
  logic [8:0]   dec_bin_size;

  mlb_record_unpacker u_unpacker (
    .clk(clk),
    .rst_n(unpacker_rst_n),
    .port_rst_n(record_port_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .batch_open_next(batch_open_next),
    .survivor_queue_free(survivor_queue_free),
    .rect_queue_free(rect_queue_free),
    .held_survivor_in(held_survivor_in),
    .held_rect_in(held_rect_in),
    .dec_valid(dec_valid),
    .dec_token(dec_token),
    .items_in_flight(items_in_flight),
    .issue_valid(issue_valid),
    .issue_token(issue_token),
    .issue_flush(issue_flush),
    .issue_bin_size(issue_bin_size),
    .rec_centre_x(rec_centre_x),
    .rec_centre_y(rec_centre_y),
    .rec_centre_z(rec_centre_z),
    .rec_radius(rec_radius),
    .rec_axis_x(rec_axis_x),
    .rec_axis_y(rec_axis_y),
    .rec_axis_z(rec_axis_z),
    .rec_cutoff(rec_cutoff),
    .rec_id(rec_id),
    .rec_tri_count(rec_tri_count),
    .rec_vert_count(rec_vert_count),
    .rec_radius_bad(rec_radius_bad),
    .cfg_plane_nx(cfg_plane_nx),
    .cfg_plane_ny(cfg_plane_ny),
    .cfg_plane_nz(cfg_plane_nz),
    .cfg_plane_w(cfg_plane_w),
    .cfg_camera_x(cfg_camera_x),
    .cfg_camera_y(cfg_camera_y),
    .cfg_camera_z(cfg_camera_z),
    .cfg_scale_x(cfg_scale_x),
    .cfg_scale_y(cfg_scale_y),
    .cfg_centre_x(cfg_centre_x),
    .cfg_centre_y(cfg_centre_y),
    .cfg_near(cfg_near),
    .error_packet(error_packet),
    .error_radius(error_radius),
    .clear_flags(clear_flags)
  );

  // cull pipeline
  mlb_cull_pipeline u_cull (
    .clk(clk),
    .rst_n(cull_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_token(issue_token),
    .issue_flush(issue_flush),
    .issue_bin_size(issue_bin_size),
    .rec_centre_x(rec_centre_x),
    .rec_centre_y(rec_centre_y),
    .rec_centre_z(rec_centre_z),
    .rec_radius(rec_radius),
    .rec_axis_x(rec_axis_x),
    .rec_axis_y(rec_axis_y),
    .rec_axis_z(rec_axis_z),
    .rec_cutoff(rec_cutoff),
    .rec_id(rec_id),
    .rec_tri_count(rec_tri_count),
    .rec_vert_count(rec_vert_count),
    .rec_radius_bad(rec_radius_bad),
    .cfg_plane_nx(cfg_plane_nx),
    .cfg_plane_ny(cfg_plane_ny),
    .cfg_plane_nz(cfg_plane_nz),
    .cfg_plane_w(cfg_plane_w),
    .cfg_camera_x(cfg_camera_x),
    .cfg_camera_y(cfg_camera_y),
    .cfg_camera_z(cfg_camera_z),
    .cfg_scale_x(cfg_scale_x),
    .cfg_scale_y(cfg_scale_y),
    .cfg_centre_x(cfg_centre_x),
    .cfg_centre_y(cfg_centre_y),
    .cfg_near(cfg_near),
    .dec_valid(dec_valid),
    .dec_token(dec_token),
    .dec_flush(dec_flush),
    .dec_survive(dec_survive),
    .dec_id(dec_id),
    .dec_tri_count(dec_tri_count),
    .dec_vert_count(dec_vert_count),
    .dec_x0(dec_x0),
    .dec_x1(dec_x1),
    .dec_y0(dec_y0),
    .dec_y1(dec_y1),
    .dec_bin_size(dec_bin_size)
  );

  // binner
  logic [4:0]   payload_desc_slot;
  logic         payload_desc_waiting;
  logic [6:0]   payload_desc_tri_count;
  logic [6:0]   payload_desc_vert_count;
  logic         payload_complete;
  logic [4:0]   payload_complete_slot;
  logic         payload_busy;
  logic [8:0]   batch_bin_size;
  logic         replay_start;
  logic         replay_active;
  logic         replay_active_next;
  logic         replay_done;
  logic [255:0] occupancy;
  logic [31:0]  replay_desc_select;
  logic [23:0]  replay_desc_id;
  logic [6:0]   replay_desc_tri_count;
  logic         binner_bitmask_ce;
  logic         binner_bitmask_we;
  logic [7:0]   binner_bitmask_addr;
  logic [31:0]  bitmask_wdata;
  logic [31:0]  bitmask_rd_data;

  mlb_binner u_binner (
    .clk(clk),
    .rst_n(binner_rst_n),
    .port_rst_n(survivor_port_rst_n),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_token(dec_token),
    .dec_survive(dec_survive),
    .dec_id(dec_id),
    .dec_tri_count(dec_tri_count),
    .dec_vert_count(dec_vert_count),
    .dec_x0(dec_x0),
    .dec_x1(dec_x1),
    .dec_y0(dec_y0),
    .dec_y1(dec_y1),
    .dec_bin_size(dec_bin_size),
    .items_in_flight(items_in_flight),
    .payload_busy(payload_busy),
    .batch_open_next(batch_open_next),
    .survivor_queue_free(survivor_queue_free),
    .rect_queue_free(rect_queue_free),
    .held_survivor_in(held_survivor_in),
    .held_rect_in(held_rect_in),
    .survivor_valid(survivor_valid),
    .survivor_data(survivor_data),
    .survivor_ready(survivor_ready),
    .payload_desc_slot(payload_desc_slot),
    .payload_desc_waiting(payload_desc_waiting),
    .payload_desc_tri_count(payload_desc_tri_count),
    .payload_desc_vert_count(payload_desc_vert_count),
    .payload_complete(payload_complete),
    .payload_complete_slot(payload_complete_slot),
    .batch_bin_size(batch_bin_size),
    .replay_start(replay_start),
    .replay_active(replay_active),
    .replay_active_next(replay_active_next),
    .replay_done(replay_done),
    .occupancy(occupancy),
    .replay_desc_select(replay_desc_select),
    .replay_desc_id(replay_desc_id),
    .replay_desc_tri_count(replay_desc_tri_count),
    .bitmask_ce(binner_bitmask_ce),
    .bitmask_we(binner_bitmask_we),
    .bitmask_addr(binner_bitmask_addr),
    .bitmask_wdata(bitmask_wdata),
    .bitmask_rd_data(bitmask_rd_data)
  );

  // payload writer
  logic [7:0]   payload_bank_ce;
  logic [7:0]   payload_bank_addr;
  logic [99:0]  payload_bank_wdata;
  logic         payload_vertex_ce;
  logic [5:0]   payload_vertex_addr;
  logic [255:0] vertex_wdata;
  logic         error_header;
  logic         error_index;

  mlb_payload_writer u_payload (
    .clk(clk),
    .rst_n(payload_rst_n),
    .port_rst_n(payload_port_rst_n),
    .scan_en(scan_en),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_ready(payload_ready),
    .replay_active_next(replay_active_next),
    .batch_bin_size(batch_bin_size),
    .payload_busy(payload_busy),
    .desc_slot(payload_desc_slot),
    .desc_waiting(payload_desc_waiting),
    .desc_tri_count(payload_desc_tri_count),
    .desc_vert_count(payload_desc_vert_count),
    .complete(payload_complete),
    .complete_slot(payload_complete_slot),
    .bank_ce(payload_bank_ce),
    .bank_addr(payload_bank_addr),
    .bank_wdata(payload_bank_wdata),
    .vertex_ce(payload_vertex_ce),
    .vertex_addr(payload_vertex_addr),
    .vertex_wdata(vertex_wdata),
    .clear_flags(clear_flags[3:2]),
    .error_header(error_header),
    .error_index(error_index)
  );

  // replay expander
  logic         replay_bitmask_ce;
  logic [7:0]   replay_bitmask_addr;
  logic [7:0]   replay_bank_ce;
  logic [63:0]  replay_bank_addr;
  logic [255:0] bank_rd_data;
  logic         replay_vertex_ce;
  logic [5:0]   replay_vertex_addr;
  logic [255:0] vertex_rd_data;

  mlb_replay_expander u_replay (
    .clk(clk),
    .rst_n(replay_rst_n),
    .port_rst_n(replay_port_rst_n),
    .scan_en(scan_en),
    .replay_start(replay_start),
    .replay_done(replay_done),
    .occupancy(occupancy),
    .desc_select(replay_desc_select),
    .desc_id(replay_desc_id),
    .desc_tri_count(replay_desc_tri_count),
    .bitmask_ce(replay_bitmask_ce),
    .bitmask_addr(replay_bitmask_addr),
    .bitmask_rd_data(bitmask_rd_data),
    .bank_ce(replay_bank_ce),
    .bank_addr(replay_bank_addr),
    .bank_rd_data(bank_rd_data),
    .vertex_ce(replay_vertex_ce),
    .vertex_addr(replay_vertex_addr),
    .vertex_rd_data(vertex_rd_data),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_ready(replay_ready)
  );

  // memories, owned by the replay while it runs
  logic       bitmask_ce;
  logic       bitmask_we;
  logic [7:0] bitmask_addr;

  assign bitmask_ce = replay_active ? replay_bitmask_ce : binner_bitmask_ce;
  assign bitmask_we = ~replay_active & binner_bitmask_we;
  assign bitmask_addr = replay_active ? replay_bitmask_addr : binner_bitmask_addr;

  mlb_sram_256x32 u_bitmask_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bitmask_ce),
    .we(bitmask_we),
    .addr(bitmask_addr),
    .wdata(bitmask_wdata),
    .rdata(bitmask_rd_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign bank_ce = replay_active ? replay_bank_ce[b] : payload_bank_ce[b];
    assign bank_we = ~replay_active & payload_bank_ce[b];
    assign bank_addr = replay_active ? replay_bank_addr[8*b +: 8] : payload_bank_addr;

    // word bits 31 to 25 are never used, so they are tied low here
    mlb_sram_256x32 u_bank_ram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_ce),
      .we(bank_we),
      .addr(bank_addr),
      .wdata({7'd0, payload_bank_wdata[25*(b % 4) +: 25]}),
      .rdata(bank_rd_data[32*b +: 32])
    );
  end

  logic       vertex_ce;
  logic       vertex_we;
  logic [5:0] vertex_addr;

  assign vertex_ce = replay_active ? replay_vertex_ce : payload_vertex_ce;
  assign vertex_we = ~replay_active & payload_vertex_ce;
  assign vertex_addr = replay_active ? replay_vertex_addr : payload_vertex_addr;

  mlb_sram_64x256 u_vertex_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(vertex_ce),
    .we(vertex_we),
    .addr(vertex_addr),
    .wdata(vertex_wdata),
    .rdata(vertex_rd_data)
  );

  // sticky error flags
  assign error_flags = {error_index, error_header, error_radius, error_packet};

endmodule
