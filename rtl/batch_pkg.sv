// Sizes local to the batch partition
package batch_pkg;

  import hs_pkg::*;

  // queued handle {slice, row, slot}
  localparam int SLICE_W  = 2;
  localparam int HANDLE_W = SLICE_W + ROW_W + SLOT_W;

  // batches and beats
  localparam int BATCH        = 32;
  localparam int BEATS        = BATCH / DISP_LANES;
  localparam int BEAT_W       = 2;
  localparam int COUNT_W      = 6;
  localparam int HALF_ENTRIES = BATCH / 2;
  localparam int HALF_INDEX_W = 5;

  // receiving buffers, in entries. A ready_ link's 8 credits cover the FIFO and
  // its head register, and the input register ahead of them always drains.
  localparam int READY_DEPTH    = 7;
  localparam int RESPONSE_DEPTH = 8;
  localparam int RES_DEPTH      = 4;

  // credits the slices grant after reset (depth of the slice's own buffers)
  localparam int GATHER_CREDITS = 8;
  localparam int RESULT_CREDITS = 8;
  localparam int CREDIT_W       = 4;

  // gather response {culled, distance, primitive, instance}
  localparam int PAYLOAD_W  = DIST_W + PRIM_W + INST_W;
  localparam int RESPONSE_W = 1 + PAYLOAD_W;

  // result entry {row, slot, action, distance}, the slice is kept as a lane mask
  localparam int RESULT_W = ROW_W + SLOT_W + ACT_W + DIST_W;

  // dispatch storage behind the output register
  localparam int STORE_BEATS = 4;
  localparam int STORE_W     = $clog2(STORE_BEATS);

endpackage
