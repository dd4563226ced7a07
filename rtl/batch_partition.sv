// Batch partition: ready queues, batch former, dispatch stream, result router
module batch_partition
  import hs_pkg::*;
  import batch_pkg::*;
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

  // Reset pipeline: one stage here and one in each unit (and each slice's
  // response buffer), so that no reset net spans the partition in one cycle.
  // The unit copies carry a keep attribute, because synthesis would otherwise
  // merge the identical flops back into one.
  logic                                    reset_edge_n;

  // handles and flush markers between the blocks
  logic [SLICES-1:0]                       head_valid;
  logic [SLICES-1:0]                       head_flush;
  logic [SLICES*TYPE_W-1:0]                head_type;
  logic [SLICES*ROW_W-1:0]                 head_row;
  logic [SLICES*SLOT_W-1:0]                head_slot;
  logic [SLICES-1:0]                       head_pop;
  logic [SLICES-1:0]                       marker_valid;
  logic [SLICES*ROW_W-1:0]                 marker_row;
  logic [SLICES-1:0]                       marker_take;

  // beats between the blocks
  logic                                    beat_ready;
  logic                                    beat_load;
  logic [DISP_LANES*HANDLE_W-1:0]          beat_handle;
  logic [DISP_LANES-1:0]                   beat_lane_valid;
  logic [TYPE_W-1:0]                       beat_type;
  logic                                    beat_final;
  logic                                    request_idle;
  logic                                    store_room;

  // responses and drops
  logic [SLICES*LINK_LANES*RESPONSE_W-1:0] response_head;
  logic [SLICES-1:0]                       response_bank;
  logic [SLICES-1:0]                       response_one;
  logic [SLICES-1:0]                       response_two;
  logic [SLICES*2-1:0]                     response_pop;
  logic [SLICES-1:0]                       drop_busy;
  logic [SLICES*LINK_LANES-1:0]            drop_valid;
  logic [SLICES*LINK_LANES*ROW_W-1:0]      drop_row;
  logic [SLICES*LINK_LANES*SLOT_W-1:0]     drop_slot;

  // chains are stitched after synthesis
  assign scan_out = '0;

  always_ff @(posedge core_clk) begin
    reset_edge_n <= rst_n;
  end

  batch_intake u_intake (
    .core_clk     (core_clk),
    .rst_n        (reset_edge_n),
    .ready_valid  (ready_valid),
    .ready_flush  (ready_flush),
    .ready_row    (ready_row),
    .ready_slot   (ready_slot),
    .ready_type   (ready_type),
    .ready_credit (ready_credit),
    .head_valid   (head_valid),
    .head_flush   (head_flush),
    .head_type    (head_type),
    .head_row     (head_row),
    .head_slot    (head_slot),
    .head_pop     (head_pop),
    .marker_valid (marker_valid),
    .marker_row   (marker_row),
    .marker_take  (marker_take)
  );

  batch_queue u_queue (
    .core_clk         (core_clk),
    .rst_n            (reset_edge_n),
    .scan_en          (scan_en),
    .cfg_flush_cycles (cfg_flush_cycles),
    .head_valid       (head_valid),
    .head_flush       (head_flush),
    .head_type        (head_type),
    .head_row         (head_row),
    .head_slot        (head_slot),
    .head_pop         (head_pop),
    .marker_valid     (marker_valid),
    .marker_row       (marker_row),
    .marker_take      (marker_take),
    .beat_ready       (beat_ready),
    .beat_load        (beat_load),
    .beat_handle      (beat_handle),
    .beat_lane_valid  (beat_lane_valid),
    .beat_type        (beat_type),
    .beat_final       (beat_final)
  );

  // a beat leaves the queue only into an idle request register and a free dispatch entry
  assign beat_ready = request_idle && store_room;

  batch_gather u_gather (
    .core_clk          (core_clk),
    .rst_n             (reset_edge_n),
    .scan_en           (scan_en),
    .beat_load         (beat_load),
    .beat_handle       (beat_handle),
    .beat_lane_valid   (beat_lane_valid),
    .request_idle      (request_idle),
    .gather_req_valid  (gather_req_valid),
    .gather_req_row    (gather_req_row),
    .gather_req_slot   (gather_req_slot),
    .gather_req_credit (gather_req_credit),
    .gather_rsp_valid  (gather_rsp_valid),
    .gather_rsp_culled (gather_rsp_culled),
    .gather_rsp_dist   (gather_rsp_dist),
    .gather_rsp_prim   (gather_rsp_prim),
    .gather_rsp_inst   (gather_rsp_inst),
    .response_head     (response_head),
    .response_bank     (response_bank),
    .response_one      (response_one),
    .response_two      (response_two),
    .response_pop      (response_pop)
  );

  batch_dispatch u_dispatch (
    .core_clk        (core_clk),
    .rst_n           (reset_edge_n),
    .scan_en         (scan_en),
    .beat_load       (beat_load),
    .beat_handle     (beat_handle),
    .beat_lane_valid (beat_lane_valid),
    .beat_type       (beat_type),
    .beat_final      (beat_final),
    .store_room      (store_room),
    .response_head   (response_head),
    .response_bank   (response_bank),
    .response_one    (response_one),
    .response_two    (response_two),
    .response_pop    (response_pop),
    .drop_busy       (drop_busy),
    .drop_valid      (drop_valid),
    .drop_row        (drop_row),
    .drop_slot       (drop_slot),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_type       (disp_type),
    .disp_first      (disp_first),
    .disp_last       (disp_last),
    .disp_lane_valid (disp_lane_valid),
    .disp_ray        (disp_ray),
    .disp_slot       (disp_slot),
    .disp_dist       (disp_dist),
    .disp_prim       (disp_prim),
    .disp_inst       (disp_inst),
    .status_batch    (status_batch)
  );

  batch_result u_result (
    .core_clk      (core_clk),
    .rst_n         (reset_edge_n),
    .scan_en       (scan_en),
    .cfg_run       (cfg_run),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_ray       (res_ray),
    .res_slot      (res_slot),
    .res_action    (res_action),
    .res_dist      (res_dist),
    .drop_valid    (drop_valid),
    .drop_row      (drop_row),
    .drop_slot     (drop_slot),
    .drop_busy     (drop_busy),
    .result_valid  (result_valid),
    .result_row    (result_row),
    .result_slot   (result_slot),
    .result_action (result_action),
    .result_dist   (result_dist),
    .result_credit (result_credit),
    .status_error  (status_error)
  );

endmodule
