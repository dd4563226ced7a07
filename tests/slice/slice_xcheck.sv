// Four-state smoke test of one slice (Icarus): no control output is unknown
// after reset, and one ray goes through open, insert, gather, accept and end.
module slice_xcheck;

  import hs_pkg::*;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 core_clk = ~core_clk;

  logic                          alloc_valid = 1'b0;
  logic [ROW_W-1:0]              alloc_row = '0;
  logic [DIST_W-1:0]             alloc_max_dist = '0;
  logic [CAND_LANES-1:0]         cand_valid = '0;
  logic [CAND_LANES-1:0]         cand_hit = '0;
  logic [CAND_LANES-1:0]         cand_last = '0;
  logic [CAND_LANES*ROW_W-1:0]   cand_row = '0;
  logic [CAND_LANES*DIST_W-1:0]  cand_dist = '0;
  logic [CAND_LANES*PRIM_W-1:0]  cand_prim = '0;
  logic [CAND_LANES*INST_W-1:0]  cand_inst = '0;
  logic [CAND_LANES*TYPE_W-1:0]  cand_type = '0;
  logic                          cand_credit;
  logic                          ready_valid;
  logic                          ready_flush;
  logic [ROW_W-1:0]              ready_row;
  logic [SLOT_W-1:0]             ready_slot;
  logic [TYPE_W-1:0]             ready_type;
  logic [LINK_LANES-1:0]         gather_req_valid = '0;
  logic [LINK_LANES*ROW_W-1:0]   gather_req_row = '0;
  logic [LINK_LANES*SLOT_W-1:0]  gather_req_slot = '0;
  logic [LINK_LANES-1:0]         gather_req_credit;
  logic [LINK_LANES-1:0]         gather_rsp_valid;
  logic [LINK_LANES-1:0]         gather_rsp_culled;
  logic [LINK_LANES*DIST_W-1:0]  gather_rsp_dist;
  logic [LINK_LANES*PRIM_W-1:0]  gather_rsp_prim;
  logic [LINK_LANES*INST_W-1:0]  gather_rsp_inst;
  logic [LINK_LANES-1:0]         result_valid = '0;
  logic [LINK_LANES*ROW_W-1:0]   result_row = '0;
  logic [LINK_LANES*SLOT_W-1:0]  result_slot = '0;
  logic [LINK_LANES*ACT_W-1:0]   result_action = '0;
  logic [LINK_LANES*DIST_W-1:0]  result_dist = '0;
  logic                          result_credit;
  logic                          hit_valid;
  logic [ROW_W-1:0]              hit_row;
  logic                          hit_found;
  logic                          hit_terminated;
  logic [DIST_W-1:0]             hit_dist;
  logic [PRIM_W-1:0]             hit_prim;
  logic [INST_W-1:0]             hit_inst;
  logic                          status_init_done;
  logic                          status_cull;
  logic [ERR_W-1:0]              status_error;
  logic [SCAN_SLICE-1:0]         scan_out;

  ray_slice dut (
    .core_clk (core_clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .alloc_valid (alloc_valid), .alloc_row (alloc_row), .alloc_max_dist (alloc_max_dist),
    .cand_valid (cand_valid), .cand_hit (cand_hit), .cand_last (cand_last), .cand_row (cand_row),
    .cand_dist (cand_dist), .cand_prim (cand_prim), .cand_inst (cand_inst), .cand_type (cand_type),
    .cand_credit (cand_credit),
    .ready_valid (ready_valid), .ready_flush (ready_flush), .ready_row (ready_row), .ready_slot (ready_slot),
    .ready_type (ready_type), .ready_credit (1'b0),
    .gather_req_valid (gather_req_valid), .gather_req_row (gather_req_row), .gather_req_slot (gather_req_slot),
    .gather_req_credit (gather_req_credit), .gather_rsp_valid (gather_rsp_valid), .gather_rsp_culled (gather_rsp_culled),
    .gather_rsp_dist (gather_rsp_dist), .gather_rsp_prim (gather_rsp_prim), .gather_rsp_inst (gather_rsp_inst),
    .result_valid (result_valid), .result_row (result_row), .result_slot (result_slot),
    .result_action (result_action), .result_dist (result_dist), .result_credit (result_credit),
    .hit_valid (hit_valid), .hit_row (hit_row), .hit_found (hit_found), .hit_terminated (hit_terminated),
    .hit_dist (hit_dist), .hit_prim (hit_prim), .hit_inst (hit_inst), .hit_credit (1'b0),
    .status_init_done (status_init_done), .status_cull (status_cull), .status_error (status_error)
  );

  integer failures = 0;
  integer hits = 0;
  integer handle_slot = -1;
  integer gather_culled = -1;
  logic   checking = 1'b0;

  // control outputs, checked on every edge once reset has been applied
  wire [11:0] control = {cand_credit, ready_valid, ready_flush, gather_req_credit, gather_rsp_valid,
                         result_credit, hit_valid, status_init_done, status_cull, scan_out[0]};

  always @(posedge core_clk) begin
    if (checking) begin
      if ((^control) === 1'bx || (^status_error) === 1'bx) begin
        failures = failures + 1;
        $display("FAIL %0t: unknown control output %b %b", $time, control, status_error);
      end
      if (ready_valid === 1'b1) begin
        handle_slot = ready_slot;
      end
      if (gather_rsp_valid[0] === 1'b1) begin
        gather_culled = gather_rsp_culled[0];
      end
      if (hit_valid === 1'b1) begin
        hits = hits + 1;
        if ((^{hit_row, hit_found, hit_terminated, hit_dist, hit_prim, hit_inst}) === 1'bx || hit_dist !== 32'd40 || hit_prim !== 24'd7) begin
          failures = failures + 1;
          $display("FAIL %0t: hit %h %b %h %h", $time, hit_row, hit_found, hit_dist, hit_prim);
        end
      end
    end
  end

  task tick;
    begin
      @(posedge core_clk);
      #1;
    end
  endtask

  initial begin
    repeat (3) tick;
    checking = 1'b1;
    tick;
    rst_n = 1'b1;
    while (status_init_done !== 1'b1) tick;

    alloc_valid    = 1'b1;
    alloc_row      = 7'd9;
    alloc_max_dist = 32'd1000;
    cand_valid     = 4'b0001;
    cand_hit       = 4'b0001;
    cand_last      = 4'b0001;
    cand_row[6:0]  = 7'd9;
    cand_dist[31:0] = 32'd50;
    cand_prim[23:0] = 24'd7;
    cand_inst[19:0] = 20'd3;
    tick;
    alloc_valid = 1'b0;
    cand_valid  = 4'b0000;
    while (handle_slot < 0) tick;

    gather_req_valid     = 2'b01;
    gather_req_row[6:0]  = 7'd9;
    gather_req_slot[2:0] = handle_slot[2:0];
    tick;
    gather_req_valid = 2'b00;
    while (gather_culled < 0) tick;

    result_valid         = 2'b01;
    result_row[6:0]      = 7'd9;
    result_slot[2:0]     = handle_slot[2:0];
    result_action[1:0]   = ACT_ACCEPT;
    result_dist[31:0]    = 32'd40;
    tick;
    result_valid = 2'b00;
    repeat (20) tick;

    if (hits != 1 || gather_culled != 0) begin
      failures = failures + 1;
      $display("FAIL: %0d hits, gather culled %0d", hits, gather_culled);
    end
    if (failures != 0) begin
      $display("slice four-state check: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
