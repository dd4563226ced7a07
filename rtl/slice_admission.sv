// Admission and issue: everything that enters the update pipeline passes here.
// After reset the sweep issues one record row a cycle. Then results and
// candidate-side operations share the pipeline, taking turns when both wait.
// A candidate-side operation has its ray's busy slots looked up as it is
// loaded into the held register, where it is decided. A two-entry next queue
// in front of the held register keeps the receiving queue draining while the
// held register waits.
// An insert takes a slot from the busy table when it issues, so its payload
// can be written in stage 1; an insert for a full ray, and any later
// operation of that ray, is parked in the side buffer.
// A ray that finishes while its hit has no place on the hit path stays open
// in its record and is marked as owed its hit. An emit operation sends the
// hit later, once a place is free, so no operation ever waits for one.
module slice_admission
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 init_done,

  // candidate-side operations
  input  logic                 queue_valid,
  input  slice_op_t            queue_op,
  output logic                 queue_take,

  // results and drops
  input  logic                 result_valid,
  input  logic [ROW_W-1:0]     result_row,
  input  logic [SLOT_W-1:0]    result_slot,
  input  logic [ACT_W-1:0]     result_action,
  input  logic [DIST_W-1:0]    result_dist,
  output logic                 result_pop,

  // credits from the partners and returns from stage 4
  input  logic                 ready_credit,
  input  logic                 hit_credit,
  input  logic                 credit_release,
  input  logic                 token_release,
  input  logic                 hit_take,
  input  logic                 owed_push,
  input  logic [ROW_W-1:0]     owed_row,
  output logic                 hit_room,
  input  logic                 free_valid,
  input  logic [ROW_W-1:0]     free_row,
  input  logic [PENDING-1:0]   free_slots,
  input  logic                 sweep_done,

  // into stage 1
  output logic                 issue_valid,
  output slice_op_t            issue_op
);

  localparam int INDEX_W   = $clog2(SIDE_DEPTH);
  localparam int ROOM_W    = $clog2(SIDE_DEPTH + 1);
  localparam int CREDIT_W  = $clog2(READY_CREDITS + 1);
  localparam int TOKEN_W   = $clog2(HIT_CREDITS + 1);

  // sweep
  logic                  sweeping;
  logic [ROW_W-1:0]      sweep_row;

  // next queue, with the busy lookup of its oldest ray
  logic [1:0]            next_valid;
  slice_op_t             next_entry [2];
  logic [1:0]            next_lent;
  logic [INDEX_W-1:0]    next_entry_index [2];
  logic                  next_read;
  logic                  next_write;
  logic                  next_any;
  slice_op_t             next_op;
  logic                  next_head_lent;
  logic [INDEX_W-1:0]    next_index;
  logic                  next_fill;
  logic                  source_valid;
  slice_op_t             source_op;
  slice_op_t             front_op;
  logic                  front_lent;
  logic [INDEX_W-1:0]    front_index;
  logic [PENDING-1:0]    front_busy;
  logic                  bypass;
  logic [ROW_W-1:0]      busy_row;
  logic [PENDING-1:0]    busy_base;
  logic [PENDING-1:0]    busy_set;
  logic [PENDING-1:0]    busy_clear;
  logic                  load_held;

  // held register
  logic                  held_valid;
  slice_op_t             held_op;
  logic                  held_lent;
  logic [INDEX_W-1:0]    held_index;
  logic                  held_insert;
  logic [PENDING-1:0]    held_busy;
  logic                  held_full;
  logic                  held_behind;
  logic                  held_wake;
  logic                  held_park;
  logic                  held_ready;
  logic                  held_leaves;
  logic                  held_free;
  logic                  load_side;
  logic                  load_queue;

  // slot choice
  logic [PAIR_W-1:0]     start_pair;
  logic [PENDING-1:0]    at_or_after;
  logic [2*PENDING-1:0]  search;
  logic [2*PENDING-1:0]  search_first;
  logic [PENDING-1:0]    slot_onehot;
  logic [SLOT_W-1:0]     slot;

  // credits and places on the hit path
  logic [CREDIT_W-1:0]   credits;
  logic [TOKEN_W-1:0]    tokens;
  logic                  credit_ok;
  logic                  token_ok;

  // owed hits, one bit a row, searched in groups of 8 rows
  localparam int GROUPS  = ROWS / 8;
  localparam int GROUP_W = ROW_W - 3;

  logic [ROWS-1:0]       owed;
  logic [ROWS-1:0]       owed_set;
  logic [ROWS-1:0]       owed_clear;
  logic [GROUPS-1:0]     set_group;
  logic [GROUPS-1:0]     clear_group;
  logic [7:0]            set_bit;
  logic [7:0]            clear_bit;
  logic [ROW_W-1:0]      owed_start;
  logic [GROUP_W-1:0]    start_group;
  logic [2:0]            start_bit;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_after;
  logic [GROUPS-1:0]     group_before;
  logic [GROUPS-1:0]     later;
  logic [GROUPS-1:0]     earlier;
  logic [7:0]            bit_from;
  logic [7:0]            start_bits;
  logic [7:0]            start_upper;
  logic [GROUP_W-1:0]    pick_group;
  logic [7:0]            pick_bits;
  logic [2:0]            pick_bit;
  logic [ROW_W-1:0]      emit_row;
  logic [ROW_W-1:0]      emit_row_next;
  logic                  emit_ready;
  logic                  emit_want;
  logic                  emit_go;

  // arbitration
  logic                  favor_cand;
  logic                  result_want;
  logic                  flush_want;
  logic                  cand_present;
  logic                  result_go;
  logic                  flush_go;
  logic                  held_go;
  logic                  credit_take;

  // side buffer
  logic [ROOM_W-1:0]     side_free;
  logic [ROOM_W-1:0]     side_reserved;
  logic                  held_queued;
  logic [1:0]            next_queued;
  logic                  side_match;
  logic                  side_pick_valid;
  slice_op_t             side_pick_op;
  logic [INDEX_W-1:0]    side_pick_index;
  logic                  side_flush_valid;
  logic [ROW_W-1:0]      side_flush_row;

  // sweep

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (sweeping & (sweep_row == ROW_W'(ROWS - 1))) begin
        sweeping <= 1'b0;
      end
      if (sweep_done) begin
        init_done <= 1'b1;
      end
    end
  end

  // next queue and held register

  slice_busy_table u_busy (
    .clk         (clk),
    .lookup_row  (front_op.row),
    .lookup_busy (front_busy),
    .set         (held_go & held_insert),
    .set_row     (held_op.row),
    .set_slot    (slot_onehot),
    .clear       (free_valid),
    .clear_row   (free_row),
    .clear_slots (free_slots)
  );

  assign held_insert = (held_op.kind == OP_INSERT);
  assign held_full   = &held_busy;
  assign held_wake   = free_valid & (free_row == held_op.row);
  assign held_park   = held_valid & (held_behind | (held_insert & held_full));
  assign held_ready  = held_valid & ~held_park & (~held_insert | credit_ok);

  // first free slot at or after the start pair, wrapping round
  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      at_or_after[j] = (j >= 2 * int'(start_pair));
    end
  end

  assign search       = {~held_busy, ~held_busy & at_or_after};
  assign search_first = search & (~search + 1'b1);
  assign slot_onehot  = search_first[PENDING-1:0] | search_first[2*PENDING-1:PENDING];

  always_comb begin
    slot = '0;
    for (int j = 0; j < PENDING; j++) begin
      if (slot_onehot[j]) begin
        slot = SLOT_W'(j);
      end
    end
  end

  // the start pair steps on with every admitted insert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pair <= '0;
    end else if (held_go & held_insert) begin
      start_pair <= (start_pair == PAIR_W'(PAIRS - 1)) ? '0 : start_pair + 1'b1;
    end
  end

  // Refill, parked entries first. The held register takes the head of the
  // next queue, or the new operation itself when the next queue is empty, so a
  // burst that finds both empty issues one cycle after it leaves the receiving
  // queue. A new operation is taken only while every operation from the
  // receiving queue in the next queue and the held register still has a free
  // parking place, so the held register can always park.
  assign held_leaves    = held_go | held_park;
  assign held_free      = ~held_valid | held_leaves;
  assign next_any       = |next_valid;
  assign next_op        = next_entry[next_read];
  assign next_head_lent = next_lent[next_read];
  assign next_index     = next_entry_index[next_read];
  assign held_queued    = held_valid & ~held_lent;
  assign next_queued    = next_valid & ~next_lent;
  assign side_reserved  = ROOM_W'(held_queued) + ROOM_W'(next_queued[0]) + ROOM_W'(next_queued[1]);
  assign source_valid   = init_done & (side_pick_valid | (queue_valid & (side_free > side_reserved)));
  assign source_op      = side_pick_valid ? side_pick_op : queue_op;
  assign front_op       = next_any ? next_op : source_op;
  assign front_lent     = next_any ? next_head_lent : side_pick_valid;
  assign front_index    = next_any ? next_index : side_pick_index;
  assign load_held      = held_free & (next_any | source_valid);
  assign bypass         = held_free & ~next_any & source_valid;
  assign next_fill      = source_valid & ~bypass & (~(&next_valid) | (held_free & next_any));
  assign load_side      = (bypass | next_fill) & side_pick_valid;
  assign load_queue     = (bypass | next_fill) & ~side_pick_valid;
  assign queue_take     = load_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
      next_read  <= 1'b0;
      next_write <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (next_fill & (next_write == 1'(i))) begin
          next_valid[i] <= 1'b1;
        end else if (load_held & next_any & (next_read == 1'(i))) begin
          next_valid[i] <= 1'b0;
        end
      end
      if (next_fill) begin
        next_write <= ~next_write;
      end
      if (load_held & next_any) begin
        next_read <= ~next_read;
      end
      held_valid <= load_held | (held_valid & ~held_leaves);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (next_fill & (next_write == 1'(i))) begin
        next_entry[i]       <= source_op;
        next_lent[i]        <= side_pick_valid;
        next_entry_index[i] <= side_pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held_op    <= front_op;
      held_lent  <= front_lent;
      held_index <= front_index;
    end
  end

  // An operation from the receiving queue must park behind any parked entry
  // of its ray. No such entry can appear while it is held, so the lookup is
  // made for the ray about to be loaded and registered, with this cycle's
  // park bypassed.
  always_ff @(posedge clk) begin
    if (load_held) begin
      held_behind <= ~front_lent & (side_match | (held_park & ~held_lent & (held_op.row == front_op.row)));
    end
  end

  // Busy slots of the held ray, registered. The lookup of the ray about to be
  // loaded sees the table before this cycle's set and clear, so both are
  // applied here too.
  assign busy_row   = load_held ? front_op.row : held_op.row;
  assign busy_base  = load_held ? front_busy : held_busy;
  assign busy_set   = (held_go & held_insert & (held_op.row == busy_row)) ? slot_onehot : '0;
  assign busy_clear = (free_valid & (free_row == busy_row)) ? free_slots : '0;

  always_ff @(posedge clk) begin
    held_busy <= (busy_base | busy_set) & ~busy_clear;
  end

  slice_side_buffer u_side (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .park            (held_park & ~held_lent),
    .park_op         (held_op),
    .park_wait       (held_insert & held_full & ~held_behind & ~held_wake),
    .park_flush      (held_insert & held_full & ~held_behind),
    .free_count      (side_free),
    .match_row       (front_op.row),
    .match           (side_match),
    .pick_valid      (side_pick_valid),
    .pick_op         (side_pick_op),
    .pick_index      (side_pick_index),
    .borrow          (load_side),
    .release_entry   (held_go & held_lent),
    .give_back       (held_park & held_lent),
    .give_back_wait  (~held_wake),
    .give_back_flush (1'b1),
    .lent_index      (held_index),
    .flush_valid     (side_flush_valid),
    .flush_row       (side_flush_row),
    .flush_taken     (flush_go),
    .wake            (free_valid),
    .wake_row        (free_row)
  );

  // credits

  assign credit_take = flush_go | (held_go & held_insert);
  assign credit_ok   = (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(READY_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(credit_take) + CREDIT_W'(credit_release) + CREDIT_W'(ready_credit);
    end
  end

  // Places on the hit path. A ray that finishes in stage 4 takes one there
  // (hit_take), an emit takes one when it issues, and the hit collector gives
  // one back when the hit leaves its receiving FIFO. Stage 4 sends a hit
  // itself only while no hit is owed. Both takes never fall in one cycle:
  // stage 4 takes only with no hit owed, and an emit issues only with one owed.
  assign token_ok = (tokens != '0);
  assign hit_room = token_ok & ~(|owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= TOKEN_W'(HIT_CREDITS);
    end else begin
      tokens <= tokens - TOKEN_W'(emit_go) - TOKEN_W'(hit_take) + TOKEN_W'(token_release) + TOKEN_W'(hit_credit);
    end
  end

  // Owed rows are sent round the rows from the one after the last sent, so
  // none waits for ever. The search runs over groups of 8 rows: the start's
  // own group at and above the start bit, then the later groups, then the
  // earlier ones, then the start group's lower bits. The next row is chosen
  // from flops into a flop, a cycle ahead, so an emit is followed by a cycle
  // without one.
  assign start_group = owed_start[ROW_W-1:3];
  assign start_bit   = owed_start[2:0];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]    = |owed[8*g +: 8];
      group_after[g]  = (g > int'(start_group));
      group_before[g] = (g < int'(start_group));
    end
    for (int b = 0; b < 8; b++) begin
      bit_from[b] = (b >= int'(start_bit));
    end
  end

  assign start_bits  = owed[8*start_group +: 8];
  assign start_upper = start_bits & bit_from;
  assign later       = group_any & group_after;
  assign earlier     = group_any & group_before;

  always_comb begin
    pick_group = start_group;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (earlier[g]) begin
        pick_group = GROUP_W'(g);
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (later[g]) begin
        pick_group = GROUP_W'(g);
      end
    end
    if (start_upper != '0) begin
      pick_group = start_group;
    end
  end

  assign pick_bits = (start_upper != '0) ? start_upper : owed[8*pick_group +: 8];

  always_comb begin
    pick_bit = '0;
    for (int b = 7; b >= 0; b--) begin
      if (pick_bits[b]) begin
        pick_bit = 3'(b);
      end
    end
  end

  assign emit_row_next = {pick_group, pick_bit};

  // one-hot rows set by stage 4 and cleared by an emit, from split decodes
  for (genvar g = 0; g < GROUPS; g++) begin : g_owed
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign owed_set[8*g + b]   = set_group[g] & set_bit[b];
      assign owed_clear[8*g + b] = clear_group[g] & clear_bit[b];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      set_group[g]   = owed_push & (owed_row[ROW_W-1:3] == GROUP_W'(g));
      clear_group[g] = emit_go & (emit_row[ROW_W-1:3] == GROUP_W'(g));
    end
    for (int b = 0; b < 8; b++) begin
      set_bit[b]   = (owed_row[2:0] == 3'(b));
      clear_bit[b] = (emit_row[2:0] == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      owed_start <= '0;
      emit_ready <= 1'b0;
    end else begin
      owed <= (owed | owed_set) & ~owed_clear;
      if (emit_go) begin
        owed_start <= emit_row + 1'b1;
      end
      emit_ready <= (|owed) & ~emit_go;
    end
  end

  always_ff @(posedge clk) begin
    emit_row <= emit_row_next;
  end

  // arbitration

  assign result_want  = init_done & result_valid;
  assign flush_want   = init_done & side_flush_valid & credit_ok;
  assign emit_want    = init_done & emit_ready & token_ok;
  assign cand_present = flush_want | emit_want | held_ready;
  assign result_go    = ~sweeping & result_want & ~(favor_cand & cand_present);
  assign flush_go     = ~sweeping & ~result_go & flush_want;
  assign emit_go      = ~sweeping & ~result_go & ~flush_want & emit_want;
  assign held_go      = ~sweeping & ~result_go & ~flush_want & ~emit_want & held_ready;
  assign result_pop   = result_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_cand <= 1'b0;
    end else begin
      favor_cand <= result_go;
    end
  end

  assign issue_valid = sweeping | result_go | flush_go | emit_go | held_go;

  always_comb begin
    issue_op = '0;
    if (sweeping) begin
      issue_op.kind = OP_SWEEP;
      issue_op.row  = sweep_row;
    end else if (result_go) begin
      issue_op.kind      = OP_RESULT;
      issue_op.row       = result_row;
      issue_op.slot      = result_slot;
      issue_op.action    = result_action;
      issue_op.distance      = result_dist;
    end else if (flush_go) begin
      issue_op.kind         = OP_FLUSH;
      issue_op.row          = side_flush_row;
      issue_op.ready_credit = 1'b1;
    end else if (emit_go) begin
      issue_op.kind      = OP_EMIT;
      issue_op.row       = emit_row;
      issue_op.hit_token = 1'b1;
    end else begin
      issue_op              = held_op;
      issue_op.slot         = held_insert ? slot : '0;
      issue_op.ready_credit = held_insert;
    end
  end

endmodule
