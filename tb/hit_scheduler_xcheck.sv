// Four-state check of the top (Icarus): no control output or partition control link is unknown after reset
`timescale 1ns/1ps
module hit_scheduler_xcheck;

  localparam int RAYS_OPENED = 64;
  localparam int CANDS_A_RAY = 4;
  localparam int MAX_CYCLES  = 3000;

  // Both resets end at the third rising edge of their clocks after the pins
  // rise, and checking starts at that edge.
  localparam int CORE_GRACE   = 2;
  localparam int FABRIC_GRACE = 2;

  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          fabric_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [hs_pkg::SCAN_TOP-1:0] scan_in = '0;
  wire  [hs_pkg::SCAN_TOP-1:0] scan_out;

  logic          cand_valid = 1'b0;
  wire           cand_ready;
  logic [3:0]    cand_hit = '0;
  logic [3:0]    cand_last = '0;
  logic [35:0]   cand_ray = '0;
  logic [127:0]  cand_dist = '0;
  logic [95:0]   cand_prim = '0;
  logic [79:0]   cand_inst = '0;
  logic [11:0]   cand_type = '0;
  logic          alloc_valid = 1'b0;
  wire           alloc_ready;
  logic [8:0]    alloc_ray = '0;
  logic [31:0]   alloc_max_dist = '0;
  wire           disp_valid;
  logic          disp_ready = 1'b1;
  wire  [2:0]    disp_type;
  wire           disp_first;
  wire           disp_last;
  wire  [7:0]    disp_lane_valid;
  wire  [71:0]   disp_ray;
  wire  [23:0]   disp_slot;
  wire  [255:0]  disp_dist;
  wire  [191:0]  disp_prim;
  wire  [159:0]  disp_inst;
  logic [7:0]    res_valid = '0;
  wire           res_ready;
  logic [71:0]   res_ray = '0;
  logic [23:0]   res_slot = '0;
  logic [15:0]   res_action = '0;
  logic [255:0]  res_dist = '0;
  wire           hit_valid;
  logic          hit_ready = 1'b1;
  wire  [8:0]    hit_ray;
  wire           hit_found;
  wire           hit_terminated;
  wire  [31:0]   hit_dist;
  wire  [23:0]   hit_prim;
  wire  [19:0]   hit_inst;
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  hit_scheduler dut (
    .core_clk (core_clk), .fabric_clk (fabric_clk), .core_rst_n (core_rst_n), .fabric_rst_n (fabric_rst_n),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .cand_valid (cand_valid), .cand_ready (cand_ready), .cand_hit (cand_hit), .cand_last (cand_last),
    .cand_ray (cand_ray), .cand_dist (cand_dist), .cand_prim (cand_prim), .cand_inst (cand_inst),
    .cand_type (cand_type),
    .alloc_valid (alloc_valid), .alloc_ready (alloc_ready), .alloc_ray (alloc_ray), .alloc_max_dist (alloc_max_dist),
    .disp_valid (disp_valid), .disp_ready (disp_ready), .disp_type (disp_type), .disp_first (disp_first),
    .disp_last (disp_last), .disp_lane_valid (disp_lane_valid), .disp_ray (disp_ray), .disp_slot (disp_slot),
    .disp_dist (disp_dist), .disp_prim (disp_prim), .disp_inst (disp_inst),
    .res_valid (res_valid), .res_ready (res_ready), .res_ray (res_ray), .res_slot (res_slot),
    .res_action (res_action), .res_dist (res_dist),
    .hit_valid (hit_valid), .hit_ready (hit_ready), .hit_ray (hit_ray), .hit_found (hit_found),
    .hit_terminated (hit_terminated), .hit_dist (hit_dist), .hit_prim (hit_prim), .hit_inst (hit_inst),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata)
  );

  always #0.588 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Control outputs of the block and control links between the partitions
  // are checked in every cycle. Qualifiers of a valid (lane valids, first,
  // last, type, hit flags, the gather culled bit) are checked when it is high.
  wire [3:0]  port_control = {cand_ready, alloc_ready, res_ready, disp_valid};
  wire [13:0] disp_control = {disp_first, disp_last, disp_lane_valid, disp_type};
  wire [2:0]  hit_control  = {hit_valid, hit_found, hit_terminated};
  wire [7:0]  link_valid   = {dut.slice_alloc_valid, dut.slice_hit_valid};
  wire [15:0] link_cand    = dut.slice_cand_valid;
  wire [15:0] link_ready   = {dut.ready_valid, dut.ready_flush, dut.ready_credit, dut.slice_cand_credit};
  wire [23:0] link_gather  = {dut.gather_req_valid, dut.gather_req_credit, dut.gather_rsp_valid};
  wire [7:0]  link_culled  = dut.gather_rsp_culled & dut.gather_rsp_valid;
  wire [11:0] link_result  = {dut.result_valid, dut.result_credit};
  wire [3:0]  link_hit     = dut.slice_hit_credit;
  wire [26:0] link_status  = {dut.slice_init_done, dut.slice_cull, dut.slice_error, dut.batch_dispatched,
                              dut.batch_error, dut.run};
  wire [1:0]  fabric_control = {ahb_hreadyout, ahb_hresp};

  integer core_edge = 0;
  integer fabric_edge = 0;
  integer core_release = -1;
  integer fabric_release = -1;
  integer checked_core = 0;
  integer checked_fabric = 0;
  integer failures = 0;

  function automatic bit unknown(input logic [31:0] bits);
    return (^bits) === 1'bx;
  endfunction

  task automatic report_unknown(input string what, input logic [31:0] bits);
    if (unknown(bits)) begin
      failures = failures + 1;
      if (failures <= 10) $display("FAIL core edge %0d: %s is unknown (%b)", core_edge, what, bits);
      if (failures == 50) begin
        $display("XCHECK FAIL: stopped after %0d failures", failures);
        $fatal(1);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (core_release >= 0 && core_edge >= core_release + CORE_GRACE) begin
      checked_core = checked_core + 1;
      report_unknown("cand_ready, alloc_ready, res_ready or disp_valid", {28'd0, port_control});
      if (disp_valid === 1'b1) report_unknown("a qualifier of disp_valid", {18'd0, disp_control});
      if (hit_valid !== 1'b0) report_unknown("hit_valid or its flags", {29'd0, hit_control});
      report_unknown("slice_alloc_valid or slice_hit_valid", {24'd0, link_valid});
      report_unknown("slice_cand_valid", {16'd0, link_cand});
      report_unknown("ready_ link control or slice_cand_credit", {16'd0, link_ready});
      report_unknown("gather link control", {8'd0, link_gather});
      report_unknown("gather_rsp_culled of a valid response", {24'd0, link_culled});
      report_unknown("result_ link control", {20'd0, link_result});
      report_unknown("slice_hit_credit", {28'd0, link_hit});
      report_unknown("a status link", {5'd0, link_status});
    end
  end

  always @(posedge fabric_clk) begin
    fabric_edge = fabric_edge + 1;
    if (fabric_release >= 0 && fabric_edge >= fabric_release + FABRIC_GRACE) begin
      checked_fabric = checked_fabric + 1;
      report_unknown("ahb_hreadyout or ahb_hresp", {30'd0, fabric_control});
    end
  end

  // shader stand-in: every dispatched lane comes back a few cycles later
  integer      lanes_sent = 0;
  integer      results_taken = 0;
  integer      hits_taken = 0;
  integer      back_head = 0;
  integer      back_tail = 0;
  logic [8:0]  back_ray  [0:1023];
  logic [2:0]  back_slot [0:1023];
  logic [31:0] back_dist [0:1023];
  integer      back_due  [0:1023];

  // handshakes as sampled at the rising edge, for the drivers at the falling edge
  logic cand_taken = 1'b0;
  logic alloc_taken = 1'b0;
  logic res_taken = 1'b0;

  always @(posedge core_clk) begin
    cand_taken  = cand_valid && cand_ready === 1'b1;
    alloc_taken = alloc_valid && alloc_ready === 1'b1;
    res_taken   = res_valid != 8'd0 && res_ready === 1'b1;
    if (disp_valid === 1'b1 && disp_ready === 1'b1) begin
      for (int l = 0; l < 8; l++) begin
        if (disp_lane_valid[l] === 1'b1) begin
          back_ray[back_tail % 1024]  = disp_ray[l*9 +: 9];
          back_slot[back_tail % 1024] = disp_slot[l*3 +: 3];
          back_dist[back_tail % 1024] = disp_dist[l*32 +: 32];
          back_due[back_tail % 1024]  = core_edge + 3 + (back_tail % 5);
          back_tail = back_tail + 1;
          lanes_sent = lanes_sent + 1;
        end
      end
    end
    if (res_taken) begin
      for (int l = 0; l < 8; l++) begin
        if (res_valid[l]) results_taken = results_taken + 1;
      end
    end
    if (hit_valid === 1'b1 && hit_ready === 1'b1) hits_taken = hits_taken + 1;
  end

  // results: accept every third lane at its own distance, ignore the rest
  always @(negedge core_clk) begin
    if (res_valid == 8'd0 || res_taken) begin
      res_valid = '0;
      for (int l = 0; l < 8; l++) begin
        if (back_head != back_tail && back_due[back_head % 1024] <= core_edge) begin
          res_valid[l] = 1'b1;
          res_ray[l*9 +: 9] = back_ray[back_head % 1024];
          res_slot[l*3 +: 3] = back_slot[back_head % 1024];
          res_action[l*2 +: 2] = (back_head % 3 == 0) ? 2'd1 : 2'd0;
          res_dist[l*32 +: 32] = back_dist[back_head % 1024];
          back_head = back_head + 1;
        end
      end
    end
    disp_ready = (core_edge % 23) != 5;
    hit_ready  = (core_edge % 17) != 3;
  end

  // candidates: rays 0 to 23, three candidates each, the last one ends the ray
  integer opened = 0;
  integer beats_sent = 0;
  integer cand_next [0:RAYS_OPENED-1];
  integer open_edge [0:RAYS_OPENED-1];

  always @(negedge core_clk) begin
    if (alloc_taken) begin
      open_edge[opened] = core_edge;
      opened = opened + 1;
    end
    alloc_valid = core_release >= 0 && opened < RAYS_OPENED;
    alloc_ray = 9'(opened);
    alloc_max_dist = 32'h7F00_0000;

    if (cand_taken) beats_sent = beats_sent + 1;
    if (!cand_valid || cand_taken) begin
      cand_valid = 1'b0;
      cand_hit = '0;
      cand_last = '0;
      for (int l = 0; l < 4; l++) begin
        int r;
        r = (beats_sent * 4 + l) % RAYS_OPENED;
        if (r < opened && open_edge[r] < core_edge - 1 && cand_next[r] < CANDS_A_RAY) begin
          cand_valid = 1'b1;
          cand_hit[l] = 1'b1;
          cand_last[l] = (cand_next[r] == CANDS_A_RAY - 1);
          cand_ray[l*9 +: 9] = 9'(r);
          cand_dist[l*32 +: 32] = 32'h3F80_0000 + 32'(cand_next[r] * 4096 + r);
          cand_prim[l*24 +: 24] = 24'(r * 16 + cand_next[r]);
          cand_inst[l*20 +: 20] = 20'(r);
          cand_type[l*3 +: 3] = 3'(r % 3);
          cand_next[r] = cand_next[r] + 1;
        end
      end
    end
  end

  // AHB master: single transfers with an idle cycle between them
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fabric_clk);
    rdata = ahb_hrdata;
  endtask

  logic [31:0] read_data;

  initial begin
    for (int r = 0; r < RAYS_OPENED; r++) cand_next[r] = 0;
    repeat (10) @(posedge fabric_clk);
    #0.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_release = core_edge + 1;
    fabric_release = fabric_edge + 1;

    // registers during the sweep and after it
    repeat (6) @(posedge fabric_clk);
    ahb_transfer(1'b0, 32'h000, 32'h0, read_data);
    wait (alloc_ready === 1'b1);
    ahb_transfer(1'b1, 32'h008, 32'd16, read_data);
    ahb_transfer(1'b0, 32'h004, 32'h0, read_data);
    if (read_data !== 32'h1) begin
      failures = failures + 1;
      $display("FAIL: STATUS reads %h after the sweep", read_data);
    end

    // traffic until every ray has returned its hit, then a quiet stretch
    while (hits_taken < RAYS_OPENED && core_edge < core_release + MAX_CYCLES) begin
      @(posedge core_clk);
      if (core_edge % 97 == 0) ahb_transfer(1'b0, 32'h010, 32'h0, read_data);
    end
    repeat (50) @(posedge core_clk);

    ahb_transfer(1'b0, 32'h01C, 32'h0, read_data);
    $display("%0d core edges checked, %0d fabric edges checked", checked_core, checked_fabric);
    $display("%0d rays opened, %0d beats, %0d lanes dispatched, %0d results, %0d hits, HIT_COUNT %0d",
             opened, beats_sent, lanes_sent, results_taken, hits_taken, read_data);
    if (hits_taken != RAYS_OPENED || read_data !== 32'(RAYS_OPENED)) begin
      failures = failures + 1;
      $display("FAIL: %0d of %0d rays returned their hits", hits_taken, RAYS_OPENED);
    end
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
