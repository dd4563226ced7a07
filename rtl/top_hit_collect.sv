// Hit collector: finished rays from the four slices, round robin into the hit_ edge FIFO
//
// Each slice sends into its own receiving FIFO under credits, and we return one credit for every
// entry taken out. A round robin arbiter moves one hit a cycle into the edge FIFO while it has
// room. The edge FIFO's read side follows hit_ready in the same cycle, and the port is driven
// from its head.
module top_hit_collect
  import hs_pkg::*;
#(
  parameter int DEPTH      = 4,
  parameter int EDGE_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // from the slices, slice s at bit s
  input  logic [SLICES-1:0]         slice_hit_valid,
  input  logic [SLICES*ROW_W-1:0]   slice_hit_row,
  input  logic [SLICES-1:0]         slice_hit_found,
  input  logic [SLICES-1:0]         slice_hit_terminated,
  input  logic [SLICES*DIST_W-1:0]  slice_hit_dist,
  input  logic [SLICES*PRIM_W-1:0]  slice_hit_prim,
  input  logic [SLICES*INST_W-1:0]  slice_hit_inst,
  output logic [SLICES-1:0]         slice_hit_credit,

  // committed hit port
  output logic                      hit_valid,
  input  logic                      hit_ready,
  output logic [RAY_W-1:0]          hit_ray,
  output logic                      hit_found,
  output logic                      hit_terminated,
  output logic [DIST_W-1:0]         hit_dist,
  output logic [PRIM_W-1:0]         hit_prim,
  output logic [INST_W-1:0]         hit_inst,

  // one hit left on hit_, for the counter
  output logic                      sent
);

  localparam int SLOT_IN_W  = ROW_W + 2 + DIST_W + PRIM_W + INST_W;
  localparam int SLOT_OUT_W = RAY_W + 2 + DIST_W + PRIM_W + INST_W;
  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int EDGE_W     = $clog2(EDGE_DEPTH + 1);

  logic [SLOT_IN_W-1:0]  receive_data  [SLICES];
  logic [SLOT_IN_W-1:0]  receive_head  [SLICES];
  logic [SLICES-1:0]     receive_empty;
  logic [SLICES-1:0]     unused_receive_full;
  logic [COUNT_W-1:0]    unused_receive_count [SLICES];
  logic [SLICES-1:0]     request;
  logic [SLICES-1:0]     grant;
  logic [1:0]            grant_index;
  logic [1:0]            candidate_index;
  logic [1:0]            priority_index;
  logic [SLOT_OUT_W-1:0] edge_push_data;
  logic [SLOT_OUT_W-1:0] edge_head;
  logic                  edge_empty;
  logic                  edge_full;
  logic [EDGE_W-1:0]     unused_edge_count;
  logic                  edge_pop;

  // receiving FIFOs
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      receive_data[s] = {slice_hit_row[s*ROW_W +: ROW_W], slice_hit_found[s], slice_hit_terminated[s], slice_hit_dist[s*DIST_W +: DIST_W], slice_hit_prim[s*PRIM_W +: PRIM_W], slice_hit_inst[s*INST_W +: INST_W]};
    end
  end

  top_fifo #(
    .WIDTH (SLOT_IN_W),
    .DEPTH (DEPTH)
  ) u_receive0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slice_hit_valid[0]),
    .push_data (receive_data[0]),
    .pop       (grant[0]),
    .head      (receive_head[0]),
    .empty     (receive_empty[0]),
    .full      (unused_receive_full[0]),
    .count     (unused_receive_count[0])
  );

  top_fifo #(
    .WIDTH (SLOT_IN_W),
    .DEPTH (DEPTH)
  ) u_receive1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slice_hit_valid[1]),
    .push_data (receive_data[1]),
    .pop       (grant[1]),
    .head      (receive_head[1]),
    .empty     (receive_empty[1]),
    .full      (unused_receive_full[1]),
    .count     (unused_receive_count[1])
  );

  top_fifo #(
    .WIDTH (SLOT_IN_W),
    .DEPTH (DEPTH)
  ) u_receive2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slice_hit_valid[2]),
    .push_data (receive_data[2]),
    .pop       (grant[2]),
    .head      (receive_head[2]),
    .empty     (receive_empty[2]),
    .full      (unused_receive_full[2]),
    .count     (unused_receive_count[2])
  );

  top_fifo #(
    .WIDTH (SLOT_IN_W),
    .DEPTH (DEPTH)
  ) u_receive3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slice_hit_valid[3]),
    .push_data (receive_data[3]),
    .pop       (grant[3]),
    .head      (receive_head[3]),
    .empty     (receive_empty[3]),
    .full      (unused_receive_full[3]),
    .count     (unused_receive_count[3])
  );

  // round robin, starting from the slice after the last one served
  assign request = ~receive_empty & {SLICES{!edge_full}};

  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      candidate_index = priority_index + 2'(k);
      if (request[candidate_index]) begin
        grant       = '0;
        grant[candidate_index] = 1'b1;
        grant_index = candidate_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_index <= '0;
    end else if (|grant) begin
      priority_index <= grant_index + 1'b1;
    end
  end

  always_comb begin
    edge_push_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        edge_push_data = {receive_head[s][SLOT_IN_W-1 -: ROW_W], 2'(s), receive_head[s][SLOT_IN_W-ROW_W-1:0]};
      end
    end
  end

  // credit return, one entry a cycle per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_hit_credit <= '0;
    end else begin
      slice_hit_credit <= grant;
    end
  end

  // edge FIFO
  assign edge_pop = hit_valid && hit_ready;

  top_fifo #(
    .WIDTH (SLOT_OUT_W),
    .DEPTH (EDGE_DEPTH)
  ) u_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (|grant),
    .push_data (edge_push_data),
    .pop       (edge_pop),
    .head      (edge_head),
    .empty     (edge_empty),
    .full      (edge_full),
    .count     (unused_edge_count)
  );

  assign hit_valid = !edge_empty;
  assign {hit_ray, hit_found, hit_terminated, hit_dist, hit_prim, hit_inst} = edge_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= edge_pop;
    end
  end

endmodule
