// Field widths and sizing shared by every level
package hs_pkg;

  // rays and slices
  localparam int RAY_W   = 9;
  localparam int ROW_W   = 7;
  localparam int SLICES  = 4;
  localparam int ROWS    = 128;

  // candidate fields
  localparam int DIST_W  = 32;
  localparam int PRIM_W  = 24;
  localparam int INST_W  = 20;
  localparam int TYPE_W  = 3;
  localparam int TYPES   = 8;

  // pending candidates per ray, legal range 6 to 10
  localparam int PENDING = 8;
  localparam int SLOT_W  = (PENDING > 8) ? 4 : 3;
  localparam int PAIRS   = (PENDING + 1) / 2;

  // lanes per port
  localparam int CAND_LANES = 4;
  localparam int DISP_LANES = 8;
  localparam int RES_LANES  = 8;
  localparam int LINK_LANES = 2;

  // result actions on res_ and result_
  localparam int ACT_W = 2;
  localparam logic [ACT_W-1:0] ACT_IGNORE    = 2'd0;
  localparam logic [ACT_W-1:0] ACT_ACCEPT    = 2'd1;
  localparam logic [ACT_W-1:0] ACT_TERMINATE = 2'd2;
  localparam logic [ACT_W-1:0] ACT_DROP      = 2'd3;

  // all-ones distance marks a culled slot
  localparam logic [DIST_W-1:0] DIST_CULLED = '1;

  // configuration
  localparam int FLUSH_W = 12;
  localparam logic [FLUSH_W-1:0] FLUSH_CYCLES_RESET = 12'd256;

  // sticky error bits
  localparam int ERR_W          = 4;
  localparam int ERR_CAND_CLOSED = 0;
  localparam int ERR_OPEN_BUSY   = 1;
  localparam int ERR_RESULT_FREE = 2;
  localparam int ERR_RESULT_BAD  = 3;

  // scan chains per level
  localparam int SCAN_SLICE  = 16;
  localparam int SCAN_BATCH  = 32;
  localparam int SCAN_CORE   = 12;
  localparam int SCAN_FABRIC = 1;
  localparam int SCAN_TOP    = SLICES * SCAN_SLICE + SCAN_BATCH + SCAN_CORE + SCAN_FABRIC;

endpackage
