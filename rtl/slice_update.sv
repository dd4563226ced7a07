// Ray update pipeline: one operation a cycle, four stages and a write-behind copy.
// Stage 1 addresses the SRAMs, stage 2 takes the read data, bypasses the two
// operations ahead that have not yet reached the SRAMs and does every wide
// comparison, stage 3 applies the operation (slice_rmw) with a bypass from
// stage 4, and stage 4 writes the record and distances. Stage 5 holds the
// written state one cycle longer because a read on the write edge sees the old word.
module slice_update
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // issued operation
  input  logic                        issue_valid,
  input  slice_op_t                   issue_op,

  // record SRAMs
  output logic                        record_rd_en,
  output logic [ROW_W-1:0]            record_rd_row,
  input  logic [REC_WORDS*64-1:0]     record_rd_data,
  output logic                        record_wr_en,
  output logic [ROW_W-1:0]            record_wr_row,
  output logic [REC_WORDS*64-1:0]     record_wr_data,

  // distance SRAMs
  output logic                        dist_rd_en,
  output logic [ROW_W-1:0]            dist_rd_row,
  input  logic [PAIRS*64-1:0]         dist_rd_data,
  output logic [PAIRS-1:0]            dist_wr_en,
  output logic [ROW_W-1:0]            dist_wr_row,
  output logic [PAIRS*64-1:0]         dist_wr_mask,
  output logic [PAIRS*64-1:0]         dist_wr_data,

  // payload banks, busy for gathers whenever dist_rd_en is high
  output logic                        payload_en,
  output logic                        payload_wr,
  output logic [PAIR_W-1:0]           payload_bank,
  output logic [ROW_W:0]              payload_addr,
  output logic [63:0]                 payload_wr_data,
  input  logic [PAIRS*64-1:0]         payload_rd_data,

  // ungathered handles of the stage 3 ray
  output logic [ROW_W-1:0]            ungathered_row,
  input  logic                        ungathered_any,

  // returns to admission
  input  logic                        hit_room,
  output logic                        credit_release,
  output logic                        token_release,
  output logic                        hit_take,
  output logic                        owed_push,
  output logic [ROW_W-1:0]            owed_row,
  output logic                        free_valid,
  output logic [ROW_W-1:0]            free_row,
  output logic [PENDING-1:0]          free_slots,
  output logic                        handle_sent,
  output logic                        sweep_done,

  // queued handles and flush markers
  output logic                        ready_valid,
  output logic                        ready_flush,
  output logic [ROW_W-1:0]            ready_row,
  output logic [SLOT_W-1:0]           ready_slot,
  output logic [TYPE_W-1:0]           ready_type,

  // finished rays
  output logic                        hit_valid,
  output logic [ROW_W-1:0]            hit_row,
  output logic                        hit_found,
  output logic                        hit_terminated,
  output logic [DIST_W-1:0]           hit_dist,
  output logic [PRIM_W-1:0]           hit_prim,
  output logic [INST_W-1:0]           hit_inst,

  // status pulses
  output logic                        status_cull,
  output logic [ERR_W-1:0]            status_error
);

  // stage 1
  logic                s1_valid;
  slice_op_t           s1_op;
  logic                s1_uses_pending;
  logic                s1_match_near;
  logic                s1_match_far;
  logic                s1_take_near;
  logic                s1_take_far;

  // stage 2
  logic                s2_valid;
  pipe_op_t            s2_op;
  logic                s2_take_near;
  logic                s2_take_far;
  logic                s2_take_sram;
  logic [PENDING-1:0]  s2_dist_near;
  logic [PENDING-1:0]  s2_dist_far;
  logic [PENDING-1:0]  s2_onehot;
  ray_state_t          s2_sram_state;
  ray_state_t          s2_view;
  logic [DIST_W-1:0]   s2_sram_dist [PENDING];
  logic [DIST_W-1:0]   s2_dist_view [PENDING];
  logic [PAIR_W-1:0]   s2_bank;
  logic [PRIM_W-1:0]   s2_prim;
  logic [INST_W-1:0]   s2_inst;
  logic [PENDING-1:0]  s2_le_view;
  logic                s2_lt_view;
  logic                s2_eq_view;
  logic                s2_tie_view;
  logic                s2_lt_ahead;
  logic                s2_eq_ahead;
  logic                s2_tie_ahead;
  logic                s2_win_view;
  logic                s2_win_ahead;
  logic                s2_above_view;
  logic                s2_above_ahead;
  logic                s2_le_ahead;
  logic                s2_match_ahead;

  // stage 3
  logic                s3_valid;
  logic [ROW_W-1:0]    s3_row;
  logic [SLOT_W-1:0]   s3_slot;
  logic [DIST_W-1:0]   s3_distance;
  logic [TYPE_W-1:0]   s3_shader;
  logic                s3_hit_token;
  logic                s3_ready_credit;
  logic                s3_is_open;
  logic                s3_is_insert;
  logic                s3_is_end;
  logic                s3_is_result;
  logic                s3_is_drop;
  logic                s3_is_accept;
  logic                s3_is_term;
  logic                s3_is_flush;
  logic                s3_is_sweep;
  logic                s3_is_emit;
  logic [PENDING-1:0]  s3_onehot;
  ray_state_t          s3_view;
  logic [PRIM_W-1:0]   s3_prim;
  logic [INST_W-1:0]   s3_inst;
  logic [PENDING-1:0]  s3_le_view;
  logic                s3_le_ahead;
  logic                s3_win_view;
  logic                s3_win_ahead;
  logic                s3_above_view;
  logic                s3_above_ahead;
  logic                s3_slot_outstanding_view;
  logic                s3_slot_culled_view;
  logic                s3_take_ahead;
  logic                s3_ahead_committed;
  logic [PENDING-1:0]  s3_le_from_ahead;
  ray_state_t          s3_current;
  logic [PENDING-1:0]  s3_slot_le;
  logic                s3_wins;
  logic                s3_above;
  logic                s3_slot_outstanding;
  logic                s3_slot_culled;
  ray_state_t          s3_next;
  logic                s3_write_en;
  logic                s3_commit_changed;
  logic                s3_inserted;
  logic                s3_culled_on_arrival;
  logic [PENDING-1:0]  s3_free_mask;
  logic [PENDING-1:0]  s3_cull_mask;
  logic [ERR_W-1:0]    s3_error;
  logic                s3_flush_send;

  // stage 4
  logic                s4_valid;
  logic [ROW_W-1:0]    s4_row;
  logic [SLOT_W-1:0]   s4_slot;
  logic [DIST_W-1:0]   s4_distance;
  logic [TYPE_W-1:0]   s4_shader;
  logic                s4_hit_token;
  logic                s4_ready_credit;
  ray_state_t          s4_state;
  logic                s4_write_en;
  logic                s4_inserted;
  logic                s4_flush_send;
  logic                s4_ready_send;
  logic                s4_sweep;
  logic [PENDING-1:0]  s4_insert_slot;
  logic [PENDING-1:0]  s4_free_mask;
  logic [PENDING-1:0]  s4_cull_mask;
  logic [ERR_W-1:0]    s4_error;
  logic                s4_culled_on_arrival;
  logic                s4_all_free;
  logic                s4_finish;
  logic                s4_send;
  logic                s4_close;
  logic                emit_ahead;
  ray_state_t          s4_written;

  // stage 5
  logic [DIST_W-1:0]   s5_dist;
  ray_state_t          s5_state;

  // stage 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= issue_op;
  end

  // inserts, accepts and terminates read every pending distance of the ray
  assign s1_uses_pending = s1_valid & ((s1_op.kind == OP_INSERT) | ((s1_op.kind == OP_RESULT) & ((s1_op.action == ACT_ACCEPT) | (s1_op.action == ACT_TERMINATE))));

  assign record_rd_en  = s1_valid;
  assign record_rd_row = s1_op.row;
  assign dist_rd_en    = s1_uses_pending;
  assign dist_rd_row   = s1_op.row;

  // payload bank k holds slots 2k and 2k+1 at row {ray row, slot[0]}
  assign payload_en      = s1_uses_pending;
  assign payload_wr      = (s1_op.kind == OP_INSERT);
  assign payload_bank    = PAIR_W'(s1_op.slot >> 1);
  assign payload_addr    = {s1_op.row, s1_op.slot[0]};
  assign payload_wr_data = 64'({s1_op.shader, s1_op.inst, s1_op.prim});

  // Same ray two and three operations ahead. The selects are registered here,
  // with the write enable of the operation now in stage 3, so that stage 2 muxes
  // straight from flops.
  assign s1_match_near = s3_valid & (s1_op.row == s3_row);
  assign s1_match_far  = s4_valid & (s1_op.row == s4_row);
  assign s1_take_near  = s1_match_near & s3_write_en;
  assign s1_take_far   = s1_match_far & s4_write_en & ~s1_take_near;

  // stage 2

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op.kind         <= s1_op.kind;
    s2_op.last         <= s1_op.last;
    s2_op.action       <= s1_op.action;
    s2_op.row          <= s1_op.row;
    s2_op.slot         <= s1_op.slot;
    s2_op.distance     <= s1_op.distance;
    s2_op.shader       <= s1_op.shader;
    s2_op.hit_token    <= s1_op.hit_token;
    s2_op.ready_credit <= s1_op.ready_credit;
    s2_take_near       <= s1_take_near;
    s2_take_far        <= s1_take_far;
    s2_take_sram       <= ~s1_take_near & ~s1_take_far & (s1_op.kind != OP_SWEEP);
    s2_dist_near       <= s1_match_near & s3_inserted ? s3_onehot : '0;
    s2_dist_far        <= s1_match_far & s4_write_en ? (s4_insert_slot & ~(s1_match_near & s3_inserted ? s3_onehot : '0)) : '0;
  end

  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      s2_onehot[j] = (s2_op.slot == SLOT_W'(j));
    end
  end

  // Record bypass: the SRAM has not yet seen the operations now in stages 4
  // and 5. A sweep takes none of the three and sees a closed ray, all slots free.
  assign s2_sram_state = decode_record(record_rd_data[REC_W-1:0]);
  assign s2_view       = ({$bits(ray_state_t){s2_take_near}} & s4_written) | ({$bits(ray_state_t){s2_take_far}} & s5_state) | ({$bits(ray_state_t){s2_take_sram}} & s2_sram_state);

  // distance bypass: only an insert changes a distance that the order uses
  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      s2_sram_dist[j] = dist_rd_data[(j / 2) * 64 + (j % 2) * DIST_W +: DIST_W];
      s2_dist_view[j] = ({DIST_W{s2_dist_near[j]}} & s4_distance) | ({DIST_W{s2_dist_far[j]}} & s5_dist) | ({DIST_W{~s2_dist_near[j] & ~s2_dist_far[j]}} & s2_sram_dist[j]);
    end
  end

  // payload of the result's slot
  assign s2_bank = PAIR_W'(s2_op.slot >> 1);
  assign s2_prim = payload_rd_data[s2_bank * 64 +: PRIM_W];
  assign s2_inst = payload_rd_data[s2_bank * 64 + PRIM_W +: INST_W];

  // comparisons against the state before the operation just ahead
  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      s2_le_view[j] = (s2_dist_view[j] <= s2_op.distance);
    end
  end

  assign s2_lt_view   = (s2_op.distance < s2_view.distance);
  assign s2_eq_view   = (s2_op.distance == s2_view.distance);
  assign s2_tie_view  = ({s2_inst, s2_prim} < {s2_view.inst, s2_view.prim});
  assign s2_win_view  = s2_lt_view | (s2_eq_view & s2_view.found & s2_tie_view);
  assign s2_above_view = ~s2_lt_view & ~s2_eq_view;

  // comparisons against the hit that the operation just ahead may commit
  assign s2_lt_ahead    = (s2_op.distance < s3_distance);
  assign s2_eq_ahead    = (s2_op.distance == s3_distance);
  assign s2_tie_ahead   = ({s2_inst, s2_prim} < {s3_inst, s3_prim});
  assign s2_win_ahead   = s2_lt_ahead | (s2_eq_ahead & s3_is_result & s2_tie_ahead);
  assign s2_above_ahead = ~s2_lt_ahead & ~s2_eq_ahead;
  assign s2_le_ahead    = (s3_distance <= s2_op.distance);
  assign s2_match_ahead = s3_valid & (s2_op.row == s3_row);

  // stage 3

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_row                   <= s2_op.row;
    s3_slot                  <= s2_op.slot;
    s3_distance              <= s2_op.distance;
    s3_shader                <= s2_op.shader;
    s3_hit_token             <= s2_op.hit_token;
    s3_ready_credit          <= s2_op.ready_credit;
    s3_is_open               <= (s2_op.kind == OP_OPEN);
    s3_is_insert             <= (s2_op.kind == OP_INSERT);
    s3_is_end                <= (s2_op.kind == OP_END) | ((s2_op.kind == OP_INSERT) & s2_op.last);
    s3_is_result             <= (s2_op.kind == OP_RESULT) & (s2_op.action != ACT_DROP);
    s3_is_drop               <= (s2_op.kind == OP_RESULT) & (s2_op.action == ACT_DROP);
    s3_is_accept             <= (s2_op.action == ACT_ACCEPT);
    s3_is_term               <= (s2_op.action == ACT_TERMINATE);
    s3_is_flush              <= (s2_op.kind == OP_FLUSH);
    s3_is_sweep              <= (s2_op.kind == OP_SWEEP);
    s3_is_emit               <= (s2_op.kind == OP_EMIT);
    s3_onehot                <= s2_onehot;
    s3_view                  <= s2_view;
    s3_prim                  <= s2_prim;
    s3_inst                  <= s2_inst;
    s3_le_view               <= s2_le_view;
    s3_le_ahead              <= s2_le_ahead;
    s3_win_view              <= s2_win_view;
    s3_win_ahead             <= s2_win_ahead;
    s3_above_view            <= s2_above_view;
    s3_above_ahead           <= s2_above_ahead;
    s3_slot_outstanding_view <= |(s2_view.outstanding & s2_onehot);
    s3_slot_culled_view      <= |(s2_view.culled & s2_onehot);
    s3_take_ahead            <= s2_match_ahead & s3_write_en;
    s3_ahead_committed       <= s2_match_ahead & s3_write_en & s3_commit_changed;
    s3_le_from_ahead         <= (s2_match_ahead & s3_inserted) ? s3_onehot : '0;
  end

  // bypass from the operation just ahead, with every select taken from flops
  assign s3_current         = s3_take_ahead ? s4_state : s3_view;
  assign s3_wins            = s3_ahead_committed ? s3_win_ahead : s3_win_view;
  assign s3_above           = s3_ahead_committed ? s3_above_ahead : s3_above_view;

  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      s3_slot_le[j] = s3_le_from_ahead[j] ? s3_le_ahead : s3_le_view[j];
    end
  end

  assign s3_slot_outstanding = s3_take_ahead ? |(s4_state.outstanding & s3_onehot) : s3_slot_outstanding_view;
  assign s3_slot_culled      = s3_take_ahead ? |(s4_state.culled & s3_onehot) : s3_slot_culled_view;

  slice_rmw u_rmw (
    .valid             (s3_valid),
    .is_open           (s3_is_open),
    .is_insert         (s3_is_insert),
    .is_end            (s3_is_end),
    .is_result         (s3_is_result),
    .is_drop           (s3_is_drop),
    .is_accept         (s3_is_accept),
    .is_term           (s3_is_term),
    .is_flush          (s3_is_flush),
    .onehot            (s3_onehot),
    .op_dist           (s3_distance),
    .op_prim           (s3_prim),
    .op_inst           (s3_inst),
    .current           (s3_current),
    .slot_le           (s3_slot_le),
    .wins              (s3_wins),
    .above_committed   (s3_above),
    .slot_outstanding  (s3_slot_outstanding),
    .slot_culled       (s3_slot_culled),
    .next              (s3_next),
    .write_en          (s3_write_en),
    .commit_changed    (s3_commit_changed),
    .inserted          (s3_inserted),
    .culled_on_arrival (s3_culled_on_arrival),
    .free_mask         (s3_free_mask),
    .cull_mask         (s3_cull_mask),
    .error             (s3_error)
  );

  // a flush marker goes out only if the ray has handles not yet gathered
  assign ungathered_row = s3_row;
  assign s3_flush_send  = s3_valid & s3_is_flush & (ungathered_any | (s4_inserted & (s4_row == s3_row)));

  // stage 4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid             <= 1'b0;
      s4_write_en          <= 1'b0;
      s4_inserted          <= 1'b0;
      s4_flush_send        <= 1'b0;
      s4_ready_send        <= 1'b0;
      s4_sweep             <= 1'b0;
      s4_error             <= '0;
      s4_culled_on_arrival <= 1'b0;
    end else begin
      s4_valid             <= s3_valid;
      s4_write_en          <= s3_write_en;
      s4_inserted          <= s3_inserted;
      s4_flush_send        <= s3_flush_send;
      s4_ready_send        <= s3_inserted | s3_flush_send;
      s4_sweep             <= s3_valid & s3_is_sweep;
      s4_error             <= s3_error;
      s4_culled_on_arrival <= s3_culled_on_arrival;
    end
  end

  always_ff @(posedge clk) begin
    s4_row            <= s3_row;
    s4_slot           <= s3_slot;
    s4_distance       <= s3_distance;
    s4_shader         <= s3_shader;
    s4_hit_token      <= s3_hit_token;
    s4_ready_credit   <= s3_ready_credit;
    s4_state          <= s3_next;
    s4_insert_slot    <= s3_inserted ? s3_onehot : '0;
    s4_free_mask      <= s3_free_mask;
    s4_cull_mask      <= s3_cull_mask;
  end

  // A ray finishes once it has ended and every slot is free. It closes and
  // sends its hit if the hit has a place and no emit is still on its way,
  // which keeps the hits in finishing order. Otherwise it stays open and its
  // row is owed a hit; an emit (which holds a place) closes it later.
  assign s4_all_free = ~|(s4_state.outstanding | s4_state.culled | s4_state.done | s4_state.done_term);
  assign s4_finish   = s4_write_en & s4_state.open & s4_state.ended & s4_all_free;
  assign emit_ahead  = (s1_valid & (s1_op.kind == OP_EMIT)) | (s2_valid & (s2_op.kind == OP_EMIT)) | (s3_valid & s3_is_emit);
  assign s4_send     = s4_hit_token | (hit_room & ~emit_ahead);
  assign s4_close    = s4_finish & s4_send;

  always_comb begin
    s4_written = s4_state;
    if (s4_close) begin
      s4_written.open  = 1'b0;
      s4_written.ended = 1'b0;
      s4_written.term  = 1'b0;
    end
  end

  assign record_wr_en   = s4_write_en;
  assign record_wr_row  = s4_row;
  assign record_wr_data = (REC_WORDS * 64)'(encode_record(s4_written));

  // new distances for inserts, all ones for culled slots and for the sweep
  always_comb begin
    dist_wr_en   = '0;
    dist_wr_mask = '0;
    dist_wr_data = '1;
    for (int j = 0; j < PENDING; j++) begin
      if (s4_sweep | s4_cull_mask[j] | s4_insert_slot[j]) begin
        dist_wr_en[j / 2] = 1'b1;
        dist_wr_mask[(j / 2) * 64 + (j % 2) * DIST_W +: DIST_W] = '1;
      end
      if (s4_insert_slot[j]) begin
        dist_wr_data[(j / 2) * 64 + (j % 2) * DIST_W +: DIST_W] = s4_distance;
      end
    end
  end

  assign dist_wr_row = s4_row;

  // returns to admission
  assign credit_release = s4_valid & s4_ready_credit & ~s4_ready_send;
  assign token_release  = s4_valid & s4_hit_token & ~s4_close;
  assign hit_take       = s4_close & ~s4_hit_token;
  assign owed_push      = s4_finish & ~s4_send;
  assign owed_row       = s4_row;
  assign free_slots     = s4_sweep ? '1 : s4_free_mask;
  assign free_valid     = s4_valid & (|free_slots);
  assign free_row       = s4_row;
  assign handle_sent    = s4_inserted;
  assign sweep_done     = s4_sweep & (s4_row == ROW_W'(ROWS - 1));

  // partition outputs straight from stage 4 flops
  assign ready_valid  = s4_ready_send;
  assign ready_flush  = s4_flush_send;
  assign ready_row    = s4_row;
  assign ready_slot   = s4_slot;
  assign ready_type   = s4_shader;
  assign status_error = s4_error;
  assign status_cull  = s4_culled_on_arrival;

  // stage 5

  always_ff @(posedge clk) begin
    s5_state <= s4_written;
    s5_dist  <= s4_distance;
  end

  // committed hit of a closing ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= s4_close;
    end
  end

  always_ff @(posedge clk) begin
    hit_row        <= s4_row;
    hit_found      <= s4_state.found;
    hit_terminated <= s4_state.term;
    hit_dist       <= s4_state.distance;
    hit_prim       <= s4_state.prim;
    hit_inst       <= s4_state.inst;
  end

endmodule
