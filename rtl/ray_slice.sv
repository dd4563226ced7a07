// Ray-state slice: 128 rays, admission, ray update pipeline, payload gather.
// Opens and candidate lanes queue up and pass admission, results queue on
// their own, and both feed the four-stage update pipeline that owns the ray
// records. Gathers read payloads and distances in the cycles the pipeline
// leaves free, and finished rays leave on hit_.
module ray_slice
  import hs_pkg::*;
  import slice_pkg::*;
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

  logic                       init_done;

  // candidate side
  logic                       queue_valid;
  slice_op_t                  queue_op;
  logic                       queue_take;

  // results
  logic                       result_head_valid;
  logic [ROW_W-1:0]           result_head_row;
  logic [SLOT_W-1:0]          result_head_slot;
  logic [ACT_W-1:0]           result_head_action;
  logic [DIST_W-1:0]          result_head_dist;
  logic                       result_pop;

  // pipeline
  logic                       issue_valid;
  slice_op_t                  issue_op;
  logic                       credit_release;
  logic                       token_release;
  logic                       hit_room;
  logic                       hit_take;
  logic                       owed_push;
  logic [ROW_W-1:0]           owed_row;
  logic                       free_valid;
  logic [ROW_W-1:0]           free_row;
  logic [PENDING-1:0]         free_slots;
  logic                       handle_sent;
  logic                       sweep_done;
  logic [ROW_W-1:0]           ungathered_row;
  logic                       ungathered_any;

  // memories
  logic                       record_rd_en;
  logic [ROW_W-1:0]           record_rd_row;
  logic [REC_WORDS*64-1:0]    record_rd_data;
  logic                       record_wr_en;
  logic [ROW_W-1:0]           record_wr_row;
  logic [REC_WORDS*64-1:0]    record_wr_data;
  logic                       dist_rd_en;
  logic [ROW_W-1:0]           dist_rd_row;
  logic [PAIRS*64-1:0]        dist_rd_data;
  logic [PAIRS-1:0]           dist_wr_en;
  logic [ROW_W-1:0]           dist_wr_row;
  logic [PAIRS*64-1:0]        dist_wr_mask;
  logic [PAIRS*64-1:0]        dist_wr_data;
  logic                       payload_en;
  logic                       payload_wr;
  logic [PAIR_W-1:0]          payload_bank;
  logic [ROW_W:0]             payload_addr;
  logic [63:0]                payload_wr_data;
  logic [PAIRS*64-1:0]        payload_rd_data;
  logic [PAIRS-1:0]           gather_en;
  logic [PAIRS*ROW_W-1:0]     gather_row;
  logic [PAIRS-1:0]           gather_half;
  logic [LINK_LANES-1:0]      gathered;
  logic [LINK_LANES*ROW_W-1:0] gathered_row;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // receiving queues
  slice_cand_queue u_cand_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_row      (alloc_row),
    .alloc_max_dist (alloc_max_dist),
    .cand_valid     (cand_valid),
    .cand_hit       (cand_hit),
    .cand_last      (cand_last),
    .cand_row       (cand_row),
    .cand_dist      (cand_dist),
    .cand_prim      (cand_prim),
    .cand_inst      (cand_inst),
    .cand_type      (cand_type),
    .cand_credit    (cand_credit),
    .op_valid       (queue_valid),
    .op             (queue_op),
    .op_take        (queue_take)
  );

  slice_result_queue u_result_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_row    (result_row),
    .result_slot   (result_slot),
    .result_action (result_action),
    .result_dist   (result_dist),
    .result_credit (result_credit),
    .head_valid    (result_head_valid),
    .head_row      (result_head_row),
    .head_slot     (result_head_slot),
    .head_action   (result_head_action),
    .head_dist     (result_head_dist),
    .pop           (result_pop)
  );

  // admission, sweep and issue
  slice_admission u_admission (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .queue_valid    (queue_valid),
    .queue_op       (queue_op),
    .queue_take     (queue_take),
    .result_valid   (result_head_valid),
    .result_row     (result_head_row),
    .result_slot    (result_head_slot),
    .result_action  (result_head_action),
    .result_dist    (result_head_dist),
    .result_pop     (result_pop),
    .ready_credit   (ready_credit),
    .hit_credit     (hit_credit),
    .credit_release (credit_release),
    .token_release  (token_release),
    .hit_take       (hit_take),
    .owed_push      (owed_push),
    .owed_row       (owed_row),
    .hit_room       (hit_room),
    .free_valid     (free_valid),
    .free_row       (free_row),
    .free_slots     (free_slots),
    .sweep_done     (sweep_done),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op)
  );

  assign status_init_done = init_done;

  // ray update pipeline
  slice_update u_update (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .record_rd_en    (record_rd_en),
    .record_rd_row   (record_rd_row),
    .record_rd_data  (record_rd_data),
    .record_wr_en    (record_wr_en),
    .record_wr_row   (record_wr_row),
    .record_wr_data  (record_wr_data),
    .dist_rd_en      (dist_rd_en),
    .dist_rd_row     (dist_rd_row),
    .dist_rd_data    (dist_rd_data),
    .dist_wr_en      (dist_wr_en),
    .dist_wr_row     (dist_wr_row),
    .dist_wr_mask    (dist_wr_mask),
    .dist_wr_data    (dist_wr_data),
    .payload_en      (payload_en),
    .payload_wr      (payload_wr),
    .payload_bank    (payload_bank),
    .payload_addr    (payload_addr),
    .payload_wr_data (payload_wr_data),
    .payload_rd_data (payload_rd_data),
    .ungathered_row  (ungathered_row),
    .ungathered_any  (ungathered_any),
    .credit_release  (credit_release),
    .hit_room        (hit_room),
    .token_release   (token_release),
    .hit_take        (hit_take),
    .owed_push       (owed_push),
    .owed_row        (owed_row),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .free_slots      (free_slots),
    .handle_sent     (handle_sent),
    .sweep_done      (sweep_done),
    .ready_valid     (ready_valid),
    .ready_flush     (ready_flush),
    .ready_row       (ready_row),
    .ready_slot      (ready_slot),
    .ready_type      (ready_type),
    .hit_valid       (hit_valid),
    .hit_row         (hit_row),
    .hit_found       (hit_found),
    .hit_terminated  (hit_terminated),
    .hit_dist        (hit_dist),
    .hit_prim        (hit_prim),
    .hit_inst        (hit_inst),
    .status_cull     (status_cull),
    .status_error    (status_error)
  );

  // handles queued and not yet gathered, for the flush rule
  slice_ungathered u_ungathered (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sent         (handle_sent),
    .sent_row     (ready_row),
    .gathered     (gathered),
    .gathered_row (gathered_row),
    .lookup_row   (ungathered_row),
    .lookup_any   (ungathered_any)
  );

  // payload gather
  slice_gather u_gather (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .run             (init_done),
    .req_valid       (gather_req_valid),
    .req_row         (gather_req_row),
    .req_slot        (gather_req_slot),
    .req_credit      (gather_req_credit),
    .update_busy     (dist_rd_en),
    .mem_en          (gather_en),
    .mem_row         (gather_row),
    .mem_half        (gather_half),
    .dist_rd_data    (dist_rd_data),
    .payload_rd_data (payload_rd_data),
    .issued          (gathered),
    .issued_row      (gathered_row),
    .rsp_valid       (gather_rsp_valid),
    .rsp_culled      (gather_rsp_culled),
    .rsp_dist        (gather_rsp_dist),
    .rsp_prim        (gather_rsp_prim),
    .rsp_inst        (gather_rsp_inst)
  );

  // SRAMs
  slice_memories u_memories (
    .clk             (core_clk),
    .record_rd_en    (record_rd_en),
    .record_rd_row   (record_rd_row),
    .record_rd_data  (record_rd_data),
    .record_wr_en    (record_wr_en),
    .record_wr_row   (record_wr_row),
    .record_wr_data  (record_wr_data),
    .dist_rd_en      (dist_rd_en),
    .dist_rd_row     (dist_rd_row),
    .dist_rd_data    (dist_rd_data),
    .dist_wr_en      (dist_wr_en),
    .dist_wr_row     (dist_wr_row),
    .dist_wr_mask    (dist_wr_mask),
    .dist_wr_data    (dist_wr_data),
    .payload_en      (payload_en),
    .payload_wr      (payload_wr),
    .payload_bank    (payload_bank),
    .payload_addr    (payload_addr),
    .payload_wr_data (payload_wr_data),
    .payload_rd_data (payload_rd_data),
    .gather_en       (gather_en),
    .gather_row      (gather_row),
    .gather_half     (gather_half)
  );

endmodule
