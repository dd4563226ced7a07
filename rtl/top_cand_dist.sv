// Candidate distribution: ray opens and candidate beats to the four slices under credits
//
// Every cycle that takes an open on alloc_ or a beat on cand_ becomes one entry of a single
// receiving queue, so an open can never fall behind a candidate that was offered after it. The
// input stage works out which lanes go to which slice (ray_id[1:0]), so the issue stage only
// checks a stored slice mask against the credit counters. An entry issues whole, the open ahead
// of the lanes, once every slice it touches has a credit. A slice's credit stands for one entry
// of its receiving queue, which holds everything one cycle brings it.
module top_cand_dist
  import hs_pkg::*;
#(
  parameter int CREDITS = 4,
  parameter int DEPTH   = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              run,

  // candidate port
  input  logic                              cand_valid,
  output logic                              cand_ready,
  input  logic [CAND_LANES-1:0]             cand_hit,
  input  logic [CAND_LANES-1:0]             cand_last,
  input  logic [CAND_LANES*RAY_W-1:0]       cand_ray,
  input  logic [CAND_LANES*DIST_W-1:0]      cand_dist,
  input  logic [CAND_LANES*PRIM_W-1:0]      cand_prim,
  input  logic [CAND_LANES*INST_W-1:0]      cand_inst,
  input  logic [CAND_LANES*TYPE_W-1:0]      cand_type,

  // ray allocation port
  input  logic                              alloc_valid,
  output logic                              alloc_ready,
  input  logic [RAY_W-1:0]                  alloc_ray,
  input  logic [DIST_W-1:0]                 alloc_max_dist,

  // to the slices: valids per slice, slice s at bit s and lanes 4s to 4s+3; fields shared
  output logic [SLICES-1:0]                 slice_alloc_valid,
  output logic [ROW_W-1:0]                  slice_alloc_row,
  output logic [DIST_W-1:0]                 slice_alloc_max_dist,
  output logic [SLICES*CAND_LANES-1:0]      slice_cand_valid,
  output logic [CAND_LANES-1:0]             slice_cand_hit,
  output logic [CAND_LANES-1:0]             slice_cand_last,
  output logic [CAND_LANES*ROW_W-1:0]       slice_cand_row,
  output logic [CAND_LANES*DIST_W-1:0]      slice_cand_dist,
  output logic [CAND_LANES*PRIM_W-1:0]      slice_cand_prim,
  output logic [CAND_LANES*INST_W-1:0]      slice_cand_inst,
  output logic [CAND_LANES*TYPE_W-1:0]      slice_cand_type,
  input  logic [SLICES-1:0]                 slice_cand_credit,

  // candidates taken in one cycle, for the counter
  output logic [2:0]                        accepted
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int COUNT_W  = $clog2(DEPTH + 1);
  localparam int LANE_W   = 2 + ROW_W + DIST_W + PRIM_W + INST_W + TYPE_W;
  localparam int ENTRY_W  = SLICES + SLICES + SLICES * CAND_LANES + ROW_W + DIST_W + CAND_LANES * LANE_W;

  // input stage
  logic                          in_cand_valid;
  logic                          in_alloc_valid;
  logic [CAND_LANES-1:0]         in_hit;
  logic [CAND_LANES-1:0]         in_last;
  logic [CAND_LANES*RAY_W-1:0]   in_ray;
  logic [CAND_LANES*DIST_W-1:0]  in_dist;
  logic [CAND_LANES*PRIM_W-1:0]  in_prim;
  logic [CAND_LANES*INST_W-1:0]  in_inst;
  logic [CAND_LANES*TYPE_W-1:0]  in_type;
  logic [RAY_W-1:0]              in_alloc_ray;
  logic [DIST_W-1:0]             in_alloc_max_dist;

  // routing of the input entry
  logic [SLICES-1:0]             in_alloc_mask;
  logic [SLICES*CAND_LANES-1:0]  in_lane_mask;
  logic [SLICES-1:0]             in_touch;
  logic [CAND_LANES*ROW_W-1:0]   in_row;
  logic [2:0]                    in_hit_count;
  logic                          push;
  logic [ENTRY_W-1:0]            push_entry;

  // queue and head
  logic [ENTRY_W-1:0]            head_entry;
  logic                          queue_empty;
  logic                          unused_queue_full;
  logic [COUNT_W-1:0]            queue_count;
  logic [COUNT_W+1:0]            queue_fill;
  logic                          slot_ready;
  logic [SLICES-1:0]             head_touch;
  logic [SLICES-1:0]             head_alloc_mask;
  logic [SLICES*CAND_LANES-1:0]  head_lane_mask;
  logic [ROW_W-1:0]              head_alloc_row;
  logic [DIST_W-1:0]             head_alloc_max_dist;
  logic [CAND_LANES-1:0]         head_hit;
  logic [CAND_LANES-1:0]         head_last;
  logic [CAND_LANES*ROW_W-1:0]   head_row;
  logic [CAND_LANES*DIST_W-1:0]  head_dist;
  logic [CAND_LANES*PRIM_W-1:0]  head_prim;
  logic [CAND_LANES*INST_W-1:0]  head_inst;
  logic [CAND_LANES*TYPE_W-1:0]  head_type;

  // gated clocks
  logic                          cand_take;
  logic                          alloc_take;
  logic                          cand_clk;
  logic                          alloc_clk;
  logic                          out_clk;

  // credits
  logic [SLICES-1:0]             credit_return;
  logic [SLICES*CREDIT_W-1:0]    credit;
  logic [SLICES-1:0]             credit_ok;
  logic                          issue;

  // input registers
  assign cand_take  = cand_valid && cand_ready;
  assign alloc_take = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cand_valid  <= 1'b0;
      in_alloc_valid <= 1'b0;
    end else begin
      in_cand_valid  <= cand_take;
      in_alloc_valid <= alloc_take;
    end
  end

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_take),
    .test_enable (scan_en),
    .gclk        (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    in_hit  <= cand_hit;
    in_last <= cand_last;
    in_ray  <= cand_ray;
    in_dist <= cand_dist;
    in_prim <= cand_prim;
    in_inst <= cand_inst;
    in_type <= cand_type;
  end

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_take),
    .test_enable (scan_en),
    .gclk        (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    in_alloc_ray      <= alloc_ray;
    in_alloc_max_dist <= alloc_max_dist;
  end

  // target slice of each lane and the open
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      in_alloc_mask[s] = in_alloc_valid && (in_alloc_ray[1:0] == 2'(s));
      for (int i = 0; i < CAND_LANES; i++) begin
        in_lane_mask[s*CAND_LANES + i] = in_cand_valid && (in_hit[i] || in_last[i]) && (in_ray[i*RAY_W +: 2] == 2'(s));
      end
      in_touch[s] = in_alloc_mask[s] || (|in_lane_mask[s*CAND_LANES +: CAND_LANES]);
    end
  end

  always_comb begin
    for (int i = 0; i < CAND_LANES; i++) begin
      in_row[i*ROW_W +: ROW_W] = in_ray[i*RAY_W + 2 +: ROW_W];
    end
  end

  // A beat whose lanes are all empty, without an open, leaves nothing to forward
  assign push       = |in_touch;
  assign push_entry = {in_touch, in_alloc_mask, in_lane_mask, in_alloc_ray[RAY_W-1:2], in_alloc_max_dist, in_hit, in_last, in_row, in_dist, in_prim, in_inst, in_type};

  // receiving queue
  top_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_entry),
    .pop       (issue),
    .head      (head_entry),
    .empty     (queue_empty),
    .full      (unused_queue_full),
    .count     (queue_count)
  );

  // Ready counts the queue, the input register and a beat that may be taken in this cycle,
  // without credit for pops, so it never needs the issue decision.
  assign queue_fill = (COUNT_W+2)'(queue_count) + (COUNT_W+2)'(in_cand_valid || in_alloc_valid) + (COUNT_W+2)'(slot_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= run && (queue_fill < (COUNT_W+2)'(DEPTH));
    end
  end

  assign cand_ready  = slot_ready;
  assign alloc_ready = slot_ready;

  // issue
  assign {head_touch, head_alloc_mask, head_lane_mask, head_alloc_row, head_alloc_max_dist, head_hit, head_last, head_row, head_dist, head_prim, head_inst, head_type} = head_entry;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = !head_touch[s] || (credit[s*CREDIT_W +: CREDIT_W] != '0);
    end
  end

  assign issue = !queue_empty && (&credit_ok);

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit        <= {SLICES{CREDIT_W'(CREDITS)}};
    end else begin
      credit_return <= slice_cand_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit[s*CREDIT_W +: CREDIT_W] <= credit[s*CREDIT_W +: CREDIT_W] + CREDIT_W'(credit_return[s]) - CREDIT_W'(issue && head_touch[s]);
      end
    end
  end

  // slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_alloc_valid <= '0;
      slice_cand_valid  <= '0;
    end else if (issue) begin
      slice_alloc_valid <= head_alloc_mask;
      slice_cand_valid  <= head_lane_mask;
    end else begin
      slice_alloc_valid <= '0;
      slice_cand_valid  <= '0;
    end
  end

  // Fields change only when an entry issues
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    slice_alloc_row      <= head_alloc_row;
    slice_alloc_max_dist <= head_alloc_max_dist;
    slice_cand_hit       <= head_hit;
    slice_cand_last      <= head_last;
    slice_cand_row       <= head_row;
    slice_cand_dist      <= head_dist;
    slice_cand_prim      <= head_prim;
    slice_cand_inst      <= head_inst;
    slice_cand_type      <= head_type;
  end

  // candidate count
  always_comb begin
    in_hit_count = '0;
    for (int i = 0; i < CAND_LANES; i++) begin
      in_hit_count = in_hit_count + 3'(in_hit[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (in_cand_valid) begin
      accepted <= in_hit_count;
    end else begin
      accepted <= '0;
    end
  end

endmodule
