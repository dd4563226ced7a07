// Batch partition: ready queues, batch former, dispatch stream, result router
module batch_partition
  import hs_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [SCAN_BATCH-1:0]                    scan_in,
  output logic [SCAN_BATCH-1:0]                    scan_out,

  // configuration and status
  input  logic [FLUSH_W-1:0]                       cfg_flush_cycles,
  input  logic                                     cfg_run,
  output logic                                     status_batch,
  output logic                                     status_error,

  // handles from the slices, slice s at bit s
  input  logic [SLICES-1:0]                        ready_valid,
  input  logic [SLICES-1:0]                        ready_flush,
  input  logic [SLICES*ROW_W-1:0]                  ready_row,
  input  logic [SLICES*SLOT_W-1:0]                 ready_slot,
  input  logic [SLICES*TYPE_W-1:0]                 ready_type,
  output logic [SLICES-1:0]                        ready_credit,

  // gathers, slice s owns entries 2s and 2s+1
  output logic [SLICES*LINK_LANES-1:0]             gather_req_valid,
  output logic [SLICES*LINK_LANES*ROW_W-1:0]       gather_req_row,
  output logic [SLICES*LINK_LANES*SLOT_W-1:0]      gather_req_slot,
  input  logic [SLICES*LINK_LANES-1:0]             gather_req_credit,
  input  logic [SLICES*LINK_LANES-1:0]             gather_rsp_valid,
  input  logic [SLICES*LINK_LANES-1:0]             gather_rsp_culled,
  input  logic [SLICES*LINK_LANES*DIST_W-1:0]      gather_rsp_dist,
  input  logic [SLICES*LINK_LANES*PRIM_W-1:0]      gather_rsp_prim,
  input  logic [SLICES*LINK_LANES*INST_W-1:0]      gather_rsp_inst,

  // results and drops to the slices
  output logic [SLICES*LINK_LANES-1:0]             result_valid,
  output logic [SLICES*LINK_LANES*ROW_W-1:0]       result_row,
  output logic [SLICES*LINK_LANES*SLOT_W-1:0]      result_slot,
  output logic [SLICES*LINK_LANES*ACT_W-1:0]       result_action,
  output logic [SLICES*LINK_LANES*DIST_W-1:0]      result_dist,
  input  logic [SLICES-1:0]                        result_credit,

  // dispatch port
  output logic                                     disp_valid,
  input  logic                                     disp_ready,
  output logic [TYPE_W-1:0]                        disp_type,
  output logic                                     disp_first,
  output logic                                     disp_last,
  output logic [DISP_LANES-1:0]                    disp_lane_valid,
  output logic [DISP_LANES*RAY_W-1:0]              disp_ray,
  output logic [DISP_LANES*SLOT_W-1:0]             disp_slot,
  output logic [DISP_LANES*DIST_W-1:0]             disp_dist,
  output logic [DISP_LANES*PRIM_W-1:0]             disp_prim,
  output logic [DISP_LANES*INST_W-1:0]             disp_inst,

  // result port
  input  logic [RES_LANES-1:0]                     res_valid,
  output logic                                     res_ready,
  input  logic [RES_LANES*RAY_W-1:0]               res_ray,
  input  logic [RES_LANES*SLOT_W-1:0]              res_slot,
  input  logic [RES_LANES*ACT_W-1:0]               res_action,
  input  logic [RES_LANES*DIST_W-1:0]              res_dist
);

endmodule
