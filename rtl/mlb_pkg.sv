package mlb_pkg;

  // sizing
  localparam int TESTERS = 4;
  localparam int SCAN_CHAINS = 21;

  // elaboration fails unless 64 triangles split into whole test cycles
  localparam bit TESTERS_LEGAL = (TESTERS == 4) || (TESTERS == 8);
  typedef logic testers_check_t [TESTERS_LEGAL ? 1 : -1];

  // admission
  localparam int ISSUE_INTERVAL = 10;
  localparam logic [8:0] BIN_SIZE_RESET = 9'd64;

  // record packet types
  localparam logic [7:0] PKT_MESHLET = 8'h01;
  localparam logic [7:0] PKT_PLANE = 8'h02;
  localparam logic [7:0] PKT_CAMERA = 8'h03;
  localparam logic [7:0] PKT_PROJECTION = 8'h04;
  localparam logic [7:0] PKT_BIN_SIZE = 8'h05;
  localparam logic [7:0] PKT_FLUSH = 8'h06;
  localparam logic [7:0] PKT_CLEAR = 8'h07;

endpackage
