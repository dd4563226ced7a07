// Shared harness of the top-level unit tests: clocks, resets, the top with stand-in partitions,
// and an AHB-Lite master. Included inside each bench module.

  localparam int CORE_HALF_PS   = 588;
  localparam int FABRIC_HALF_PS = 1250;

  logic                          core_clk     = 1'b0;
  logic                          fabric_clk   = 1'b0;
  logic                          core_rst_n   = 1'b0;
  logic                          fabric_rst_n = 1'b0;
  logic                          scan_en      = 1'b0;
  logic [SCAN_TOP-1:0]           scan_in      = '0;
  logic [SCAN_TOP-1:0]           scan_out;

  logic                          cand_valid   = 1'b0;
  logic                          cand_ready;
  logic [CAND_LANES-1:0]         cand_hit     = '0;
  logic [CAND_LANES-1:0]         cand_last    = '0;
  logic [CAND_LANES*RAY_W-1:0]   cand_ray     = '0;
  logic [CAND_LANES*DIST_W-1:0]  cand_dist    = '0;
  logic [CAND_LANES*PRIM_W-1:0]  cand_prim    = '0;
  logic [CAND_LANES*INST_W-1:0]  cand_inst    = '0;
  logic [CAND_LANES*TYPE_W-1:0]  cand_type    = '0;
  logic                          alloc_valid  = 1'b0;
  logic                          alloc_ready;
  logic [RAY_W-1:0]              alloc_ray    = '0;
  logic [DIST_W-1:0]             alloc_max_dist = '0;

  logic                          disp_valid;
  logic                          disp_ready   = 1'b1;
  logic [TYPE_W-1:0]             disp_type;
  logic                          disp_first;
  logic                          disp_last;
  logic [DISP_LANES-1:0]         disp_lane_valid;
  logic [DISP_LANES*RAY_W-1:0]   disp_ray;
  logic [DISP_LANES*SLOT_W-1:0]  disp_slot;
  logic [DISP_LANES*DIST_W-1:0]  disp_dist;
  logic [DISP_LANES*PRIM_W-1:0]  disp_prim;
  logic [DISP_LANES*INST_W-1:0]  disp_inst;
  logic [RES_LANES-1:0]          res_valid    = '0;
  logic                          res_ready;
  logic [RES_LANES*RAY_W-1:0]    res_ray      = '0;
  logic [RES_LANES*SLOT_W-1:0]   res_slot     = '0;
  logic [RES_LANES*ACT_W-1:0]    res_action   = '0;
  logic [RES_LANES*DIST_W-1:0]   res_dist     = '0;

  logic                          hit_valid;
  logic                          hit_ready    = 1'b1;
  logic [RAY_W-1:0]              hit_ray;
  logic                          hit_found;
  logic                          hit_terminated;
  logic [DIST_W-1:0]             hit_dist;
  logic [PRIM_W-1:0]             hit_prim;
  logic [INST_W-1:0]             hit_inst;

  logic                          ahb_hsel     = 1'b0;
  logic [31:0]                   ahb_haddr    = '0;
  logic [1:0]                    ahb_htrans   = 2'b00;
  logic                          ahb_hwrite   = 1'b0;
  logic [2:0]                    ahb_hsize    = 3'b010;
  logic [31:0]                   ahb_hwdata   = '0;
  logic                          ahb_hready;
  logic                          ahb_hreadyout;
  logic                          ahb_hresp;
  logic [31:0]                   ahb_hrdata;

  int unsigned                   failures     = 0;
  int unsigned                   fabric_phase_ps = 377;

  assign ahb_hready = ahb_hreadyout;

  hit_scheduler dut (.*);

  // +core_half=PS runs the core clock at another rate against the fabric clock
  int unsigned                   core_half_ps = CORE_HALF_PS;

  initial begin
    void'($value$plusargs("core_half=%d", core_half_ps));
    forever begin
      #(core_half_ps) core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("phase=%d", fabric_phase_ps));
    #(fabric_phase_ps);
    forever begin
      #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;
    end
  end

  task automatic fail(input string message);
    failures = failures + 1;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // AHB-Lite master: drives at the falling edge, so the port samples stable values at the rising
  // edge. The address phase of the next access may overlap the last data-phase cycle.
  localparam int AHB_TIMEOUT = 2000;

  int unsigned ahb_last_wait = 0;

  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp);
    int waits;
    logic error_seen;
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits      = 0;
    error_seen = 1'b0;
    while (!ahb_hreadyout && waits < AHB_TIMEOUT) begin
      if (ahb_hresp) begin
        error_seen = 1'b1;
      end
      @(negedge fabric_clk);
      waits = waits + 1;
    end
    if (waits >= AHB_TIMEOUT) begin
      fail($sformatf("AHB access to 0x%03h never completed", address));
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    if (resp && !error_seen) begin
      fail("ERROR response without its first cycle");
    end
    if (!resp && error_seen) begin
      fail("hresp high in a wait state of an OKAY response");
    end
    ahb_last_wait = waits;
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata, output logic resp);
    ahb_access(1'b0, address, 32'h0, rdata, resp);
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata, output logic resp);
    logic [31:0] ignored;
    ahb_access(1'b1, address, wdata, ignored, resp);
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic resp;
    ahb_read(address, rdata, resp);
    if (resp) begin
      fail($sformatf("%s: ERROR response", what));
    end else if (rdata !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
    end
  endtask

  task automatic expect_write(input logic [31:0] address, input logic [31:0] wdata, input string what);
    logic resp;
    ahb_write(address, wdata, resp);
    if (resp) begin
      fail($sformatf("%s: ERROR response", what));
    end
  endtask

  // read until the core domain answers, after a core reset
  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic resp;
    int tries;
    tries = 0;
    resp  = 1'b1;
    while (resp && tries < 100) begin
      ahb_read(32'h004, rdata, resp);
      tries = tries + 1;
    end
    if (resp) begin
      fail("register port still answers ERROR long after the core reset");
    end
  endtask

  task automatic wait_init_done();
    int cycles;
    cycles = 0;
    while (!cand_ready && cycles < 1000) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (!cand_ready) begin
      fail("cand_ready never rose after the slices finished their sweep");
    end
  endtask

  // the two-cycle ERROR structure, at every fabric cycle
  logic error_first_seen = 1'b0;

  always @(negedge fabric_clk) begin
    if (ahb_hresp && ahb_hreadyout && !error_first_seen) begin
      fail("ERROR second cycle without the first");
    end
    error_first_seen <= ahb_hresp && !ahb_hreadyout;
  end
