// Receiving queue for ray opens and candidate lanes, one cycle's transfer an entry.
// Operations leave one at a time, the open first and then lanes 0 to 3, and
// the credit goes back when the last operation of an entry has left.
module slice_cand_queue
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              alloc_valid,
  input  logic [ROW_W-1:0]                  alloc_row,
  input  logic [DIST_W-1:0]                 alloc_max_dist,
  input  logic [CAND_LANES-1:0]             cand_valid,
  input  logic [CAND_LANES-1:0]             cand_hit,
  input  logic [CAND_LANES-1:0]             cand_last,
  input  logic [CAND_LANES*ROW_W-1:0]       cand_row,
  input  logic [CAND_LANES*DIST_W-1:0]      cand_dist,
  input  logic [CAND_LANES*PRIM_W-1:0]      cand_prim,
  input  logic [CAND_LANES*INST_W-1:0]      cand_inst,
  input  logic [CAND_LANES*TYPE_W-1:0]      cand_type,
  output logic                              cand_credit,

  output logic                              op_valid,
  output slice_op_t                         op,
  input  logic                              op_take
);

  localparam int OPS     = CAND_LANES + 1;
  localparam int PTR_W   = $clog2(CAND_DEPTH);
  localparam int COUNT_W = $clog2(CAND_DEPTH + 1);

  typedef struct packed {
    logic [OPS-1:0]                 present;
    logic [CAND_LANES-1:0]          hit;
    logic [CAND_LANES-1:0]          last;
    logic [ROW_W-1:0]               open_row;
    logic [DIST_W-1:0]              open_dist;
    logic [CAND_LANES*ROW_W-1:0]    row;
    logic [CAND_LANES*DIST_W-1:0]   distance;
    logic [CAND_LANES*PRIM_W-1:0]   prim;
    logic [CAND_LANES*INST_W-1:0]   inst;
    logic [CAND_LANES*TYPE_W-1:0]   shader;
  } bundle_t;

  bundle_t            entry [CAND_DEPTH];
  bundle_t            incoming;
  bundle_t            head;
  logic               push;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [OPS-1:0]     taken;
  logic [OPS-1:0]     remaining;
  logic [OPS-1:0]     first;
  logic [OPS-1:0]     leaving;
  logic               pop;
  slice_op_t          opening;
  slice_op_t          candidate_op [OPS];

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(CAND_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // one entry for every cycle that brings anything
  assign incoming.present   = {cand_valid & (cand_hit | cand_last), alloc_valid};
  assign incoming.hit       = cand_hit;
  assign incoming.last      = cand_last;
  assign incoming.open_row  = alloc_row;
  assign incoming.open_dist = alloc_max_dist;
  assign incoming.row       = cand_row;
  assign incoming.distance      = cand_dist;
  assign incoming.prim      = cand_prim;
  assign incoming.inst      = cand_inst;
  assign incoming.shader    = cand_type;
  assign push = alloc_valid | (|cand_valid);

  for (genvar i = 0; i < CAND_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    bundle_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // next operation of the oldest entry
  assign head      = entry[read_ptr];
  assign remaining = (count != '0) ? (head.present & ~taken) : '0;
  assign first     = remaining & (~remaining + 1'b1);
  assign op_valid  = |remaining;
  assign leaving   = op_take ? first : '0;
  assign pop       = (count != '0) & ((remaining & ~leaving) == '0);

  // each operation of the head entry, then the first one left
  always_comb begin
    opening          = '0;
    opening.kind     = OP_OPEN;
    opening.row      = head.open_row;
    opening.distance = head.open_dist;
  end

  assign candidate_op[0] = opening;

  for (genvar l = 0; l < CAND_LANES; l++) begin : g_lane
    slice_op_t lane;

    always_comb begin
      lane          = '0;
      lane.kind     = head.hit[l] ? OP_INSERT : OP_END;
      lane.last     = head.last[l];
      lane.row      = head.row[l * ROW_W +: ROW_W];
      lane.distance = head.distance[l * DIST_W +: DIST_W];
      lane.prim     = head.prim[l * PRIM_W +: PRIM_W];
      lane.inst     = head.inst[l * INST_W +: INST_W];
      lane.shader   = head.shader[l * TYPE_W +: TYPE_W];
    end

    assign candidate_op[l + 1] = lane;
  end

  always_comb begin
    op = '0;
    for (int i = 0; i < OPS; i++) begin
      op = op | (first[i] ? candidate_op[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      taken       <= '0;
      cand_credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
        taken    <= '0;
      end else begin
        taken <= taken | leaving;
      end
      count       <= count + COUNT_W'(push) - COUNT_W'(pop);
      cand_credit <= pop;
    end
  end

endmodule
