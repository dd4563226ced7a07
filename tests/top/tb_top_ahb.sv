// Register port and clock crossing: both clocks, each reset alone, accesses at reset edges
module tb_top_ahb;
  import hs_pkg::*;

  `include "top_harness.svh"

  localparam logic [31:0] A_ID     = 32'h000;
  localparam logic [31:0] A_STATUS = 32'h004;
  localparam logic [31:0] A_FLUSH  = 32'h008;
  localparam logic [31:0] A_ERROR  = 32'h00C;
  localparam logic [31:0] A_CAND   = 32'h010;
  localparam logic [31:0] A_CULL   = 32'h014;
  localparam logic [31:0] A_BATCH  = 32'h018;
  localparam logic [31:0] A_HIT    = 32'h01C;

  int unsigned wait_min = 1000;
  int unsigned wait_max = 0;
  int unsigned okay_during_reset = 0;
  int unsigned okay_short_reset  = 0;
  logic        resp_after;


  // hreadyout high during a fabric reset, from the third rising edge after the pin falls
  int fabric_reset_cycles = 0;

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_cycles <= fabric_reset_cycles + 1;
      if (fabric_reset_cycles >= 3 && !ahb_hreadyout) begin
        fail("ahb_hreadyout low during a fabric reset");
      end
    end else begin
      fabric_reset_cycles <= 0;
    end
  end

  // nothing is taken on the core ports while the core is in reset or sweeping
  always @(negedge core_clk) begin
    if (!(dut.u_slice0.status_init_done && dut.u_slice1.status_init_done && dut.u_slice2.status_init_done && dut.u_slice3.status_init_done) && (cand_ready || alloc_ready)) begin
      fail("cand_ready or alloc_ready high before the sweep ended");
    end
    if (dut.u_batch.cfg_run && !(dut.u_slice0.status_init_done && dut.u_slice1.status_init_done && dut.u_slice2.status_init_done && dut.u_slice3.status_init_done)) begin
      fail("cfg_run high before every slice finished its sweep");
    end
  end

  // Release a reset pin between clock edges, then wait for the edge at which the port logic
  // leaves reset (two synchronizer edges), so that the next falling edge is the first cycle in
  // which a transfer may be offered.
  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #(300);
    fabric_rst_n = 1'b1;
    repeat (2) @(posedge fabric_clk);
  endtask

  task automatic measure(input string what);
    if (ahb_last_wait < wait_min) begin
      wait_min = ahb_last_wait;
    end
    if (ahb_last_wait > wait_max) begin
      wait_max = ahb_last_wait;
    end
  endtask

  task automatic check_reset_values(input string when);
    expect_read(A_ID, 32'h4853_0100, {when, ": ID"});
    expect_read(A_FLUSH, 32'd256, {when, ": FLUSH_CYCLES reset value"});
    expect_read(A_ERROR, 32'd0, {when, ": ERROR reset value"});
    expect_read(A_CAND, 32'd0, {when, ": CAND_COUNT reset value"});
    expect_read(A_CULL, 32'd0, {when, ": CULL_COUNT reset value"});
    expect_read(A_BATCH, 32'd0, {when, ": BATCH_COUNT reset value"});
    expect_read(A_HIT, 32'd0, {when, ": HIT_COUNT reset value"});
  endtask

  initial begin
    logic [31:0] rdata;
    logic resp;
    int delay;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // power-up with both resets asserted, and one slow slice sweep so that STATUS can be read
    // before it ends
    dut.u_slice3.init_cycles = 600;
    fabric_cycles(6);
    core_cycles(4);

    // fabric out of reset first, core still in reset: an access in the first cycle gets ERROR
    release_fabric_reset();
    ahb_read(A_ID, rdata, resp);
    if (!resp) begin
      fail("access in the first cycle after the fabric reset, core in reset: OKAY, expected ERROR");
    end
    ahb_write(A_FLUSH, 32'h55, resp);
    if (!resp) begin
      fail("write while the core is in reset: OKAY, expected ERROR");
    end
    if (ahb_last_wait != 1) begin
      fail($sformatf("ERROR while the core is in reset took %0d cycles, expected two", ahb_last_wait + 1));
    end

    // core out of reset: the first access after it still gets ERROR, then the registers answer
    @(posedge core_clk);
    #(200);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    ahb_read(A_ID, rdata, resp);
    if (!resp) begin
      fail("access in the first cycle after the core reset: OKAY, expected ERROR");
    end
    wait_core_ready();
    check_reset_values("after power-up");
    expect_read(A_STATUS, 32'd0, "STATUS during the sweep");
    wait_init_done();
    expect_read(A_STATUS, 32'd1, "STATUS after the sweep");
    if (dut.u_batch.cfg_flush_cycles !== 12'd256) begin
      fail("cfg_flush_cycles is not 256 after reset");
    end

    // FLUSH_CYCLES
    expect_write(A_FLUSH, 32'h0000_0020, "FLUSH_CYCLES write");
    measure("write");
    expect_read(A_FLUSH, 32'h0000_0020, "FLUSH_CYCLES read back");
    measure("read");
    core_cycles(2);
    if (dut.u_batch.cfg_flush_cycles !== 12'h020) begin
      fail("cfg_flush_cycles does not follow FLUSH_CYCLES");
    end
    expect_write(A_FLUSH, 32'h0, "FLUSH_CYCLES write 0");
    expect_read(A_FLUSH, 32'h0, "FLUSH_CYCLES 0 reads back as 0");
    core_cycles(2);
    if (dut.u_batch.cfg_flush_cycles !== 12'h001) begin
      fail("FLUSH_CYCLES 0 does not reach the batch partition as 1");
    end
    expect_write(A_FLUSH, 32'hFFFF_F123, "FLUSH_CYCLES wide write");
    expect_read(A_FLUSH, 32'h0000_0123, "FLUSH_CYCLES keeps bits 11:0");

    // read-only and unmapped addresses
    expect_write(A_ID, 32'h1234_5678, "write to ID");
    expect_read(A_ID, 32'h4853_0100, "ID after a write");
    expect_write(32'h020, 32'hFFFF_FFFF, "write to an unmapped address");
    expect_read(32'h020, 32'h0, "unmapped address");
    expect_read(32'hFFC, 32'h0, "last word of the window");
    expect_read(32'h1000, 32'h4853_0100, "window repeats every 4 KB");
    expect_read(32'h00B, 32'h0000_0123, "byte address bits ignored");

    // sticky errors, write 1 to clear
    dut.u_slice1.error_request = 4'b0001;
    dut.u_slice2.error_request = 4'b0100;
    dut.u_batch.error_request  = 1'b1;
    core_cycles(4);
    expect_read(A_ERROR, 32'h0000_000D, "ERROR sticky bits");
    expect_write(A_ERROR, 32'h0000_0004, "ERROR clear bit 2");
    expect_read(A_ERROR, 32'h0000_0009, "ERROR after clearing bit 2");
    dut.u_slice3.error_request = 4'b0010;
    core_cycles(4);
    expect_read(A_ERROR, 32'h0000_000B, "ERROR bit 1 from slice 3");
    expect_write(A_ERROR, 32'hFFFF_FFFF, "ERROR clear all");
    expect_read(A_ERROR, 32'h0, "ERROR after clearing all");

    // counters from status pulses
    dut.u_batch.batch_requests = 5;
    dut.u_slice0.cull_requests = 3;
    dut.u_slice2.cull_requests = 4;
    core_cycles(12);
    expect_read(A_BATCH, 32'd5, "BATCH_COUNT");
    expect_read(A_CULL, 32'd7, "CULL_COUNT");
    expect_write(A_CULL, 32'd0, "write to CULL_COUNT");
    expect_read(A_CULL, 32'd7, "CULL_COUNT is read only");

    // back-to-back accesses, for the latency figure
    repeat (40) begin
      expect_read(A_FLUSH, 32'h0000_0123, "FLUSH_CYCLES repeated read");
      measure("read");
      fabric_cycles($urandom % 3);
    end

    // fabric reset alone, in the middle of accesses
    for (int round = 0; round < 40; round++) begin
      fork
        begin
          ahb_read(A_FLUSH, rdata, resp);
        end
        begin
          fabric_cycles(1 + $urandom % 10);
          #($urandom % 2500);
        end
      join_any
      disable fork;
      fabric_rst_n = 1'b0;
      ahb_hsel     = 1'b0;
      ahb_htrans   = 2'b00;
      fabric_cycles(1 + $urandom % 6);
      release_fabric_reset();
      ahb_read(A_FLUSH, rdata, resp);
      if (resp || rdata !== 32'h0000_0123) begin
        fail($sformatf("first access after a fabric reset: resp %0d data 0x%08h", resp, rdata));
      end
    end

    // One-cycle fabric reset pulses swept across a read of ID. The core may still acknowledge
    // the read that the reset cut short, and the next read, of FLUSH_CYCLES, must not take
    // that acknowledge for its own.
    for (int offset = 0; offset < 7500; offset += 125) begin
      fork
        begin
          ahb_read(A_ID, rdata, resp);
        end
        begin
          @(negedge fabric_clk);
          #(offset);
          fabric_rst_n = 1'b0;
        end
      join_any
      wait (fabric_rst_n == 1'b0);
      disable fork;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge fabric_clk);
      #(1000);
      fabric_rst_n = 1'b1;
      repeat (2) @(posedge fabric_clk);
      ahb_read(A_FLUSH, rdata, resp);
      if (resp || rdata !== 32'h0000_0123) begin
        fail($sformatf("read after a one-cycle fabric reset at offset %0d ps: resp %0d data 0x%08h", offset, resp, rdata));
      end
    end

    // core registers kept their values through the fabric resets
    expect_read(A_BATCH, 32'd5, "BATCH_COUNT after fabric resets");
    if (!cand_ready) begin
      fail("cand_ready fell during a fabric reset");
    end

    // core reset alone, in the middle of accesses
    for (int round = 0; round < 20; round++) begin
      expect_write(A_FLUSH, 32'h0000_0040, "FLUSH_CYCLES before a core reset");
      fork
        begin
          ahb_write(A_ERROR, 32'h0, resp);
          if (!resp) begin
            okay_during_reset = okay_during_reset + 1;
          end
        end
        begin
          core_cycles($urandom % 12);
          #($urandom % 1176);
          core_rst_n = 1'b0;
        end
      join
      if (core_rst_n) begin
        core_rst_n = 1'b0;
      end

      // while the core is in reset every access gets ERROR at once
      fabric_cycles(8);
      ahb_read(A_ID, rdata, resp);
      if (!resp) begin
        fail("access while the core is in reset: OKAY, expected ERROR");
      end
      if (ahb_last_wait != 1) begin
        fail("ERROR during a core reset was not immediate");
      end
      ahb_write(A_FLUSH, 32'h77, resp);
      if (!resp) begin
        fail("write while the core is in reset: OKAY, expected ERROR");
      end
      delay = $urandom % 20;
      core_cycles(delay);
      @(posedge core_clk);
      #($urandom % 1000);
      core_rst_n = 1'b1;
      @(negedge fabric_clk);
      ahb_read(A_FLUSH, rdata, resp);
      if (!resp) begin
        fail("access in the first cycle after a core reset: OKAY, expected ERROR");
      end
      if (cand_ready || alloc_ready) begin
        fail("cand_ready or alloc_ready high right after a core reset");
      end
      wait_core_ready();
      check_reset_values("after a core reset");
      wait_init_done();
    end

    // Short core reset pulses during writes. A write answered ERROR must leave no trace, so
    // FLUSH_CYCLES reads its reset value afterwards.
    for (int round = 0; round < 60; round++) begin
      logic [31:0] value;
      value = 32'h100 + round;
      fork
        begin
          ahb_write(A_FLUSH, value, resp);
        end
        begin
          core_cycles($urandom % 24);
          #($urandom % 1176);
          core_rst_n = 1'b0;
          core_cycles(2 + $urandom % 3);
          core_rst_n = 1'b1;
        end
      join
      wait_core_ready();
      ahb_read(A_FLUSH, rdata, resp_after);
      if (resp_after) begin
        fail("FLUSH_CYCLES read after a short core reset: ERROR");
      end
      if (resp && rdata !== 32'd256) begin
        fail($sformatf("write of 0x%03h answered ERROR across a short core reset, but FLUSH_CYCLES reads 0x%03h", value, rdata));
      end
      if (!resp) begin
        okay_short_reset = okay_short_reset + 1;
      end
      wait_init_done();
    end

    // both resets at once
    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b0;
    fabric_cycles(5);
    core_cycles(6);
    if (cand_ready || alloc_ready || hit_valid) begin
      fail("core ports active during a core reset");
    end
    release_fabric_reset();
    #(300);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_reset_values("after both resets");

    $display("FIGURE register_read_wait_states min %0d max %0d", wait_min, wait_max);
    $display("writes overlapping a core reset answered OKAY: %0d of 20, the rest ERROR", okay_during_reset);
    $display("writes overlapping a short core reset answered OKAY: %0d of 60, the rest ERROR", okay_short_reset);
    if (failures == 0) begin
      $display("PASS tb_top_ahb");
    end else begin
      $display("FAIL tb_top_ahb: %0d failures", failures);
    end
    $finish;
  end

  // a stuck bench fails
  initial begin
    #(200_000_000);
    $display("FAIL tb_top_ahb: time-out");
    $finish;
  end

endmodule
