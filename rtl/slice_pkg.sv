// Ray slice: operation codes, ray record layout, queue depths and credits
package slice_pkg;

  import hs_pkg::*;

  // receiver depths and credits on the partition links
  localparam int CAND_DEPTH    = 8;
  localparam int RESULT_DEPTH  = 8;
  localparam int GATHER_DEPTH  = 8;
  localparam int READY_CREDITS = 8;
  localparam int HIT_CREDITS   = 4;

  // inserts and ray ends parked behind a full ray
  localparam int SIDE_DEPTH = 8;

  // operation kinds in the update pipeline
  localparam int KIND_W = 3;
  localparam logic [KIND_W-1:0] OP_SWEEP  = 3'd0;
  localparam logic [KIND_W-1:0] OP_OPEN   = 3'd1;
  localparam logic [KIND_W-1:0] OP_INSERT = 3'd2;
  localparam logic [KIND_W-1:0] OP_END    = 3'd3;
  localparam logic [KIND_W-1:0] OP_RESULT = 3'd4;
  localparam logic [KIND_W-1:0] OP_FLUSH  = 3'd5;
  localparam logic [KIND_W-1:0] OP_EMIT   = 3'd6;

  // slot states in the ray record
  localparam int STATE_W = 3;
  localparam logic [STATE_W-1:0] SLOT_FREE        = 3'd0;
  localparam logic [STATE_W-1:0] SLOT_OUTSTANDING = 3'd1;
  localparam logic [STATE_W-1:0] SLOT_CULLED      = 3'd2;
  localparam logic [STATE_W-1:0] SLOT_DONE        = 3'd3;
  localparam logic [STATE_W-1:0] SLOT_DONE_TERM   = 3'd4;

  // ray record layout, low bit of each field
  localparam int REC_DIST   = 0;
  localparam int REC_PRIM   = REC_DIST + DIST_W;
  localparam int REC_INST   = REC_PRIM + PRIM_W;
  localparam int REC_FOUND  = REC_INST + INST_W;
  localparam int REC_OPEN   = REC_FOUND + 1;
  localparam int REC_ENDED  = REC_OPEN + 1;
  localparam int REC_TERM   = REC_ENDED + 1;
  localparam int REC_STATES = REC_TERM + 1;
  localparam int REC_RANKS  = REC_STATES + PENDING * STATE_W;
  localparam int REC_W      = REC_RANKS + PENDING * SLOT_W;
  localparam int REC_WORDS  = (REC_W + 63) / 64;

  // pairwise distance order, one bit for each slot pair i < j
  localparam int ORDER_W = PENDING * (PENDING - 1) / 2;

  // sizes of small fields
  localparam int PAIR_W   = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int UNGATH_W = $clog2(PENDING + 1);

  // one operation as issued into the update pipeline
  typedef struct packed {
    logic [KIND_W-1:0] kind;
    logic              last;
    logic [ACT_W-1:0]  action;
    logic [ROW_W-1:0]  row;
    logic [SLOT_W-1:0] slot;
    logic [DIST_W-1:0] distance;
    logic [PRIM_W-1:0] prim;
    logic [INST_W-1:0] inst;
    logic [TYPE_W-1:0] shader;
    logic              hit_token;
    logic              ready_credit;
  } slice_op_t;

  // operation fields that travel beyond stage 1
  typedef struct packed {
    logic [KIND_W-1:0] kind;
    logic              last;
    logic [ACT_W-1:0]  action;
    logic [ROW_W-1:0]  row;
    logic [SLOT_W-1:0] slot;
    logic [DIST_W-1:0] distance;
    logic [TYPE_W-1:0] shader;
    logic              hit_token;
    logic              ready_credit;
  } pipe_op_t;

  // ray state as the read-modify-write stage sees it
  typedef struct packed {
    logic               open;
    logic               ended;
    logic               term;
    logic               found;
    logic [DIST_W-1:0]  distance;
    logic [PRIM_W-1:0]  prim;
    logic [INST_W-1:0]  inst;
    logic [PENDING-1:0] outstanding;
    logic [PENDING-1:0] culled;
    logic [PENDING-1:0] done;
    logic [PENDING-1:0] done_term;
    logic [ORDER_W-1:0] order;
  } ray_state_t;

  // bit of the order vector that holds "slot i is ahead of slot j", for i < j
  function automatic int order_index(input int i, input int j);
    return i * PENDING - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // record read from the SRAMs into the pipeline form
  function automatic ray_state_t decode_record(input logic [REC_W-1:0] record);
    ray_state_t state;
    logic [STATE_W-1:0] code;
    logic [SLOT_W-1:0] rank_i;
    logic [SLOT_W-1:0] rank_j;
    logic [PENDING-1:0] outstanding;
    logic [PENDING-1:0] culled;
    logic [PENDING-1:0] done;
    logic [PENDING-1:0] done_term;
    logic [ORDER_W-1:0] order;
    for (int j = 0; j < PENDING; j++) begin
      code = record[REC_STATES + j * STATE_W +: STATE_W];
      outstanding[j] = (code == SLOT_OUTSTANDING);
      culled[j]      = (code == SLOT_CULLED);
      done[j]        = (code == SLOT_DONE);
      done_term[j]   = (code == SLOT_DONE_TERM);
    end
    for (int i = 0; i < PENDING; i++) begin
      for (int j = i + 1; j < PENDING; j++) begin
        rank_i = record[REC_RANKS + i * SLOT_W +: SLOT_W];
        rank_j = record[REC_RANKS + j * SLOT_W +: SLOT_W];
        order[order_index(i, j)] = (rank_i < rank_j);
      end
    end
    state.distance    = record[REC_DIST +: DIST_W];
    state.prim        = record[REC_PRIM +: PRIM_W];
    state.inst        = record[REC_INST +: INST_W];
    state.found       = record[REC_FOUND];
    state.open        = record[REC_OPEN];
    state.ended       = record[REC_ENDED];
    state.term        = record[REC_TERM];
    state.outstanding = outstanding;
    state.culled      = culled;
    state.done        = done;
    state.done_term   = done_term;
    state.order       = order;
    return state;
  endfunction

  // pipeline form back to the record: each slot in the order gets its rank
  function automatic logic [REC_W-1:0] encode_record(input ray_state_t state);
    logic [REC_W-1:0] record;
    logic [STATE_W-1:0] code;
    logic [SLOT_W-1:0] rank;
    logic [PENDING-1:0] in_order;
    logic [PENDING-1:0] outstanding;
    logic [PENDING-1:0] culled;
    logic [PENDING-1:0] done;
    logic [PENDING-1:0] done_term;
    logic [ORDER_W-1:0] order;
    logic ahead_bit;
    outstanding = state.outstanding;
    culled      = state.culled;
    done        = state.done;
    done_term   = state.done_term;
    order       = state.order;
    in_order    = outstanding | done | done_term;
    record = '0;
    record[REC_DIST +: DIST_W] = state.distance;
    record[REC_PRIM +: PRIM_W] = state.prim;
    record[REC_INST +: INST_W] = state.inst;
    record[REC_FOUND] = state.found;
    record[REC_OPEN]  = state.open;
    record[REC_ENDED] = state.ended;
    record[REC_TERM]  = state.term;
    for (int j = 0; j < PENDING; j++) begin
      if (outstanding[j]) begin
        code = SLOT_OUTSTANDING;
      end else if (culled[j]) begin
        code = SLOT_CULLED;
      end else if (done[j]) begin
        code = SLOT_DONE;
      end else if (done_term[j]) begin
        code = SLOT_DONE_TERM;
      end else begin
        code = SLOT_FREE;
      end
      record[REC_STATES + j * STATE_W +: STATE_W] = code;
      rank = '0;
      for (int i = 0; i < j; i++) begin
        ahead_bit = in_order[i] & order[order_index(i, j)];
        rank = rank + SLOT_W'(ahead_bit);
      end
      for (int i = j + 1; i < PENDING; i++) begin
        ahead_bit = in_order[i] & ~order[order_index(j, i)];
        rank = rank + SLOT_W'(ahead_bit);
      end
      record[REC_RANKS + j * SLOT_W +: SLOT_W] = rank;
    end
    return record;
  endfunction

endpackage
