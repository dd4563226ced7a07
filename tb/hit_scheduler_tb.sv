// Self-checking top-level testbench of the hit shader scheduler
module hit_scheduler_tb;
  import hs_pkg::*;

  localparam int RAYS        = 1 << RAY_W;
  localparam int MAX_CANDS   = 64;
  localparam int MAX_RESULTS = 64;
  localparam int CASE_WORDS  = 8192;
  localparam int CASE_HITS   = 4;

  // register map
  localparam logic [31:0] REG_ID     = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_FLUSH  = 32'h008;
  localparam logic [31:0] REG_ERROR  = 32'h00C;
  localparam logic [31:0] REG_CAND   = 32'h010;
  localparam logic [31:0] REG_CULL   = 32'h014;
  localparam logic [31:0] REG_BATCH  = 32'h018;
  localparam logic [31:0] REG_HIT    = 32'h01C;
  localparam logic [31:0] ID_VALUE   = 32'h4853_0100;

  // Bounds that the interface leaves open, chosen well above the block's
  // pipeline depths. A lane must not be dispatched when a result taken
  // STALE_CYCLES before the later of its own arrival and the handshake of
  // the beat STALE_BEATS ahead of it already culls it. Offered results must
  // be taken within RESULT_PATIENCE cycles.
  localparam int STALE_CYCLES    = 64;
  localparam int STALE_BEATS     = 16;
  localparam int RESULT_PATIENCE = 200;

  // A full ray with queued handles raises a flush marker, so its handles
  // must leave within FLUSH_WAIT cycles even with FLUSH_CYCLES at 4095.
  localparam int FLUSH_WAIT      = 100;

  // A lane found culled at gather frees its slot by a drop, which takes
  // turns with the results for its slice. Its ray's hit must leave within
  // DROP_WAIT cycles of the beat that left the lane out, even while the
  // results of BURST_ROWS held rays and the inserts of STREAM_ROWS rays
  // keep that slice busy.
  localparam int DROP_WAIT       = 100;
  localparam int BURST_ROWS      = 64;
  localparam int STREAM_ROWS     = 15;
  localparam int BATCH_LANES     = 32;

  // A reused ray takes REUSE_EPOCHS epochs of REUSE_ROUNDS + 1 flush
  // markers, at most 57 candidates an epoch.
  localparam int REUSE_EPOCHS    = 10;
  localparam int REUSE_ROUNDS    = 6;

  // side buffer depth of the ray slice
  localparam int SIDE_ENTRIES    = 8;

  // A reset passes a two-stage synchronizer and a pipelined synchronous tree
  // before it reaches the port flops, so port levels are judged from the
  // RESET_GRACE-th edge of the reset on, in the reset's own domain. Eight
  // core cycles is the four fabric cycles that a reset must at least last.
  localparam int RESET_GRACE        = 8;
  localparam int FABRIC_RESET_GRACE = 4;

  localparam int POL_HOLD      = 0;
  localparam int POL_IGNORE    = 1;
  localparam int POL_ACCEPT    = 2;
  localparam int POL_TERMINATE = 3;
  localparam int POL_RANDOM    = 4;

  localparam int RS_CLOSED = 0;
  localparam int RS_OPEN   = 1;
  localparam int RS_ENDED  = 2;

  localparam int GS_FREE    = 0;
  localparam int GS_OPENING = 1;
  localparam int GS_ACTIVE  = 2;
  localparam int GS_ENDED   = 3;

  localparam logic [31:0] DIST_ONE  = 32'h3F80_0000;
  localparam logic [31:0] DIST_FAR  = 32'h7F00_0000;
  localparam logic [31:0] DIST_TWO   = 32'h4000_0000;
  localparam logic [31:0] DIST_THREE = 32'h4040_0000;
  localparam logic [31:0] DIST_FIVE  = 32'h40A0_0000;
  localparam logic [31:0] DIST_SIX   = 32'h40C0_0000;
  localparam logic [31:0] DIST_INF   = 32'h7F80_0000;

  // ports
  logic                         core_clk;
  logic                         fabric_clk;
  logic                         core_rst_n;
  logic                         fabric_rst_n;
  logic                         scan_en;
  logic [SCAN_TOP-1:0]          scan_in;
  logic [SCAN_TOP-1:0]          scan_out;
  logic                         cand_valid;
  logic                         cand_ready;
  logic [CAND_LANES-1:0]        cand_hit;
  logic [CAND_LANES-1:0]        cand_last;
  logic [CAND_LANES*RAY_W-1:0]  cand_ray;
  logic [CAND_LANES*DIST_W-1:0] cand_dist;
  logic [CAND_LANES*PRIM_W-1:0] cand_prim;
  logic [CAND_LANES*INST_W-1:0] cand_inst;
  logic [CAND_LANES*TYPE_W-1:0] cand_type;
  logic                         alloc_valid;
  logic                         alloc_ready;
  logic [RAY_W-1:0]             alloc_ray;
  logic [DIST_W-1:0]            alloc_max_dist;
  logic                         disp_valid;
  logic                         disp_ready;
  logic [TYPE_W-1:0]            disp_type;
  logic                         disp_first;
  logic                         disp_last;
  logic [DISP_LANES-1:0]        disp_lane_valid;
  logic [DISP_LANES*RAY_W-1:0]  disp_ray;
  logic [DISP_LANES*SLOT_W-1:0] disp_slot;
  logic [DISP_LANES*DIST_W-1:0] disp_dist;
  logic [DISP_LANES*PRIM_W-1:0] disp_prim;
  logic [DISP_LANES*INST_W-1:0] disp_inst;
  logic [RES_LANES-1:0]         res_valid;
  logic                         res_ready;
  logic [RES_LANES*RAY_W-1:0]   res_ray;
  logic [RES_LANES*SLOT_W-1:0]  res_slot;
  logic [RES_LANES*ACT_W-1:0]   res_action;
  logic [RES_LANES*DIST_W-1:0]  res_dist;
  logic                         hit_valid;
  logic                         hit_ready;
  logic [RAY_W-1:0]             hit_ray;
  logic                         hit_found;
  logic                         hit_terminated;
  logic [DIST_W-1:0]            hit_dist;
  logic [PRIM_W-1:0]            hit_prim;
  logic [INST_W-1:0]            hit_inst;
  logic                         ahb_hsel;
  logic [31:0]                  ahb_haddr;
  logic [1:0]                   ahb_htrans;
  logic                         ahb_hwrite;
  logic [2:0]                   ahb_hsize;
  logic [31:0]                  ahb_hwdata;
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [31:0]                  ahb_hrdata;

  hit_scheduler dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // queued stimulus
  typedef struct packed {
    logic [3:0]       hit;
    logic [3:0]       last;
    logic [3:0][8:0]  ray;
    logic [3:0][31:0] distance;
    logic [3:0][23:0] prim;
    logic [3:0][19:0] inst;
    logic [3:0][2:0]  stype;
    logic [3:0][2:0]  policy;
    logic [7:0]       gap;
    logic [7:0]       after_res;
    logic             force_closed;
  } beat_t;

  typedef struct packed {
    logic [8:0]  ray;
    logic [31:0] max_dist;
    logic        force_busy;
  } open_t;

  typedef struct packed {
    logic [7:0]       valid;
    logic [7:0]       raw;
    logic [7:0][8:0]  ray;
    logic [7:0][23:0] prim;
    logic [7:0][2:0]  slot;
    logic [7:0][1:0]  action;
    logic [7:0][31:0] rep;
    logic [7:0]       gap;
  } group_t;

  typedef struct packed {
    logic [8:0]  ray;
    logic [2:0]  slot;
    logic [1:0]  action;
    logic [31:0] rep;
    logic [31:0] due;
  } pending_t;

  // run control
  string       test_name;
  int unsigned seed;
  bit          trace;
  bit          keep_going;
  int unsigned fail_count;
  int unsigned cycle;
  int unsigned fcycle;
  int unsigned max_cycles;
  int unsigned window_cycles;
  real         core_period_ns;
  logic [63:0] rng;
  logic [63:0] idle_rng;

  // scoreboard, one epoch per ray
  int          sb_state    [RAYS];
  int unsigned sb_open_cyc [RAYS];
  logic [31:0] sb_maxd     [RAYS];
  int          sb_ncand    [RAYS];
  int          sb_nres     [RAYS];
  int          sb_outst    [RAYS];
  logic [31:0] sb_cm_dist  [RAYS];
  logic [19:0] sb_cm_inst  [RAYS];
  logic [23:0] sb_cm_prim  [RAYS];
  bit          sb_cm_found [RAYS];
  logic [31:0] cd_dist     [RAYS][MAX_CANDS];
  logic [23:0] cd_prim     [RAYS][MAX_CANDS];
  logic [19:0] cd_inst     [RAYS][MAX_CANDS];
  logic [2:0]  cd_type     [RAYS][MAX_CANDS];
  logic [2:0]  cd_pol      [RAYS][MAX_CANDS];
  int unsigned cd_cyc      [RAYS][MAX_CANDS];
  bit          cd_disp     [RAYS][MAX_CANDS];
  bit          cd_done     [RAYS][MAX_CANDS];
  logic [2:0]  cd_slot     [RAYS][MAX_CANDS];
  int unsigned cd_disp_cyc [RAYS][MAX_CANDS];
  int          cd_res_idx  [RAYS][MAX_CANDS];
  int          rs_cand     [RAYS][MAX_RESULTS];
  logic [1:0]  rs_act      [RAYS][MAX_RESULTS];
  logic [31:0] rs_rep      [RAYS][MAX_RESULTS];
  int unsigned rs_cyc      [RAYS][MAX_RESULTS];
  logic [31:0] rs_cm       [RAYS][MAX_RESULTS];
  bit          sl_busy     [RAYS][PENDING];
  int          sl_cand     [RAYS][PENDING];

  int unsigned sb_cand_count;
  int unsigned sb_hit_count;
  int unsigned sb_batch_count;
  int unsigned sb_result_count;
  int unsigned sb_undispatched;
  int unsigned sb_terminated;
  int unsigned sb_found;
  logic [ERR_W-1:0] err_expect;

  // batch tracking
  bit          in_batch;
  logic [2:0]  batch_type;
  int          batch_beats;
  int          batch_lanes;
  int unsigned batch_first_cyc;
  int unsigned batch_oldest;
  bit          batch_sentinel;
  int unsigned beat_hist [32];
  int unsigned beat_total;
  int unsigned stat_batches;
  int unsigned stat_batch_lanes;
  bit          stat_on;
  int unsigned stat_offer_taken;
  int unsigned stat_offer_held;
  int unsigned stat_offer_none;
  int unsigned stat_active;
  int unsigned stat_res_held;
  int unsigned stat_disp_beats;
  int unsigned stat_both_held;
  int unsigned stat_in_flight;

  // output stability while stalled
  bit          disp_held;
  logic [DISP_LANES*(RAY_W+SLOT_W+DIST_W+PRIM_W+INST_W)+DISP_LANES+TYPE_W+2-1:0] disp_saved;
  bit          hit_held;
  logic [RAY_W+2+DIST_W+PRIM_W+INST_W-1:0] hit_saved;

  // reset tracking
  bit          in_core_reset;
  bit          quiet_seen;
  int unsigned quiet_cycles;
  bit          waiting_init;
  int unsigned core_reset_edge;
  int unsigned core_release_edge;
  int unsigned init_edge;
  bit          fab_in_reset;
  int unsigned fab_reset_edge;
  bit          reset_offer_alloc;
  bit          reset_offer_result;
  logic [8:0]  reset_result_ray;

  // traffic generator
  bit          gen_on;
  bit          gen_open_on;
  int          gen_state    [RAYS];
  int          gen_left     [RAYS];
  bit          gen_endsep   [RAYS];
  bit          gen_sentinel [RAYS];
  int          active_list  [RAYS];
  int          active_pos   [RAYS];
  int          active_n;
  int          opening_n;
  int          free_q [$];
  int          reopen_q [$];
  logic [31:0] gen_first_dist [RAYS];
  int          lane_turn;
  int          open_turn;
  logic [23:0] prim_next;
  int unsigned sentinel_due;

  // traffic profile
  int          g_type_mode;
  int          g_single_type;
  int          g_cmin;
  int          g_cmax;
  int          g_long_pct;
  int          g_long_min;
  int          g_long_max;
  int          g_endsep_pct;
  int          g_target_active;
  int          g_dspan;
  int          g_dshift;
  int          g_low_maxd_pct;
  int          g_inst_span;
  int          g_p_accept;
  int          g_p_term;
  int          g_rep_above_pct;
  int          g_dmin;
  int          g_dmax;
  int          g_long_delay_pct;
  int          g_long_dmin;
  int          g_long_dmax;
  int          g_sentinel_period;
  bit          g_slice_turn;
  int          g_tie_pct;
  int unsigned g_flush;
  bit          res_hold;
  int          disp_mode;
  int          hit_mode;
  int          disp_timer;
  int          hit_timer;

  // shader stand-in and drivers
  pending_t    pool [$];
  beat_t       beat_q [$];
  open_t       open_q [$];
  group_t      group_q [$];
  beat_t       cur_beat;
  open_t       cur_open;
  group_t      cur_group;
  bit          cur_group_directed;
  bit          cur_group_offer;
  bit          cur_open_offer;
  int unsigned last_beat_hs;
  int unsigned last_res_hs;
  int          res_wait;

  // directed cases
  logic [127:0] case_mem [CASE_WORDS];
  bit          dir_active;
  int          case_hit_n    [RAYS];
  logic [31:0] case_hit_dist [RAYS][CASE_HITS];
  logic [23:0] case_hit_prim [RAYS][CASE_HITS];
  logic [19:0] case_hit_inst [RAYS][CASE_HITS];
  bit          case_hit_found[RAYS][CASE_HITS];
  bit          case_hit_term [RAYS][CASE_HITS];
  int unsigned case_hits_total;
  bit          case_disp [bit [23:0]];
  int unsigned case_disp_cyc [bit [23:0]];
  int unsigned cand_hs_cyc [bit [23:0]];

  // candidates that must be culled on arrival, by primitive, with their ray
  int          cull_expect [bit [23:0]];

  // last hit taken for each ray
  int unsigned ray_hits  [RAYS];
  bit          last_found[RAYS];
  bit          last_term [RAYS];
  logic [31:0] last_dist [RAYS];
  logic [23:0] last_prim [RAYS];
  logic [19:0] last_inst [RAYS];

  // slot choice, filled in where the bench can predict it
  bit          slot_known [RAYS][MAX_CANDS];
  logic [2:0]  slot_expect[RAYS][MAX_CANDS];

  // results held back per ray
  bit          ray_held   [RAYS];

  // AHB master
  int          ahb_state;
  int unsigned ahb_req_seq;
  int unsigned ahb_done_seq;
  bit          ahb_req_write;
  logic [31:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic [2:0]  ahb_req_size;
  logic [31:0] ahb_wdata_hold;
  logic [31:0] ahb_rdata_q;
  bit          ahb_err_q;
  bit          ahb_aborted_q;
  int          ahb_data_cycles;
  int          ahb_cycles_q;
  bit          ahb_err_first;
  bit          ahb_probe;
  int unsigned ahb_idle_from;
  logic [31:0] ahb_rdata_seen;

  // ---------------------------------------------------------------------
  // helpers

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return (rnd() % 100) < pct;
  endfunction

  function automatic void fail(string msg);
    fail_count++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, msg);
    if (!keep_going || fail_count > 20) begin
      $fatal(1, "%s", msg);
    end
  endfunction

  function automatic bit beats_committed(logic [31:0] d, logic [19:0] i, logic [23:0] p,
                                         logic [31:0] cd, logic [19:0] ci, logic [23:0] cp, bit cf);
    if (d < cd) return 1;
    if (d == cd && cf && ({i, p} < {ci, cp})) return 1;
    return 0;
  endfunction

  function automatic int find_cand(int r, logic [23:0] prim);
    for (int k = 0; k < sb_ncand[r]; k++) begin
      if (cd_prim[r][k] == prim) return k;
    end
    return -1;
  endfunction

  // committed distance after every result taken up to cycle t
  function automatic logic [31:0] committed_by(int r, longint t);
    logic [31:0] d;
    d = sb_maxd[r];
    for (int j = 0; j < sb_nres[r]; j++) begin
      if (longint'(rs_cyc[r][j]) <= t) d = rs_cm[r][j];
    end
    return d;
  endfunction

  // ---------------------------------------------------------------------
  // scoreboard

  function automatic void sb_clear();
    for (int r = 0; r < RAYS; r++) begin
      if (sb_state[r] != RS_CLOSED) reopen_q.push_back(r);
      sb_state[r] = RS_CLOSED;
      sb_ncand[r] = 0;
      sb_nres[r] = 0;
      sb_outst[r] = 0;
      for (int s = 0; s < PENDING; s++) sl_busy[r][s] = 0;
    end
    sb_cand_count = 0;
    sb_hit_count = 0;
    sb_batch_count = 0;
    sb_result_count = 0;
    sb_undispatched = 0;
    err_expect = '0;
    in_batch = 0;
    beat_total = 0;
    disp_held = 0;
    hit_held = 0;
  endfunction

  function automatic void sb_open(int r, logic [31:0] maxd, bit forced);
    if (trace) $display("TR %0d OPEN %0d %08x", cycle, r, maxd);
    if (sb_state[r] != RS_CLOSED) begin
      if (!forced) fail($sformatf("bench opened ray %0d while it is open", r));
      err_expect[ERR_OPEN_BUSY] = 1;
      return;
    end
    sb_state[r] = RS_OPEN;
    sb_open_cyc[r] = cycle;
    sb_maxd[r] = maxd;
    sb_ncand[r] = 0;
    sb_nres[r] = 0;
    sb_outst[r] = 0;
    sb_cm_dist[r] = maxd;
    sb_cm_inst[r] = '0;
    sb_cm_prim[r] = '0;
    sb_cm_found[r] = 0;
    for (int k = 0; k < MAX_CANDS; k++) slot_known[r][k] = 0;
    if (gen_state[r] == GS_OPENING) begin
      gen_state[r] = GS_ACTIVE;
      opening_n--;
      active_pos[r] = active_n;
      active_list[active_n] = r;
      active_n++;
    end
  endfunction

  function automatic void sb_cand(int lane, int r, bit is_hit, bit is_last, logic [31:0] d,
                                  logic [23:0] p, logic [19:0] i, logic [2:0] t, logic [2:0] pol,
                                  bit forced);
    int k;
    if (trace) $display("TR %0d CAND %0d %0d %0d %0d %08x %06x %05x %0d", cycle, lane, is_hit, is_last, r, d, p, i, t);
    if (is_hit) begin
      sb_cand_count++;
      if (dir_active) cand_hs_cyc[p] = cycle;
      if (sb_state[r] == RS_CLOSED) begin
        if (!forced) fail($sformatf("bench sent a candidate for closed ray %0d", r));
        err_expect[ERR_CAND_CLOSED] = 1;
      end else if (sb_state[r] == RS_ENDED) begin
        if (!forced) fail($sformatf("bench sent a candidate for ended ray %0d", r));
        err_expect[ERR_CAND_CLOSED] = 1;
      end else if (sb_open_cyc[r] >= cycle) begin
        fail($sformatf("bench sent a candidate for ray %0d in its open cycle", r));
      end else begin
        k = sb_ncand[r];
        if (k >= MAX_CANDS) begin
          fail($sformatf("bench holds at most %0d candidates a ray", MAX_CANDS));
          return;
        end
        cd_dist[r][k] = d;
        cd_prim[r][k] = p;
        cd_inst[r][k] = i;
        cd_type[r][k] = t;
        cd_pol[r][k] = pol;
        cd_cyc[r][k] = cycle;
        cd_disp[r][k] = 0;
        cd_done[r][k] = 0;
        cd_res_idx[r][k] = MAX_RESULTS;
        sb_ncand[r] = k + 1;
      end
    end
    if (is_last) begin
      if (sb_state[r] == RS_CLOSED) begin
        if (!forced) fail($sformatf("bench ended closed ray %0d", r));
        err_expect[ERR_CAND_CLOSED] = 1;
      end else if (sb_state[r] == RS_ENDED) begin
        if (!forced) fail($sformatf("bench ended ray %0d twice", r));
        err_expect[ERR_CAND_CLOSED] = 1;
      end else begin
        sb_state[r] = RS_ENDED;
      end
    end
  endfunction

  function automatic void shader_take(int r, int k, logic [2:0] slot);
    pending_t e;
    int pct;
    e.ray = 9'(r);
    e.slot = slot;
    e.rep = cd_dist[r][k];
    case (int'(cd_pol[r][k]))
      POL_HOLD: return;
      POL_IGNORE: e.action = ACT_IGNORE;
      POL_ACCEPT: e.action = ACT_ACCEPT;
      POL_TERMINATE: e.action = ACT_TERMINATE;
      default: begin
        pct = int'(rnd() % 100);
        if (pct < g_p_term) e.action = ACT_TERMINATE;
        else if (pct < g_p_term + g_p_accept) e.action = ACT_ACCEPT;
        else e.action = ACT_IGNORE;
        if (e.action != ACT_IGNORE && chance(g_rep_above_pct)) e.rep = cd_dist[r][k] + 32'(urange(1, 255));
      end
    endcase
    if (cd_pol[r][k] == POL_RANDOM) begin
      if (chance(g_long_delay_pct)) e.due = cycle + 32'(urange(g_long_dmin, g_long_dmax));
      else e.due = cycle + 32'(urange(g_dmin, g_dmax));
    end else begin
      e.due = cycle + 32'(urange(2, 5));
    end
    pool.push_back(e);
  endfunction

  function automatic void sb_lane(int lane, int r, logic [2:0] s, logic [31:0] d, logic [23:0] p,
                                  logic [19:0] i, logic [2:0] t);
    int k;
    longint t_ref;
    logic [31:0] cm;
    if (trace) $display("TR %0d DISP %0d %0d %0d %08x %06x %05x %0d", cycle, lane, r, s, d, p, i, t);
    if (sb_state[r] == RS_CLOSED) begin
      fail($sformatf("lane %0d dispatched for ray %0d, which is not open", lane, r));
      return;
    end
    k = find_cand(r, p);
    if (k < 0) begin
      fail($sformatf("lane %0d (ray %0d primitive %06x) is no candidate of the ray", lane, r, p));
      return;
    end
    if (cd_disp[r][k]) fail($sformatf("candidate %06x of ray %0d dispatched twice", p, r));
    if (dir_active && cull_expect.exists(p) && cull_expect[p] == r) begin
      fail($sformatf("ray %0d candidate %06x at %08x dispatched %0d cycles after its handshake with hit_ready %0d, but a result taken before it had committed %08x, so it must be culled on arrival",
                     r, p, d, cycle - cd_cyc[r][k], hit_ready, committed_by(r, longint'(cd_cyc[r][k]) - 1)));
    end
    if (cd_dist[r][k] != d || cd_inst[r][k] != i) begin
      fail($sformatf("lane %0d of ray %0d: distance %08x instance %05x, sent %08x %05x", lane, r, d, i, cd_dist[r][k], cd_inst[r][k]));
    end
    if (cd_type[r][k] != t) fail($sformatf("candidate %06x of type %0d in a batch of type %0d", p, cd_type[r][k], t));
    if (int'(s) >= PENDING) begin
      fail($sformatf("slot %0d out of range", s));
      return;
    end
    if (sl_busy[r][s]) fail($sformatf("ray %0d slot %0d dispatched while its last lane has no result", r, s));
    if (slot_known[r][k] && s != slot_expect[r][k]) begin
      fail($sformatf("ray %0d candidate %0d took slot %0d, the slot search gives %0d", r, k, s, slot_expect[r][k]));
    end

    // stale dispatch
    t_ref = longint'(cd_cyc[r][k]);
    if (beat_total >= STALE_BEATS) begin
      if (longint'(beat_hist[(beat_total - STALE_BEATS) % 32]) > t_ref) t_ref = longint'(beat_hist[(beat_total - STALE_BEATS) % 32]);
    end
    cm = committed_by(r, t_ref - STALE_CYCLES);
    if (d > cm) begin
      fail($sformatf("ray %0d candidate %06x at %08x dispatched although results taken %0d cycles earlier committed %08x", r, p, d, STALE_CYCLES, cm));
    end

    cd_disp[r][k] = 1;
    cd_slot[r][k] = s;
    cd_disp_cyc[r][k] = cycle;
    sl_busy[r][s] = 1;
    sl_cand[r][s] = k;
    sb_outst[r]++;
    if (dir_active) begin
      case_disp[p] = 1;
      case_disp_cyc[p] = cycle;
    end
    if (gen_sentinel[r] && batch_oldest > cd_cyc[r][k]) batch_oldest = cd_cyc[r][k];
    if (!gen_sentinel[r]) batch_sentinel = 0;
    shader_take(r, k, s);
  endfunction

  function automatic void sb_result(int lane, int r, logic [2:0] s, logic [1:0] a, logic [31:0] rep, bit raw);
    int k;
    int j;
    if (trace) $display("TR %0d RES %0d %0d %0d %0d %08x", cycle, lane, r, s, a, rep);
    sb_result_count++;
    if (a == ACT_DROP) begin
      err_expect[ERR_RESULT_BAD] = 1;
      if (!raw) fail("bench sent an illegal action");
      return;
    end
    if (int'(s) >= PENDING || !sl_busy[r][s] || sb_state[r] == RS_CLOSED) begin
      err_expect[ERR_RESULT_FREE] = 1;
      if (!raw) fail($sformatf("bench returned a result for free slot %0d of ray %0d", s, r));
      return;
    end
    k = sl_cand[r][s];
    sl_busy[r][s] = 0;
    sb_outst[r]--;
    cd_done[r][k] = 1;
    j = sb_nres[r];
    if (j >= MAX_RESULTS) begin
      fail("bench holds too many results a ray");
      return;
    end
    rs_cand[r][j] = k;
    cd_res_idx[r][k] = j;
    rs_act[r][j] = a;
    rs_rep[r][j] = rep;
    rs_cyc[r][j] = cycle;
    if ((a == ACT_ACCEPT || a == ACT_TERMINATE) &&
        beats_committed(rep, cd_inst[r][k], cd_prim[r][k], sb_cm_dist[r], sb_cm_inst[r], sb_cm_prim[r], sb_cm_found[r])) begin
      sb_cm_dist[r] = rep;
      sb_cm_inst[r] = cd_inst[r][k];
      sb_cm_prim[r] = cd_prim[r][k];
      sb_cm_found[r] = 1;
    end
    rs_cm[r][j] = sb_cm_dist[r];
    sb_nres[r] = j + 1;
  endfunction

  // A terminating slot retires only after every slot ahead of it in
  // distance order has its result. A candidate dispatched by the time the
  // terminate was taken is in that order, so if it is closer (or as close
  // and older) its result must be among the first n results.
  function automatic bit terminate_may_retire(int r, int t, int jt, int n);
    for (int k = 0; k < sb_ncand[r]; k++) begin
      if (k != t && cd_disp[r][k] && cd_disp_cyc[r][k] <= rs_cyc[r][jt] &&
          (cd_dist[r][k] < cd_dist[r][t] || (cd_dist[r][k] == cd_dist[r][t] && k < t)) &&
          cd_res_idx[r][k] > n) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Judges a hit from the results in the order they were taken. See the
  // reference model for why this is exact for a search that a terminate
  // did not end, and a prefix test for one that it did.
  function automatic void sb_hit(int r, bit found, bit term, logic [31:0] d, logic [23:0] p, logic [19:0] i);
    logic [31:0] cm_d;
    logic [19:0] cm_i;
    logic [23:0] cm_p;
    bit          cm_f;
    logic [31:0] stand [MAX_RESULTS];
    int          stand_cand [MAX_RESULTS];
    int          stand_res [MAX_RESULTS];
    int          nstand;
    int          m;
    int          k;
    bit          prefix_ok;
    bit          ok;
    string       why;
    if (trace) $display("TR %0d HIT %0d %0d %0d %08x %06x %05x", cycle, r, found, term, d, p, i);
    if (sb_state[r] == RS_CLOSED) begin
      fail($sformatf("hit for ray %0d, which is not open", r));
      return;
    end
    if (sb_state[r] == RS_OPEN) fail($sformatf("hit for ray %0d before its end", r));
    if (sb_outst[r] != 0) fail($sformatf("hit for ray %0d while %0d of its lanes have no result", r, sb_outst[r]));

    cm_d = sb_maxd[r];
    cm_i = '0;
    cm_p = '0;
    cm_f = 0;
    nstand = 0;
    prefix_ok = 0;
    for (int j = 0; j < sb_nres[r]; j++) begin
      k = rs_cand[r][j];
      if ((rs_act[r][j] == ACT_ACCEPT || rs_act[r][j] == ACT_TERMINATE) &&
          beats_committed(rs_rep[r][j], cd_inst[r][k], cd_prim[r][k], cm_d, cm_i, cm_p, cm_f)) begin
        cm_d = rs_rep[r][j];
        cm_i = cd_inst[r][k];
        cm_p = cd_prim[r][k];
        cm_f = 1;
        m = 0;
        for (int n = 0; n < nstand; n++) begin
          if (stand[n] <= cm_d) begin
            stand[m] = stand[n];
            stand_cand[m] = stand_cand[n];
            stand_res[m] = stand_res[n];
            m++;
          end
        end
        nstand = m;
        if (rs_act[r][j] == ACT_TERMINATE) begin
          stand[nstand] = cd_dist[r][k];
          stand_cand[nstand] = k;
          stand_res[nstand] = j;
          nstand++;
        end
      end
      if (nstand > 0 && cm_f && found && cm_d == d && cm_i == i && cm_p == p) begin
        for (int n = 0; n < nstand; n++) begin
          if (terminate_may_retire(r, stand_cand[n], stand_res[n], j)) prefix_ok = 1;
        end
      end
    end

    why = "";
    if (!found && (p != 0 || i != 0)) why = "no hit found but primitive or instance not zero";
    else if (!term) begin
      if (found != cm_f || d != cm_d || (found && (i != cm_i || p != cm_p))) why = "committed hit is not the best result";
      else if (nstand > 0) why = "a winning terminate stands but the hit is not terminated";
    end else if (!prefix_ok) begin
      why = "no prefix of the results ends the search with this hit, with the terminate retired in distance order";
    end
    ok = (why == "");
    if (trace) $display("TR %0d SB %0d %0d %0d %08x %05x %06x", cycle, r, ok, cm_f, cm_d, cm_i, cm_p);
    if (!ok) begin
      fail($sformatf("ray %0d hit found=%0d terminated=%0d %08x %05x %06x: %s (best %0d %08x %05x %06x)", r, found, term, d, i, p, why, cm_f, cm_d, cm_i, cm_p));
    end

    for (int j = 0; j < sb_ncand[r]; j++) begin
      if (!cd_disp[r][j]) begin
        sb_undispatched++;
        if (!term && cd_dist[r][j] <= d) begin
          fail($sformatf("ray %0d candidate %06x at %08x never dispatched, committed %08x", r, cd_prim[r][j], cd_dist[r][j], d));
        end
      end
    end

    ray_hits[r]++;
    last_found[r] = found;
    last_term[r] = term;
    last_dist[r] = d;
    last_prim[r] = p;
    last_inst[r] = i;

    sb_state[r] = RS_CLOSED;
    sb_hit_count++;
    if (term) sb_terminated++;
    if (found) sb_found++;
    if (gen_state[r] == GS_ENDED) begin
      gen_state[r] = GS_FREE;
      gen_sentinel[r] = 0;
      free_q.push_back(r);
    end
    if (dir_active) begin
      if (case_hit_n[r] < CASE_HITS) begin
        case_hit_dist[r][case_hit_n[r]] = d;
        case_hit_prim[r][case_hit_n[r]] = p;
        case_hit_inst[r][case_hit_n[r]] = i;
        case_hit_found[r][case_hit_n[r]] = found;
        case_hit_term[r][case_hit_n[r]] = term;
      end
      case_hit_n[r]++;
      case_hits_total++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // port monitors

  function automatic void mon_reset();
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        waiting_init = 0;
        core_reset_edge = cycle;
        quiet_seen = 0;
        if (trace) $display("TR %0d RESET core", cycle);
        sb_clear();
        gen_clear();
      end else begin
        if (!quiet_seen && !cand_ready && !alloc_ready && !res_ready && !disp_valid && !hit_valid) begin
          quiet_seen = 1;
          quiet_cycles = cycle - core_reset_edge;
        end
        if (cycle - core_reset_edge >= RESET_GRACE) begin
          if (cand_ready || alloc_ready || res_ready) fail("a ready output is high during the core reset");
          if (disp_valid || hit_valid) fail("a valid output is high during the core reset");
        end
      end
    end else if (in_core_reset) begin
      in_core_reset = 0;
      waiting_init = 1;
      core_release_edge = cycle;
    end
    if (waiting_init) begin
      if (disp_valid || hit_valid) fail("a valid output is high while the slices sweep");
      if (cand_ready || alloc_ready || res_ready) begin
        if (cycle - core_release_edge < ROWS) begin
          fail($sformatf("a ready output rose %0d cycles after the core reset, before %0d rows can be swept", cycle - core_release_edge, ROWS));
        end
        waiting_init = 0;
        init_edge = cycle;
      end else if (cycle - core_release_edge > 2000) begin
        fail("the readies never rose after the core reset");
      end
    end
  endfunction

  function automatic void mon_hit();
    logic [RAY_W+2+DIST_W+PRIM_W+INST_W-1:0] now;
    now = {hit_ray, hit_found, hit_terminated, hit_dist, hit_prim, hit_inst};
    if (hit_held && (!hit_valid || now != hit_saved)) fail("hit_ valid or data changed while hit_ready was low");
    hit_held = hit_valid && !hit_ready;
    hit_saved = now;
    if (hit_valid && hit_ready) sb_hit(int'(hit_ray), hit_found, hit_terminated, hit_dist, hit_prim, hit_inst);
  endfunction

  function automatic void mon_disp();
    logic [$bits(disp_saved)-1:0] now;
    int n;
    now = {disp_type, disp_first, disp_last, disp_lane_valid, disp_ray, disp_slot, disp_dist, disp_prim, disp_inst};
    if (disp_held && (!disp_valid || now != disp_saved)) fail("disp_ valid or data changed while disp_ready was low");
    disp_held = disp_valid && !disp_ready;
    disp_saved = now;
    if (!(disp_valid && disp_ready)) return;

    n = $countones(disp_lane_valid);
    if (trace) $display("TR %0d BEAT %0d %0d %0d %0d", cycle, disp_first, disp_last, disp_type, n);
    if (disp_first) begin
      if (in_batch) fail("first beat inside a batch");
      in_batch = 1;
      batch_type = disp_type;
      batch_beats = 0;
      batch_lanes = 0;
      batch_first_cyc = cycle;
      batch_oldest = '1;
      batch_sentinel = 1;
    end else if (!in_batch) begin
      fail("beat outside a batch");
      in_batch = 1;
      batch_type = disp_type;
      batch_beats = 0;
      batch_lanes = 0;
      batch_sentinel = 0;
    end
    if (disp_type != batch_type) fail($sformatf("beat of type %0d in a batch of type %0d", disp_type, batch_type));
    batch_beats++;
    batch_lanes += n;
    if (batch_beats > 4) fail("batch longer than four beats");
    if (n == 0 && disp_first && disp_last) fail("batch with no lane");
    for (int l = 0; l < DISP_LANES; l++) begin
      if (disp_lane_valid[l]) begin
        sb_lane(l, int'(disp_ray[l*RAY_W +: RAY_W]), disp_slot[l*SLOT_W +: SLOT_W], disp_dist[l*DIST_W +: DIST_W],
                disp_prim[l*PRIM_W +: PRIM_W], disp_inst[l*INST_W +: INST_W], disp_type);
      end
    end
    beat_hist[beat_total % 32] = cycle;
    beat_total++;

    if (disp_last) begin
      in_batch = 0;
      sb_batch_count++;
      if (stat_on) begin
        stat_batches++;
        stat_batch_lanes += 32'(batch_lanes);
      end
      // Single-candidate rays of their own type are never culled, so a
      // partial batch of them shows its oldest handle. Under load a handle
      // reaches the ready queue long after its handshake, so only the lower
      // bound holds here; the protocol run checks both on an idle block.
      if (batch_sentinel && batch_lanes > 0 && batch_lanes < 32 && g_sentinel_period > 0) begin
        if (batch_first_cyc - batch_oldest < g_flush) begin
          fail($sformatf("partial batch of %0d lanes left after %0d cycles, FLUSH_CYCLES is %0d", batch_lanes, batch_first_cyc - batch_oldest, g_flush));
        end
      end
    end
  endfunction

  function automatic void mon_res();
    if (|res_valid && !res_ready && !waiting_init) begin
      res_wait++;
      if (res_wait == RESULT_PATIENCE) fail($sformatf("results offered for %0d cycles and not taken", RESULT_PATIENCE));
    end else begin
      res_wait = 0;
    end
    if (!(|res_valid && res_ready)) return;
    last_res_hs = cycle;
    for (int l = 0; l < RES_LANES; l++) begin
      if (res_valid[l]) begin
        sb_result(l, int'(res_ray[l*RAY_W +: RAY_W]), res_slot[l*SLOT_W +: SLOT_W], res_action[l*ACT_W +: ACT_W],
                  res_dist[l*DIST_W +: DIST_W], cur_group.raw[l]);
      end
    end
    cur_group_directed = 0;
  endfunction

  function automatic void mon_alloc();
    if (!(alloc_valid && alloc_ready)) return;
    sb_open(int'(alloc_ray), alloc_max_dist, cur_open.force_busy);
  endfunction

  function automatic void mon_cand();
    if (stat_on) begin
      if (!cand_valid) stat_offer_none++;
      else if (cand_ready) stat_offer_taken++;
      else stat_offer_held++;
      stat_active += 32'(active_n);
      if (|res_valid && !res_ready) stat_res_held++;
      if (disp_valid && disp_ready) stat_disp_beats++;
      if (cand_valid && !cand_ready && alloc_valid && !alloc_ready) stat_both_held++;
      stat_in_flight += 32'(rays_in_flight());
    end
    if (!(cand_valid && cand_ready)) return;
    last_beat_hs = cycle;
    for (int l = 0; l < CAND_LANES; l++) begin
      if (cand_hit[l] || cand_last[l]) begin
        sb_cand(l, int'(cand_ray[l*RAY_W +: RAY_W]), cand_hit[l], cand_last[l], cand_dist[l*DIST_W +: DIST_W],
                cand_prim[l*PRIM_W +: PRIM_W], cand_inst[l*INST_W +: INST_W], cand_type[l*TYPE_W +: TYPE_W],
                cur_beat.policy[l], cur_beat.force_closed);
      end
    end
  endfunction


  // ---------------------------------------------------------------------
  // traffic generator

  function automatic void gen_clear();
    free_q.delete();
    for (int r = 0; r < RAYS; r++) begin
      gen_state[r] = GS_FREE;
      gen_sentinel[r] = 0;
      gen_left[r] = 0;
    end
    for (int n = 0; n < reopen_q.size(); n++) free_q.push_back(reopen_q[n]);
    for (int r = 0; r < RAYS; r++) begin
      int v;
      bit listed;
      v = (r * 37 + 11) % RAYS;
      listed = 0;
      foreach (reopen_q[n]) if (reopen_q[n] == v) listed = 1;
      if (!listed) free_q.push_back(v);
    end
    reopen_q.delete();
    active_n = 0;
    opening_n = 0;
    pool.delete();
    beat_q.delete();
    open_q.delete();
    group_q.delete();
    cur_group = '0;
    cur_group_directed = 0;
  endfunction

  function automatic logic [2:0] gen_type();
    int pct;
    if (g_type_mode == 1) return 3'(g_single_type);
    pct = int'(rnd() % 100);
    if (g_type_mode == 2) return 3'(pct % 7);
    if (g_type_mode == 3) return 3'(rnd() % 8);
    if (pct < 30) return 3'd0;
    if (pct < 50) return 3'd1;
    if (pct < 65) return 3'd2;
    if (pct < 77) return 3'd3;
    if (pct < 87) return 3'd4;
    if (pct < 94) return 3'd5;
    if (pct < 98 || g_sentinel_period > 0) return 3'd6;
    return 3'd7;
  endfunction

  function automatic logic [31:0] gen_dist();
    return DIST_ONE + (32'(rnd() % 32'(g_dspan)) << g_dshift);
  endfunction

  function automatic void gen_remove_active(int r);
    int last;
    last = active_list[active_n - 1];
    active_list[active_pos[r]] = last;
    active_pos[last] = active_pos[r];
    active_n--;
    gen_state[r] = GS_ENDED;
  endfunction

  // Picks an active ray of the slice whose turn it is, by a few random
  // draws, and any active ray when none of them falls in that slice.
  function automatic int gen_pick_turn();
    int r;
    int want;
    want = lane_turn;
    lane_turn = (lane_turn + 1) % SLICES;
    for (int n = 0; n < 16; n++) begin
      r = active_list[rnd() % 32'(active_n)];
      if (r % SLICES == want) return r;
    end
    return r;
  endfunction

  function automatic void gen_beat(output beat_t b);
    int r;
    b = '0;
    b.gap = 8'd1;
    for (int l = 0; l < CAND_LANES; l++) begin
      if (active_n == 0) break;
      r = g_slice_turn ? gen_pick_turn() : active_list[rnd() % 32'(active_n)];
      b.ray[l] = 9'(r);
      if (gen_left[r] > 0) begin
        b.hit[l] = 1;
        b.distance[l] = gen_sentinel[r] ? DIST_ONE : gen_dist();
        if (g_tie_pct > 0 && gen_left[r] == 1 && gen_first_dist[r] != '0 && chance(g_tie_pct)) b.distance[l] = gen_first_dist[r];
        gen_first_dist[r] = b.distance[l];
        b.prim[l] = prim_next;
        prim_next = (prim_next == 24'hFF_FFFF) ? 24'h1 : prim_next + 24'h1;
        b.inst[l] = 20'(rnd() % 32'(g_inst_span));
        b.stype[l] = gen_sentinel[r] ? 3'd7 : gen_type();
        b.policy[l] = gen_sentinel[r] ? 3'(POL_IGNORE) : 3'(POL_RANDOM);
        gen_left[r]--;
        if (gen_left[r] == 0 && !gen_endsep[r]) begin
          b.last[l] = 1;
          gen_remove_active(r);
        end
      end else begin
        b.last[l] = 1;
        gen_remove_active(r);
      end
    end
  endfunction

  function automatic bit gen_open(output open_t o);
    int r;
    int pick;
    o = '0;
    if (!gen_open_on || free_q.size() == 0 || active_n + opening_n >= g_target_active) return 0;
    pick = 0;
    if (g_slice_turn) begin
      foreach (free_q[n]) begin
        if (free_q[n] % SLICES == open_turn) begin
          pick = n;
          break;
        end
      end
      open_turn = (open_turn + 1) % SLICES;
    end
    r = free_q[pick];
    free_q.delete(pick);
    gen_first_dist[r] = '0;
    gen_state[r] = GS_OPENING;
    opening_n++;
    o.ray = 9'(r);
    gen_sentinel[r] = 0;
    if (g_sentinel_period > 0 && cycle >= sentinel_due) begin
      sentinel_due = cycle + 32'(g_sentinel_period);
      gen_sentinel[r] = 1;
      gen_left[r] = 1;
      gen_endsep[r] = 0;
      o.max_dist = DIST_FAR;
      return 1;
    end
    gen_left[r] = chance(g_long_pct) ? urange(g_long_min, g_long_max) : urange(g_cmin, g_cmax);
    gen_endsep[r] = (gen_left[r] == 0) || chance(g_endsep_pct);
    o.max_dist = chance(g_low_maxd_pct) ? gen_dist() : DIST_FAR;
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // drivers

  function automatic void present_beat(beat_t b, bit on);
    cur_beat = b;
    cand_valid <= on;
    cand_hit <= b.hit;
    cand_last <= b.last;
    for (int l = 0; l < CAND_LANES; l++) begin
      cand_ray[l*RAY_W +: RAY_W] <= b.ray[l];
      cand_dist[l*DIST_W +: DIST_W] <= b.distance[l];
      cand_prim[l*PRIM_W +: PRIM_W] <= b.prim[l];
      cand_inst[l*INST_W +: INST_W] <= b.inst[l];
      cand_type[l*TYPE_W +: TYPE_W] <= b.stype[l];
    end
  endfunction

  function automatic bit beat_may_go(beat_t b);
    if (cycle + 1 < last_beat_hs + 32'(b.gap)) return 0;
    if (b.after_res != 0 && (group_q.size() != 0 || cur_group_directed || cycle + 1 < last_res_hs + 32'(b.after_res))) return 0;
    if (b.force_closed) return 1;
    for (int l = 0; l < CAND_LANES; l++) begin
      if (b.hit[l] || b.last[l]) begin
        if (sb_state[b.ray[l]] == RS_CLOSED) return 0;
        if (alloc_valid && !alloc_ready && alloc_ray == b.ray[l]) return 0;
        foreach (open_q[n]) if (open_q[n].ray == b.ray[l]) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void drive_cand();
    beat_t b;
    bit taken;
    taken = cand_valid && cand_ready;
    if (in_core_reset || waiting_init) begin
      if (!cand_valid || taken || cur_beat.hit != 0 || cur_beat.last != 0) begin
        b = '0;
        present_beat(b, 1);
      end
      return;
    end
    if (cand_valid && !taken) return;
    if (beat_q.size() != 0) begin
      if (beat_may_go(beat_q[0])) begin
        b = beat_q.pop_front();
        present_beat(b, 1);
      end else begin
        b = '0;
        present_beat(b, 0);
      end
      return;
    end
    if (gen_on) begin
      gen_beat(b);
      if (b.hit != 0 || b.last != 0) begin
        present_beat(b, 1);
        return;
      end
    end
    b = '0;
    present_beat(b, 0);
  endfunction

  function automatic void present_open(open_t o, bit on);
    cur_open = o;
    alloc_valid <= on;
    alloc_ray <= o.ray;
    alloc_max_dist <= o.max_dist;
  endfunction

  function automatic void drive_alloc();
    open_t o;
    bit taken;
    taken = alloc_valid && alloc_ready;
    if (in_core_reset || waiting_init) begin
      // a take in the first edges of the reset is lost with the reset
      if (alloc_valid && cur_open_offer && !(taken && !in_core_reset)) return;
      cur_open_offer = 0;
      if (reset_offer_alloc && gen_open(o)) begin
        cur_open_offer = 1;
        present_open(o, 1);
      end else begin
        o = '0;
        present_open(o, 0);
      end
      return;
    end
    if (alloc_valid && !taken) return;
    if (open_q.size() != 0) begin
      if (open_q[0].force_busy || sb_state[open_q[0].ray] == RS_CLOSED) begin
        o = open_q.pop_front();
        present_open(o, 1);
      end else begin
        o = '0;
        present_open(o, 0);
      end
      return;
    end
    if (gen_on && gen_open(o)) begin
      present_open(o, 1);
      return;
    end
    o = '0;
    present_open(o, 0);
  endfunction

  // A lane without res_valid carries no result, so its fields get junk
  // (action 3 included) from a generator of their own, which leaves the
  // rest of the stimulus as it was.
  function automatic logic [63:0] idle_junk();
    idle_rng = idle_rng ^ (idle_rng << 13);
    idle_rng = idle_rng ^ (idle_rng >> 7);
    idle_rng = idle_rng ^ (idle_rng << 17);
    return idle_rng;
  endfunction

  function automatic void present_group(group_t g);
    logic [63:0] junk;
    cur_group = g;
    res_valid <= g.valid;
    for (int l = 0; l < RES_LANES; l++) begin
      if (g.valid[l]) begin
        res_ray[l*RAY_W +: RAY_W] <= g.ray[l];
        res_slot[l*SLOT_W +: SLOT_W] <= g.slot[l];
        res_action[l*ACT_W +: ACT_W] <= g.action[l];
        res_dist[l*DIST_W +: DIST_W] <= g.rep[l];
      end else begin
        junk = idle_junk();
        res_ray[l*RAY_W +: RAY_W] <= junk[8:0];
        res_slot[l*SLOT_W +: SLOT_W] <= junk[11:9];
        res_action[l*ACT_W +: ACT_W] <= (junk[14:12] == '0) ? ACT_ACCEPT : ACT_DROP;
        res_dist[l*DIST_W +: DIST_W] <= junk[63:32];
      end
    end
  endfunction

  // fills in the slots of a directed group once every lane is dispatched
  function automatic bit group_ready(inout group_t g);
    int k;
    int r;
    if (cycle + 1 < last_res_hs + 32'(g.gap)) return 0;
    for (int l = 0; l < RES_LANES; l++) begin
      if (g.valid[l] && !g.raw[l]) begin
        r = int'(g.ray[l]);
        if (sb_state[r] == RS_CLOSED) return 0;
        k = find_cand(r, g.prim[l]);
        if (k < 0 || !cd_disp[r][k] || cd_done[r][k]) return 0;
        g.slot[l] = cd_slot[r][k];
      end
    end
    return 1;
  endfunction

  function automatic void drive_res();
    group_t g;
    bit taken;
    int n;
    taken = |res_valid && res_ready;
    if (in_core_reset || waiting_init) begin
      if (|res_valid && !taken && cur_group_offer) return;
      cur_group_offer = 0;
      g = '0;
      if (reset_offer_result && !in_core_reset) begin
        cur_group_offer = 1;
        g.valid[0] = 1;
        g.raw[0] = 1;
        g.ray[0] = reset_result_ray;
        g.action[0] = ACT_IGNORE;
        reset_offer_result = 0;
      end
      present_group(g);
      return;
    end
    if (|res_valid && !taken) return;
    if (group_q.size() != 0) begin
      g = group_q[0];
      if (group_ready(g)) begin
        void'(group_q.pop_front());
        cur_group_directed = 1;
        present_group(g);
        return;
      end
    end
    g = '0;
    n = 0;
    if (!res_hold) begin
      for (int e = 0; e < pool.size() && n < RES_LANES; ) begin
        if (pool[e].due <= cycle && !ray_held[pool[e].ray]) begin
          g.valid[n] = 1;
          g.ray[n] = pool[e].ray;
          g.slot[n] = pool[e].slot;
          g.action[n] = pool[e].action;
          g.rep[n] = pool[e].rep;
          n++;
          pool.delete(e);
        end else begin
          e++;
        end
      end
    end
    present_group(g);
  endfunction

  function automatic void drive_ready();
    case (disp_mode)
      0: disp_ready <= 1;
      1: begin
        if (disp_timer == 0) begin
          if (disp_ready) disp_timer = chance(5) ? urange(100, 250) : urange(1, 30);
          else disp_timer = urange(1, 40);
          disp_ready <= !disp_ready;
        end else begin
          disp_timer--;
        end
      end
      default: disp_ready <= 0;
    endcase
    case (hit_mode)
      0: hit_ready <= 1;
      1: begin
        if (hit_timer == 0) begin
          if (hit_ready) hit_timer = chance(5) ? urange(100, 200) : urange(1, 30);
          else hit_timer = urange(1, 40);
          hit_ready <= !hit_ready;
        end else begin
          hit_timer--;
        end
      end
      default: hit_ready <= 0;
    endcase
  endfunction

  // core domain: monitors first, then drivers
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > max_cycles) fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    mon_reset();
    if (!in_core_reset) begin
      mon_hit();
      mon_disp();
      mon_res();
      mon_alloc();
      mon_cand();
    end
    drive_cand();
    drive_alloc();
    drive_res();
    drive_ready();
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master, fabric domain

  always @(posedge fabric_clk) begin
    fcycle++;
    if (!fabric_rst_n) begin
      if (!fab_in_reset) begin
        fab_in_reset = 1;
        fab_reset_edge = fcycle;
        if (ahb_state != 0) begin
          ahb_aborted_q = 1;
          ahb_done_seq = ahb_req_seq;
        end
        ahb_state = 0;
      end else if (fcycle - fab_reset_edge >= FABRIC_RESET_GRACE) begin
        if (!ahb_hreadyout || ahb_hresp) fail("ahb_hreadyout low or ERROR during the fabric reset");
      end
      if (ahb_probe) begin
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1;
        ahb_haddr <= ahb_req_addr;
        ahb_hsize <= 3'b010;
        ahb_hwdata <= ahb_req_wdata;
        ahb_probe = 0;
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
      end
    end else begin
      fabric_side();
    end
  end

  function automatic void fabric_side();
    if (fab_in_reset) begin
      fab_in_reset = 0;
      ahb_idle_from = fcycle + 1;
      ahb_rdata_seen = ahb_hrdata;
      if (ahb_hrdata != 0) fail($sformatf("ahb_hrdata reads %08x after the fabric reset", ahb_hrdata));
    end

    // Read data comes from a flop that loads as a transfer completes, so it
    // holds through wait states and idle cycles.
    if (ahb_hrdata != ahb_rdata_seen && !(ahb_state == 2 && ahb_hreadyout)) begin
      fail($sformatf("ahb_hrdata changed from %08x to %08x outside the last cycle of a data phase", ahb_rdata_seen, ahb_hrdata));
    end
    ahb_rdata_seen = ahb_hrdata;
    case (ahb_state)
      0: begin
        if (fcycle >= ahb_idle_from && (!ahb_hreadyout || ahb_hresp)) fail("ahb_hreadyout low or ERROR on an idle bus");
        if (ahb_req_seq != ahb_done_seq) begin
          ahb_hsel <= 1;
          ahb_htrans <= 2'b10;
          ahb_hwrite <= ahb_req_write;
          ahb_haddr <= ahb_req_addr;
          ahb_hsize <= ahb_req_size;
          ahb_wdata_hold = ahb_req_wdata;
          ahb_aborted_q = 0;
          ahb_state = 1;
        end else begin
          ahb_hsel <= 0;
          ahb_htrans <= 2'b00;
        end
      end
      1: begin
        if (ahb_hreadyout) begin
          ahb_hsel <= 0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_wdata_hold;
          ahb_data_cycles = 0;
          ahb_err_first = 0;
          ahb_state = 2;
        end
      end
      default: begin
        ahb_data_cycles++;
        if (ahb_hreadyout) begin
          if (ahb_hresp && !ahb_err_first) fail("ERROR response without its first cycle");
          if (!ahb_hresp && ahb_err_first) fail("OKAY after the first cycle of an ERROR response");
          ahb_rdata_q = ahb_hrdata;
          ahb_err_q = ahb_hresp;
          ahb_cycles_q = ahb_data_cycles;
          ahb_state = 0;
          ahb_idle_from = fcycle + 1;
          ahb_done_seq = ahb_req_seq;
        end else begin
          if (ahb_hresp) ahb_err_first = 1;
          else if (ahb_err_first) fail("wait state after the first cycle of an ERROR response");
          if (ahb_data_cycles > 400) begin
            fail("AHB transfer not completed after 400 cycles");
            ahb_state = 0;
            ahb_done_seq = ahb_req_seq;
          end
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // sequencer helpers, run at falling edges

  task automatic tick(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ftick(int n);
    repeat (n) @(negedge fabric_clk);
  endtask

  task automatic ahb_xfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    ahb_req_write = write;
    ahb_req_addr = addr;
    ahb_req_wdata = wdata;
    ahb_req_seq++;
    while (ahb_done_seq != ahb_req_seq) @(negedge fabric_clk);
    rdata = ahb_rdata_q;
    err = ahb_err_q;
    aborted = ahb_aborted_q;
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
    bit err;
    bit aborted;
    ahb_xfer(0, addr, '0, data, err, aborted);
    if (err || aborted) fail($sformatf("read of %03x answered ERROR", addr));
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit err;
    bit aborted;
    ahb_xfer(1, addr, data, unused, err, aborted);
    if (err || aborted) fail($sformatf("write of %03x answered ERROR", addr));
    if (addr[11:0] == REG_FLUSH[11:0]) g_flush = (data[11:0] == 0) ? 1 : 32'(data[11:0]);
    if (addr[11:0] == REG_ERROR[11:0]) err_expect = err_expect & ~data[ERR_W-1:0];
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) fail($sformatf("%s: register %03x reads %08x, expected %08x", what, addr, data, value));
  endtask

  task automatic wait_init();
    int n;
    n = 0;
    while (in_core_reset || waiting_init || !cand_ready || !alloc_ready || !res_ready) begin
      tick(1);
      n++;
      if (n > 3000) begin
        fail("the block never became ready after reset");
        return;
      end
    end
  endtask

  task automatic core_reset(int fabric_cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 0;
    ftick(fabric_cycles);
    #0.4;
    core_rst_n = 1;
  endtask

  function automatic bit queues_idle();
    return beat_q.size() == 0 && open_q.size() == 0 && group_q.size() == 0 && !cur_group_directed &&
           !(cand_valid && (cur_beat.hit != 0 || cur_beat.last != 0) && !gen_on) && !alloc_valid;
  endfunction

  task automatic wait_queues(int limit);
    int n;
    n = 0;
    while (!queues_idle()) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("directed stimulus stuck: %0d beats, %0d opens, %0d result groups waiting", beat_q.size(), open_q.size(), group_q.size()));
        return;
      end
    end
  endtask

  function automatic int rays_in_flight();
    int n;
    n = 0;
    for (int r = 0; r < RAYS; r++) if (sb_state[r] != RS_CLOSED) n++;
    return n;
  endfunction

  // stops new rays, lets the open ones end and waits for every hit
  task automatic drain(int limit);
    int n;
    gen_open_on = 0;
    n = 0;
    while (active_n != 0 || opening_n != 0 || rays_in_flight() != 0 || pool.size() != 0 || |res_valid || alloc_valid) begin
      tick(1);
      n++;
      if (n > limit) begin
        for (int r = 0; r < RAYS; r++) begin
          if (sb_state[r] != RS_CLOSED) begin
            fail($sformatf("drain: ray %0d never returned its hit (state %0d, %0d candidates, %0d lanes without result)", r, sb_state[r], sb_ncand[r], sb_outst[r]));
            break;
          end
        end
        if (rays_in_flight() == 0) begin
          fail($sformatf("drain: %0d rays being opened, %0d active, %0d results pending, alloc_valid %0d",
                         opening_n, active_n, pool.size(), alloc_valid));
        end
        return;
      end
    end
    gen_on = 0;
    tick(20);
    if (disp_valid || hit_valid) fail("dispatch or hit still valid after every ray has finished");
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    reg_read(REG_CAND, data);
    if (data != sb_cand_count) fail($sformatf("%s: CAND_COUNT %0d, %0d candidates taken", what, data, sb_cand_count));
    reg_read(REG_HIT, data);
    if (data != sb_hit_count) fail($sformatf("%s: HIT_COUNT %0d, %0d hits taken", what, data, sb_hit_count));
    reg_read(REG_BATCH, data);
    if (data != sb_batch_count) fail($sformatf("%s: BATCH_COUNT %0d, %0d batches dispatched", what, data, sb_batch_count));
    reg_read(REG_CULL, data);
    if (data > sb_undispatched) fail($sformatf("%s: CULL_COUNT %0d above the %0d candidates never dispatched", what, data, sb_undispatched));
    reg_read(REG_ERROR, data);
    if (data[ERR_W-1:0] != err_expect) fail($sformatf("%s: ERROR %x, expected %x", what, data[ERR_W-1:0], err_expect));
  endtask

  // a counter read during traffic returns the value of some cycle of the access
  task automatic check_live_counter(logic [31:0] addr, string name);
    int unsigned count_before;
    int unsigned count_after;
    logic [31:0] data;
    count_before = (addr == REG_CAND) ? sb_cand_count : sb_hit_count;
    reg_read(addr, data);
    count_after = (addr == REG_CAND) ? sb_cand_count : sb_hit_count;
    if (data + 32 < count_before || data > count_after) fail($sformatf("%s read %0d during traffic, between %0d and %0d expected", name, data, count_before, count_after));
  endtask

  // ---------------------------------------------------------------------
  // traffic profiles

  function automatic void profile_mixed();
    g_type_mode = 0;
    g_cmin = 1;
    g_cmax = 6;
    g_long_pct = 6;
    g_long_min = 12;
    g_long_max = 20;
    g_endsep_pct = 25;
    g_target_active = 40;
    g_dspan = 256;
    g_dshift = 12;
    g_low_maxd_pct = 20;
    g_inst_span = 16;
    g_p_accept = 30;
    g_p_term = 8;
    g_rep_above_pct = 30;
    g_dmin = 4;
    g_dmax = 40;
    g_long_delay_pct = 0;
    g_sentinel_period = 0;
    g_slice_turn = 0;
    g_tie_pct = 0;
  endfunction

  function automatic void profile_single();
    profile_mixed();
    g_type_mode = 1;
    g_single_type = 3;
  endfunction

  function automatic void profile_churn();
    profile_mixed();
    g_type_mode = 2;
    g_cmin = 0;
    g_cmax = 2;
    g_long_pct = 3;
    g_long_min = 9;
    g_long_max = 11;
    g_endsep_pct = 50;
    g_target_active = 64;
    g_dspan = 8;
    g_dshift = 16;
    g_inst_span = 4;
    g_p_accept = 35;
    g_p_term = 25;
    g_dmin = 2;
    g_dmax = 12;
  endfunction

  // Rays of exactly two candidates, the second ending the ray, with the
  // lanes and opens taking the slices in turn. Ends are all folded into
  // inserts, so the update pipeline sees 0.94 operations a cycle.
  function automatic void profile_two_cand();
    profile_mixed();
    g_type_mode = 3;
    g_cmin = 2;
    g_cmax = 2;
    g_long_pct = 0;
    g_endsep_pct = 0;
    g_target_active = 300;
    g_low_maxd_pct = 0;
    g_p_accept = 5;
    g_p_term = 0;
    g_rep_above_pct = 0;
    g_dmin = 20;
    g_dmax = 60;
    g_slice_turn = 1;
    g_tie_pct = 10;
  endfunction

  // ---------------------------------------------------------------------
  // runs

  task automatic measure(output int rate, output int lanes_x10);
    int unsigned c0;
    int unsigned t0;
    real ns0;
    stat_batches = 0;
    stat_batch_lanes = 0;
    stat_offer_taken = 0;
    stat_offer_held = 0;
    stat_offer_none = 0;
    stat_active = 0;
    stat_res_held = 0;
    stat_disp_beats = 0;
    stat_both_held = 0;
    stat_in_flight = 0;
    stat_on = 1;
    c0 = sb_cand_count;
    t0 = cycle;
    ns0 = $realtime;
    tick(int'(window_cycles));
    stat_on = 0;
    rate = int'((longint'(sb_cand_count - c0) * 1000) / longint'(cycle - t0));
    lanes_x10 = (stat_batches == 0) ? 0 : int'((stat_batch_lanes * 10) / stat_batches);
    $display("FIGURE measure_start_ns %0d", longint'(ns0));
    $display("FIGURE measure_end_ns %0d", longint'($realtime));
    $display("batches %0d, lanes a batch %0d.%0d, terminated hits %0d, hits with a find %0d",
             stat_batches, lanes_x10 / 10, lanes_x10 % 10, sb_terminated, sb_found);
    $display("candidate beats offered and taken %0d, offered and held %0d, nothing to offer %0d, open rays on average %0d",
             stat_offer_taken, stat_offer_held, stat_offer_none, stat_active / (cycle - t0));
    $display("result cycles held by res_ready %0d, dispatch beats %0d, in %0d cycles",
             stat_res_held, stat_disp_beats, cycle - t0);
    $display("cycles with cand_ready and alloc_ready both low while offered %0d (%0d.%0d%%), rays in flight on average %0d",
             stat_both_held, stat_both_held * 100 / (cycle - t0), (stat_both_held * 1000 / (cycle - t0)) % 10,
             stat_in_flight / (cycle - t0));
  endtask

  task automatic test_workload();
    int rate;
    int lanes_x10;
    profile_mixed();
    void'($value$plusargs("endsep=%d", g_endsep_pct));
    void'($value$plusargs("long_pct=%d", g_long_pct));
    gen_on = 1;
    gen_open_on = 1;
    tick(1500);
    measure(rate, lanes_x10);
    $display("FIGURE candidates_per_kcycle %0d", rate);
    $display("FIGURE lanes_per_batch_x10 %0d", lanes_x10);
    check_live_counter(REG_CAND, "CAND_COUNT");
    drain(6000);
    check_counters("workload");
  endtask

  // Measured over cycles 3,000 to 7,000 after the start of the run.
  task automatic test_two_cand();
    int rate;
    int lanes_x10;
    profile_two_cand();
    void'($value$plusargs("target_active=%d", g_target_active));
    window_cycles = 4000;
    gen_on = 1;
    gen_open_on = 1;
    tick(3000 - int'(cycle));
    measure(rate, lanes_x10);
    $display("FIGURE two_cand_candidates_per_kcycle %0d", rate);
    $display("FIGURE two_cand_lanes_per_batch_x10 %0d", lanes_x10);
    $display("FIGURE two_cand_both_ready_low_per_kcycle %0d", stat_both_held * 1000 / window_cycles);
    if (rate < 1500) fail($sformatf("rays of two candidates reach %0d candidates per 1,000 cycles, below 1,500", rate));
    drain(6000);
    check_counters("two candidates");
  endtask

  // One shader type with long rays. A full ray raises one flush each time
  // it blocks, so at 1.5 candidates a cycle and result delays of 4 to 40
  // cycles a batch still averages well above half of 32 lanes.
  task automatic test_single_type();
    int rate;
    int lanes_x10;
    profile_single();
    g_long_pct = 8;
    gen_on = 1;
    gen_open_on = 1;
    tick(1000);
    measure(rate, lanes_x10);
    $display("FIGURE single_type_candidates_per_kcycle %0d", rate);
    $display("FIGURE single_type_lanes_per_batch_x10 %0d", lanes_x10);
    if (rate < 1500) fail($sformatf("one shader type reaches %0d candidates per 1,000 cycles, below 1,500", rate));
    if (lanes_x10 < 160) fail($sformatf("one shader type with full rays averages %0d.%0d lanes a batch, below 16", lanes_x10 / 10, lanes_x10 % 10));
    drain(6000);
    check_counters("single type");
  endtask

  task automatic test_churn();
    profile_churn();
    gen_on = 1;
    gen_open_on = 1;
    tick(int'(window_cycles));
    check_live_counter(REG_HIT, "HIT_COUNT");
    drain(6000);
    check_counters("churn");
  endtask

  task automatic test_stalls();
    int unsigned results_before;
    int pending_before;
    profile_mixed();
    g_long_delay_pct = 25;
    g_long_dmin = 80;
    g_long_dmax = 300;
    disp_mode = 1;
    hit_mode = 1;
    gen_on = 1;
    gen_open_on = 1;
    stat_res_held = 0;
    stat_offer_held = 0;
    stat_on = 1;
    for (int burst = 0; burst < 4; burst++) begin
      tick(600);
      res_hold = 1;
      tick(urange(100, 250));
      res_hold = 0;
    end

    // one shader type behind a long dispatch stall while results flow
    g_type_mode = 1;
    g_single_type = 5;
    g_long_delay_pct = 0;
    tick(200);
    disp_mode = 2;
    hit_mode = 0;
    tick(30);
    results_before = sb_result_count;
    pending_before = pool.size();
    tick(670);
    if (pending_before != 0 && sb_result_count == results_before) fail("no result taken while dispatch was stalled");
    disp_mode = 1;
    hit_mode = 1;
    tick(300);
    disp_mode = 0;
    hit_mode = 0;
    stat_on = 0;
    $display("results held by res_ready %0d cycles, candidate beats held by cand_ready %0d cycles", stat_res_held, stat_offer_held);
    drain(8000);
    check_counters("stalls");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit err;
    bit aborted;
    profile_mixed();
    g_long_pct = 0;
    g_cmax = 8;
    g_sentinel_period = 40;
    sentinel_due = 0;
    reg_write(REG_FLUSH, 64);
    gen_on = 1;
    gen_open_on = 1;
    tick(800);
    check_live_counter(REG_CAND, "CAND_COUNT");
    check_live_counter(REG_HIT, "HIT_COUNT");

    // fabric reset alone, in mid-transfer
    fork
      ahb_xfer(1, REG_FLUSH, 64, data, err, aborted);
      begin
        ftick(2);
        #0.2;
        fabric_rst_n = 0;
      end
    join
    ftick(FABRIC_RESET_GRACE + 1);
    ahb_req_addr = REG_FLUSH;
    ahb_req_wdata = 32'h7;
    ahb_probe = 1;
    ftick(4);
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1;

    // The reset ends at the third rising edge after the pin rises, so the
    // address phase is driven after the second and sampled at the third.
    ftick(2);
    ahb_xfer(0, REG_ID, '0, data, err, aborted);
    if (err || aborted || data != ID_VALUE) begin
      fail($sformatf("read of ID with its address phase in the first fabric cycle after the fabric reset: %08x, error %0d, %0d data cycles",
                     data, err, ahb_cycles_q));
    end
    expect_reg(REG_FLUSH, 64, 32'hFFF, "write offered during the fabric reset");
    tick(600);
    check_live_counter(REG_CAND, "CAND_COUNT after the fabric reset");

    // Back up the batch partition with one shader type first, so that the
    // intake head of every slice holds a handle that the queue cannot take
    // when the core reset arrives.
    g_type_mode = 1;
    g_single_type = 4;
    disp_mode = 2;
    tick(400);

    // core reset alone, in mid-traffic, then the same rays again
    reset_offer_alloc = 1;
    reset_offer_result = 1;
    reset_result_ray = 9'd77;
    fork
      core_reset(24);
      begin
        ftick(8);
        ahb_xfer(0, REG_ID, '0, data, err, aborted);
        if (!err || ahb_cycles_q != 2) fail($sformatf("read during the core reset: error %0d after %0d cycles, expected a two-cycle ERROR", err, ahb_cycles_q));
        ahb_xfer(1, REG_FLUSH, 9, data, err, aborted);
        if (!err) fail("write during the core reset answered OKAY");
      end
    join
    disp_mode = 0;
    g_type_mode = 0;
    ahb_xfer(0, REG_STATUS, '0, data, err, aborted);
    if (!err && data[0]) fail("STATUS shows init done right after the core reset");
    ahb_xfer(0, REG_ID, '0, data, err, aborted);
    if (!err && data != ID_VALUE) fail($sformatf("ID reads %08x right after the core reset", data));
    gen_on = 0;
    wait_init();
    $display("FIGURE core_reset_to_quiet_cycles %0d", quiet_cycles);
    $display("FIGURE core_release_to_ready_cycles %0d", init_edge - core_release_edge);
    reset_offer_alloc = 0;
    tick(10);
    g_flush = 256;
    expect_reg(REG_STATUS, 1, 1, "after the sweep");
    expect_reg(REG_FLUSH, 256, 32'hFFF, "FLUSH_CYCLES after the core reset");
    expect_reg(REG_CAND, 0, '1, "CAND_COUNT after the core reset");
    expect_reg(REG_HIT, 0, '1, "HIT_COUNT after the core reset");
    expect_reg(REG_BATCH, 0, '1, "BATCH_COUNT after the core reset");
    expect_reg(REG_ERROR, 32'h4, 32'hF, "result offered during the sweep");
    reg_write(REG_ERROR, 32'h4);
    expect_reg(REG_ERROR, 0, 32'hF, "ERROR after write one to clear");
    g_flush = 256;
    gen_on = 1;
    gen_open_on = 1;
    tick(1200);
    drain(6000);
    check_counters("resets");

    // core reset while hits are owed
    owed_reset();
    check_counters("core reset with owed hits");
  endtask

  // A core reset while slice 1 owes hits, with hit_ready low. No stale hit
  // may leave after it, and the same rays then open and each sends the hit
  // of its new accept, which the scoreboard judges.
  task automatic owed_reset();
    int          owed [$];
    int          first_row;
    int          s;
    int          r;
    beat_t       b;

    s = 1;
    first_row = 40;
    owe_hits(s, first_row, 16, owed);
    core_reset(8);
    hit_mode = 0;
    wait_init();

    // time for a stale hit to show, as one for a closed ray
    tick(50);
    reg_write(REG_FLUSH, 16);
    for (int k = 0; k < 16; k++) open_ray((first_row + k) * SLICES + s, DIST_FAR, 0);
    for (int k = 0; k < 16; k++) begin
      r = (first_row + k) * SLICES + s;
      b = one_lane(k % CAND_LANES, r, 1, 1, DIST_ONE + 32'(k << 8), 24'h320 + 24'(k), 20'(k), 3'(k % TYPES), POL_ACCEPT);
      beat_q.push_back(b);
    end
    wait_queues(3000);
    for (int k = 0; k < 16; k++) wait_closed((first_row + k) * SLICES + s, 1000);
  endtask

  task automatic send_beat(beat_t b);
    beat_q.push_back(b);
    wait_queues(3000);
  endtask

  function automatic beat_t one_lane(int lane, int r, bit is_hit, bit is_last, logic [31:0] distance,
                                     logic [23:0] prim_id, logic [19:0] inst_id, logic [2:0] shader_type, int policy);
    beat_t beat;
    beat = '0;
    beat.gap = 1;
    beat.hit[lane] = is_hit;
    beat.last[lane] = is_last;
    beat.ray[lane] = 9'(r);
    beat.distance[lane] = distance;
    beat.prim[lane] = prim_id;
    beat.inst[lane] = inst_id;
    beat.stype[lane] = shader_type;
    beat.policy[lane] = 3'(policy);
    return beat;
  endfunction

  task automatic open_ray(int r, logic [31:0] maxd, bit forced);
    open_t o;
    o.ray = 9'(r);
    o.max_dist = maxd;
    o.force_busy = forced;
    open_q.push_back(o);
    wait_queues(3000);
  endtask

  task automatic wait_closed(int r, int limit);
    int n;
    n = 0;
    while (sb_state[r] != RS_CLOSED) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("ray %0d never returned its hit", r));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(logic [23:0] p, int limit);
    int n;
    n = 0;
    while (!case_disp.exists(p)) begin
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("candidate %06x not dispatched within %0d cycles", p, limit));
        return;
      end
    end
  endtask

  task automatic expect_error(logic [ERR_W-1:0] value, string what);
    if (err_expect != value) fail($sformatf("%s: the scoreboard expects ERROR %x, the case %x", what, err_expect, value));
    expect_reg(REG_ERROR, 32'(value), 32'hF, what);
    reg_write(REG_ERROR, 32'hF);
  endtask

  // With hit_ready low, rays of slice s from first_row on end without a
  // candidate, four to a beat and in row order. At most 8 hits of one slice
  // fit on the hit path (its receiving FIFO in the hit collector and the
  // edge FIFO), so of 16 rays at least the last 8 finish without room and
  // are owed their hits (Hit shader scheduler: specification, Ray slice).
  // The last beat's four rays are returned as surely owed.
  task automatic owe_hits(int s, int first_row, int count, output int owed [$]);
    beat_t b;
    hit_mode = 2;
    for (int n = 0; n < count; n++) open_ray((first_row + n) * SLICES + s, DIST_FAR, 0);
    for (int n = 0; n < count; n += CAND_LANES) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES && n + l < count; l++) begin
        b.last[l] = 1;
        b.ray[l] = 9'((first_row + n + l) * SLICES + s);
      end
      beat_q.push_back(b);
    end
    wait_queues(3000);
    tick(60);
    if (count < 16) fail($sformatf("%0d rays ended with hit_ready low, 16 needed to owe hits", count));
    owed.delete();
    for (int n = count - CAND_LANES; n < count; n++) owed.push_back((first_row + n) * SLICES + s);
  endtask

  // Operations for rays owed their hits. Each is dropped with its ERROR bit.
  // Then every hit leaves once, and a ray opened again afterwards works
  // normally.
  task automatic owed_operations();
    int unsigned hits_before [16];
    int          target [$];
    int          first_row;
    int          s;
    int          n;
    int          r;
    beat_t       b;
    group_t      g;

    s = 2;
    first_row = 96;
    for (int k = 0; k < 16; k++) hits_before[k] = ray_hits[(first_row + k) * SLICES + s];
    owe_hits(s, first_row, 16, target);
    n = target.size();

    // open again
    open_ray(target[0], DIST_TWO, 1);
    tick(20);
    expect_error(4'h2, "open of a ray owed its hit");

    // result for a free slot
    g = '0;
    g.valid[0] = 1;
    g.raw[0] = 1;
    g.ray[0] = 9'(target[1 % n]);
    g.slot[0] = 3'd3;
    g.action[0] = ACT_ACCEPT;
    g.rep[0] = DIST_ONE;
    g.gap = 1;
    group_q.push_back(g);
    wait_queues(3000);
    tick(20);
    expect_error(4'h4, "result for a slot of a ray owed its hit");

    // second end
    b = one_lane(0, target[2 % n], 0, 1, '0, '0, '0, '0, POL_IGNORE);
    b.force_closed = 1;
    send_beat(b);
    tick(20);
    expect_error(4'h1, "second end of a ray owed its hit");

    // candidate after the end
    b = one_lane(3, target[3 % n], 1, 0, DIST_ONE, 24'h310, 20'h3, 3'd5, POL_ACCEPT);
    b.force_closed = 1;
    send_beat(b);
    tick(20);
    expect_error(4'h1, "candidate for a ray owed its hit");

    // every hit leaves once
    hit_mode = 0;
    for (int k = 0; k < 16; k++) wait_closed((first_row + k) * SLICES + s, 400);
    tick(40);
    for (int k = 0; k < 16; k++) begin
      r = (first_row + k) * SLICES + s;
      if (ray_hits[r] != hits_before[k] + 1) fail($sformatf("ray %0d sent %0d hits, one expected", r, ray_hits[r] - hits_before[k]));
    end

    // open again once the hit has left
    r = target[0];
    open_ray(r, DIST_FAR, 0);
    b = one_lane(1, r, 1, 1, DIST_TWO, 24'h311, 20'h4, 3'd5, POL_ACCEPT);
    send_beat(b);
    wait_closed(r, 800);
    expect_error(4'h0, "ray opened again after its owed hit left");
  endtask

  task automatic test_protocol();
    logic [31:0] data;
    logic [31:0] base;
    bit err;
    bit aborted;
    beat_t b;
    group_t g;
    int unsigned t0;
    int r;

    // register map
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_STATUS, 1, '1, "STATUS");
    expect_reg(REG_FLUSH, 256, '1, "FLUSH_CYCLES reset value");
    expect_reg(REG_ERROR, 0, '1, "ERROR reset value");
    expect_reg(REG_CAND, 0, '1, "CAND_COUNT reset value");
    expect_reg(REG_CULL, 0, '1, "CULL_COUNT reset value");
    expect_reg(REG_BATCH, 0, '1, "BATCH_COUNT reset value");
    expect_reg(REG_HIT, 0, '1, "HIT_COUNT reset value");
    expect_reg(32'h020, 0, '1, "unmapped 0x020");
    expect_reg(32'hFFC, 0, '1, "unmapped 0xFFC");
    reg_write(32'h020, 32'hFFFF_FFFF);
    expect_reg(32'h020, 0, '1, "unmapped 0x020 after a write");
    reg_write(REG_ID, 0);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(32'h1000, ID_VALUE, '1, "address bits above 11");
    ahb_req_size = 3'b000;
    expect_reg(REG_ID + 1, ID_VALUE, '1, "byte access taken as a word");
    ahb_req_size = 3'b010;
    reg_write(REG_FLUSH, 32'hFFFF_F123);
    expect_reg(REG_FLUSH, 32'h123, '1, "FLUSH_CYCLES keeps bits 11:0");

    // flush timer with one lone candidate at a time
    dir_active = 1;
    for (int pass = 0; pass < 2; pass++) begin
      int unsigned wait_for;
      reg_write(REG_FLUSH, pass == 0 ? 40 : 0);
      wait_for = (pass == 0) ? 40 : 1;
      r = 300 + pass * 4;
      open_ray(r, DIST_FAR, 0);
      b = one_lane(0, r, 1, 1, DIST_ONE, 24'h100 + 24'(pass), 0, 3'd6, POL_IGNORE);
      send_beat(b);
      t0 = cand_hs_cyc[24'h100 + 24'(pass)];
      wait_dispatched(24'h100 + 24'(pass), 400);
      if (case_disp_cyc[24'h100 + 24'(pass)] - t0 < wait_for) begin
        fail($sformatf("lone candidate dispatched %0d cycles after arrival, FLUSH_CYCLES gives %0d", case_disp_cyc[24'h100 + 24'(pass)] - t0, wait_for));
      end
      if (case_disp_cyc[24'h100 + 24'(pass)] - t0 > wait_for + 64) begin
        fail($sformatf("lone candidate held %0d cycles, FLUSH_CYCLES gives %0d", case_disp_cyc[24'h100 + 24'(pass)] - t0, wait_for));
      end
      wait_closed(r, 400);
    end

    // 32 queued candidates of one type leave as one full batch at once
    reg_write(REG_FLUSH, 4095);
    base = sb_batch_count;
    for (int n = 0; n < 8; n++) open_ray(320 + n, DIST_FAR, 0);
    for (int n = 0; n < 8; n++) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < 4; l++) begin
        b.hit[l] = 1;
        b.last[l] = (l == 3);
        b.ray[l] = 9'(320 + n);
        b.distance[l] = DIST_ONE + 32'(l << 16);
        b.prim[l] = 24'h200 + 24'(n * 4 + l);
        b.stype[l] = 3'd2;
        b.policy[l] = 3'(POL_IGNORE);
      end
      beat_q.push_back(b);
    end
    wait_queues(3000);
    t0 = cycle;
    for (int n = 0; n < 32; n++) wait_dispatched(24'h200 + 24'(n), 200);
    if (sb_batch_count != base + 1) fail($sformatf("32 queued candidates of one type left as %0d batches", sb_batch_count - base));
    for (int n = 0; n < 8; n++) wait_closed(320 + n, 400);
    reg_write(REG_FLUSH, 16);

    // candidate and end for a ray that is not open
    expect_reg(REG_ERROR, 0, 32'hF, "before the violations");
    base = sb_cand_count;
    b = one_lane(1, 340, 1, 0, DIST_ONE, 24'h300, 0, 3'd1, POL_IGNORE);
    b.force_closed = 1;
    send_beat(b);
    tick(20);
    expect_reg(REG_ERROR, 32'h1, 32'hF, "candidate for a closed ray");
    expect_reg(REG_CAND, sb_cand_count, '1, "CAND_COUNT counts a candidate for a closed ray");
    expect_reg(REG_CULL, 0, '1, "a dropped candidate is not culled");
    reg_write(REG_ERROR, 32'h1);
    expect_reg(REG_ERROR, 0, 32'hF, "write one to clear bit 0");
    b = one_lane(2, 341, 0, 1, DIST_ONE, 24'h301, 0, 3'd1, POL_IGNORE);
    b.force_closed = 1;
    send_beat(b);
    tick(20);
    expect_reg(REG_ERROR, 32'h1, 32'hF, "end for a closed ray");

    // open of an open ray keeps the first maximum distance
    open_ray(342, 32'h4000_0000, 0);
    open_ray(342, 32'h3000_0000, 1);
    tick(20);
    expect_reg(REG_ERROR, 32'h3, 32'hF, "open of an open ray");

    // result for a free slot, of a closed ray and of an open one
    g = '0;
    g.valid[0] = 1;
    g.raw[0] = 1;
    g.ray[0] = 9'd343;
    g.slot[0] = 3'd2;
    g.action[0] = ACT_ACCEPT;
    g.gap = 1;
    group_q.push_back(g);
    wait_queues(3000);
    tick(20);
    expect_reg(REG_ERROR, 32'h7, 32'hF, "result for a slot of a closed ray");
    reg_write(REG_ERROR, 32'h5);
    expect_reg(REG_ERROR, 32'h2, 32'hF, "write one to clear bits 0 and 2");
    g.ray[0] = 9'd342;
    g.slot[0] = 3'd5;
    group_q.push_back(g);
    wait_queues(3000);
    tick(20);
    expect_reg(REG_ERROR, 32'h6, 32'hF, "result for a free slot of an open ray");
    b = one_lane(0, 342, 0, 1, '0, '0, '0, '0, POL_IGNORE);
    send_beat(b);
    wait_closed(342, 400);

    // illegal action, then the lane's real result
    open_ray(344, DIST_FAR, 0);
    b = one_lane(0, 344, 1, 1, 32'h4000_0000, 24'h302, 20'h5, 3'd4, POL_HOLD);
    send_beat(b);
    wait_dispatched(24'h302, 400);
    g = '0;
    g.valid[3] = 1;
    g.raw[3] = 1;
    g.ray[3] = 9'd344;
    g.slot[3] = cd_slot[344][0];
    g.action[3] = ACT_DROP;
    g.rep[3] = 32'h4000_0000;
    g.gap = 1;
    group_q.push_back(g);
    wait_queues(3000);
    tick(20);
    expect_reg(REG_ERROR, 32'hE, 32'hF, "illegal result action");
    g.action[3] = ACT_ACCEPT;
    g.raw[3] = 0;
    g.prim[3] = 24'h302;
    group_q.push_back(g);
    wait_queues(3000);
    wait_closed(344, 400);

    reg_write(REG_ERROR, 32'hF);
    expect_reg(REG_ERROR, 0, 32'hF, "write one to clear every bit");

    // operations for rays owed their hits
    owed_operations();
    dir_active = 0;

    // traffic afterwards leaves no error behind
    profile_mixed();
    gen_on = 1;
    gen_open_on = 1;
    tick(1500);
    drain(6000);
    check_counters("protocol");
  endtask

  // Cycles from a result's handshake to the first candidate of its ray that
  // is culled on arrival, for an accept at the head and one behind it.
  task automatic test_latency();
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit culled [2][16];
    int first [2];
    beat_t b;
    group_t g;
    int r;
    int ktaken;
    logic [23:0] p;
    reg_write(REG_FLUSH, 4);
    dir_active = 1;
    r = 0;
    for (int mode = 0; mode < 2; mode++) begin
      first[mode] = -1;
      for (int k = 1; k <= 14; k++) begin
        r = (r + 5) % RAYS;
        p = 24'(mode * 4096 + k * 16);
        open_ray(r, 32'h4200_0000, 0);
        b = '0;
        b.gap = 1;
        for (int l = 0; l < 3; l++) begin
          b.hit[l] = 1;
          b.ray[l] = 9'(r);
          b.distance[l] = (l == 0) ? 32'h3F80_0000 : (l == 1) ? 32'h4040_0000 : 32'h40A0_0000;
          b.prim[l] = p + 24'(l);
          b.inst[l] = 20'(l);
          b.stype[l] = 3'(k % 7);
          b.policy[l] = 3'(POL_HOLD);
        end
        send_beat(b);
        for (int l = 0; l < 3; l++) wait_dispatched(p + 24'(l), 300);
        reg_read(REG_CULL, count_before);
        tick(4);

        // accept, then the probe k cycles after its handshake
        g = '0;
        g.gap = 1;
        g.valid[0] = 1;
        g.ray[0] = 9'(r);
        g.prim[0] = p + 24'(mode);
        g.action[0] = ACT_ACCEPT;
        g.rep[0] = (mode == 0) ? 32'h3F80_0000 : 32'h4040_0000;
        group_q.push_back(g);
        b = one_lane(1, r, 1, 0, (mode == 0) ? 32'h4000_0000 : 32'h4080_0000, p + 24'd8, 20'd9, 3'(k % 7), POL_IGNORE);
        b.after_res = 8'(k);
        beat_q.push_back(b);
        while (group_q.size() != 0 || beat_q.size() != 0 || cand_valid) tick(1);
        ktaken = int'(cand_hs_cyc[p + 24'd8] - last_res_hs);
        if (ktaken != k) fail($sformatf("probe taken %0d cycles after the result, %0d wanted", ktaken, k));

        // release the rest and close the ray
        g = '0;
        g.gap = 1;
        for (int l = 0; l < 3; l++) begin
          if (l != mode) begin
            g.valid[l] = 1;
            g.ray[l] = 9'(r);
            g.prim[l] = p + 24'(l);
            g.action[l] = ACT_IGNORE;
          end
        end
        group_q.push_back(g);
        wait_queues(3000);
        b = one_lane(0, r, 0, 1, '0, '0, '0, '0, POL_IGNORE);
        send_beat(b);
        wait_closed(r, 600);
        reg_read(REG_CULL, count_after);
        culled[mode][k] = (count_after != count_before);
        if (count_after - count_before > 1) fail($sformatf("CULL_COUNT rose by %0d for one probe", count_after - count_before));
        if (culled[mode][k] && first[mode] < 0) first[mode] = k;
      end
      for (int k = 1; k <= 14; k++) begin
        if (first[mode] > 0 && k > first[mode] && !culled[mode][k]) begin
          fail($sformatf("%s accept: probe %0d cycles after the result admitted although one at %0d was culled",
                         mode == 0 ? "head" : "behind-head", k, first[mode]));
        end
      end
    end
    dir_active = 0;
    $display("FIGURE result_to_cull_head_cycles %0d", first[0]);
    $display("FIGURE result_to_cull_behind_cycles %0d", first[1]);
    for (int mode = 0; mode < 2; mode++) begin
      if (first[mode] < 0 || first[mode] > 10) begin
        fail($sformatf("%s accept: no probe culled on arrival within 10 cycles of the result (first at %0d)",
                       mode == 0 ? "head" : "behind-head", first[mode]));
      end
    end
    check_counters("latency");
  endtask

  // A result held behind a full hit path must still commit before a later
  // candidate of its ray is judged. Ray Q takes candidate A at 5.0 and other
  // rays take candidates with their results held. With hit_ready low, rays
  // without candidates fill the hit path, then the held results return and
  // A's accept or terminate right after them. Candidate X of Q, taken 62
  // cycles after A's result, must be culled on arrival: at 6.0 behind an
  // accept, at 3.0 behind a terminate that ended the search. X carries no
  // end, since a ray end may rightly wait for room on the hit path, and Q
  // is ended after the check. In the same slice case the held rays share
  // Q's slice; in the other slice case they are twelve rays of another
  // slice, whose 24 results come back eight a cycle ahead of A's.
  task automatic overtake_case(bit other_slice, bit terminate, bit full_same);
    localparam logic [23:0] PRIM_A = 24'h10;
    localparam logic [23:0] PRIM_X = 24'h20;
    localparam logic [23:0] PRIM_FILL = 24'h100;
    int slice_q;
    int slice_fill;
    int row0;
    int step;
    int ray_q;
    int fill_n;
    int ender_n;
    int fill [12];
    int ender [8];
    int hit_index;
    int k;
    int waited;
    logic [2:0] shader_type;
    logic [31:0] x_dist;
    int unsigned result_cyc;
    beat_t b;
    group_t g;

    slice_q = urange(0, SLICES - 1);
    slice_fill = other_slice ? (slice_q + urange(1, SLICES - 1)) % SLICES : slice_q;
    fill_n = (other_slice || full_same) ? 12 : 2;
    ender_n = (other_slice || full_same) ? 4 : 8;
    row0 = urange(0, ROWS - 1);
    step = 2 * urange(0, 20) + 1;
    ray_q = (row0 * SLICES) + slice_q;
    for (int n = 0; n < fill_n; n++) fill[n] = (((row0 + (n + 1) * step) % ROWS) * SLICES) + slice_fill;
    for (int n = 0; n < ender_n; n++) ender[n] = (((row0 + (n + 1 + fill_n) * step) % ROWS) * SLICES) + slice_fill;
    shader_type = 3'(urange(0, TYPES - 1));
    x_dist = terminate ? DIST_THREE : DIST_SIX;
    $display("overtake: %s slice, %s, ray Q %0d, held rays in slice %0d",
             other_slice ? "other" : "same", terminate ? "terminate" : "accept", ray_q, slice_fill);
    case_disp.delete();
    case_disp_cyc.delete();
    cand_hs_cyc.delete();
    cull_expect.delete();
    hit_index = ray_hits[ray_q];

    // Q with candidate A, result held
    open_ray(ray_q, DIST_INF, 0);
    send_beat(one_lane(urange(0, CAND_LANES - 1), ray_q, 1, 0, DIST_FIVE, PRIM_A, 20'd1, shader_type, POL_HOLD));
    wait_dispatched(PRIM_A, 300);

    // held rays, a candidate at 1.0 and a last one at 2.0 each
    for (int n = 0; n < fill_n; n++) open_ray(fill[n], DIST_INF, 0);
    for (int n = 0; n < fill_n; n += 2) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES; l++) begin
        b.hit[l] = 1;
        b.last[l] = l % 2;
        b.ray[l] = 9'(fill[n + l / 2]);
        b.distance[l] = (l % 2) ? DIST_TWO : DIST_ONE;
        b.prim[l] = PRIM_FILL + 24'(2 * n + l);
        b.inst[l] = 20'(urange(0, 15));
        b.stype[l] = 3'(urange(0, TYPES - 1));
        b.policy[l] = 3'(POL_HOLD);
      end
      beat_q.push_back(b);
    end
    wait_queues(3000);
    for (int n = 0; n < 2 * fill_n; n++) wait_dispatched(PRIM_FILL + 24'(n), 300);

    // hit path filled by rays without candidates
    hit_mode = 2;
    for (int n = 0; n < ender_n; n++) begin
      open_ray(ender[n], DIST_INF, 0);
      end_ray(ender[n]);
    end
    tick(30);

    // held results eight a cycle, then A's
    for (int n = 0; n < 2 * fill_n; n += RES_LANES) begin
      g = '0;
      g.gap = 1;
      for (int l = 0; l < RES_LANES && n + l < 2 * fill_n; l++) begin
        g.valid[l] = 1;
        g.ray[l] = 9'(fill[(n + l) / 2]);
        g.prim[l] = PRIM_FILL + 24'(n + l);
        g.action[l] = ACT_IGNORE;
      end
      group_q.push_back(g);
    end
    g = '0;
    g.gap = 1;
    g.valid[0] = 1;
    g.ray[0] = 9'(ray_q);
    g.prim[0] = PRIM_A;
    g.action[0] = terminate ? ACT_TERMINATE : ACT_ACCEPT;
    g.rep[0] = DIST_FIVE;
    group_q.push_back(g);

    // X is accepted at its own distance if it is ever dispatched
    b = one_lane(urange(0, CAND_LANES - 1), ray_q, 1, 0, x_dist, PRIM_X, 20'd2, shader_type, POL_ACCEPT);
    b.after_res = 8'd62;
    cull_expect[PRIM_X] = ray_q;
    beat_q.push_back(b);

    // Hold hit_ready low until 100 cycles after X. The block may rightly
    // keep the results or X back until hits leave, so we raise hit_ready
    // before the bench's own patience with res_ready runs out, or after 400
    // cycles without X.
    waited = 0;
    while (!cand_hs_cyc.exists(PRIM_X)) begin
      tick(1);
      waited++;
      if (hit_mode == 2 && (res_wait >= RESULT_PATIENCE - 50 || waited == 400)) begin
        $display("overtake: hit_ready raised at cycle %0d, results or X still waiting", cycle);
        hit_mode = 0;
      end
      if (waited > 3000) begin
        fail("candidate X never taken on cand_");
        return;
      end
    end
    k = find_cand(ray_q, PRIM_A);
    result_cyc = rs_cyc[ray_q][cd_res_idx[ray_q][k]];
    $display("overtake: X taken %0d cycles after A's result, hit_ready %0d", cand_hs_cyc[PRIM_X] - result_cyc, hit_ready);
    if (cand_hs_cyc[PRIM_X] - result_cyc < 62) fail($sformatf("X taken %0d cycles after A's result, 62 wanted", cand_hs_cyc[PRIM_X] - result_cyc));
    tick(100);
    beat_q.push_back(one_lane(urange(0, CAND_LANES - 1), ray_q, 0, 1, '0, '0, '0, '0, POL_IGNORE));
    hit_mode = 0;
    wait_queues(3000);

    // every ray closes, and Q's hit is A's
    wait_closed(ray_q, 2000);
    for (int n = 0; n < fill_n; n++) wait_closed(fill[n], 2000);
    for (int n = 0; n < ender_n; n++) wait_closed(ender[n], 2000);
    if (ray_hits[ray_q] != hit_index + 1) begin
      fail($sformatf("ray %0d returned %0d hits, one expected", ray_q, ray_hits[ray_q] - hit_index));
    end else if (!last_found[ray_q] || last_term[ray_q] != terminate || last_dist[ray_q] != DIST_FIVE ||
                 last_prim[ray_q] != PRIM_A || last_inst[ray_q] != 20'd1) begin
      fail($sformatf("ray %0d hit found=%0d terminated=%0d %08x primitive %06x instance %05x, A's is found=1 terminated=%0d %08x %06x 00001",
                     ray_q, last_found[ray_q], last_term[ray_q], last_dist[ray_q], last_prim[ray_q], last_inst[ray_q],
                     terminate, DIST_FIVE, PRIM_A));
    end
  endtask

  // The seed picks the slices, rows and types, and which of the six cases
  // runs first. The third pair holds twelve rays with 24 results in Q's own
  // slice, so their results fill that slice's result queue ahead of A's.
  task automatic test_overtake();
    int which;
    reg_write(REG_FLUSH, 4);
    dir_active = 1;
    for (int n = 0; n < 6; n++) begin
      which = (int'(seed) + n) % 6;
      overtake_case(which / 2 == 1, which % 2, which / 2 == 2);
    end
    dir_active = 0;
    check_counters("overtake");
  endtask

  // Slot choice and flush markers. Right after reset every ray takes eight
  // candidates with their results held, so no slot frees and the slot search
  // of the specification (Hit shader scheduler: specification, Ray slice)
  // gives every slot. Then rays of slice 0 fill up and park with
  // FLUSH_CYCLES at 4095, so only a flush marker can release a partial batch.
  task automatic wait_all_dispatched(int total, int limit);
    int n;
    int sent;
    n = 0;
    forever begin
      sent = 0;
      for (int r = 0; r < RAYS; r++) sent += sb_outst[r];
      if (sent >= total) return;
      tick(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%0d of %0d lanes dispatched after %0d cycles", sent, total, limit));
        return;
      end
    end
  endtask

  task automatic fill_ray(int r, logic [23:0] prim_base, int count, logic [2:0] shader_type, int policy);
    beat_t b;
    for (int n = 0; n < count; n += CAND_LANES) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES && n + l < count; l++) begin
        b.hit[l] = 1;
        b.ray[l] = 9'(r);
        b.distance[l] = DIST_ONE + 32'((n + l) << 12);
        b.prim[l] = prim_base + 24'(n + l);
        b.inst[l] = 20'(l);
        b.stype[l] = shader_type;
        b.policy[l] = 3'(policy);
      end
      beat_q.push_back(b);
    end
    wait_queues(3000);
  endtask

  task automatic release_held(int r, logic [23:0] prim_base, int count);
    group_t g;
    g = '0;
    g.gap = 1;
    for (int n = 0; n < count; n++) begin
      g.valid[n] = 1;
      g.ray[n] = 9'(r);
      g.prim[n] = prim_base + 24'(n);
      g.action[n] = ACT_IGNORE;
    end
    group_q.push_back(g);
    wait_queues(3000);
  endtask

  task automatic end_ray(int r);
    send_beat(one_lane(0, r, 0, 1, '0, '0, '0, '0, POL_IGNORE));
  endtask

  task automatic expect_flush(int r, logic [23:0] prim_base, logic [23:0] probe, string where, bit is_last);
    int unsigned t0;
    send_beat(one_lane(0, r, 1, is_last, DIST_ONE, probe, 20'd9, 3'd5, POL_IGNORE));
    t0 = cand_hs_cyc[probe];
    for (int n = 0; n < PENDING; n++) begin
      wait_dispatched(prim_base + 24'(n), 2 * FLUSH_WAIT);
      if (case_disp_cyc[prim_base + 24'(n)] - t0 > FLUSH_WAIT) begin
        fail($sformatf("ray %0d (%s) full with queued candidates, but they left %0d cycles later, FLUSH_CYCLES is 4095",
                       r, where, case_disp_cyc[prim_base + 24'(n)] - t0));
        return;
      end
    end
  endtask

  // One ray reused for many flush markers. In each epoch the ray is opened,
  // takes eight candidates with their results held and a ninth that finds
  // it full. Then in each of REUSE_ROUNDS rounds a random number q from 1 to
  // 7 of its oldest held results return, q new candidates take the freed
  // slots and stay queued, and after a wait of 10 to 25 cycles a candidate
  // that finds the ray full must raise a marker that releases them within
  // FLUSH_WAIT cycles. Each candidate of an epoch lies beyond the ones
  // before it, so the oldest held results are the closest and free their
  // slots at once. The candidates that find the ray full lie beyond the
  // maximum distance, so they are culled once a slot frees. FLUSH_CYCLES
  // must be 4095.
  task automatic reuse_flush(int r, logic [2:0] shader_type, logic [23:0] prim_base, int epochs);
    logic [23:0] held [$];
    logic [23:0] next;
    logic [23:0] first;
    logic [23:0] probe;
    beat_t       b;
    group_t      g;
    int          count;
    int          q;
    next = prim_base;
    for (int e = 0; e < epochs; e++) begin
      first = next;
      open_ray(r, DIST_FAR, 0);
      for (int round = 0; round <= REUSE_ROUNDS; round++) begin
        q = urange(1, PENDING - 1);
        count = (round == 0) ? PENDING : q;
        if (round > 0) begin
          g = '0;
          g.gap = 1;
          for (int k = 0; k < q; k++) begin
            g.valid[k] = 1;
            g.ray[k] = 9'(r);
            g.prim[k] = held.pop_front();
            g.action[k] = ACT_IGNORE;
          end
          group_q.push_back(g);
          wait_queues(3000);
          tick(10);
        end
        for (int k = 0; k < count; k += CAND_LANES) begin
          b = '0;
          b.gap = 1;
          for (int l = 0; l < CAND_LANES && k + l < count; l++) begin
            b.hit[l] = 1;
            b.ray[l] = 9'(r);
            b.distance[l] = DIST_ONE + (32'(next - first + 24'(k + l)) << 12);
            b.prim[l] = next + 24'(k + l);
            b.inst[l] = 20'(l);
            b.stype[l] = shader_type;
            b.policy[l] = 3'(POL_HOLD);
          end
          beat_q.push_back(b);
        end
        wait_queues(3000);
        tick(urange(10, 25));
        probe = next + 24'(count);
        send_beat(one_lane(0, r, 1, 0, DIST_FAR + 32'd1, probe, 20'd9, shader_type, POL_IGNORE));
        for (int k = 0; k < count; k++) begin
          wait_dispatched(next + 24'(k), 2 * FLUSH_WAIT);
          if (case_disp.exists(next + 24'(k)) && case_disp_cyc[next + 24'(k)] - cand_hs_cyc[probe] > FLUSH_WAIT) begin
            fail($sformatf("ray %0d full with %0d queued candidates, but they left %0d cycles later, FLUSH_CYCLES is 4095",
                           r, count, case_disp_cyc[next + 24'(k)] - cand_hs_cyc[probe]));
          end
          held.push_back(next + 24'(k));
        end
        next = next + 24'(count + 1);
      end

      // the rest of the results, then the ray's end
      g = '0;
      g.gap = 1;
      for (int k = 0; k < PENDING; k++) begin
        g.valid[k] = 1;
        g.ray[k] = 9'(r);
        g.prim[k] = held.pop_front();
        g.action[k] = ACT_IGNORE;
      end
      group_q.push_back(g);
      wait_queues(3000);
      end_ray(r);
      wait_closed(r, 1000);
    end
  endtask

  task automatic test_slots();
    int          pair [SLICES];
    bit          busy [RAYS][PENDING];
    int          left [RAYS];
    int          order [$];
    beat_t       b;
    group_t      g;
    int          r;
    int          s;
    int          j;
    open_t       o;
    int unsigned beats_before;
    logic [23:0] probe;

    // the longest run
    if (max_cycles < 150000) max_cycles = 150000;

    // Every ray is opened, then takes eight candidates in random lane
    // order. Ray 0 takes four and the rays of slice 0 stay open.
    reg_write(REG_FLUSH, 16);
    for (int ray = 0; ray < RAYS; ray++) begin
      o = '0;
      o.ray = 9'(ray);
      o.max_dist = DIST_FAR;
      open_q.push_back(o);
      left[ray] = (ray == 0) ? 4 : PENDING;
      for (int slot = 0; slot < PENDING; slot++) busy[ray][slot] = 0;
      for (int n = 0; n < left[ray]; n++) order.push_back(ray);
      ray_held[ray] = (ray % SLICES == 0);
    end
    wait_queues(3000);
    for (int n = 0; n < SLICES; n++) pair[n] = 0;
    order.shuffle();
    res_hold = 1;
    while (order.size() != 0) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES && order.size() != 0; l++) begin
        r = order.pop_front();
        s = r % SLICES;
        j = 2 * pair[s];
        while (busy[r][j]) j = (j + 1) % PENDING;
        busy[r][j] = 1;
        pair[s] = (pair[s] + 1) % PAIRS;
        slot_known[r][((r == 0) ? 4 : PENDING) - left[r]] = 1;
        slot_expect[r][((r == 0) ? 4 : PENDING) - left[r]] = 3'(j);
        left[r]--;
        b.hit[l] = 1;
        b.last[l] = (left[r] == 0) && (s != 0);
        b.ray[l] = 9'(r);
        b.distance[l] = gen_dist();
        b.prim[l] = prim_next;
        prim_next++;
        b.inst[l] = 20'(rnd() % 32'(g_inst_span));
        b.stype[l] = gen_type();
        b.policy[l] = 3'(POL_RANDOM);
      end
      beat_q.push_back(b);
    end
    wait_queues(6000);
    wait_all_dispatched(RAYS * PENDING - 4, 6000);

    // With every handle of slice 0 dispatched, each of its full rays parks
    // in turn and must raise no flush marker, so nothing may be dispatched
    // while FLUSH_CYCLES is 4095. Ray 0 keeps a candidate queued meanwhile.
    dir_active = 1;
    res_hold = 0;
    reg_write(REG_FLUSH, 4095);
    beats_before = beat_total;
    send_beat(one_lane(0, 0, 1, 0, DIST_ONE, 24'h1000, 20'd1, 3'd5, POL_IGNORE));
    for (int row = 1; row < ROWS; row++) begin
      send_beat(one_lane(row % CAND_LANES, row * SLICES, 1, 0, DIST_ONE, 24'h1000 + 24'(row), 20'd2, 3'(row % TYPES), POL_IGNORE));
      if (row > 5) ray_held[(row - 5) * SLICES] = 0;
    end
    tick(20);
    for (int row = 0; row < ROWS; row++) ray_held[row * SLICES] = 0;
    tick(100);
    if (beat_total != beats_before) begin
      fail($sformatf("full rays with every handle dispatched released %0d beats", beat_total - beats_before));
    end
    reg_write(REG_FLUSH, 16);
    for (int row = 0; row < ROWS; row += CAND_LANES) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES; l++) begin
        b.last[l] = 1;
        b.ray[l] = 9'((row + l) * SLICES);
      end
      beat_q.push_back(b);
    end
    wait_queues(3000);
    drain(8000);

    // Every row of slice 0 in turn fills up with eight handles queued and
    // parks in side buffer entry 0, so it must flush. Its ninth candidate
    // ends the ray and leaves with the next row's flush.
    reg_write(REG_FLUSH, 4095);
    for (int row = 0; row < ROWS; row++) begin
      probe = 24'h4000 + 24'(row * 16);
      open_ray(row * SLICES, DIST_FAR, 0);
      fill_ray(row * SLICES, probe, PENDING, 3'(row % TYPES), POL_IGNORE);
      tick(16);
      expect_flush(row * SLICES, probe, probe + 24'd8, $sformatf("row %0d", row), 1);
    end
    reg_write(REG_FLUSH, 16);
    drain(4000);

    // Side buffer entry k: k full rays with their handles dispatched park in
    // entries 0 to k-1, then a full ray with eight handles queued parks in
    // entry k and must flush.
    reg_write(REG_FLUSH, 4095);
    for (int k = 0; k < SIDE_ENTRIES; k++) begin
      int held_ray;
      int flush_ray;
      held_ray = 4 + k * 36;
      flush_ray = 8 + k * 36;
      open_ray(flush_ray, DIST_FAR, 0);
      fill_ray(flush_ray, 24'h2000 + 24'(k * 16), PENDING, 3'd5, POL_IGNORE);
      tick(30);
      expect_flush(flush_ray, 24'h2000 + 24'(k * 16), 24'h2000 + 24'(k * 16 + 8), $sformatf("side buffer entry %0d", k), 0);
      reg_write(REG_FLUSH, 16);
      end_ray(flush_ray);
      wait_closed(flush_ray, 2000);
      if (k < SIDE_ENTRIES - 1) begin
        open_ray(held_ray, DIST_FAR, 0);
        fill_ray(held_ray, 24'h3000 + 24'(k * 16), PENDING, 3'd2, POL_HOLD);
        for (int n = 0; n < PENDING; n++) wait_dispatched(24'h3000 + 24'(k * 16 + n), 400);
        tick(20);
        reg_write(REG_FLUSH, 4095);
        send_beat(one_lane(0, held_ray, 1, 0, DIST_ONE, 24'h3000 + 24'(k * 16 + 8), 20'd9, 3'd6, POL_IGNORE));
        tick(10);
      end
    end
    reg_write(REG_FLUSH, 16);
    for (int k = 0; k < SIDE_ENTRIES - 1; k++) begin
      release_held(4 + k * 36, 24'h3000 + 24'(k * 16), PENDING);
      end_ray(4 + k * 36);
    end
    for (int k = 0; k < SIDE_ENTRIES - 1; k++) wait_closed(4 + k * 36, 2000);

    // Flush markers with every number of queued handles, in every row of
    // every slice. A ray is filled and its eight handles are dispatched by
    // the first marker, with their results held. Then, for q from 1 to 7,
    // its q closest results return, q new candidates take the freed slots
    // and stay queued, and a candidate that finds the ray full must raise a
    // marker that releases them. Those candidates lie beyond the maximum
    // distance, so they are culled once they find a free slot, and the last
    // one ends the ray. Two rows of each slice go at a time, each ray with
    // a shader type of its own, so no batch fills to 32 and no marker
    // releases the handles of another ray.
    reg_write(REG_FLUSH, 4095);
    for (int group = 0; group < ROWS / 2; group++) begin
      int          rays [TYPES];
      logic [23:0] first_prim [TYPES];
      int          sent [TYPES];
      int          released [TYPES];
      for (int n = 0; n < TYPES; n++) begin
        rays[n] = (group * 2 + n / SLICES) * SLICES + n % SLICES;
        first_prim[n] = 24'h80_0000 + 24'((group * TYPES + n) * 64);
        sent[n] = 0;
        released[n] = 0;
        open_ray(rays[n], DIST_FAR, 0);
      end
      for (int q = 0; q < PENDING; q++) begin
        int count;
        count = (q == 0) ? PENDING : q;
        if (q > 0) begin
          for (int n = 0; n < TYPES; n++) begin
            g = '0;
            g.gap = 1;
            for (int k = 0; k < q; k++) begin
              g.valid[k] = 1;
              g.ray[k] = 9'(rays[n]);
              g.prim[k] = first_prim[n] + 24'(released[n] + k);
              g.action[k] = ACT_IGNORE;
            end
            group_q.push_back(g);
            released[n] += q;
          end
          wait_queues(3000);
          tick(10);
        end
        for (int n = 0; n < TYPES; n++) begin
          for (int k = 0; k < count; k += CAND_LANES) begin
            b = '0;
            b.gap = 1;
            for (int l = 0; l < CAND_LANES && k + l < count; l++) begin
              b.hit[l] = 1;
              b.ray[l] = 9'(rays[n]);
              b.distance[l] = DIST_ONE + 32'((sent[n] + k + l) << 12);
              b.prim[l] = first_prim[n] + 24'(sent[n] + k + l);
              b.inst[l] = 20'(l);
              b.stype[l] = 3'(n);
              b.policy[l] = 3'(POL_HOLD);
            end
            beat_q.push_back(b);
          end
        end
        wait_queues(3000);
        for (int part = 0; part < TYPES / CAND_LANES; part++) begin
          b = '0;
          b.gap = 1;
          for (int l = 0; l < CAND_LANES; l++) begin
            b.hit[l] = 1;
            b.last[l] = (q == PENDING - 1);
            b.ray[l] = 9'(rays[part * 4 + l]);
            b.distance[l] = DIST_FAR + 32'd1;
            b.prim[l] = first_prim[part * 4 + l] + 24'(63 - q);
            b.stype[l] = 3'(part * 4 + l);
            b.policy[l] = 3'(POL_IGNORE);
          end
          beat_q.push_back(b);
        end
        wait_queues(3000);
        for (int n = 0; n < TYPES; n++) begin
          for (int k = 0; k < count; k++) begin
            logic [23:0] prim;
            prim = first_prim[n] + 24'(sent[n] + k);
            wait_dispatched(prim, 2 * FLUSH_WAIT);
            if (case_disp.exists(prim) && case_disp_cyc[prim] - cand_hs_cyc[first_prim[n] + 24'(63 - q)] > FLUSH_WAIT) begin
              fail($sformatf("ray %0d full with %0d queued candidates, but they left %0d cycles later, FLUSH_CYCLES is 4095",
                             rays[n], count, case_disp_cyc[prim] - cand_hs_cyc[first_prim[n] + 24'(63 - q)]));
            end
          end
          sent[n] += count;
        end
      end
      for (int n = 0; n < TYPES; n++) begin
        g = '0;
        g.gap = 1;
        for (int k = 0; k < PENDING; k++) begin
          g.valid[k] = 1;
          g.ray[k] = 9'(rays[n]);
          g.prim[k] = first_prim[n] + 24'(released[n] + k);
          g.action[k] = ACT_IGNORE;
        end
        group_q.push_back(g);
      end
      wait_queues(3000);
      for (int n = 0; n < TYPES; n++) wait_closed(rays[n], 400);
    end

    // long reuse of ray 256 (slice 0) and ray 481 (slice 1)
    reuse_flush(64 * SLICES, 3'd7, 24'h90_0000, REUSE_EPOCHS);
    reuse_flush(120 * SLICES + 1, 3'd6, 24'hA0_0000, REUSE_EPOCHS);
    reg_write(REG_FLUSH, 16);
    dir_active = 0;
    check_counters("slots");
  endtask

  // ---------------------------------------------------------------------
  // requests that meet in the batch partition

  // rays that fill up a batch, in slices 0, 1 and 3 only
  function automatic int filler_ray(int row);
    return row * SLICES + ((row % 3 == 2) ? 3 : row % 3);
  endfunction

  // eight candidates of one ray and type, the last one ending the ray if asked
  task automatic queue_ray(int r, logic [23:0] prim_base, logic [2:0] shader_type, int policy, bit is_last);
    beat_t b;
    for (int n = 0; n < PENDING; n += CAND_LANES) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES; l++) begin
        b.hit[l] = 1;
        b.last[l] = is_last && (n + l == PENDING - 1);
        b.ray[l] = 9'(r);
        b.distance[l] = DIST_ONE + 32'((n + l) << 12);
        b.prim[l] = prim_base + 24'(n + l);
        b.inst[l] = 20'(l);
        b.stype[l] = shader_type;
        b.policy[l] = 3'(policy);
      end
      beat_q.push_back(b);
    end
  endtask

  // lane l of a beat carries candidate k of count filler candidates of one
  // type, eight to a filler ray from first_row on
  function automatic void filler_lane(inout beat_t b, input int l, input int first_row, input logic [23:0] prim_base,
                                      input int k, input int count, input logic [2:0] shader_type);
    b.hit[l] = 1;
    b.last[l] = (k % PENDING == PENDING - 1) || (k == count - 1);
    b.ray[l] = 9'(filler_ray(first_row + k / PENDING));
    b.distance[l] = DIST_ONE + 32'((k % PENDING) << 12);
    b.prim[l] = prim_base + 24'(k);
    b.inst[l] = 20'(k % PENDING);
    b.stype[l] = shader_type;
    b.policy[l] = 3'(POL_IGNORE);
  endfunction

  task automatic fill_type(int first_row, logic [23:0] prim_base, int count, logic [2:0] shader_type);
    beat_t b;
    for (int k = 0; k < count; k += CAND_LANES) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < CAND_LANES && k + l < count; l++) filler_lane(b, l, first_row, prim_base, k + l, count, shader_type);
      beat_q.push_back(b);
    end
  endtask

  task automatic test_contention();
    open_t       o;
    group_t      g;
    beat_t       b;
    int          drop_ray;
    int          waited;
    int          n;
    int unsigned t0;
    logic [23:0] near_prim;
    logic [23:0] far_prim;
    logic [23:0] probe;
    int          fill_count;

    reg_write(REG_FLUSH, 4095);
    dir_active = 1;
    fill_count = BATCH_LANES - 1;

    // A drop behind a long run of results for its slice. Rows 0 to
    // BURST_ROWS-1 of slice 2 get eight candidates each, dispatched with
    // their results held. Ray 402, also of slice 2, has a near candidate,
    // dispatched and accepted, and a far one in a partial batch of another
    // type, culled by that commit. The held results then return, all for
    // slice 2. At the same time slice 2 takes a stream of inserts that stay
    // queued, so its results and inserts take turns and its results arrive
    // at half rate, and rays of other slices fill the far candidate's batch.
    // The drop takes turns with the results, so the ray's hit must leave
    // within DROP_WAIT cycles of the beat that left the far lane out.
    drop_ray = 100 * SLICES + 2;
    near_prim = 24'h60_0000;
    far_prim = 24'h60_0001;
    o = '0;
    o.max_dist = DIST_FAR;
    for (int row = 0; row < BURST_ROWS; row++) begin
      o.ray = 9'(row * SLICES + 2);
      open_q.push_back(o);
    end
    for (int row = 64; row < 64 + STREAM_ROWS; row++) begin
      o.ray = 9'(row * SLICES + 2);
      open_q.push_back(o);
    end
    o.ray = 9'(drop_ray);
    open_q.push_back(o);
    for (int row = 110; row < 118; row++) begin
      o.ray = 9'(filler_ray(row));
      open_q.push_back(o);
    end
    wait_queues(3000);
    for (int row = 0; row < BURST_ROWS; row++) begin
      queue_ray(row * SLICES + 2, 24'h50_0000 + 24'(row * PENDING), 3'd2, POL_HOLD, 1);
    end
    wait_queues(6000);
    wait_all_dispatched(BURST_ROWS * PENDING, 6000);

    b = one_lane(0, drop_ray, 1, 0, DIST_ONE, near_prim, 20'd1, 3'd0, POL_HOLD);
    b.hit[1] = 1;
    b.last[1] = 1;
    b.ray[1] = 9'(drop_ray);
    b.distance[1] = DIST_ONE + 32'h0001_0000;
    b.prim[1] = far_prim;
    b.inst[1] = 20'd2;
    b.stype[1] = 3'd1;
    b.policy[1] = 3'(POL_IGNORE);
    send_beat(b);
    fill_type(110, 24'h61_0000, fill_count, 3'd0);
    wait_queues(3000);
    wait_dispatched(near_prim, 600);
    g = '0;
    g.gap = 1;
    g.valid[0] = 1;
    g.ray[0] = 9'(drop_ray);
    g.prim[0] = near_prim;
    g.action[0] = ACT_ACCEPT;
    g.rep[0] = DIST_ONE;
    group_q.push_back(g);
    wait_queues(3000);
    tick(30);

    for (int row = 0; row < BURST_ROWS; row++) begin
      g = '0;
      g.gap = 1;
      for (int k = 0; k < PENDING; k++) begin
        g.valid[k] = 1;
        g.ray[k] = 9'(row * SLICES + 2);
        g.prim[k] = 24'h50_0000 + 24'(row * PENDING + k);
        g.action[k] = ACT_IGNORE;
      end
      group_q.push_back(g);
    end
    probe = 24'h62_0000;
    for (int k = 0; k < STREAM_ROWS * PENDING; k += 2) begin
      b = '0;
      b.gap = 1;
      for (int l = 0; l < 2; l++) begin
        b.hit[l] = 1;
        b.last[l] = ((k + l) % PENDING == PENDING - 1);
        b.ray[l] = 9'((64 + (k + l) / PENDING) * SLICES + 2);
        b.distance[l] = DIST_ONE + 32'(((k + l) % PENDING) << 12);
        b.prim[l] = 24'h63_0000 + 24'(k + l);
        b.inst[l] = 20'(l);
        b.stype[l] = 3'(3 + ((k + l) / PENDING) % 5);
        b.policy[l] = 3'(POL_IGNORE);
      end
      for (int l = 2; l < CAND_LANES; l++) begin
        if (k + l - 2 < fill_count) filler_lane(b, l, 114, probe, k + l - 2, fill_count, 3'd1);
      end
      beat_q.push_back(b);
    end
    wait_dispatched(probe, 600);
    t0 = case_disp_cyc[probe];
    if (case_disp.exists(far_prim)) fail("the far candidate was dispatched after its ray committed a nearer hit");
    if (group_q.size() < BURST_ROWS / 4 || beat_q.size() < STREAM_ROWS) begin
      fail($sformatf("only %0d rows of slice 2 results and %0d beats of its candidates were left when the culled lane's beat left",
                     group_q.size(), beat_q.size()));
    end
    waited = int'(cycle - t0);
    while (sb_state[drop_ray] != RS_CLOSED && waited <= DROP_WAIT) begin
      tick(1);
      waited = int'(cycle - t0);
    end
    if (sb_state[drop_ray] != RS_CLOSED) begin
      fail($sformatf("ray %0d: no hit %0d cycles after the beat that left its culled lane out, %0d rows of slice 2 results still waiting",
                     drop_ray, waited, group_q.size()));
    end
    $display("FIGURE drop_to_hit_cycles %0d", waited);
    wait_queues(6000);
    reg_write(REG_FLUSH, 16);
    drain(4000);
    reg_write(REG_FLUSH, 4095);

    // Two flush markers at once. For each pair of neighbouring slices, a
    // full ray of each slice queues its eight candidates, one ray in type 3
    // and the other in type 4, behind eight candidates of a ray of another
    // slice, so every handle of the two full rays lies at queue position 8
    // or later. Their ninth candidates share one beat, so both markers
    // reach the batch partition together, and both rays' handles must
    // leave within FLUSH_WAIT cycles with FLUSH_CYCLES at 4095. The ninth
    // candidates lie beyond the maximum distance and end the rays.
    for (int pair = 0; pair < SLICES; pair++) begin
      int          full_ray [2];
      int          front_ray [2];
      logic [23:0] full_base [2];
      for (int m = 0; m < 2; m++) begin
        full_ray[m] = (20 + pair) * SLICES + (pair + m) % SLICES;
        front_ray[m] = (30 + pair) * SLICES + (pair + m + 2) % SLICES;
        full_base[m] = 24'h70_0000 + 24'(pair * 64 + m * 16);
        open_ray(full_ray[m], DIST_FAR, 0);
        open_ray(front_ray[m], DIST_FAR, 0);
      end
      for (int m = 0; m < 2; m++) queue_ray(front_ray[m], 24'h71_0000 + 24'(pair * 64 + m * 16), 3'(3 + m), POL_IGNORE, 1);
      wait_queues(3000);
      tick(30);
      for (int m = 0; m < 2; m++) queue_ray(full_ray[m], full_base[m], 3'(3 + m), POL_IGNORE, 0);
      wait_queues(3000);
      tick(30);
      b = '0;
      b.gap = 1;
      for (int m = 0; m < 2; m++) begin
        b.hit[m] = 1;
        b.last[m] = 1;
        b.ray[m] = 9'(full_ray[m]);
        b.distance[m] = DIST_FAR + 32'd1;
        b.prim[m] = full_base[m] + 24'd8;
        b.inst[m] = 20'd9;
        b.stype[m] = 3'(5 + m);
        b.policy[m] = 3'(POL_IGNORE);
      end
      send_beat(b);
      t0 = cand_hs_cyc[full_base[0] + 24'd8];
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < PENDING; k++) begin
          wait_dispatched(full_base[m] + 24'(k), 2 * FLUSH_WAIT);
          if (case_disp.exists(full_base[m] + 24'(k)) && case_disp_cyc[full_base[m] + 24'(k)] - t0 > FLUSH_WAIT) begin
            fail($sformatf("ray %0d full with queued candidates, its marker met another, and they left %0d cycles later, FLUSH_CYCLES is 4095",
                           full_ray[m], case_disp_cyc[full_base[m] + 24'(k)] - t0));
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        wait_closed(full_ray[m], 1000);
        wait_closed(front_ray[m], 1000);
      end
    end

    // A batch filled in two parts. For every type and n from 25 to 31, n
    // candidates of the type are queued, and after a pause of 30 cycles the
    // other 32 - n, so the batch is released by the last one and must leave
    // within FLUSH_WAIT cycles of it with FLUSH_CYCLES at 4095.
    for (int trial = 0; trial < TYPES * 7; trial++) begin
      int          part;
      int          first_row;
      logic [23:0] base;
      part = 25 + trial % 7;
      first_row = 40 + (trial % 7) * 4;
      base = 24'h74_0000 + 24'(trial * 64);
      for (int k = 0; k < BATCH_LANES; k += PENDING) open_ray(filler_ray(first_row + k / PENDING), DIST_FAR, 0);
      b = '0;
      b.gap = 1;
      n = 0;
      for (int k = 0; k < BATCH_LANES; k++) begin
        filler_lane(b, n, first_row, base, k, BATCH_LANES, 3'(trial / 7));
        n++;
        if (n == CAND_LANES || k == part - 1 || k == BATCH_LANES - 1) begin
          beat_q.push_back(b);
          b = '0;
          b.gap = 1;
          n = 0;
        end
        if (k == part - 1) begin
          wait_queues(3000);
          tick(30);
        end
      end
      wait_queues(3000);
      for (int k = 0; k < BATCH_LANES; k++) begin
        wait_dispatched(base + 24'(k), 2 * FLUSH_WAIT);
        if (case_disp.exists(base + 24'(k)) && case_disp_cyc[base + 24'(k)] - cand_hs_cyc[base + 24'(BATCH_LANES - 1)] > FLUSH_WAIT) begin
          fail($sformatf("a batch queued as %0d and %0d candidates left %0d cycles after its last one, FLUSH_CYCLES is 4095",
                         part, BATCH_LANES - part, case_disp_cyc[base + 24'(k)] - cand_hs_cyc[base + 24'(BATCH_LANES - 1)]));
          break;
        end
      end
      for (int k = 0; k < BATCH_LANES; k += PENDING) wait_closed(filler_ray(first_row + k / PENDING), 1000);
    end
    dir_active = 0;
    check_counters("contention");
  endtask

  // ---------------------------------------------------------------------
  // directed cases from the reference model

  task automatic case_start(int number);
    for (int r = 0; r < RAYS; r++) case_hit_n[r] = 0;
    case_hits_total = 0;
    case_disp.delete();
    case_disp_cyc.delete();
    $display("case %0d at cycle %0d", number, cycle);
  endtask

  task automatic run_directed();
    logic [127:0] w;
    logic [7:0]   op;
    logic [8:0]   ray;
    logic [2:0]   lane;
    logic [7:0]   flags;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    beat_t        build;
    group_t       grp;
    open_t        o;
    int           last_queue;
    int           pc;
    int           n;
    int           cases;
    logic [31:0]  base_cand;
    logic [31:0]  base_cull;
    logic [31:0]  base_hit;
    logic [31:0]  data;
    int           case_number;

    $readmemh("tests/cases/directed.hex", case_mem);
    dir_active = 1;
    build = '0;
    grp = '0;
    last_queue = 0;
    cases = 0;
    pc = 0;
    forever begin
      if (pc >= CASE_WORDS) begin
        fail("directed case file has no end marker");
        return;
      end
      w = case_mem[pc];
      pc++;
      op = w[127:120];
      ray = w[116:108];
      lane = w[106:104];
      flags = w[103:96];
      a = w[95:64];
      b = w[63:32];
      c = w[31:0];
      case (op)
        8'h01: begin
          case_number = int'(c);
          case_start(case_number);
          cases++;
          last_queue = 0;
        end
        8'h02: begin
          if (last_queue != 1 && last_queue != 0) wait_queues(3000);
          o.ray = ray;
          o.max_dist = c;
          o.force_busy = flags[0];
          open_q.push_back(o);
          last_queue = 1;
        end
        8'h03: begin
          build.hit[lane] = flags[0];
          build.last[lane] = flags[1];
          build.policy[lane] = flags[4:2];
          build.ray[lane] = ray;
          build.prim[lane] = a[23:0];
          build.inst[lane] = b[19:0];
          build.stype[lane] = b[26:24];
          build.distance[lane] = c;
        end
        8'h04: begin
          if (last_queue != 1 && last_queue != 2 && last_queue != 0) wait_queues(3000);
          build.gap = (a[7:0] == 0) ? 8'd1 : a[7:0];
          build.after_res = b[7:0];
          build.force_closed = flags[0];
          beat_q.push_back(build);
          build = '0;
          last_queue = 2;
        end
        8'h05: begin
          grp.valid[lane] = 1;
          grp.raw[lane] = flags[1];
          grp.ray[lane] = ray;
          grp.prim[lane] = a[23:0];
          grp.slot[lane] = b[2:0];
          grp.action[lane] = flags[5:4];
          grp.rep[lane] = c;
          if (!flags[0]) begin
            if (last_queue != 3 && last_queue != 0) wait_queues(3000);
            grp.gap = (b[31:24] == 0) ? 8'd1 : b[31:24];
            group_q.push_back(grp);
            grp = '0;
            last_queue = 3;
          end
        end
        8'h06: begin
          wait_queues(4000);
          tick(int'(c));
          last_queue = 0;
        end
        8'h07: begin
          wait_dispatched(a[23:0], int'(c));
        end
        8'h08: begin
          n = 0;
          while (case_hit_n[ray] < int'(b)) begin
            tick(1);
            n++;
            if (n > int'(c)) begin
              fail($sformatf("case %0d: hit %0d of ray %0d not seen within %0d cycles", case_number, b, ray, c));
              break;
            end
          end
        end
        8'h09: begin
          if (case_hit_n[ray] >= int'(b)) fail($sformatf("case %0d: ray %0d returned hit %0d too early", case_number, ray, b));
        end
        8'h0A: begin
          n = int'(flags[7:4]);
          if (n >= case_hit_n[ray]) begin
            fail($sformatf("case %0d: ray %0d returned %0d hits, expected hit %0d", case_number, ray, case_hit_n[ray], n + 1));
          end else if (case_hit_found[ray][n] != flags[0] || case_hit_term[ray][n] != flags[1] ||
                       case_hit_dist[ray][n] != c || case_hit_prim[ray][n] != a[23:0] || case_hit_inst[ray][n] != b[19:0]) begin
            fail($sformatf("case %0d: ray %0d hit %0d is found=%0d terminated=%0d %08x %06x %05x, model gives %0d %0d %08x %06x %05x",
                           case_number, ray, n + 1, case_hit_found[ray][n], case_hit_term[ray][n], case_hit_dist[ray][n],
                           case_hit_prim[ray][n], case_hit_inst[ray][n], flags[0], flags[1], c, a[23:0], b[19:0]));
          end
        end
        8'h0B: begin
          if (case_disp.exists(a[23:0])) fail($sformatf("case %0d: candidate %06x of ray %0d dispatched, the model culls it", case_number, a[23:0], ray));
        end
        8'h0C: begin
          wait_queues(4000);
          reg_write(a, c);
        end
        8'h0D: begin
          wait_queues(4000);
          expect_reg(a, c, b, $sformatf("case %0d", case_number));
        end
        8'h0E: begin
          wait_queues(4000);
          reg_read(REG_CAND, base_cand);
          reg_read(REG_CULL, base_cull);
          reg_read(REG_HIT, base_hit);
        end
        8'h0F: begin
          reg_read(REG_CAND, data);
          if (data - base_cand != a) fail($sformatf("case %0d: CAND_COUNT rose by %0d, model gives %0d", case_number, data - base_cand, a));
          reg_read(REG_CULL, data);
          if (data - base_cull != b) fail($sformatf("case %0d: CULL_COUNT rose by %0d, model gives %0d", case_number, data - base_cull, b));
          reg_read(REG_HIT, data);
          if (data - base_hit != c) fail($sformatf("case %0d: HIT_COUNT rose by %0d, model gives %0d", case_number, data - base_hit, c));
        end
        8'h10: begin
          wait_queues(4000);
          n = 0;
          while (case_hits_total < b) begin
            tick(1);
            n++;
            if (n > int'(c)) begin
              fail($sformatf("case %0d: %0d of %0d hits seen after %0d cycles", case_number, case_hits_total, b, c));
              break;
            end
          end
          tick(40);
          if (case_hits_total != b) fail($sformatf("case %0d: %0d hits seen, model gives %0d", case_number, case_hits_total, b));
          if (pool.size() != 0) fail($sformatf("case %0d: %0d results still pending", case_number, pool.size()));
          if (rays_in_flight() != 0) fail($sformatf("case %0d: %0d rays still open", case_number, rays_in_flight()));
        end
        8'hFF: begin
          $display("%0d directed cases done", cases);
          dir_active = 0;
          return;
        end
        default: begin
          fail($sformatf("directed case file: unknown operation %02x at word %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic test_directed();
    run_directed();
    check_counters("directed");
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #0.37;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  initial begin
    test_name = "workload";
    seed = 1;
    trace = 0;
    keep_going = 0;
    max_cycles = 60000;
    window_cycles = 8000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("watchdog=%d", max_cycles));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (rng == 0) rng = 1;
    idle_rng = rng ^ 64'h5DEE_CE66_D1CE_4E5B;

    fail_count = 0;
    cycle = 0;
    fcycle = 0;
    for (int r = 0; r < RAYS; r++) begin
      sb_state[r] = RS_CLOSED;
      sb_open_cyc[r] = 0;
      gen_state[r] = GS_FREE;
      gen_sentinel[r] = 0;
      case_hit_n[r] = 0;
      ray_hits[r] = 0;
    end
    sb_clear();
    reopen_q.delete();
    gen_clear();
    sb_terminated = 0;
    sb_found = 0;
    stat_on = 0;
    stat_batches = 0;
    stat_batch_lanes = 0;
    prim_next = 24'h10_0000;
    lane_turn = 0;
    open_turn = 0;
    sentinel_due = 0;
    in_core_reset = 0;
    waiting_init = 0;
    fab_in_reset = 0;
    reset_offer_alloc = 0;
    reset_offer_result = 0;
    reset_result_ray = '0;
    gen_on = 0;
    gen_open_on = 0;
    dir_active = 0;
    res_hold = 0;
    for (int r = 0; r < RAYS; r++) ray_held[r] = 0;
    disp_mode = 0;
    hit_mode = 0;
    disp_timer = 0;
    hit_timer = 0;
    g_flush = 256;
    profile_mixed();
    cur_beat = '0;
    cur_open = '0;
    cur_group = '0;
    cur_group_offer = 0;
    cur_open_offer = 0;
    last_beat_hs = 0;
    last_res_hs = 0;
    res_wait = 0;
    ahb_state = 0;
    ahb_req_seq = 0;
    ahb_done_seq = 0;
    ahb_req_size = 3'b010;
    ahb_probe = 0;
    ahb_idle_from = 0;
    ahb_rdata_seen = '0;
    ahb_aborted_q = 0;
    ahb_err_q = 0;
    ahb_cycles_q = 0;

    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    cand_valid = 0;
    cand_hit = '0;
    cand_last = '0;
    cand_ray = '0;
    cand_dist = '0;
    cand_prim = '0;
    cand_inst = '0;
    cand_type = '0;
    alloc_valid = 0;
    alloc_ray = '0;
    alloc_max_dist = '0;
    disp_ready = 1;
    res_valid = '0;
    res_ray = '0;
    res_slot = '0;
    res_action = '0;
    res_dist = '0;
    hit_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;

    ftick(8);
    #0.3;
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_init();
    ftick(4);

    case (test_name)
      "workload":    test_workload();
      "single_type": test_single_type();
      "churn":       test_churn();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "protocol":    test_protocol();
      "latency":     test_latency();
      "directed":    test_directed();
      "slots":       test_slots();
      "contention":  test_contention();
      "two_cand":    test_two_cand();
      "overtake":    test_overtake();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (fail_count != 0) begin
      $display("BENCH FAIL test=%s: %0d checks failed", test_name, fail_count);
      $error("%0d checks failed", fail_count);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
