// Directed tests of one ray slice, driving its partition ports directly
module slice_tb;

  import hs_pkg::*;
  import slice_pkg::*;

  // clock and reset
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  always #5 core_clk = ~core_clk;

  // slice ports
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
  logic                          ready_credit = 1'b0;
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
  logic                          hit_credit = 1'b0;
  logic                          status_init_done;
  logic                          status_cull;
  logic [ERR_W-1:0]              status_error;
  logic [SCAN_SLICE-1:0]         scan_out;

  ray_slice dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_max_dist    (alloc_max_dist),
    .cand_valid        (cand_valid),
    .cand_hit          (cand_hit),
    .cand_last         (cand_last),
    .cand_row          (cand_row),
    .cand_dist         (cand_dist),
    .cand_prim         (cand_prim),
    .cand_inst         (cand_inst),
    .cand_type         (cand_type),
    .cand_credit       (cand_credit),
    .ready_valid       (ready_valid),
    .ready_flush       (ready_flush),
    .ready_row         (ready_row),
    .ready_slot        (ready_slot),
    .ready_type        (ready_type),
    .ready_credit      (ready_credit),
    .gather_req_valid  (gather_req_valid),
    .gather_req_row    (gather_req_row),
    .gather_req_slot   (gather_req_slot),
    .gather_req_credit (gather_req_credit),
    .gather_rsp_valid  (gather_rsp_valid),
    .gather_rsp_culled (gather_rsp_culled),
    .gather_rsp_dist   (gather_rsp_dist),
    .gather_rsp_prim   (gather_rsp_prim),
    .gather_rsp_inst   (gather_rsp_inst),
    .result_valid      (result_valid),
    .result_row        (result_row),
    .result_slot       (result_slot),
    .result_action     (result_action),
    .result_dist       (result_dist),
    .result_credit     (result_credit),
    .hit_valid         (hit_valid),
    .hit_row           (hit_row),
    .hit_found         (hit_found),
    .hit_terminated    (hit_terminated),
    .hit_dist          (hit_dist),
    .hit_prim          (hit_prim),
    .hit_inst          (hit_inst),
    .hit_credit        (hit_credit),
    .status_init_done  (status_init_done),
    .status_cull       (status_cull),
    .status_error      (status_error)
  );

  // ------------------------------------------------------------ bookkeeping

  int  cycle = 0;
  int  failures = 0;
  int  checks = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // handles and flush markers seen on ready_
  typedef struct {
    int  row;
    int  slot;
    int  shader;
    bit  flush;
    int  at;
  } handle_t;

  handle_t handles [$];
  int      ready_credit_delay = 2;
  int      ready_credit_due [$];

  always @(posedge core_clk) begin
    if (rst_n && ready_valid) begin
      handle_t h;
      h.row    = ready_row;
      h.slot   = ready_slot;
      h.shader = ready_type;
      h.flush  = ready_flush;
      h.at     = cycle;
      handles.push_back(h);
      ready_credit_due.push_back(cycle + ready_credit_delay);
    end
  end

  always @(posedge core_clk) begin
    #1;
    ready_credit = 1'b0;
    if (ready_credit_due.size() > 0 && ready_credit_due[0] <= cycle) begin
      void'(ready_credit_due.pop_front());
      ready_credit = 1'b1;
    end
  end

  // finished rays
  typedef struct {
    int          row;
    bit          found;
    bit          terminated;
    logic [31:0] distance;
    int          prim;
    int          inst;
    int          at;
  } hit_t;

  hit_t hits [$];
  int   hit_credit_due [$];
  bit   hold_hit_credits = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n && hit_valid) begin
      hit_t h;
      h.row        = hit_row;
      h.found      = hit_found;
      h.terminated = hit_terminated;
      h.distance   = hit_dist;
      h.prim       = hit_prim;
      h.inst       = hit_inst;
      h.at         = cycle;
      hits.push_back(h);
      hit_credit_due.push_back(cycle + 2);
    end
  end

  always @(posedge core_clk) begin
    #1;
    hit_credit = 1'b0;
    if (!hold_hit_credits && hit_credit_due.size() > 0 && hit_credit_due[0] <= cycle) begin
      void'(hit_credit_due.pop_front());
      hit_credit = 1'b1;
    end
  end

  // gather responses
  typedef struct {
    bit          culled;
    logic [31:0] distance;
    int          prim;
    int          inst;
    int          at;
  } response_t;

  response_t responses [$];

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int l = 0; l < LINK_LANES; l++) begin
        if (gather_rsp_valid[l]) begin
          response_t r;
          r.culled   = gather_rsp_culled[l];
          r.distance = gather_rsp_dist[l * DIST_W +: DIST_W];
          r.prim     = gather_rsp_prim[l * PRIM_W +: PRIM_W];
          r.inst     = gather_rsp_inst[l * INST_W +: INST_W];
          r.at       = cycle;
          responses.push_back(r);
        end
      end
      check(!(gather_rsp_valid[1] && !gather_rsp_valid[0]), "gather response on lane 1 alone");
    end
  end

  // status pulses
  int errors_seen [ERR_W];
  int culls_seen = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int b = 0; b < ERR_W; b++) begin
        if (status_error[b]) begin
          errors_seen[b]++;
        end
      end
      if (status_cull) begin
        culls_seen++;
      end
    end
  end

  // credits held by the senders
  int cand_credits   = CAND_DEPTH;
  int result_credits = RESULT_DEPTH;
  int gather_credits = GATHER_DEPTH;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cand_credits   <= CAND_DEPTH;
      result_credits <= RESULT_DEPTH;
      gather_credits <= GATHER_DEPTH;
    end else begin
      cand_credits   <= cand_credits + int'(cand_credit) - int'(alloc_valid || (|cand_valid));
      result_credits <= result_credits + int'(result_credit) - $countones(result_valid);
      gather_credits <= gather_credits + $countones(gather_req_credit) - $countones(gather_req_valid);
    end
  end

  // shadow of the ray records, kept from the record write port
  logic [REC_W-1:0] record_shadow [ROWS];

  always @(posedge core_clk) begin
    if (dut.record_wr_en) begin
      record_shadow[dut.record_wr_row] <= dut.record_wr_data[REC_W-1:0];
    end
  end

  // optional trace of one ray: +trace_row=N
  int trace_row = -1;
  initial begin
    void'($value$plusargs("trace_row=%d", trace_row));
  end

  always @(posedge core_clk) begin
    if (trace_row >= 0) begin
      if (dut.issue_valid && dut.issue_op.row == trace_row) begin
        $display("%0d issue kind %0d slot %0d action %0d distance %0d prim %0d last %0d", cycle, dut.issue_op.kind, dut.issue_op.slot, dut.issue_op.action, dut.issue_op.distance, dut.issue_op.prim, dut.issue_op.last);
      end
      if (dut.u_update.s4_valid && dut.u_update.s4_row == trace_row) begin
        $display("%0d   s4 write %0d inserted %0d free %b cull %b error %b out %b culled %b done %b term %b committed %0d found %0d", cycle, dut.u_update.s4_write_en, dut.u_update.s4_inserted, dut.u_update.s4_free_mask, dut.u_update.s4_cull_mask, dut.u_update.s4_error, dut.u_update.s4_state.outstanding, dut.u_update.s4_state.culled, dut.u_update.s4_state.done, dut.u_update.s4_state.done_term, dut.u_update.s4_state.distance, dut.u_update.s4_state.found);
      end
      for (int l = 0; l < LINK_LANES; l++) begin
        if (gather_req_valid[l] && gather_req_row[l * ROW_W +: ROW_W] == trace_row) begin
          $display("%0d gather slot %0d", cycle, gather_req_slot[l * SLOT_W +: SLOT_W]);
        end
        if (result_valid[l] && result_row[l * ROW_W +: ROW_W] == trace_row) begin
          $display("%0d result slot %0d action %0d distance %0d", cycle, result_slot[l * SLOT_W +: SLOT_W], result_action[l * ACT_W +: ACT_W], result_dist[l * DIST_W +: DIST_W]);
        end
      end
    end
  end

  // cycles at which operations of each ray enter the update pipeline
  int issued_at [int][$];

  always @(posedge core_clk) begin
    if (rst_n && dut.issue_valid) begin
      issued_at[int'(dut.issue_op.row)].push_back(cycle);
    end
  end

  // ------------------------------------------------------------ drivers

  task automatic tick(input int n = 1);
    repeat (n) @(posedge core_clk);
    #1;
  endtask

  typedef struct {
    bit          hit;
    bit          last;
    int          row;
    logic [31:0] distance;
    int          prim;
    int          inst;
    int          shader;
  } lane_t;

  // one cycle's transfer: an optional open and up to four lanes
  task automatic send(input bit open, input int open_row, input logic [31:0] open_dist, input lane_t lanes [$]);
    while (cand_credits == 0) tick();
    alloc_valid    = open;
    alloc_row      = ROW_W'(open_row);
    alloc_max_dist = open_dist;
    cand_valid     = '0;
    cand_hit       = '0;
    cand_last      = '0;
    for (int l = 0; l < lanes.size(); l++) begin
      cand_valid[l] = 1'b1;
      cand_hit[l]   = lanes[l].hit;
      cand_last[l]  = lanes[l].last;
      cand_row[l * ROW_W +: ROW_W]     = ROW_W'(lanes[l].row);
      cand_dist[l * DIST_W +: DIST_W]  = lanes[l].distance;
      cand_prim[l * PRIM_W +: PRIM_W]  = PRIM_W'(lanes[l].prim);
      cand_inst[l * INST_W +: INST_W]  = INST_W'(lanes[l].inst);
      cand_type[l * TYPE_W +: TYPE_W]  = TYPE_W'(lanes[l].shader);
    end
    tick();
    alloc_valid = 1'b0;
    cand_valid  = '0;
  endtask

  function automatic lane_t candidate(input int row, input logic [31:0] distance, input int prim, input int inst, input int shader, input bit last = 1'b0);
    lane_t l;
    l.hit      = 1'b1;
    l.last     = last;
    l.row      = row;
    l.distance = distance;
    l.prim     = prim;
    l.inst     = inst;
    l.shader   = shader;
    return l;
  endfunction

  function automatic lane_t ray_end(input int row);
    lane_t l;
    l.hit      = 1'b0;
    l.last     = 1'b1;
    l.row      = row;
    l.distance = '0;
    l.prim     = 0;
    l.inst     = 0;
    l.shader   = 0;
    return l;
  endfunction

  task automatic open_ray(input int row, input logic [31:0] max_dist);
    lane_t none [$];
    send(1'b1, row, max_dist, none);
  endtask

  task automatic send_lanes(input lane_t lanes [$]);
    send(1'b0, 0, '0, lanes);
  endtask

  typedef struct {
    int          row;
    int          slot;
    int          action;
    logic [31:0] distance;
  } result_t;

  // up to two results or drops in one cycle
  task automatic send_results(input result_t list [$]);
    while (result_credits < list.size()) tick();
    result_valid = '0;
    for (int l = 0; l < list.size(); l++) begin
      result_valid[l] = 1'b1;
      result_row[l * ROW_W +: ROW_W]     = ROW_W'(list[l].row);
      result_slot[l * SLOT_W +: SLOT_W]  = SLOT_W'(list[l].slot);
      result_action[l * ACT_W +: ACT_W]  = ACT_W'(list[l].action);
      result_dist[l * DIST_W +: DIST_W]  = list[l].distance;
    end
    tick();
    result_valid = '0;
  endtask

  task automatic send_result(input int row, input int slot, input int action, input logic [31:0] distance);
    result_t r [$];
    result_t one;
    one.row      = row;
    one.slot     = slot;
    one.action   = action;
    one.distance = distance;
    r.push_back(one);
    send_results(r);
  endtask

  task automatic send_gathers(input int rows [$], input int slots [$]);
    while (gather_credits < rows.size()) tick();
    gather_req_valid = '0;
    for (int l = 0; l < rows.size(); l++) begin
      gather_req_valid[l] = 1'b1;
      gather_req_row[l * ROW_W +: ROW_W]    = ROW_W'(rows[l]);
      gather_req_slot[l * SLOT_W +: SLOT_W] = SLOT_W'(slots[l]);
    end
    tick();
    gather_req_valid = '0;
  endtask

  // wait until the update pipeline is empty and every handle is out
  task automatic settle();
    tick(16);
  endtask

  // slot of the n-th handle of a ray seen so far
  function automatic int slot_of(input int row, input int n);
    int seen = 0;
    foreach (handles[i]) begin
      if (!handles[i].flush && handles[i].row == row) begin
        if (seen == n) begin
          return handles[i].slot;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int handle_count(input int row);
    int seen = 0;
    foreach (handles[i]) begin
      if (!handles[i].flush && handles[i].row == row) begin
        seen++;
      end
    end
    return seen;
  endfunction

  function automatic int flush_count(input int row);
    int seen = 0;
    foreach (handles[i]) begin
      if (handles[i].flush && handles[i].row == row) begin
        seen++;
      end
    end
    return seen;
  endfunction

  function automatic int find_hit(input int row);
    foreach (hits[i]) begin
      if (hits[i].row == row) begin
        return i;
      end
    end
    return -1;
  endfunction

  // record fields of a row
  function automatic int slot_state(input int row, input int slot);
    return int'(record_shadow[row][REC_STATES + slot * STATE_W +: STATE_W]);
  endfunction

  function automatic int slot_rank(input int row, input int slot);
    return int'(record_shadow[row][REC_RANKS + slot * SLOT_W +: SLOT_W]);
  endfunction

  function automatic logic [31:0] committed(input int row);
    return record_shadow[row][REC_DIST +: DIST_W];
  endfunction

  function automatic bit ray_open(input int row);
    return record_shadow[row][REC_OPEN];
  endfunction

  // ------------------------------------------------------------ tests

  `include "slice_tests.svh"

  initial begin
    int start;
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    start = cycle;
    while (!status_init_done) tick();
    $display("FIGURE sweep_cycles %0d", cycle - start);
    check(cycle - start == SWEEP_EXPECTED, $sformatf("sweep takes %0d cycles", cycle - start));
    run_tests();
    settle();
    $display("checks %0d failures %0d (PENDING %0d)", checks, failures, PENDING);
    if (failures != 0) begin
      $fatal(1, "slice tests failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
