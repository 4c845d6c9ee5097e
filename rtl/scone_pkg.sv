// Scone-KDT common definitions

package scone_pkg;

  // Tree and point geometry
  localparam int NODE_ID_BITS = 10;
  localparam int MAX_NODES = 1024;
  localparam int ROW_BITS = 8;
  localparam int BANKS = 4;
  localparam int DIMS = 6;
  localparam int COORD_BITS = 16;
  localparam int DIM_BITS = 3;
  localparam int DIST_BITS = 37;
  localparam int STACK_ENTRIES = 32;
  localparam int MAX_DEPTH = 31;

  // Port widths
  localparam int TAG_BITS = 16;
  localparam int REQ_BITS = 160;
  localparam int RES_BITS = 64;
  localparam int FLIT_BITS = 48;
  localparam int STATION_BITS = 4;
  localparam int REG_ADDR_BITS = 10;

  // Memory words
  localparam int NODE_WORD_BITS = 32;
  localparam int POINT_WORD_BITS = 128;

  // Request ops
  typedef enum logic [1:0] {
    OP_NEAREST  = 2'd0,
    OP_RADIUS   = 2'd1,
    OP_INSERT   = 2'd2,
    OP_RESERVED = 2'd3
  } op_t;

  // Insert status codes, returned in the distance field
  localparam logic [DIST_BITS-1:0] STATUS_INSERTED = 37'd0;
  localparam logic [DIST_BITS-1:0] STATUS_FULL     = 37'd1;
  localparam logic [DIST_BITS-1:0] STATUS_PARENT   = 37'd2;
  localparam logic [DIST_BITS-1:0] STATUS_DEPTH    = 37'd3;
  localparam logic [DIST_BITS-1:0] STATUS_RESERVED = 37'd4;

  // Distance of "no point"
  localparam logic [DIST_BITS-1:0] NO_POINT = {DIST_BITS{1'b1}};

  // Request fields
  localparam int REQ_OP_LSB = 158;
  localparam int REQ_TAG_LSB = 142;
  localparam int REQ_COORD_LSB = 46;
  localparam int REQ_ARG_LSB = 9;
  localparam int REQ_PARENT_LSB = 9;

  // Result fields
  localparam int RES_TAG_LSB = 48;
  localparam int RES_NODE_LSB = 38;
  localparam int RES_DIST_LSB = 1;

  // Node word fields
  localparam int NODE_DIM_LSB = 0;
  localparam int NODE_LEFT_LSB = 3;
  localparam int NODE_RIGHT_LSB = 13;
  localparam int NODE_LEFT_VALID = 23;
  localparam int NODE_RIGHT_VALID = 24;
  localparam int NODE_VALID = 25;

  // Point word fields
  localparam int POINT_PARENT_LSB = 96;

  // Ring flit fields
  localparam int FLIT_DATA_LSB = 0;
  localparam int FLIT_ADDR_LSB = 32;
  localparam int FLIT_STATION_LSB = 42;
  localparam int FLIT_WRITE = 46;
  localparam int FLIT_RESPONSE = 47;

  // Ring register addresses
  localparam logic [REG_ADDR_BITS-1:0] REG_ID         = 10'h000;
  localparam logic [REG_ADDR_BITS-1:0] REG_CONTROL    = 10'h001;
  localparam logic [REG_ADDR_BITS-1:0] REG_COMMAND    = 10'h002;
  localparam logic [REG_ADDR_BITS-1:0] REG_STATUS     = 10'h003;
  localparam logic [REG_ADDR_BITS-1:0] REG_NODE_ADDR  = 10'h004;
  localparam logic [REG_ADDR_BITS-1:0] REG_NODE_DATA0 = 10'h008;
  localparam logic [REG_ADDR_BITS-1:0] REG_CYCLES     = 10'h010;
  localparam logic [REG_ADDR_BITS-1:0] REG_VISITS     = 10'h011;
  localparam logic [REG_ADDR_BITS-1:0] REG_QUERIES    = 10'h012;
  localparam logic [REG_ADDR_BITS-1:0] REG_INSERTS    = 10'h013;
  localparam logic [REG_ADDR_BITS-1:0] REG_REJECTS    = 10'h014;
  localparam logic [REG_ADDR_BITS-1:0] REG_NODES      = 10'h015;

  // Ring commands
  typedef enum logic [1:0] {
    CMD_NONE      = 2'd0,
    CMD_CLEAR     = 2'd1,
    CMD_SNAPSHOT  = 2'd2,
    CMD_NODE_READ = 2'd3
  } command_t;

  // Identification
  localparam logic [15:0] ID_MAGIC = 16'h6B64;
  localparam logic [7:0] ID_VERSION = 8'h03;

endpackage
