// Directed tests of the batch partition with four slice stand-ins and a shader stand-in
module batch_tb;
  import hs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KEYS          = SLICES * ROWS * PENDING;
  localparam int LINK_CREDITS  = 8;
  localparam int GATHER_BUFFER = 8;
  localparam int RESULT_BUFFER = 8;

  // DUT ports
  logic                                core_clk;
  logic                                rst_n;
  logic                                scan_en;
  logic [SCAN_BATCH-1:0]               scan_in;
  logic [SCAN_BATCH-1:0]               scan_out;
  logic [FLUSH_W-1:0]                  cfg_flush_cycles;
  logic                                cfg_run;
  logic                                status_batch;
  logic                                status_error;
  logic [SLICES-1:0]                   ready_valid;
  logic [SLICES-1:0]                   ready_flush;
  logic [SLICES*ROW_W-1:0]             ready_row;
  logic [SLICES*SLOT_W-1:0]            ready_slot;
  logic [SLICES*TYPE_W-1:0]            ready_type;
  logic [SLICES-1:0]                   ready_credit;
  logic [SLICES*LINK_LANES-1:0]        gather_req_valid;
  logic [SLICES*LINK_LANES*ROW_W-1:0]  gather_req_row;
  logic [SLICES*LINK_LANES*SLOT_W-1:0] gather_req_slot;
  logic [SLICES*LINK_LANES-1:0]        gather_req_credit;
  logic [SLICES*LINK_LANES-1:0]        gather_rsp_valid;
  logic [SLICES*LINK_LANES-1:0]        gather_rsp_culled;
  logic [SLICES*LINK_LANES*DIST_W-1:0] gather_rsp_dist;
  logic [SLICES*LINK_LANES*PRIM_W-1:0] gather_rsp_prim;
  logic [SLICES*LINK_LANES*INST_W-1:0] gather_rsp_inst;
  logic [SLICES*LINK_LANES-1:0]        result_valid;
  logic [SLICES*LINK_LANES*ROW_W-1:0]  result_row;
  logic [SLICES*LINK_LANES*SLOT_W-1:0] result_slot;
  logic [SLICES*LINK_LANES*ACT_W-1:0]  result_action;
  logic [SLICES*LINK_LANES*DIST_W-1:0] result_dist;
  logic [SLICES-1:0]                   result_credit;
  logic                                disp_valid;
  logic                                disp_ready;
  logic [TYPE_W-1:0]                   disp_type;
  logic                                disp_first;
  logic                                disp_last;
  logic [DISP_LANES-1:0]               disp_lane_valid;
  logic [DISP_LANES*RAY_W-1:0]         disp_ray;
  logic [DISP_LANES*SLOT_W-1:0]        disp_slot;
  logic [DISP_LANES*DIST_W-1:0]        disp_dist;
  logic [DISP_LANES*PRIM_W-1:0]        disp_prim;
  logic [DISP_LANES*INST_W-1:0]        disp_inst;
  logic [RES_LANES-1:0]                res_valid;
  logic                                res_ready;
  logic [RES_LANES*RAY_W-1:0]          res_ray;
  logic [RES_LANES*SLOT_W-1:0]         res_slot;
  logic [RES_LANES*ACT_W-1:0]          res_action;
  logic [RES_LANES*DIST_W-1:0]         res_dist;

  batch_partition dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #0.588 core_clk = !core_clk;
  end

  // handle table: 0 free, 1 on its way to the queue, 2 dispatched, 3 result sent
  int          key_state [KEYS];
  int          key_type [KEYS];
  bit          key_culled [KEYS];
  bit          key_gathered [KEYS];
  logic [31:0] key_dist [KEYS];
  logic [23:0] key_prim [KEYS];
  logic [19:0] key_inst [KEYS];
  int          key_sent [KEYS];
  int          key_beats [KEYS];

  // slice stand-ins
  typedef struct {bit flush; int key; int row;} ready_item_t;
  typedef struct {int key; int due;} gather_item_t;
  typedef struct {int row; int slot; int action; logic [31:0] distance;} result_item_t;
  ready_item_t  send_queue [SLICES][$];
  gather_item_t gather_queue [SLICES][$];
  result_item_t expect_queue [SLICES][$];
  int           ready_credits [SLICES];
  int           gather_owed [SLICES];
  int           gather_held [SLICES];
  int           result_held [SLICES];

  // shader stand-in
  typedef struct {int key; int action; logic [31:0] distance; int due;} shader_item_t;
  shader_item_t shader_queue [$];
  logic [RES_LANES-1:0] res_illegal;
  bit                   row_taken;
  int  disp_ready_percent;
  int  gather_latency_max;
  int  illegal_percent;
  int  gather_credit_percent;
  int  result_credit_percent;

  // observations
  int  cycle;
  int  errors;
  int  beats;
  int  batches;
  int  batch_pulses;
  int  error_pulses;
  int  error_expected;
  int  lanes_dispatched;
  int  drops_seen;
  int  results_forwarded;
  bit  in_batch;
  int  batch_type;
  int  batch_lanes;
  int  batch_beats;
  int  last_batch_lanes [$];
  int  last_batch_beats [$];
  int  batch_types [$];
  int  first_disp_cycle;
  int  result_latency_min;
  int  res_taken_cycle [KEYS];
  int  wait_max;
  int  single_type;
  bit  hold_results;
  int  result_latency_max;
  int  gather_req_cycle;
  int  gather_rsp_cycle;
  int  beats_ahead_max;
  int  stall_left;
  int  last_row [SLICES];
  bit  stall_mode;
  bit  cfg_run_before;
  string test_name;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic int key_of(input int slice, input int row, input int slot);
    return slice * ROWS * PENDING + row * PENDING + slot;
  endfunction

  // queue a new handle of a slice, of any row or of a given one; returns its key
  function automatic int new_handle(input int slice, input int shader_type, input bit culled, input int row = -1);
    int key;
    for (int tries = 0; tries < 4096; tries++) begin
      key = key_of(slice, row < 0 ? $urandom_range(ROWS - 1) : row, $urandom_range(PENDING - 1));
      if (key_state[key] == 0) begin
        key_state[key]    = 1;
        key_type[key]     = shader_type;
        key_culled[key]   = culled;
        key_gathered[key] = 1'b0;
        key_dist[key]     = $urandom;
        key_prim[key]     = 24'($urandom);
        key_inst[key]     = 20'($urandom);
        send_queue[slice].push_back('{flush: 1'b0, key: key, row: 0});
        return key;
      end
    end
    return -1;
  endfunction

  function automatic void new_marker(input logic [1:0] slice, input int row);
    send_queue[slice].push_back('{flush: 1'b1, key: 0, row: row});
  endfunction

  function automatic int row_of(input int key);
    return (key / PENDING) % ROWS;
  endfunction

  function automatic int live_keys();
    int live = 0;
    for (int k = 0; k < KEYS; k++) begin
      if (key_state[k] != 0) begin
        live++;
      end
    end
    return live;
  endfunction

  // everything happens at the falling edge: outputs of this cycle are seen,
  // inputs for this cycle are driven, and transfers at the next edge are logged
  initial forever begin
    @(negedge core_clk);
    if (rst_n) begin
      cycle++;
      observe_ready_link();
      observe_gather_link();
      observe_result_link();
      observe_status();
      drive_ready_link();
      drive_gather_link();
      drive_result_credit();
      drive_dispatch_ready();
      observe_dispatch();
      drive_results();
    end
  end

  task automatic observe_ready_link();
    for (int s = 0; s < SLICES; s++) begin
      if (ready_credit[s]) begin
        ready_credits[s]++;
        if (ready_credits[s] > LINK_CREDITS) begin
          fail($sformatf("slice %0d got more ready_ credits than it sent entries", s));
        end
      end
    end
  endtask

  task automatic drive_ready_link();
    for (int s = 0; s < SLICES; s++) begin
      ready_valid[s] = 1'b0;
      ready_flush[s] = 1'b0;
      if (ready_credits[s] > 0 && send_queue[s].size() > 0) begin
        ready_item_t item;
        item = send_queue[s].pop_front();
        ready_credits[s]--;
        if (item.flush) begin
          ready_flush[s] = 1'b1;
          ready_row[s*ROW_W +: ROW_W] = ROW_W'(item.row);
        end else begin
          ready_valid[s] = 1'b1;
          ready_row[s*ROW_W +: ROW_W]    = ROW_W'((item.key / PENDING) % ROWS);
          ready_slot[s*SLOT_W +: SLOT_W] = SLOT_W'(item.key % PENDING);
          ready_type[s*TYPE_W +: TYPE_W] = TYPE_W'(key_type[item.key]);
          key_sent[item.key] = cycle;
        end
      end
    end
  endtask

  task automatic observe_gather_link();
    for (int s = 0; s < SLICES; s++) begin
      int due;
      due = 0;
      for (int q = 0; q < LINK_LANES; q++) begin
        int lane;
        int key;
        lane = 2 * s + q;
        if (gather_req_valid[lane]) begin
          key = key_of(s, int'(gather_req_row[lane*ROW_W +: ROW_W]), int'(gather_req_slot[lane*SLOT_W +: SLOT_W]));
          if (key_state[key] != 1 || key_gathered[key]) begin
            fail($sformatf("gather for key %0d in state %0d, gathered %0d", key, key_state[key], key_gathered[key]));
          end
          key_gathered[key] = 1'b1;
          key_beats[key]    = beats;
          gather_req_cycle  = cycle;
          gather_owed[s]++;
          gather_held[s]++;
          if (gather_held[s] > GATHER_BUFFER) begin
            fail($sformatf("slice %0d gather requests beyond credits", s));
          end
          due = cycle + 2 + $urandom_range(gather_latency_max);
          if (gather_queue[s].size() > 0 && gather_queue[s][$].due > due) begin
            due = gather_queue[s][$].due;
          end
          gather_queue[s].push_back('{key: key, due: due});
        end
      end
    end
  endtask

  task automatic drive_gather_link();
    for (int s = 0; s < SLICES; s++) begin
      // request buffer drains up to two a cycle
      for (int q = 0; q < LINK_LANES; q++) begin
        gather_req_credit[2*s+q] = 1'b0;
        if (gather_owed[s] > 0 && $urandom_range(99) < gather_credit_percent) begin
          gather_req_credit[2*s+q] = 1'b1;
          gather_owed[s]--;
          gather_held[s]--;
        end
      end
      // responses in request order, up to two a cycle
      for (int q = 0; q < LINK_LANES; q++) begin
        int lane;
        lane = 2 * s + q;
        gather_rsp_valid[lane]  = 1'b0;
        gather_rsp_culled[lane] = 1'b0;
        if (gather_queue[s].size() > 0 && gather_queue[s][0].due <= cycle) begin
          gather_item_t item;
          item = gather_queue[s].pop_front();
          gather_rsp_valid[lane]                 = 1'b1;
          gather_rsp_cycle                       = cycle;
          gather_rsp_culled[lane]                = key_culled[item.key];
          gather_rsp_dist[lane*DIST_W +: DIST_W] = key_culled[item.key] ? '1 : key_dist[item.key];
          gather_rsp_prim[lane*PRIM_W +: PRIM_W] = key_prim[item.key];
          gather_rsp_inst[lane*INST_W +: INST_W] = key_inst[item.key];
        end
      end
    end
  endtask

  task automatic observe_result_link();
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < LINK_LANES; q++) begin
        int lane;
        int key;
        int action;
        lane = 2 * s + q;
        if (!result_valid[lane] && q == 0 && result_valid[lane+1]) begin
          fail("result_ entry 1 valid without entry 0");
        end
        if (result_valid[lane]) begin
          result_held[s]++;
          if (result_held[s] > RESULT_BUFFER) begin
            fail($sformatf("slice %0d results beyond credits", s));
          end
          key    = key_of(s, int'(result_row[lane*ROW_W +: ROW_W]), int'(result_slot[lane*SLOT_W +: SLOT_W]));
          action = int'(result_action[lane*ACT_W +: ACT_W]);
          if (action == int'(ACT_DROP)) begin
            drops_seen++;
            if (key_state[key] != 1 || !key_culled[key] || !key_gathered[key]) begin
              fail($sformatf("drop for key %0d in state %0d culled %0d", key, key_state[key], key_culled[key]));
            end
            key_state[key] = 0;
          end else begin
            result_item_t expected;
            results_forwarded++;
            if (expect_queue[s].size() == 0) begin
              fail($sformatf("unexpected result on slice %0d", s));
            end else begin
              expected = expect_queue[s].pop_front();
              if (expected.row != int'(result_row[lane*ROW_W +: ROW_W]) || expected.slot != int'(result_slot[lane*SLOT_W +: SLOT_W])
                  || expected.action != action || expected.distance != result_dist[lane*DIST_W +: DIST_W]) begin
                fail($sformatf("result on slice %0d out of order or wrong: row %0d slot %0d action %0d", s, result_row[lane*ROW_W +: ROW_W], result_slot[lane*SLOT_W +: SLOT_W], action));
              end
              if (cycle - res_taken_cycle[key] < result_latency_min) begin
                result_latency_min = cycle - res_taken_cycle[key];
              end
              if (cycle - res_taken_cycle[key] > result_latency_max) begin
                result_latency_max = cycle - res_taken_cycle[key];
              end
            end
            if (key_state[key] != 3) begin
              fail($sformatf("result for key %0d in state %0d", key, key_state[key]));
            end
            key_state[key] = 0;
          end
        end
      end
    end
  endtask

  task automatic drive_result_credit();
    for (int s = 0; s < SLICES; s++) begin
      result_credit[s] = 1'b0;
      if (result_held[s] > 0 && $urandom_range(99) < result_credit_percent) begin
        result_credit[s] = 1'b1;
        result_held[s]--;
      end
    end
  endtask

  task automatic observe_dispatch();
    if (disp_valid && disp_ready) begin
      int lanes = 0;
      beats++;
      if (first_disp_cycle < 0) begin
        first_disp_cycle = cycle;
      end
      if (disp_first == in_batch) begin
        fail($sformatf("disp_first %0d inside batch %0d", disp_first, in_batch));
      end
      if (disp_first) begin
        in_batch    = 1'b1;
        batch_type  = int'(disp_type);
        batch_lanes = 0;
        batch_beats = 0;
      end else if (batch_type != int'(disp_type)) begin
        fail("shader type changed inside a batch");
      end
      for (int j = 0; j < DISP_LANES; j++) begin
        if (disp_lane_valid[j]) begin
          int key;
          int row;
          int slice;
          lanes++;
          slice = int'(disp_ray[j*RAY_W +: 2]);
          row   = int'(disp_ray[j*RAY_W + 2 +: ROW_W]);
          key   = key_of(slice, row, int'(disp_slot[j*SLOT_W +: SLOT_W]));
          if (key_state[key] != 1 || !key_gathered[key] || key_culled[key]) begin
            fail($sformatf("dispatch of key %0d in state %0d culled %0d", key, key_state[key], key_culled[key]));
          end
          if (key_type[key] != int'(disp_type) || key_dist[key] != disp_dist[j*DIST_W +: DIST_W]
              || key_prim[key] != disp_prim[j*PRIM_W +: PRIM_W] || key_inst[key] != disp_inst[j*INST_W +: INST_W]) begin
            fail($sformatf("dispatch of key %0d carries wrong fields", key));
          end
          if (beats - 1 - key_beats[key] > beats_ahead_max) begin
            beats_ahead_max = beats - 1 - key_beats[key];
          end
          if (beats - 1 - key_beats[key] > batch_pkg::STORE_BEATS) begin
            fail($sformatf("key %0d left %0d beats after its gather", key, beats - 1 - key_beats[key]));
          end
          if (cycle - key_sent[key] > wait_max) begin
            wait_max = cycle - key_sent[key];
          end
          key_state[key] = 2;
          lanes_dispatched++;
          begin
            int action;
            action = $urandom_range(2);
            shader_queue.push_back('{key: key, action: action, distance: $urandom, due: cycle + 2 + $urandom_range(12)});
          end
        end
      end
      if (lanes == 0) begin
        fail("beat without a lane");
      end
      batch_lanes += lanes;
      batch_beats++;
      if (disp_last) begin
        in_batch = 1'b0;
        batches++;
        last_batch_lanes.push_back(batch_lanes);
        batch_types.push_back(batch_type);
        last_batch_beats.push_back(batch_beats);
        if (batch_lanes > 32 || batch_beats > 4) begin
          fail($sformatf("batch of %0d lanes in %0d beats", batch_lanes, batch_beats));
        end
      end
    end
  endtask

  task automatic drive_dispatch_ready();
    if (stall_mode) begin
      // runs of 1 to 60 cycles, low or high
      if (stall_left == 0) begin
        stall_left = 1 + $urandom_range(59);
        disp_ready = $urandom_range(1) == 1;
      end
      stall_left--;
    end else begin
      disp_ready = $urandom_range(99) < disp_ready_percent;
    end
  endtask

  task automatic drive_results();
    if (!cfg_run_before && res_ready) begin
      fail("res_ready high while cfg_run is low");
    end
    cfg_run_before = cfg_run;

    // build the next row once the last one has gone
    if (row_taken) begin
      res_valid   = '0;
      res_illegal = '0;
      row_taken   = 1'b0;
    end
    if (res_valid == '0 && !hold_results) begin
      int want;
      want = 1 + $urandom_range(RES_LANES - 1);
      for (int i = 0; i < RES_LANES; i++) begin
        if (want > 0 && shader_queue.size() > 0 && shader_queue[0].due <= cycle) begin
          shader_item_t item;
          item = shader_queue.pop_front();
          res_valid[i]                  = 1'b1;
          res_ray[i*RAY_W +: RAY_W]     = {ROW_W'((item.key / PENDING) % ROWS), 2'(item.key / (ROWS * PENDING))};
          res_slot[i*SLOT_W +: SLOT_W]  = SLOT_W'(item.key % PENDING);
          res_action[i*ACT_W +: ACT_W]  = ACT_W'(item.action);
          res_dist[i*DIST_W +: DIST_W]  = item.distance;
          want--;
        end else if (want > 0 && $urandom_range(99) < illegal_percent) begin
          res_valid[i]                  = 1'b1;
          res_illegal[i]                = 1'b1;
          res_ray[i*RAY_W +: RAY_W]     = RAY_W'($urandom);
          res_slot[i*SLOT_W +: SLOT_W]  = SLOT_W'($urandom);
          res_action[i*ACT_W +: ACT_W]  = ACT_DROP;
          res_dist[i*DIST_W +: DIST_W]  = $urandom;
          want--;
        end
      end
    end

    // the row on res_ now is taken at the next edge when res_ready is high now
    if (res_valid != '0 && res_ready) begin
      for (int i = 0; i < RES_LANES; i++) begin
        if (res_valid[i] && !res_illegal[i]) begin
          logic [11:0] key;
          int slice;
          slice = int'(res_ray[i*RAY_W +: 2]);
          key   = 12'(key_of(slice, int'(res_ray[i*RAY_W + 2 +: ROW_W]), int'(res_slot[i*SLOT_W +: SLOT_W])));
          expect_queue[slice].push_back('{row: int'(res_ray[i*RAY_W + 2 +: ROW_W]), slot: int'(res_slot[i*SLOT_W +: SLOT_W]), action: int'(res_action[i*ACT_W +: ACT_W]), distance: res_dist[i*DIST_W +: DIST_W]});
          key_state[key]       = 3;
          res_taken_cycle[key] = cycle;
        end
      end
      if (res_illegal != '0) begin
        error_expected++;
      end
      row_taken = 1'b1;
    end
  endtask

  task automatic observe_status();
    if (status_batch) begin
      batch_pulses++;
    end
    if (status_error) begin
      error_pulses++;
    end
    if (scan_out != '0) begin
      fail("scan_out not tied low");
    end
  endtask

  task automatic clear_model();
    for (int k = 0; k < KEYS; k++) begin
      key_state[k]    = 0;
      key_gathered[k] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      send_queue[s].delete();
      gather_queue[s].delete();
      expect_queue[s].delete();
      ready_credits[s] = LINK_CREDITS;
      gather_owed[s]   = 0;
      gather_held[s]   = 0;
      result_held[s]   = 0;
    end
    shader_queue.delete();
    ready_valid       = '0;
    ready_flush       = '0;
    gather_req_credit = '0;
    gather_rsp_valid  = '0;
    result_credit     = '0;
    res_valid         = '0;
    res_illegal       = '0;
    row_taken         = 1'b0;
    in_batch          = 1'b0;
  endtask

  task automatic reset_dut(input int cycles, input bit early_handle);
    rst_n   = 1'b0;
    cfg_run = 1'b0;
    clear_model();
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge core_clk);
      #0.1;
      // The reset passes two registers inside, so it has taken effect after
      // the third edge, and after the second at disp_valid and res_ready.
      if (edge_count >= 2 && (disp_valid || res_ready)) begin
        fail("disp_valid or res_ready high after the second edge of reset");
      end
      if (edge_count >= 3 && (result_valid != '0 || gather_req_valid != '0 || ready_credit != '0 || status_batch || status_error)) begin
        fail("an output is active during reset");
      end
    end
    rst_n = 1'b1;
    // a handle and a marker in the first cycle after the reset ends, which is
    // the cycle ahead of the third edge that samples rst_n high
    if (early_handle) begin
      repeat (2) @(posedge core_clk);
      #0.1;
      first_disp_cycle = -1;
      new_marker(1, row_of(new_handle(1, 2, 1'b0)));
    end
    // the slices sweep their rows before cfg_run rises
    repeat (20) @(posedge core_clk);
    #0.1;
    cfg_run = 1'b1;
  endtask

  task automatic run_until_idle(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge core_clk);
      if (live_keys() == 0 && res_valid == '0) begin
        break;
      end
    end
    repeat (20) @(posedge core_clk);
    if (live_keys() != 0) begin
      fail($sformatf("%0d handles still live after %0d cycles", live_keys(), limit));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // tests
  task automatic test_full();
    cfg_flush_cycles = 12'd4095;
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        void'(new_handle(s, 3, 1'b0));
      end
    end
    wait_cycles(200);
    if (batches != 1 || last_batch_lanes[0] != 32 || last_batch_beats[0] != 4) begin
      fail($sformatf("full batch: %0d batches, %0d lanes", batches, batches > 0 ? last_batch_lanes[0] : 0));
    end
    $display("FIGURE full_batch_first_beat_cycle %0d", first_disp_cycle);
    run_until_idle(500);

    // 31 handles, then the 32nd much later: the batch goes out full before the flush time
    for (int n = 0; n < 31; n++) begin
      void'(new_handle(0, 7, 1'b0));
    end
    wait_cycles(100);
    void'(new_handle(0, 7, 1'b0));
    wait_cycles(100);
    if (batches != 2 || last_batch_lanes[1] != 32) begin
      fail($sformatf("batch filled one by one: %0d batches", batches));
    end

    // two full batches of every type wait together: round robin over the types
    disp_ready_percent = 0;
    for (int t = 0; t < TYPES; t++) begin
      for (int n = 0; n < 16; n++) begin
        for (int s = 0; s < SLICES; s++) begin
          void'(new_handle(s, t, 1'b0));
        end
      end
    end
    wait_cycles(1000);
    disp_ready_percent = 100;
    run_until_idle(2000);
    if (batch_types.size() != 18) begin
      fail($sformatf("%0d batches for 16 full ones", batch_types.size() - 2));
    end else begin
      // the first two picks come before every type is released
      for (int i = 4; i < 11; i++) begin
        for (int j = i + 1; j < 11; j++) begin
          if (batch_types[i] == batch_types[j]) begin
            fail($sformatf("type %0d served twice before type order came round", batch_types[i]));
          end
        end
      end
    end
  endtask

  function automatic bit all_waiting(input int keys [$]);
    foreach (keys[i]) begin
      if (key_state[keys[i]] != 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A marker closes only the filling buffers that hold a handle of its
  // {slice, row}, with exactly the handles taken ahead of it.
  task automatic test_flush();
    int marker_cycle;
    int ray_one [$];
    int ray_two [$];
    int same_row [$];
    int other [$];
    int later [$];
    cfg_flush_cycles = 12'd4095;

    // slice 0 row 5 in type 1, slice 0 row 6 in types 1 and 2, slice 1 row 5
    // in type 3 and slice 2 row 9 in type 4
    for (int n = 0; n < 3; n++) begin
      ray_one.push_back(new_handle(0, 1, 1'b0, 5));
    end
    for (int n = 0; n < 2; n++) begin
      ray_two.push_back(new_handle(0, 1, 1'b0, 6));
    end
    for (int n = 0; n < 3; n++) begin
      ray_two.push_back(new_handle(0, 2, 1'b0, 6));
    end
    for (int n = 0; n < 4; n++) begin
      same_row.push_back(new_handle(1, 3, 1'b0, 5));
    end
    for (int n = 0; n < 2; n++) begin
      other.push_back(new_handle(2, 4, 1'b0, 9));
    end
    wait_cycles(20);
    marker_cycle = cycle + 2;
    new_marker(0, 5);
    for (int n = 0; n < 3; n++) begin
      later.push_back(new_handle(0, 1, 1'b0, 5));
    end
    wait_cycles(100);
    if (batches != 1 || last_batch_lanes[0] != 5 || batch_types[0] != 1) begin
      fail($sformatf("marker of slice 0 row 5 released %0d batches", batches));
    end
    if (!all_waiting(later)) begin
      fail("a handle queued after the marker was released by it");
    end
    if (!all_waiting(same_row) || !all_waiting(other) || key_state[ray_two[2]] != 1) begin
      fail("a marker released a type that holds none of its ray's handles");
    end
    $display("FIGURE ready_to_disp_after_marker_cycles %0d", first_disp_cycle - marker_cycle);

    // the same row of another slice is another ray
    new_marker(1, 5);
    wait_cycles(100);
    if (batches != 2 || last_batch_lanes[1] != 4 || batch_types[1] != 3) begin
      fail($sformatf("marker of slice 1 row 5: %0d batches", batches));
    end

    // row 6 has handles left only in type 2, and a ray with none releases nothing
    new_marker(0, 6);
    new_marker(3, 0);
    wait_cycles(100);
    if (batches != 3 || last_batch_lanes[2] != 3 || batch_types[2] != 2) begin
      fail($sformatf("marker of slice 0 row 6: %0d batches", batches));
    end
    if (!all_waiting(later) || !all_waiting(other)) begin
      fail("a marker released handles of other rays' types");
    end

    // markers of two slices in the same cycle both count
    new_marker(0, 5);
    new_marker(2, 9);
    run_until_idle(500);
    if (batches != 5) begin
      fail($sformatf("two markers at once: %0d batches", batches));
    end

    // a marker right behind its ray's handle, while the handle is still in the write port
    first_disp_cycle = -1;
    for (int n = 0; n < 6; n++) begin
      void'(new_handle(3, 7, 1'b0, 20));
    end
    void'(new_handle(3, 6, 1'b0, 21));
    new_marker(3, 21);
    wait_cycles(100);
    if (batches != 6 || last_batch_lanes[5] != 1 || batch_types[5] != 6) begin
      fail($sformatf("marker behind its handle: %0d batches", batches));
    end
    new_marker(3, 20);
    run_until_idle(500);
    if (batches != 7 || last_batch_lanes[6] != 6) begin
      fail($sformatf("marker for type 7: %0d batches", batches));
    end

    // Type 6 fills buffer 1, then buffer 0 again, where entry 0 still holds
    // the released handle of row 21. A marker for row 21 right behind a new
    // handle that overwrites that entry must not find the old one.
    new_marker(3, row_of(new_handle(3, 6, 1'b0, 22)));
    run_until_idle(500);
    void'(new_handle(3, 6, 1'b0, 23));
    new_marker(3, 21);
    wait_cycles(100);
    if (batches != 8) begin
      fail($sformatf("marker found a handle that has left: %0d batches", batches));
    end
    new_marker(3, 23);
    run_until_idle(500);
    if (batches != 9) begin
      fail($sformatf("marker for row 23: %0d batches", batches));
    end

    // the same through the odd write port: the handle behind the marker is the second of its type
    void'(new_handle(2, 5, 1'b0, 30));
    wait_cycles(20);
    new_marker(2, row_of(new_handle(2, 5, 1'b0, 31)));
    wait_cycles(100);
    if (batches != 10 || last_batch_lanes[9] != 2) begin
      fail($sformatf("marker behind its handle in the odd half: %0d batches", batches));
    end

    // the ray's only handle in the last beat of a nearly full buffer
    for (int n = 0; n < 29; n++) begin
      void'(new_handle(1, 0, 1'b0, 40 + n % 8));
    end
    void'(new_handle(1, 0, 1'b0, 60));
    wait_cycles(60);
    new_marker(1, 60);
    wait_cycles(100);
    if (batches != 11 || last_batch_lanes[10] != 30 || batch_types[10] != 0) begin
      fail($sformatf("marker for a handle in the last beat: %0d batches", batches));
    end
  endtask

  task automatic test_single_marker_latency();
    int start;
    cfg_flush_cycles   = 12'd4095;
    gather_latency_max = 0;
    first_disp_cycle   = -1;
    start = cycle + 1;
    new_marker(2, row_of(new_handle(2, 6, 1'b0)));
    wait_cycles(60);
    // cycles counted between the cycles in which each is on its port
    $display("FIGURE ready_to_gather_req_cycles %0d", gather_req_cycle - start);
    $display("FIGURE gather_rsp_to_disp_cycles %0d", first_disp_cycle - gather_rsp_cycle);
    $display("FIGURE ready_to_disp_cycles %0d", first_disp_cycle - start);
    run_until_idle(200);
  endtask

  task automatic test_timeout();
    int start;
    int took [3];
    int limit [3] = '{40, 1, 0};
    // a fixed gather latency, so the flush time is the only difference
    gather_latency_max = 0;
    for (int n = 0; n < 3; n++) begin
      cfg_flush_cycles = 12'(limit[n]);
      wait_cycles(4);
      first_disp_cycle = -1;
      start = cycle + 1;
      void'(new_handle(1, 4, 1'b0));
      wait_cycles(200);
      if (first_disp_cycle < 0) begin
        fail("timeout released nothing");
      end
      took[n] = first_disp_cycle - start;
      $display("FIGURE flush_time_%0d_ready_to_disp_cycles %0d", limit[n], took[n]);
      run_until_idle(300);
    end
    if (took[0] != took[1] + 39) begin
      fail("flush time not kept");
    end
    if (took[2] != took[1]) begin
      fail("flush time 0 does not act as 1");
    end
    test_single_marker_latency();
  endtask

  task automatic test_cull();
    cfg_flush_cycles = 12'd4095;
    // all culled: no beat, 32 drops
    for (int n = 0; n < 32; n++) begin
      void'(new_handle(0, 5, 1'b1));
    end
    wait_cycles(300);
    if (beats != 0 || drops_seen != 32) begin
      fail($sformatf("all-culled batch: %0d beats, %0d drops", beats, drops_seen));
    end
    // beats 0 and 3 culled: the batch goes out as two beats, first and last on them
    for (int n = 0; n < 32; n++) begin
      void'(new_handle(0, 5, n < 8 || n >= 24));
    end
    wait_cycles(300);
    if (batches != 1 || last_batch_beats[0] != 2 || last_batch_lanes[0] != 16) begin
      fail($sformatf("partly culled batch: %0d batches", batches));
    end
    // the same with dispatch held back, so the last beat is judged while still in storage
    disp_ready_percent = 0;
    for (int n = 0; n < 32; n++) begin
      void'(new_handle(2, 6, n < 8 || n >= 24));
    end
    wait_cycles(200);
    disp_ready_percent = 100;
    wait_cycles(100);
    if (batches != 2 || last_batch_beats[1] != 2 || last_batch_lanes[1] != 16) begin
      fail($sformatf("held partly culled batch: %0d batches", batches));
    end
    // one lane left in the middle
    for (int n = 0; n < 32; n++) begin
      void'(new_handle(1, 5, n != 13));
    end
    wait_cycles(300);
    if (batches != 3 || last_batch_beats[2] != 1 || last_batch_lanes[2] != 1) begin
      fail($sformatf("single-lane batch: %0d batches", batches));
    end
    run_until_idle(500);
    if (batch_pulses != batches) begin
      fail($sformatf("status_batch pulsed %0d times for %0d batches", batch_pulses, batches));
    end
  endtask

  task automatic random_traffic(input int cycles, input int handle_percent, input int cull_percent, input int marker_permille);
    for (int c = 0; c < cycles; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (send_queue[s].size() < 4 && $urandom_range(99) < handle_percent) begin
          int key;
          key = new_handle(s, single_type >= 0 ? single_type : $urandom_range(TYPES - 1), $urandom_range(99) < cull_percent);
          if (key >= 0) begin
            last_row[s] = row_of(key);
          end
        end
        if ($urandom_range(999) < marker_permille) begin
          new_marker(2'(s), $urandom_range(3) == 0 ? $urandom_range(ROWS - 1) : last_row[s]);
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_contend();
    // results of slice 0 wait in the shader while its drops flood the link
    cfg_flush_cycles      = 12'd4095;
    result_credit_percent = 25;
    hold_results          = 1'b1;
    for (int n = 0; n < 16; n++) begin
      void'(new_handle(0, 2, 1'b0, 11));
    end
    new_marker(0, 11);
    wait_cycles(100);
    for (int n = 0; n < 64; n++) begin
      void'(new_handle(0, 1, 1'b1));
    end
    wait_cycles(60);
    result_latency_max = 0;
    hold_results       = 1'b0;
    run_until_idle(2000);
    $display("FIGURE contended_result_latency_max %0d", result_latency_max);
    // taking turns, 16 results and at most 16 drops share a quarter of the cycles
    if (result_latency_max > 200) begin
      fail("results wait behind every drop");
    end
  endtask

  task automatic test_random();
    cfg_flush_cycles   = 12'd64;
    disp_ready_percent = 60;
    gather_latency_max = 12;
    illegal_percent    = 2;
    random_traffic(6000, 40, 10, 3);
    run_until_idle(3000);
    if (error_pulses != error_expected) begin
      fail($sformatf("status_error pulsed %0d times, expected %0d", error_pulses, error_expected));
    end
  endtask

  task automatic test_stall();
    cfg_flush_cycles   = 12'd100;
    stall_mode         = 1'b1;
    gather_latency_max = 20;
    gather_credit_percent = 15;
    result_credit_percent = 30;
    illegal_percent    = 1;
    random_traffic(8000, 45, 15, 1);
    stall_mode = 1'b0;
    run_until_idle(4000);
    if (batch_pulses != batches) begin
      fail($sformatf("status_batch pulsed %0d times for %0d batches", batch_pulses, batches));
    end
  endtask

  task automatic test_rate();
    int start_lanes;
    int start_batches;
    int start;
    int rate;
    cfg_flush_cycles   = 12'd256;
    disp_ready_percent = 100;
    gather_latency_max = 6;
    illegal_percent    = 0;
    void'($value$plusargs("gather_latency=%d", gather_latency_max));

    // sustained: each slice offers a handle in 38% of cycles, 1.52 a cycle in all
    random_traffic(1000, 38, 0, 0);
    start_lanes   = lanes_dispatched;
    start_batches = batches;
    start         = cycle;
    random_traffic(10000, 38, 0, 0);
    rate = (lanes_dispatched - start_lanes) * 1000 / (cycle - start);
    $display("FIGURE sustained_handles_per_kcycle %0d", rate);
    $display("FIGURE sustained_cycles_per_batch %0d", (cycle - start) / (batches - start_batches));
    if (rate < 1450) begin
      fail("sustained rate below 1.45 handles a cycle");
    end

    // saturated: every slice offers a handle every cycle
    start_lanes = lanes_dispatched;
    start       = cycle;
    random_traffic(5000, 100, 0, 0);
    rate = (lanes_dispatched - start_lanes) * 1000 / (cycle - start);
    $display("FIGURE saturated_handles_per_kcycle %0d", rate);
    $display("FIGURE results_per_kcycle %0d", results_forwarded * 1000 / cycle);
    if (rate < 1500) begin
      fail("saturated rate below 1.5 handles a cycle");
    end
    // one shader type only, at the sustained rate
    single_type   = 5;
    start_lanes   = lanes_dispatched;
    start         = cycle;
    random_traffic(5000, 38, 0, 0);
    rate = (lanes_dispatched - start_lanes) * 1000 / (cycle - start);
    $display("FIGURE single_type_handles_per_kcycle %0d", rate);
    if (rate < 1450) begin
      fail("one shader type below 1.45 handles a cycle");
    end
    single_type      = -1;
    cfg_flush_cycles = 12'd16;
    run_until_idle(3000);
  endtask

  task automatic test_run();
    // res_ready stays low without cfg_run
    cfg_run = 1'b0;
    wait_cycles(30);
    cfg_run = 1'b1;
    wait_cycles(5);
    if (!res_ready) begin
      fail("res_ready low with cfg_run high");
    end
    cfg_flush_cycles = 12'd8;
    random_traffic(500, 30, 10, 0);
    run_until_idle(1000);
  endtask

  task automatic test_reset();
    // reset in mid-traffic, then run clean traffic on the same handles
    cfg_flush_cycles   = 12'd32;
    random_traffic(700, 40, 10, 2);
    reset_dut(5, 1'b1);
    wait_cycles(40);
    if (first_disp_cycle < 0) begin
      fail("a handle taken in the first cycle after reset was not dispatched");
    end
    beats        = 0;
    batches      = 0;
    batch_pulses = 0;
    random_traffic(1500, 40, 10, 2);
    run_until_idle(2000);
    if (batch_pulses != batches) begin
      fail($sformatf("status_batch pulsed %0d times for %0d batches", batch_pulses, batches));
    end
  endtask

  initial begin
    errors             = 0;
    cycle              = 0;
    beats              = 0;
    batches            = 0;
    batch_pulses       = 0;
    error_pulses       = 0;
    error_expected     = 0;
    drops_seen         = 0;
    lanes_dispatched   = 0;
    results_forwarded  = 0;
    first_disp_cycle   = -1;
    result_latency_min = 1000000;
    wait_max           = 0;
    single_type        = -1;
    hold_results       = 1'b0;
    result_latency_max = 0;
    beats_ahead_max    = 0;
    stall_left         = 0;
    stall_mode         = 1'b0;
    disp_ready_percent = 100;
    gather_latency_max = 4;
    illegal_percent    = 0;
    gather_credit_percent = 75;
    result_credit_percent = 75;
    scan_en            = 1'b0;
    scan_in            = '0;
    cfg_flush_cycles   = FLUSH_CYCLES_RESET;
    disp_ready         = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    reset_dut(4, 1'b0);
    case (test_name)
      "full":    test_full();
      "flush":   test_flush();
      "timeout": test_timeout();
      "cull":    test_cull();
      "random":  test_random();
      "contend": test_contend();
      "rate":    test_rate();
      "stall":   test_stall();
      "run":     test_run();
      "reset":   test_reset();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    if (result_latency_min < 1000000) begin
      $display("FIGURE res_to_result_cycles %0d", result_latency_min);
    end
    $display("FIGURE longest_ready_to_disp_cycles %0d", wait_max);
    $display("FIGURE most_beats_between_gather_and_disp %0d", beats_ahead_max);
    $display("beats %0d batches %0d lanes %0d drops %0d results %0d errors %0d", beats, batches, lanes_dispatched, drops_seen, results_forwarded, errors);
    if (errors == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s", test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
