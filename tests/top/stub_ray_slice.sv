// Stand-in ray slice for the top-level unit tests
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

  // receiving queue of whole cycle slots, and hit credits, as the slice is sized
  localparam int QUEUE_DEPTH = slice_pkg::CAND_DEPTH;
  localparam int HIT_CREDITS = slice_pkg::HIT_CREDITS;

  // set by the bench
  int unsigned       init_cycles   = 128;
  int unsigned       drain_percent = 100;
  int unsigned       hit_percent   = 0;
  int unsigned       cull_requests = 0;
  logic [ERR_W-1:0]  error_request = '0;

  // records read by the bench
  logic [88:0]       received [$];
  logic [85:0]       sent [$];
  int unsigned       overflow      = 0;
  int unsigned       early         = 0;
  int unsigned       credit_excess = 0;

  int unsigned       init_count;
  int                slot_ops [$];
  int                arriving;
  int                hit_credit_count;
  int unsigned       hit_sequence  = 0;
  logic [85:0]       hit_word;

  assign scan_out          = '0;
  assign ready_valid       = 1'b0;
  assign ready_flush       = 1'b0;
  assign ready_row         = '0;
  assign ready_slot        = '0;
  assign ready_type        = '0;
  assign gather_req_credit = '0;
  assign gather_rsp_valid  = '0;
  assign gather_rsp_culled = '0;
  assign gather_rsp_dist   = '0;
  assign gather_rsp_prim   = '0;
  assign gather_rsp_inst   = '0;
  assign result_credit     = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      init_count       = 0;
      slot_ops.delete();
      hit_credit_count = HIT_CREDITS;
      status_init_done <= 1'b0;
      cand_credit      <= 1'b0;
      hit_valid        <= 1'b0;
      status_cull      <= 1'b0;
      status_error     <= '0;
    end else begin
      // reset sweep
      if (init_count < init_cycles) begin
        init_count = init_count + 1;
      end
      status_init_done <= (init_count >= init_cycles);

      // operations in arrival order, open first
      arriving = 0;
      if (alloc_valid) begin
        received.push_back({1'b1, 2'b00, alloc_row, alloc_max_dist, 47'd0});
        arriving = arriving + 1;
      end
      for (int i = 0; i < CAND_LANES; i++) begin
        if (cand_valid[i]) begin
          received.push_back({1'b0, cand_hit[i], cand_last[i], cand_row[i*ROW_W +: ROW_W], cand_dist[i*DIST_W +: DIST_W], cand_prim[i*PRIM_W +: PRIM_W], cand_inst[i*INST_W +: INST_W], cand_type[i*TYPE_W +: TYPE_W]});
          arriving = arriving + 1;
        end
      end
      if (arriving > 0) begin
        slot_ops.push_back(arriving);
      end
      if (arriving > 0 && !status_init_done) begin
        early = early + 1;
      end
      if (slot_ops.size() > QUEUE_DEPTH) begin
        overflow = overflow + 1;
      end

      // one operation leaves per cycle at most, and a slot's credit returns with its last one
      cand_credit <= 1'b0;
      if (slot_ops.size() > 0 && ($urandom % 100) < drain_percent) begin
        slot_ops[0] = slot_ops[0] - 1;
        if (slot_ops[0] == 0) begin
          void'(slot_ops.pop_front());
          cand_credit <= 1'b1;
        end
      end

      // finished rays
      if (hit_credit) begin
        hit_credit_count = hit_credit_count + 1;
      end
      if (hit_credit_count > HIT_CREDITS) begin
        credit_excess = credit_excess + 1;
      end
      if (hit_credit_count > 0 && ($urandom % 100) < hit_percent) begin
        hit_word = {hit_sequence[6:0], 1'($urandom), 1'($urandom), 32'($urandom), 24'($urandom), 20'($urandom)};
        {hit_row, hit_found, hit_terminated, hit_dist, hit_prim, hit_inst} <= hit_word;
        hit_valid <= 1'b1;
        sent.push_back(hit_word);
        hit_credit_count = hit_credit_count - 1;
        hit_sequence = hit_sequence + 1;
      end else begin
        hit_valid <= 1'b0;
      end

      // status pulses
      status_cull <= (cull_requests > 0);
      if (cull_requests > 0) begin
        cull_requests = cull_requests - 1;
      end
      status_error <= error_request;
      error_request = '0;
    end
  end

endmodule
