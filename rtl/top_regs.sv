// Configuration and status registers in the core domain
module top_regs
  import hs_pkg::*;
#(
  localparam int ADDR_W = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // register access from the handshake
  input  logic                      access_valid,
  input  logic [ADDR_W-1:0]         access_address,
  input  logic                      access_write,
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,

  // status from the partitions and the top
  input  logic [SLICES-1:0]         slice_init_done,
  input  logic [SLICES-1:0]         slice_cull,
  input  logic [SLICES*ERR_W-1:0]   slice_error,
  input  logic                      batch_dispatched,
  input  logic                      batch_error,
  input  logic [2:0]                cand_accepted,
  input  logic                      hit_sent,

  // configuration
  output logic                      run,
  output logic [FLUSH_W-1:0]        cfg_flush_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4853_0100;

  localparam logic [ADDR_W-1:0] ADDR_ID           = 10'd0;
  localparam logic [ADDR_W-1:0] ADDR_STATUS       = 10'd1;
  localparam logic [ADDR_W-1:0] ADDR_FLUSH_CYCLES = 10'd2;
  localparam logic [ADDR_W-1:0] ADDR_ERROR        = 10'd3;
  localparam logic [ADDR_W-1:0] ADDR_CAND_COUNT   = 10'd4;
  localparam logic [ADDR_W-1:0] ADDR_CULL_COUNT   = 10'd5;
  localparam logic [ADDR_W-1:0] ADDR_BATCH_COUNT  = 10'd6;
  localparam logic [ADDR_W-1:0] ADDR_HIT_COUNT    = 10'd7;

  logic [SLICES-1:0]  init_done_in;
  logic [SLICES-1:0]  cull_in;
  logic [ERR_W-1:0]   error_in;
  logic               batch_in;
  logic [ERR_W-1:0]   error_any;
  logic [2:0]         cull_total;
  logic [FLUSH_W-1:0] flush_cycles;
  logic [ERR_W-1:0]   error_sticky;
  logic [ERR_W-1:0]   error_clear;
  logic [31:0]        cand_count;
  logic [31:0]        cull_count;
  logic [31:0]        batch_count;
  logic [31:0]        hit_count;
  logic [31-FLUSH_W:0] unused_wdata;

  assign unused_wdata = access_wdata[31:FLUSH_W];

  // status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_in <= '0;
      cull_in      <= '0;
      error_in     <= '0;
      batch_in     <= 1'b0;
      run          <= 1'b0;
    end else begin
      init_done_in <= slice_init_done;
      cull_in      <= slice_cull;
      batch_in     <= batch_dispatched;
      error_in     <= error_any;
      run          <= &init_done_in;
    end
  end

  always_comb begin
    error_any = '0;
    for (int s = 0; s < SLICES; s++) begin
      error_any = error_any | slice_error[s*ERR_W +: ERR_W];
    end
    error_any[ERR_RESULT_BAD] = error_any[ERR_RESULT_BAD] | batch_error;
  end

  // configuration register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_cycles <= FLUSH_CYCLES_RESET;
    end else if (access_valid && access_write && access_address == ADDR_FLUSH_CYCLES) begin
      flush_cycles <= access_wdata[FLUSH_W-1:0];
    end
  end

  // A written 0 reads back as 0 but reaches the batch partition as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush_cycles <= FLUSH_CYCLES_RESET;
    end else if (flush_cycles == '0) begin
      cfg_flush_cycles <= FLUSH_W'(1);
    end else begin
      cfg_flush_cycles <= flush_cycles;
    end
  end

  // Sticky errors, write 1 to clear. An error in the same cycle as its clear stays set.
  assign error_clear = (access_valid && access_write && access_address == ADDR_ERROR) ? access_wdata[ERR_W-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= '0;
    end else begin
      error_sticky <= (error_sticky & ~error_clear) | error_in;
    end
  end

  // event counters
  always_comb begin
    cull_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      cull_total = cull_total + 3'(cull_in[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_count  <= '0;
      cull_count  <= '0;
      batch_count <= '0;
      hit_count   <= '0;
    end else begin
      cand_count  <= cand_count + 32'(cand_accepted);
      cull_count  <= cull_count + 32'(cull_total);
      batch_count <= batch_count + 32'(batch_in);
      hit_count   <= hit_count + 32'(hit_sent);
    end
  end

  // read data
  always_comb begin
    case (access_address)
      ADDR_ID:           access_rdata = ID_VALUE;
      ADDR_STATUS:       access_rdata = {31'd0, run};
      ADDR_FLUSH_CYCLES: access_rdata = {{(32 - FLUSH_W){1'b0}}, flush_cycles};
      ADDR_ERROR:        access_rdata = {{(32 - ERR_W){1'b0}}, error_sticky};
      ADDR_CAND_COUNT:   access_rdata = cand_count;
      ADDR_CULL_COUNT:   access_rdata = cull_count;
      ADDR_BATCH_COUNT:  access_rdata = batch_count;
      ADDR_HIT_COUNT:    access_rdata = hit_count;
      default:           access_rdata = '0;
    endcase
  end

endmodule
