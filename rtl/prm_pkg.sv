// Tagus-PRM shared constants

`ifndef PRM_ENTRIES
`define PRM_ENTRIES 256
`endif

package prm_pkg;

  // block geometry
  localparam int ENTRIES = `PRM_ENTRIES;
  localparam int BLOCKS = 4;
  localparam int RESULT_CREDITS = 16;

  // key and planes
  localparam int KEY_BITS = 60;
  localparam int CHUNKS = 10;
  localparam int CHUNK_BITS = 6;
  localparam int SOURCE_PLANE = 3;
  localparam int TAG_PLANE = 6;
  localparam int PLANE_WORDS = 64;
  localparam int PLANE_WIDTH = 256;
  localparam int ENTRY_BITS = 8;

  // operation codes
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_POST = 2'd1;
  localparam logic [1:0] OP_CONSUME = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

endpackage
