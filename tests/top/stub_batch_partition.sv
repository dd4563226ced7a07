// Stand-in batch partition for the top-level unit tests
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

  // set by the bench
  int unsigned batch_requests = 0;
  logic        error_request  = 1'b0;

  assign scan_out          = '0;
  assign ready_credit      = '0;
  assign gather_req_valid  = '0;
  assign gather_req_row    = '0;
  assign gather_req_slot   = '0;
  assign result_valid      = '0;
  assign result_row        = '0;
  assign result_slot       = '0;
  assign result_action     = '0;
  assign result_dist       = '0;
  assign disp_valid        = 1'b0;
  assign disp_type         = '0;
  assign disp_first        = 1'b0;
  assign disp_last         = 1'b0;
  assign disp_lane_valid   = '0;
  assign disp_ray          = '0;
  assign disp_slot         = '0;
  assign disp_dist         = '0;
  assign disp_prim         = '0;
  assign disp_inst         = '0;
  assign res_ready         = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      status_batch <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_batch <= (batch_requests > 0);
      if (batch_requests > 0) begin
        batch_requests = batch_requests - 1;
      end
      status_error <= error_request;
      error_request = 1'b0;
    end
  end

endmodule
