// Candidate distribution and hit collection with stand-in slices: order, credits, stalls, reset
module tb_top_cand;
  import hs_pkg::*;

  `include "top_harness.svh"

  localparam int ENTRY_W = 89;

  logic [ENTRY_W-1:0] expected [SLICES][$];
  logic [ENTRY_W-1:0] history [SLICES][$];
  int unsigned        core_cycle     = 0;
  int unsigned        beats_accepted = 0;
  int unsigned        opens_accepted = 0;
  int unsigned        lanes_checked  = 0;
  int unsigned        hits_checked   = 0;
  int unsigned        cand_counted   = 0;
  int unsigned        hits_counted   = 0;

  // traffic shape, changed by the phases below
  int unsigned        offer_percent  = 100;
  int unsigned        alloc_percent  = 30;
  int unsigned        empty_percent  = 10;
  int unsigned        hit_ready_percent = 100;
  logic               checking       = 1'b1;

  // rays the bench has opened, newest last
  logic [RAY_W-1:0]   open_rays [$];
  logic [RAY_W-1:0]   next_ray       = '0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic logic [ENTRY_W-1:0] lane_entry(input int i);
    return {1'b0, cand_hit[i], cand_last[i], cand_ray[i*RAY_W + 2 +: ROW_W], cand_dist[i*DIST_W +: DIST_W], cand_prim[i*PRIM_W +: PRIM_W], cand_inst[i*INST_W +: INST_W], cand_type[i*TYPE_W +: TYPE_W]};
  endfunction

  // a ray for a candidate lane, often the one opened most recently
  function automatic logic [RAY_W-1:0] pick_ray();
    if (open_rays.size() == 0) begin
      return 9'($urandom);
    end
    if ($urandom % 2 == 0) begin
      return open_rays[open_rays.size() - 1];
    end
    return open_rays[$urandom % open_rays.size()];
  endfunction

  // drive a new beat and open
  task automatic new_offer();
    cand_valid  = ($urandom % 100) < offer_percent && open_rays.size() > 0;
    alloc_valid = ($urandom % 100) < alloc_percent;
    alloc_ray   = next_ray;
    alloc_max_dist = $urandom;
    for (int i = 0; i < CAND_LANES; i++) begin
      if (($urandom % 100) < empty_percent) begin
        cand_hit[i]  = 1'b0;
        cand_last[i] = ($urandom % 2 == 0);
      end else begin
        cand_hit[i]  = 1'b1;
        cand_last[i] = ($urandom % 8 == 0);
      end
      cand_ray[i*RAY_W +: RAY_W]   = pick_ray();
      cand_dist[i*DIST_W +: DIST_W] = $urandom;
      cand_prim[i*PRIM_W +: PRIM_W] = 24'($urandom);
      cand_inst[i*INST_W +: INST_W] = 20'($urandom);
      cand_type[i*TYPE_W +: TYPE_W] = 3'($urandom);
    end
  endtask

  // Stimulus just after the falling edge. A slot is taken at the next rising edge when valid and
  // ready are high once the new values are driven, since ready only changes at rising edges.
  logic cand_taken  = 1'b0;
  logic alloc_taken = 1'b0;

  always @(negedge core_clk) begin
    #1;
    if (core_rst_n && checking) begin
      if (alloc_taken) begin
        open_rays.push_back(alloc_ray);
        if (open_rays.size() > 64) begin
          void'(open_rays.pop_front());
        end
        next_ray = next_ray + 9'd1;
      end
      if (cand_taken || !cand_valid) begin
        new_offer();
      end else if (alloc_taken) begin
        alloc_valid = ($urandom % 100) < alloc_percent;
        alloc_ray   = next_ray;
      end
      hit_ready = ($urandom % 100) < hit_ready_percent;

      alloc_taken = alloc_valid && alloc_ready;
      cand_taken  = cand_valid && cand_ready;
      if (alloc_taken) begin
        expected[alloc_ray[1:0]].push_back({1'b1, 2'b00, alloc_ray[RAY_W-1:2], alloc_max_dist, 47'd0});
        opens_accepted = opens_accepted + 1;
      end
      if (cand_taken) begin
        beats_accepted = beats_accepted + 1;
        for (int i = 0; i < CAND_LANES; i++) begin
          if (cand_hit[i] || cand_last[i]) begin
            expected[cand_ray[i*RAY_W +: 2]].push_back(lane_entry(i));
          end
          if (cand_hit[i]) begin
            cand_counted = cand_counted + 1;
          end
        end
      end
    end else begin
      alloc_taken = 1'b0;
      cand_taken  = 1'b0;
    end
  end

  // what each stand-in slice received, against the order of acceptance
  task automatic check_slice(input int s, ref logic [ENTRY_W-1:0] received [$]);
    logic [ENTRY_W-1:0] got;
    while (received.size() > 0) begin
      got = received.pop_front();
      if (expected[s].size() == 0) begin
        fail($sformatf("slice %0d received 0x%023h, nothing expected", s, got));
        for (int k = 0; k < history[s].size(); k++) begin
          if (history[s][k] == got) begin
            $display("  seen at position %0d of %0d", k, history[s].size());
          end
        end
      end else begin
        if (got !== expected[s][0]) begin
          fail($sformatf("slice %0d received 0x%023h, expected 0x%023h", s, got, expected[s][0]));
        end
        history[s].push_back(expected[s].pop_front());
      end
      lanes_checked = lanes_checked + 1;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_slice(0, dut.u_slice0.received);
      check_slice(1, dut.u_slice1.received);
      check_slice(2, dut.u_slice2.received);
      check_slice(3, dut.u_slice3.received);
    end
  end

  // hits on the port, in the order each slice sent them
  task automatic check_hit(ref logic [85:0] sent [$]);
    logic [85:0] got;
    got = {hit_ray[RAY_W-1:2], hit_found, hit_terminated, hit_dist, hit_prim, hit_inst};
    if (sent.size() == 0) begin
      fail($sformatf("hit for ray 0x%03h that no slice sent", hit_ray));
    end else begin
      if (got !== sent[0]) begin
        fail($sformatf("hit 0x%022h on the port, slice sent 0x%022h", got, sent[0]));
      end
      void'(sent.pop_front());
    end
    hits_checked = hits_checked + 1;
  endtask

  // checked after the falling-edge drive, since the pop happens at the next rising edge
  always @(negedge core_clk) begin
    #2;
    if (checking && hit_valid && hit_ready) begin
      hits_counted = hits_counted + 1;
      case (hit_ray[1:0])
        2'd0: check_hit(dut.u_slice0.sent);
        2'd1: check_hit(dut.u_slice1.sent);
        2'd2: check_hit(dut.u_slice2.sent);
        default: check_hit(dut.u_slice3.sent);
      endcase
    end
  end

  // stand-in slices report credit faults
  task automatic check_credits();
    if (dut.u_slice0.overflow + dut.u_slice1.overflow + dut.u_slice2.overflow + dut.u_slice3.overflow != 0) begin
      fail("a slice received more operations than its credits allow");
    end
    if (dut.u_slice0.early + dut.u_slice1.early + dut.u_slice2.early + dut.u_slice3.early != 0) begin
      fail("a slice received an operation received_before its sweep ended");
    end
    if (dut.u_slice0.credit_excess + dut.u_slice1.credit_excess + dut.u_slice2.credit_excess + dut.u_slice3.credit_excess != 0) begin
      fail("the top returned more hit credits than it took hits");
    end
  endtask

  task automatic set_drain(input int unsigned percent);
    dut.u_slice0.drain_percent = percent;
    dut.u_slice1.drain_percent = percent;
    dut.u_slice2.drain_percent = percent;
    dut.u_slice3.drain_percent = percent;
  endtask

  task automatic set_hits(input int unsigned percent);
    dut.u_slice0.hit_percent = percent;
    dut.u_slice1.hit_percent = percent;
    dut.u_slice2.hit_percent = percent;
    dut.u_slice3.hit_percent = percent;
  endtask

  task automatic drain_all();
    int wait_cycles;
    checking       = 1'b1;
    offer_percent  = 0;
    alloc_percent  = 0;
    cand_valid     = 1'b0;
    alloc_valid    = 1'b0;
    set_hits(0);
    set_drain(100);
    hit_ready_percent = 100;
    wait_cycles = 0;
    while (wait_cycles < 200) begin
      @(negedge core_clk);
      wait_cycles = wait_cycles + 1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("slice %0d is missing %0d operations", s, expected[s].size()));
      end
    end
    if (dut.u_slice0.sent.size() + dut.u_slice1.sent.size() + dut.u_slice2.sent.size() + dut.u_slice3.sent.size() != 0) begin
      fail("hits sent by the slices never reached the port");
    end
  endtask

  // one lone beat and one lone hit, for the latency figures
  task automatic measure_latency();
    int unsigned start;
    offer_percent = 0;
    alloc_percent = 0;
    core_cycles(20);
    cand_hit  = 4'b0001;
    cand_last = 4'b0000;
    cand_ray[0 +: RAY_W] = 9'h006;
    cand_valid = 1'b1;
    @(posedge core_clk);
    start = core_cycle;
    while (!dut.u_slice2.cand_valid[0]) begin
      @(posedge core_clk);
    end
    $display("FIGURE cand_to_slice_cycles %0d", core_cycle - start);

    hit_ready_percent = 100;
    dut.u_slice1.hit_percent = 100;
    @(posedge dut.u_slice1.hit_valid);
    dut.u_slice1.hit_percent = 0;
    start = core_cycle;
    while (!hit_valid) begin
      @(posedge core_clk);
    end
    $display("FIGURE slice_hit_to_port_cycles %0d", core_cycle - start);
    core_cycles(10);
  endtask

  initial begin
    logic [31:0] rdata;
    logic resp;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    new_offer();

    fabric_cycles(4);
    @(posedge fabric_clk);
    #(300);
    fabric_rst_n = 1'b1;
    core_cycles(3);
    core_rst_n = 1'b1;
    dut.u_slice2.init_cycles = 200;
    wait_init_done();

    // full rate, slices always draining
    set_drain(100);
    set_hits(20);
    begin
      int unsigned beats_before;
      beats_before = beats_accepted;
      core_cycles(2000);
      $display("FIGURE beats_per_kcycle_free_drain %0d", (beats_accepted - beats_before) / 2);
    end
    check_credits();

    // slow slices and a stalling hit port
    set_drain(25);
    set_hits(40);
    hit_ready_percent = 30;
    core_cycles(3000);
    check_credits();

    // one slice nearly stopped, the others free: only beats for it wait
    set_drain(100);
    dut.u_slice1.drain_percent = 3;
    empty_percent = 40;
    core_cycles(2000);
    check_credits();

    // hit port held low for a long time, then released
    hit_ready_percent = 0;
    set_hits(60);
    core_cycles(500);
    hit_ready_percent = 100;
    core_cycles(500);
    check_credits();

    // latency of a lone beat and a lone hit
    drain_all();
    measure_latency();

    // counters against the bench's own counts
    drain_all();
    core_cycles(10);
    expect_read(32'h010, cand_counted, "CAND_COUNT");
    expect_read(32'h01C, hits_counted, "HIT_COUNT");

    // core reset in mid-traffic: clear both sides once the reset has reached the top's logic
    offer_percent = 100;
    alloc_percent = 30;
    empty_percent = 10;
    set_drain(50);
    set_hits(30);
    hit_ready_percent = 70;
    core_cycles(700);
    core_rst_n = 1'b0;
    core_cycles(6);
    checking = 1'b0;
    if (cand_ready || alloc_ready || hit_valid) begin
      fail("core ports active during a core reset");
    end
    for (int s = 0; s < SLICES; s++) begin
      expected[s].delete();
    end
    dut.u_slice0.received.delete();
    dut.u_slice1.received.delete();
    dut.u_slice2.received.delete();
    dut.u_slice3.received.delete();
    dut.u_slice0.sent.delete();
    dut.u_slice1.sent.delete();
    dut.u_slice2.sent.delete();
    dut.u_slice3.sent.delete();
    cand_counted = 0;
    hits_counted = 0;
    core_cycles(10);
    core_rst_n = 1'b1;
    checking = 1'b1;
    wait_init_done();
    core_cycles(2000);
    check_credits();
    drain_all();
    core_cycles(10);
    expect_read(32'h010, cand_counted, "CAND_COUNT after a core reset");
    expect_read(32'h01C, hits_counted, "HIT_COUNT after a core reset");

    $display("checked %0d operations in %0d beats and %0d opens, %0d hits", lanes_checked, beats_accepted, opens_accepted, hits_checked);
    if (lanes_checked < 10000 || hits_checked < 1000) begin
      fail("too little traffic reached the checks");
    end
    if (failures == 0) begin
      $display("PASS tb_top_cand");
    end else begin
      $display("FAIL tb_top_cand: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL tb_top_cand: time-out");
    $finish;
  end

endmodule
