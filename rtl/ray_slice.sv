// Ray-state slice: 128 rays, admission, ray update pipeline, payload gather
module ray_slice
  import hs_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SCAN_SLICE-1:0]             scan_in,
  output logic [SCAN_SLICE-1:0]             scan_out,

  // ray opens, ordered ahead of the candidate lanes of the same cycle
  input  logic                              alloc_valid,
  input  logic [ROW_W-1:0]                  alloc_row,
  input  logic [DIST_W-1:0]                 alloc_max_dist,

  // candidates and ray ends, lane 0 first
  input  logic [CAND_LANES-1:0]             cand_valid,
  input  logic [CAND_LANES-1:0]             cand_hit,
  input  logic [CAND_LANES-1:0]             cand_last,
  input  logic [CAND_LANES*ROW_W-1:0]       cand_row,
  input  logic [CAND_LANES*DIST_W-1:0]      cand_dist,
  input  logic [CAND_LANES*PRIM_W-1:0]      cand_prim,
  input  logic [CAND_LANES*INST_W-1:0]      cand_inst,
  input  logic [CAND_LANES*TYPE_W-1:0]      cand_type,
  output logic                              cand_credit,

  // queued handles and flush markers
  output logic                              ready_valid,
  output logic                              ready_flush,
  output logic [ROW_W-1:0]                  ready_row,
  output logic [SLOT_W-1:0]                 ready_slot,
  output logic [TYPE_W-1:0]                 ready_type,
  input  logic                              ready_credit,

  // gather requests, request 0 older than request 1
  input  logic [LINK_LANES-1:0]             gather_req_valid,
  input  logic [LINK_LANES*ROW_W-1:0]       gather_req_row,
  input  logic [LINK_LANES*SLOT_W-1:0]      gather_req_slot,
  output logic [LINK_LANES-1:0]             gather_req_credit,

  // gather responses, in request order
  output logic [LINK_LANES-1:0]             gather_rsp_valid,
  output logic [LINK_LANES-1:0]             gather_rsp_culled,
  output logic [LINK_LANES*DIST_W-1:0]      gather_rsp_dist,
  output logic [LINK_LANES*PRIM_W-1:0]      gather_rsp_prim,
  output logic [LINK_LANES*INST_W-1:0]      gather_rsp_inst,

  // results and drops, entry 0 first
  input  logic [LINK_LANES-1:0]             result_valid,
  input  logic [LINK_LANES*ROW_W-1:0]       result_row,
  input  logic [LINK_LANES*SLOT_W-1:0]      result_slot,
  input  logic [LINK_LANES*ACT_W-1:0]       result_action,
  input  logic [LINK_LANES*DIST_W-1:0]      result_dist,
  output logic                              result_credit,

  // finished rays
  output logic                              hit_valid,
  output logic [ROW_W-1:0]                  hit_row,
  output logic                              hit_found,
  output logic                              hit_terminated,
  output logic [DIST_W-1:0]                 hit_dist,
  output logic [PRIM_W-1:0]                 hit_prim,
  output logic [INST_W-1:0]                 hit_inst,
  input  logic                              hit_credit,

  // status
  output logic                              status_init_done,
  output logic                              status_cull,
  output logic [ERR_W-1:0]                  status_error
);

endmodule
