// AHB-Lite register port on the fabric clock
//
// One transfer at a time: the address phase is captured, the data phase is stretched with
// ahb_hreadyout low while the access travels to the core domain through the handshake, and the
// read data is returned from a flop. While the core is in reset, as seen through its
// synchronizer, every transfer gets the two-cycle ERROR response. After a fabric reset the port
// waits a few cycles for its synchronizers to fill and for the acknowledge to be seen low.
module top_ahb
  import hs_pkg::*;
#(
  localparam int ADDR_W = 10,
  localparam int REQ_W  = ADDR_W + 1 + 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_busy,

  // AHB-Lite slave
  input  logic             ahb_hsel,
  input  logic [31:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // handshake source side
  output logic             access_start,
  output logic             access_abort,
  output logic [REQ_W-1:0] access_request,
  input  logic             access_idle,
  input  logic             access_done,
  input  logic [31:0]      access_rdata
);

  localparam int SETTLE_CYCLES = 8;
  localparam int SETTLE_W      = $clog2(SETTLE_CYCLES);

  logic                settle_count_done;
  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic                take;
  logic                waiting;
  logic                started;
  logic                error_first;
  logic [ADDR_W-1:0]   address;
  logic                write;
  logic                refuse;

  // Every access is a word access inside a 4 KB window, and SEQ is taken like NONSEQ
  logic [25:0]         unused_ahb;
  assign unused_ahb = {ahb_haddr[31:12], ahb_haddr[1:0], ahb_hsize, ahb_htrans[0]};

  // Synchronizer fill after a fabric reset. Eight cycles also outlast an acknowledge that the
  // core may still raise for a request cut short by the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count      <= '0;
      settle_count_done <= 1'b0;
    end else if (!settle_count_done) begin
      settle_count      <= settle_count + 1'b1;
      settle_count_done <= (settle_count == SETTLE_W'(SETTLE_CYCLES - 1));
    end
  end

  assign settled = settle_count_done;

  // address phase
  assign take   = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign refuse = settled && core_busy;

  always_ff @(posedge clk) begin
    if (take) begin
      address <= ahb_haddr[11:2];
      write   <= ahb_hwrite;
    end
  end

  // handshake control
  assign access_start   = waiting && settled && !core_busy && access_idle;
  assign access_abort   = started && core_busy;
  assign access_request = {address, write, ahb_hwdata};

  // transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      started     <= 1'b0;
      error_first <= 1'b0;
    end else begin
      waiting     <= (take && !refuse) || (waiting && !refuse && !access_start);
      started     <= access_start || (started && !core_busy && !access_done);
      error_first <= (take && refuse) || ((waiting || started) && refuse);
    end
  end

  // response flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else if (take || waiting || started) begin
      ahb_hreadyout <= started && !core_busy && access_done;
      ahb_hresp     <= refuse;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (started && !core_busy && access_done) begin
      ahb_hrdata <= access_rdata;
    end
  end

endmodule
