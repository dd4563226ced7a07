// Receiving queue for results and drops: two writes a cycle, and the oldest
// result that can issue leaves. Only a result of a ray whose end has issued
// can close it, so only such a result needs a hit token. Each entry keeps that
// mark, and an entry that waits for a token lets later results of other rays
// go ahead of it. Results of one ray always carry the same mark, so they keep
// their order. Entries collapse towards entry 0, the oldest.
// The mark is looked up in the cycle after an entry is written, from its
// stored row, to keep the lookup off the link inputs. Until then the entry
// counts as marked, which at worst takes a token that stage 4 gives back.
module slice_result_queue
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LINK_LANES-1:0]         result_valid,
  input  logic [LINK_LANES*ROW_W-1:0]   result_row,
  input  logic [LINK_LANES*SLOT_W-1:0]  result_slot,
  input  logic [LINK_LANES*ACT_W-1:0]   result_action,
  input  logic [LINK_LANES*DIST_W-1:0]  result_dist,
  output logic                          result_credit,

  // ray ends issued and rays closed
  input  logic                          end_issued,
  input  logic [ROW_W-1:0]              end_row,
  input  logic                          ray_closed,
  input  logic [ROW_W-1:0]              closed_row,

  input  logic                          token_ok,
  output logic                          head_valid,
  output logic                          head_token,
  output logic [ROW_W-1:0]              head_row,
  output logic [SLOT_W-1:0]             head_slot,
  output logic [ACT_W-1:0]              head_action,
  output logic [DIST_W-1:0]             head_dist,
  input  logic                          pop
);

  localparam int ENTRY_W = ROW_W + SLOT_W + ACT_W + DIST_W;
  localparam int COUNT_W = $clog2(RESULT_DEPTH + 1);

  logic [ENTRY_W-1:0]      entry [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0] closing;
  logic [ENTRY_W-1:0]      lane_data [LINK_LANES];
  logic [ROW_W-1:0]        lane_row [LINK_LANES];
  logic [ROW_W-1:0]        fresh_row [LINK_LANES];
  logic [1:0]              fresh_count;
  logic [LINK_LANES-1:0]   fresh_closing;
  logic [RESULT_DEPTH-1:0] fresh_first;
  logic [RESULT_DEPTH-1:0] fresh_second;
  logic [RESULT_DEPTH-1:0] marked;
  logic [RESULT_DEPTH-1:0] mark_next;
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      kept;
  logic [RESULT_DEPTH-1:0] filled;
  logic [RESULT_DEPTH-1:0] ready;
  logic [RESULT_DEPTH-1:0] pick;
  logic [RESULT_DEPTH-1:0] shift;
  logic [ROWS-1:0]         ended;

  // rays whose end has issued and that have not closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (end_issued & (end_row == ROW_W'(r))) begin
          ended[r] <= 1'b1;
        end else if (ray_closed & (closed_row == ROW_W'(r))) begin
          ended[r] <= 1'b0;
        end
      end
    end
  end

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_lane
    assign lane_row[l]  = result_row[l * ROW_W +: ROW_W];
    assign lane_data[l] = {lane_row[l], result_slot[l * SLOT_W +: SLOT_W], result_action[l * ACT_W +: ACT_W], result_dist[l * DIST_W +: DIST_W]};
  end

  // rows written last cycle, in entry order, and their marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else begin
      fresh_count <= 2'(result_valid[0]) + 2'(result_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    fresh_row[0] <= result_valid[0] ? lane_row[0] : lane_row[1];
    fresh_row[1] <= lane_row[1];
  end

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_fresh
    assign fresh_closing[l] = ended[fresh_row[l]] | (end_issued & (end_row == fresh_row[l]));
  end

  // oldest entry that can issue
  always_comb begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      filled[i]       = (COUNT_W'(i) < count);
      fresh_first[i]  = (fresh_count != '0) & (COUNT_W'(i) == count - COUNT_W'(fresh_count));
      fresh_second[i] = (fresh_count == 2'd2) & (COUNT_W'(i + 1) == count);
      marked[i]       = closing[i] | fresh_first[i] | fresh_second[i];
    end
  end

  assign ready = filled & (~marked | {RESULT_DEPTH{token_ok}});
  assign pick  = ready & (~ready + 1'b1);

  always_comb begin
    head_token = 1'b0;
    {head_row, head_slot, head_action, head_dist} = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (pick[i]) begin
        head_token = marked[i];
        {head_row, head_slot, head_action, head_dist} = entry[i];
      end
    end
  end

  assign head_valid = |ready;

  // entries at and above the one leaving move down by one
  assign shift = {RESULT_DEPTH{pop}} & ~(pick - 1'b1);

  assign kept = count - COUNT_W'(pop);

  // each entry is clocked only when it moves or is written
  // an entry's mark once looked up, with this cycle's ray end applied
  always_comb begin
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (fresh_first[i]) begin
        mark_next[i] = fresh_closing[0];
      end else if (fresh_second[i]) begin
        mark_next[i] = fresh_closing[1];
      end else begin
        mark_next[i] = closing[i] | (end_issued & (entry[i][ENTRY_W-1 -: ROW_W] == end_row));
      end
    end
  end

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic               take_first;
    logic               take_second;
    logic               take_above;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;
    logic [ENTRY_W-1:0] above;
    logic               above_mark;

    assign take_first  = result_valid[0] & (kept == COUNT_W'(i));
    assign take_second = result_valid[1] & (kept + COUNT_W'(result_valid[0]) == COUNT_W'(i));
    assign take_above  = shift[i] & (COUNT_W'(i + 1) < count);

    if (i < RESULT_DEPTH - 1) begin : g_above
      assign above      = entry[i+1];
      assign above_mark = mark_next[i+1];
    end else begin : g_top
      assign above      = '0;
      assign above_mark = 1'b0;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first | take_second | take_above),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_first) begin
        stored <= lane_data[0];
      end else if (take_second) begin
        stored <= lane_data[1];
      end else begin
        stored <= above;
      end
    end

    assign entry[i] = stored;

    // the mark follows its entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closing[i] <= 1'b0;
      end else if (take_first | take_second) begin
        closing[i] <= 1'b0;
      end else if (take_above) begin
        closing[i] <= above_mark;
      end else begin
        closing[i] <= mark_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      result_credit <= 1'b0;
    end else begin
      count         <= kept + COUNT_W'(result_valid[0]) + COUNT_W'(result_valid[1]);
      result_credit <= pop;
    end
  end

endmodule
