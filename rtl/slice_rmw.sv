// Ray update stage 3: one operation applied to one ray's state.
// Every wide comparison arrives here as single bits computed in stage 2, so
// this stage only works on slot flags and the pairwise order. Retirement is
// computed twice in parallel, once as if the result commits and once as if it
// does not, and the commit decision picks one at the end.
module slice_rmw
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                valid,
  input  logic                is_open,
  input  logic                is_insert,
  input  logic                is_end,
  input  logic                is_result,
  input  logic                is_drop,
  input  logic                is_accept,
  input  logic                is_term,
  input  logic                is_flush,
  input  logic [PENDING-1:0]  onehot,
  input  logic [DIST_W-1:0]   op_dist,
  input  logic [PRIM_W-1:0]   op_prim,
  input  logic [INST_W-1:0]   op_inst,
  input  ray_state_t          current,
  input  logic [PENDING-1:0]  slot_le,
  input  logic                wins,
  input  logic                above_committed,
  input  logic                slot_outstanding,
  input  logic                slot_culled,

  output ray_state_t          next,
  output logic                write_en,
  output logic                commit_changed,
  output logic                inserted,
  output logic                culled_on_arrival,
  output logic [PENDING-1:0]  free_mask,
  output logic [PENDING-1:0]  cull_mask,
  output logic [ERR_W-1:0]    error
);

  logic ray_live;
  logic insert_ok;
  logic insert_err;
  logic end_ok;
  logic end_err;
  logic open_ok;
  logic open_err;
  logic result_live;
  logic result_culled;
  logic result_err;
  logic commit;

  logic [PENDING-1:0] beyond;
  logic [PENDING-1:0] others;
  logic [PENDING-1:0] kept;
  logic [PENDING-1:0] has_result;
  logic [PENDING-1:0] term_commit;

  logic [PENDING-1:0] blocked_plain;
  logic [PENDING-1:0] blocked_commit;
  logic [PENDING-1:0] head_plain;
  logic [PENDING-1:0] head_commit;
  logic               term_plain;
  logic               term_after_commit;
  logic [PENDING-1:0] retire_plain;
  logic [PENDING-1:0] retire_commit;

  logic [ORDER_W-1:0] order_now;
  logic [ORDER_W-1:0] order_inserted;
  logic [PENDING-1:0] ahead_of [PENDING];

  // operation legality
  assign ray_live      = current.open & ~current.ended;
  assign insert_ok     = valid & is_insert & ray_live & ~current.term & ~above_committed;
  assign culled_on_arrival = valid & is_insert & ray_live & (current.term | above_committed);
  assign insert_err    = valid & is_insert & ~ray_live;
  assign end_ok        = valid & is_end & ray_live;
  assign end_err       = valid & is_end & ~is_insert & ~ray_live;
  assign open_ok       = valid & is_open & ~current.open;
  assign open_err      = valid & is_open & current.open;
  assign result_live   = valid & is_result & slot_outstanding;
  assign result_culled = valid & (is_result | is_drop) & slot_culled;
  assign result_err    = valid & ((is_result & ~slot_outstanding & ~slot_culled) | (is_drop & ~slot_culled));
  assign commit        = result_live & (is_accept | is_term) & wins;

  assign error[ERR_CAND_CLOSED] = insert_err | end_err;
  assign error[ERR_OPEN_BUSY]   = open_err;
  assign error[ERR_RESULT_FREE] = result_err;
  assign error[ERR_RESULT_BAD]  = 1'b0;

  assign write_en       = valid & ~is_flush & ~insert_err & ~end_err & ~open_err & ~result_err;
  assign commit_changed = open_ok | commit;
  assign inserted       = insert_ok;

  // slot groups, as if the operation is a result for an outstanding slot
  assign beyond      = ~slot_le;
  assign others      = current.outstanding & ~onehot;
  assign kept        = others & ~beyond;
  assign has_result  = current.done | current.done_term | onehot;
  assign term_commit = (current.done_term & ~beyond) | (onehot & {PENDING{is_term}});

  assign order_now = current.order;

  // full order matrix: ahead_of[i][j] means slot i is ahead of slot j
  for (genvar i = 0; i < PENDING; i++) begin : g_before_row
    for (genvar j = 0; j < PENDING; j++) begin : g_before_col
      if (i < j) begin : g_upper
        assign ahead_of[i][j] = order_now[order_index(i, j)];
      end else if (i > j) begin : g_lower
        assign ahead_of[i][j] = ~order_now[order_index(j, i)];
      end else begin : g_diagonal
        assign ahead_of[i][j] = 1'b0;
      end
    end
  end

  // slots still waiting on a closer outstanding slot
  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      blocked_plain[j]  = 1'b0;
      blocked_commit[j] = 1'b0;
      for (int i = 0; i < PENDING; i++) begin
        blocked_plain[j]  = blocked_plain[j] | (others[i] & ahead_of[i][j]);
        blocked_commit[j] = blocked_commit[j] | (kept[i] & ahead_of[i][j]);
      end
    end
  end

  // retirement without and with a commit
  assign head_plain        = has_result & ~blocked_plain;
  assign head_commit       = has_result & ~blocked_commit;
  assign term_plain        = |(head_plain & current.done_term);
  assign term_after_commit = |(head_commit & term_commit);
  assign retire_plain      = term_plain ? has_result : head_plain;
  assign retire_commit     = term_after_commit ? has_result : head_commit;

  // order with a new slot placed behind every slot at or below its distance
  for (genvar i = 0; i < PENDING; i++) begin : g_insert_row
    for (genvar j = i + 1; j < PENDING; j++) begin : g_insert_col
      assign order_inserted[order_index(i, j)] = onehot[j] ? slot_le[i] : (onehot[i] ? ~slot_le[j] : order_now[order_index(i, j)]);
    end
  end

  // new ray state
  always_comb begin
    next = current;

    if (open_ok) begin
      next.open  = 1'b1;
      next.ended = 1'b0;
      next.term  = 1'b0;
      next.found = 1'b0;
      next.distance  = op_dist;
      next.prim  = '0;
      next.inst  = '0;
    end else if (commit) begin
      next.found = 1'b1;
      next.distance  = op_dist;
      next.prim  = op_prim;
      next.inst  = op_inst;
    end

    if (end_ok) begin
      next.ended = 1'b1;
    end

    if (commit) begin
      next.outstanding = term_after_commit ? '0 : kept;
      next.culled      = current.culled | (term_after_commit ? others : (others & beyond));
      next.done        = (current.done | (current.done_term & beyond) | (onehot & {PENDING{~is_term}})) & ~retire_commit;
      next.done_term   = term_commit & ~retire_commit;
      next.term        = current.term | term_after_commit;
      free_mask        = retire_commit;
      cull_mask        = term_after_commit ? others : (others & beyond);
    end else if (result_live) begin
      next.outstanding = term_plain ? '0 : others;
      next.culled      = current.culled | (term_plain ? others : '0);
      next.done        = (current.done | onehot) & ~retire_plain;
      next.done_term   = current.done_term & ~retire_plain;
      next.term        = current.term | term_plain;
      free_mask        = retire_plain;
      cull_mask        = term_plain ? others : '0;
    end else begin
      if (insert_ok) begin
        next.outstanding = current.outstanding | onehot;
        next.order       = order_inserted;
      end
      if (result_culled) begin
        next.culled = current.culled & ~onehot;
      end
      free_mask = (result_culled | culled_on_arrival | insert_err) ? onehot : '0;
      cull_mask = '0;
    end
  end

endmodule
