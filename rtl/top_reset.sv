// Reset synchronizers and pipelined reset distribution for both clock domains
//
// Each asynchronous reset pin is synchronized in its own domain. The core reset then goes through
// one distribution stage and ends in one leaf flop per partition or top-level group, so every
// core-domain group enters and leaves reset on the same edge. The fabric domain is small and
// takes the synchronizer's output directly, which keeps the register port's reset latency at two
// fabric cycles. The core reset is also passed to the fabric domain,
// stretched by a hold count so that the fabric side always sees it and has dropped any request
// before the core side serves requests again.
module top_reset
  import hs_pkg::*;
(
  input  logic              core_clk,
  input  logic              fabric_clk,
  input  logic              core_rst_n,
  input  logic              fabric_rst_n,

  // core-domain leaves
  output logic [SLICES-1:0] slice_rst_n,
  output logic              batch_rst_n,
  output logic              cand_rst_n,
  output logic              hit_rst_n,
  output logic              regs_rst_n,
  output logic              core_busy,

  // fabric domain
  output logic              fabric_logic_rst_n,
  output logic              fabric_core_busy
);

  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W      = $clog2(HOLD_CYCLES);

  logic              core_sync_n;
  logic              core_tree_n;
  logic [HOLD_W-1:0] hold_count;

  // core synchronizer and distribution stage
  reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_tree_n <= core_sync_n;
  end

  // core leaves
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {SLICES{core_tree_n}};
    batch_rst_n <= core_tree_n;
    cand_rst_n  <= core_tree_n;
    hit_rst_n   <= core_tree_n;
    regs_rst_n  <= core_tree_n;
  end

  // Register requests are refused from the core reset until HOLD_CYCLES after it ends. At
  // 850 and 400 MHz this covers the fabric's synchronizer, its request drop and our own
  // request synchronizer, so no request from before the reset is served after it.
  always_ff @(posedge core_clk) begin
    if (!core_tree_n) begin
      hold_count <= '0;
      core_busy  <= 1'b1;
    end else begin
      if (hold_count != HOLD_W'(HOLD_CYCLES - 1)) begin
        hold_count <= hold_count + 1'b1;
      end
      core_busy <= (hold_count != HOLD_W'(HOLD_CYCLES - 1));
    end
  end

  // fabric synchronizer
  reset_sync u_fabric_sync (
    .clk         (fabric_clk),
    .rst_async_n (fabric_rst_n),
    .rst_n       (fabric_logic_rst_n)
  );

  // core reset seen in the fabric domain
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_busy_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_logic_rst_n),
    .d     (core_busy),
    .q     (fabric_core_busy)
  );

endmodule
