// Aida-MVU shared constants

package aida_pkg;

  // Sizes
  localparam int THREADS = 4;
  localparam int MREGS = 8;
  localparam int ROWS = 8;
  localparam int LANES = 4;
  localparam int ROW_BITS = 256;
  localparam int LANE_BITS = 64;
  localparam int ROWS_PER_CYCLE = 4;
  localparam int ROW_GROUPS = (ROWS + ROWS_PER_CYCLE - 1) / ROWS_PER_CYCLE;

  // Scan chains per level
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int FE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 64;

  // Lane operation codes
  localparam logic [3:0] LOP_ADD = 4'd0;
  localparam logic [3:0] LOP_SUB = 4'd1;
  localparam logic [3:0] LOP_MIN = 4'd2;
  localparam logic [3:0] LOP_MAX = 4'd3;
  localparam logic [3:0] LOP_MINU = 4'd4;
  localparam logic [3:0] LOP_MAXU = 4'd5;
  localparam logic [3:0] LOP_MOV = 4'd6;
  localparam logic [3:0] LOP_MAC = 4'd7;
  localparam logic [3:0] LOP_SLL = 4'd8;
  localparam logic [3:0] LOP_SRL = 4'd9;
  localparam logic [3:0] LOP_SRA = 4'd10;
  localparam logic [3:0] LOP_DOT = 4'd11;
  localparam logic [3:0] LOP_STORE = 4'd12;

  // Issue intervals in clk_core cycles
  localparam int ISSUE_INTERVAL = ROW_GROUPS;
  localparam int MAC_INTERVAL = 2 * ROW_GROUPS;
  localparam int STORE_INTERVAL = ROWS;

  // Pipeline edges counted from the edge that launches op_valid
  localparam int LANE_WB_EDGE = 7;
  localparam int RAW_DISTANCE = 6;
  localparam int DOT_ACC_EDGE = 10;
  localparam int ACC_MOVE_WRITE_EDGE = 4;
  localparam int ACC_AFTER_DOT = 10;

endpackage
