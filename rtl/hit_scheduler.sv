// Any-hit and intersection shader scheduler, top level
//
// The top holds four ray slices and the batch partition, and between them and the block's ports
// the candidate distribution, the hit collector, the registers, and the AHB-Lite port on the
// fabric clock with its handshake into the core domain. The dispatch and result ports pass
// straight to the batch partition, whose edge FIFOs sit at those ports.
module hit_scheduler
  import hs_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              fabric_clk,
  input  logic                              core_rst_n,
  input  logic                              fabric_rst_n,
  input  logic                              scan_en,
  input  logic [SCAN_TOP-1:0]               scan_in,
  output logic [SCAN_TOP-1:0]               scan_out,

  // candidates from traversal, one beat of four lanes
  input  logic                              cand_valid,
  output logic                              cand_ready,
  input  logic [CAND_LANES-1:0]             cand_hit,
  input  logic [CAND_LANES-1:0]             cand_last,
  input  logic [CAND_LANES*RAY_W-1:0]       cand_ray,
  input  logic [CAND_LANES*DIST_W-1:0]      cand_dist,
  input  logic [CAND_LANES*PRIM_W-1:0]      cand_prim,
  input  logic [CAND_LANES*INST_W-1:0]      cand_inst,
  input  logic [CAND_LANES*TYPE_W-1:0]      cand_type,

  // ray allocation
  input  logic                              alloc_valid,
  output logic                              alloc_ready,
  input  logic [RAY_W-1:0]                  alloc_ray,
  input  logic [DIST_W-1:0]                 alloc_max_dist,

  // dispatch to the shader issue port
  output logic                              disp_valid,
  input  logic                              disp_ready,
  output logic [TYPE_W-1:0]                 disp_type,
  output logic                              disp_first,
  output logic                              disp_last,
  output logic [DISP_LANES-1:0]             disp_lane_valid,
  output logic [DISP_LANES*RAY_W-1:0]       disp_ray,
  output logic [DISP_LANES*SLOT_W-1:0]      disp_slot,
  output logic [DISP_LANES*DIST_W-1:0]      disp_dist,
  output logic [DISP_LANES*PRIM_W-1:0]      disp_prim,
  output logic [DISP_LANES*INST_W-1:0]      disp_inst,

  // shader results
  input  logic [RES_LANES-1:0]              res_valid,
  output logic                              res_ready,
  input  logic [RES_LANES*RAY_W-1:0]        res_ray,
  input  logic [RES_LANES*SLOT_W-1:0]       res_slot,
  input  logic [RES_LANES*ACT_W-1:0]        res_action,
  input  logic [RES_LANES*DIST_W-1:0]       res_dist,

  // committed hits
  output logic                              hit_valid,
  input  logic                              hit_ready,
  output logic [RAY_W-1:0]                  hit_ray,
  output logic                              hit_found,
  output logic                              hit_terminated,
  output logic [DIST_W-1:0]                 hit_dist,
  output logic [PRIM_W-1:0]                 hit_prim,
  output logic [INST_W-1:0]                 hit_inst,

  // AHB-Lite register port
  input  logic                              ahb_hsel,
  input  logic [31:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata
);

  // The slice package sizes both credit links: one candidate credit per entry of the slice's
  // receiving queue, and one receiving entry here per hit credit the slice starts with.
  localparam int SCAN_CORE_AT   = SLICES * SCAN_SLICE + SCAN_BATCH;
  localparam int SCAN_FABRIC_AT = SCAN_CORE_AT + SCAN_CORE;
  localparam int ACCESS_W       = 10 + 1 + 32;

  // resets
  logic [SLICES-1:0]                 slice_rst_n;
  logic                              batch_rst_n;
  logic                              cand_rst_n;
  logic                              hit_rst_n;
  logic                              regs_rst_n;
  logic                              core_busy;
  logic                              fabric_logic_rst_n;
  logic                              fabric_core_busy;

  // candidate distribution to the slices
  logic [SLICES-1:0]                 slice_alloc_valid;
  logic [ROW_W-1:0]                  slice_alloc_row;
  logic [DIST_W-1:0]                 slice_alloc_max_dist;
  logic [SLICES*CAND_LANES-1:0]      slice_cand_valid;
  logic [CAND_LANES-1:0]             slice_cand_hit;
  logic [CAND_LANES-1:0]             slice_cand_last;
  logic [CAND_LANES*ROW_W-1:0]       slice_cand_row;
  logic [CAND_LANES*DIST_W-1:0]      slice_cand_dist;
  logic [CAND_LANES*PRIM_W-1:0]      slice_cand_prim;
  logic [CAND_LANES*INST_W-1:0]      slice_cand_inst;
  logic [CAND_LANES*TYPE_W-1:0]      slice_cand_type;
  logic [SLICES-1:0]                 slice_cand_credit;
  logic [2:0]                        cand_accepted;

  // slices to the batch partition
  logic [SLICES-1:0]                 ready_valid;
  logic [SLICES-1:0]                 ready_flush;
  logic [SLICES*ROW_W-1:0]           ready_row;
  logic [SLICES*SLOT_W-1:0]          ready_slot;
  logic [SLICES*TYPE_W-1:0]          ready_type;
  logic [SLICES-1:0]                 ready_credit;
  logic [SLICES*LINK_LANES-1:0]      gather_req_valid;
  logic [SLICES*LINK_LANES*ROW_W-1:0]  gather_req_row;
  logic [SLICES*LINK_LANES*SLOT_W-1:0] gather_req_slot;
  logic [SLICES*LINK_LANES-1:0]      gather_req_credit;
  logic [SLICES*LINK_LANES-1:0]      gather_rsp_valid;
  logic [SLICES*LINK_LANES-1:0]      gather_rsp_culled;
  logic [SLICES*LINK_LANES*DIST_W-1:0] gather_rsp_dist;
  logic [SLICES*LINK_LANES*PRIM_W-1:0] gather_rsp_prim;
  logic [SLICES*LINK_LANES*INST_W-1:0] gather_rsp_inst;
  logic [SLICES*LINK_LANES-1:0]      result_valid;
  logic [SLICES*LINK_LANES*ROW_W-1:0]  result_row;
  logic [SLICES*LINK_LANES*SLOT_W-1:0] result_slot;
  logic [SLICES*LINK_LANES*ACT_W-1:0]  result_action;
  logic [SLICES*LINK_LANES*DIST_W-1:0] result_dist;
  logic [SLICES-1:0]                 result_credit;

  // slices to the hit collector
  logic [SLICES-1:0]                 slice_hit_valid;
  logic [SLICES*ROW_W-1:0]           slice_hit_row;
  logic [SLICES-1:0]                 slice_hit_found;
  logic [SLICES-1:0]                 slice_hit_terminated;
  logic [SLICES*DIST_W-1:0]          slice_hit_dist;
  logic [SLICES*PRIM_W-1:0]          slice_hit_prim;
  logic [SLICES*INST_W-1:0]          slice_hit_inst;
  logic [SLICES-1:0]                 slice_hit_credit;
  logic                              hit_sent;

  // status and configuration
  logic [SLICES-1:0]                 slice_init_done;
  logic [SLICES-1:0]                 slice_cull;
  logic [SLICES*ERR_W-1:0]           slice_error;
  logic                              batch_dispatched;
  logic                              batch_error;
  logic                              run;
  logic [FLUSH_W-1:0]                cfg_flush_cycles;

  // register access
  logic                              access_start;
  logic                              access_abort;
  logic [ACCESS_W-1:0]               access_request;
  logic                              access_idle;
  logic                              access_done;
  logic [31:0]                       access_rdata_fabric;
  logic                              access_valid;
  logic [ACCESS_W-1:0]               access_core;
  logic [31:0]                       access_rdata_core;

  // The top's own chains are stitched after synthesis
  logic [SCAN_CORE+SCAN_FABRIC-1:0]  unused_scan_in;
  assign unused_scan_in = scan_in[SCAN_CORE_AT +: SCAN_CORE + SCAN_FABRIC];
  assign scan_out[SCAN_CORE_AT +: SCAN_CORE]     = '0;
  assign scan_out[SCAN_FABRIC_AT +: SCAN_FABRIC] = '0;

  // resets
  top_reset u_reset (
    .core_clk           (core_clk),
    .fabric_clk         (fabric_clk),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .slice_rst_n        (slice_rst_n),
    .batch_rst_n        (batch_rst_n),
    .cand_rst_n         (cand_rst_n),
    .hit_rst_n          (hit_rst_n),
    .regs_rst_n         (regs_rst_n),
    .core_busy          (core_busy),
    .fabric_logic_rst_n (fabric_logic_rst_n),
    .fabric_core_busy   (fabric_core_busy)
  );

  // candidate distribution and ray allocation
  top_cand_dist #(
    .CREDITS (slice_pkg::CAND_DEPTH)
  ) u_cand (
    .clk                  (core_clk),
    .rst_n                (cand_rst_n),
    .scan_en              (scan_en),
    .run                  (run),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_hit             (cand_hit),
    .cand_last            (cand_last),
    .cand_ray             (cand_ray),
    .cand_dist            (cand_dist),
    .cand_prim            (cand_prim),
    .cand_inst            (cand_inst),
    .cand_type            (cand_type),
    .alloc_valid          (alloc_valid),
    .alloc_ready          (alloc_ready),
    .alloc_ray            (alloc_ray),
    .alloc_max_dist       (alloc_max_dist),
    .slice_alloc_valid    (slice_alloc_valid),
    .slice_alloc_row      (slice_alloc_row),
    .slice_alloc_max_dist (slice_alloc_max_dist),
    .slice_cand_valid     (slice_cand_valid),
    .slice_cand_hit       (slice_cand_hit),
    .slice_cand_last      (slice_cand_last),
    .slice_cand_row       (slice_cand_row),
    .slice_cand_dist      (slice_cand_dist),
    .slice_cand_prim      (slice_cand_prim),
    .slice_cand_inst      (slice_cand_inst),
    .slice_cand_type      (slice_cand_type),
    .slice_cand_credit    (slice_cand_credit),
    .accepted             (cand_accepted)
  );

  // ray slices
  ray_slice u_slice0 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*SCAN_SLICE +: SCAN_SLICE]),
    .scan_out          (scan_out[0*SCAN_SLICE +: SCAN_SLICE]),
    .alloc_valid       (slice_alloc_valid[0]),
    .alloc_row         (slice_alloc_row),
    .alloc_max_dist    (slice_alloc_max_dist),
    .cand_valid        (slice_cand_valid[0*CAND_LANES +: CAND_LANES]),
    .cand_hit          (slice_cand_hit),
    .cand_last         (slice_cand_last),
    .cand_row          (slice_cand_row),
    .cand_dist         (slice_cand_dist),
    .cand_prim         (slice_cand_prim),
    .cand_inst         (slice_cand_inst),
    .cand_type         (slice_cand_type),
    .cand_credit       (slice_cand_credit[0]),
    .ready_valid       (ready_valid[0]),
    .ready_flush       (ready_flush[0]),
    .ready_row         (ready_row[0*ROW_W +: ROW_W]),
    .ready_slot        (ready_slot[0*SLOT_W +: SLOT_W]),
    .ready_type        (ready_type[0*TYPE_W +: TYPE_W]),
    .ready_credit      (ready_credit[0]),
    .gather_req_valid  (gather_req_valid[0*LINK_LANES +: LINK_LANES]),
    .gather_req_row    (gather_req_row[0*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .gather_req_slot   (gather_req_slot[0*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .gather_req_credit (gather_req_credit[0*LINK_LANES +: LINK_LANES]),
    .gather_rsp_valid  (gather_rsp_valid[0*LINK_LANES +: LINK_LANES]),
    .gather_rsp_culled (gather_rsp_culled[0*LINK_LANES +: LINK_LANES]),
    .gather_rsp_dist   (gather_rsp_dist[0*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .gather_rsp_prim   (gather_rsp_prim[0*LINK_LANES*PRIM_W +: LINK_LANES*PRIM_W]),
    .gather_rsp_inst   (gather_rsp_inst[0*LINK_LANES*INST_W +: LINK_LANES*INST_W]),
    .result_valid      (result_valid[0*LINK_LANES +: LINK_LANES]),
    .result_row        (result_row[0*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .result_slot       (result_slot[0*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .result_action     (result_action[0*LINK_LANES*ACT_W +: LINK_LANES*ACT_W]),
    .result_dist       (result_dist[0*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .result_credit     (result_credit[0]),
    .hit_valid         (slice_hit_valid[0]),
    .hit_row           (slice_hit_row[0*ROW_W +: ROW_W]),
    .hit_found         (slice_hit_found[0]),
    .hit_terminated    (slice_hit_terminated[0]),
    .hit_dist          (slice_hit_dist[0*DIST_W +: DIST_W]),
    .hit_prim          (slice_hit_prim[0*PRIM_W +: PRIM_W]),
    .hit_inst          (slice_hit_inst[0*INST_W +: INST_W]),
    .hit_credit        (slice_hit_credit[0]),
    .status_init_done  (slice_init_done[0]),
    .status_cull       (slice_cull[0]),
    .status_error      (slice_error[0*ERR_W +: ERR_W])
  );

  ray_slice u_slice1 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*SCAN_SLICE +: SCAN_SLICE]),
    .scan_out          (scan_out[1*SCAN_SLICE +: SCAN_SLICE]),
    .alloc_valid       (slice_alloc_valid[1]),
    .alloc_row         (slice_alloc_row),
    .alloc_max_dist    (slice_alloc_max_dist),
    .cand_valid        (slice_cand_valid[1*CAND_LANES +: CAND_LANES]),
    .cand_hit          (slice_cand_hit),
    .cand_last         (slice_cand_last),
    .cand_row          (slice_cand_row),
    .cand_dist         (slice_cand_dist),
    .cand_prim         (slice_cand_prim),
    .cand_inst         (slice_cand_inst),
    .cand_type         (slice_cand_type),
    .cand_credit       (slice_cand_credit[1]),
    .ready_valid       (ready_valid[1]),
    .ready_flush       (ready_flush[1]),
    .ready_row         (ready_row[1*ROW_W +: ROW_W]),
    .ready_slot        (ready_slot[1*SLOT_W +: SLOT_W]),
    .ready_type        (ready_type[1*TYPE_W +: TYPE_W]),
    .ready_credit      (ready_credit[1]),
    .gather_req_valid  (gather_req_valid[1*LINK_LANES +: LINK_LANES]),
    .gather_req_row    (gather_req_row[1*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .gather_req_slot   (gather_req_slot[1*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .gather_req_credit (gather_req_credit[1*LINK_LANES +: LINK_LANES]),
    .gather_rsp_valid  (gather_rsp_valid[1*LINK_LANES +: LINK_LANES]),
    .gather_rsp_culled (gather_rsp_culled[1*LINK_LANES +: LINK_LANES]),
    .gather_rsp_dist   (gather_rsp_dist[1*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .gather_rsp_prim   (gather_rsp_prim[1*LINK_LANES*PRIM_W +: LINK_LANES*PRIM_W]),
    .gather_rsp_inst   (gather_rsp_inst[1*LINK_LANES*INST_W +: LINK_LANES*INST_W]),
    .result_valid      (result_valid[1*LINK_LANES +: LINK_LANES]),
    .result_row        (result_row[1*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .result_slot       (result_slot[1*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .result_action     (result_action[1*LINK_LANES*ACT_W +: LINK_LANES*ACT_W]),
    .result_dist       (result_dist[1*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .result_credit     (result_credit[1]),
    .hit_valid         (slice_hit_valid[1]),
    .hit_row           (slice_hit_row[1*ROW_W +: ROW_W]),
    .hit_found         (slice_hit_found[1]),
    .hit_terminated    (slice_hit_terminated[1]),
    .hit_dist          (slice_hit_dist[1*DIST_W +: DIST_W]),
    .hit_prim          (slice_hit_prim[1*PRIM_W +: PRIM_W]),
    .hit_inst          (slice_hit_inst[1*INST_W +: INST_W]),
    .hit_credit        (slice_hit_credit[1]),
    .status_init_done  (slice_init_done[1]),
    .status_cull       (slice_cull[1]),
    .status_error      (slice_error[1*ERR_W +: ERR_W])
  );

  ray_slice u_slice2 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SCAN_SLICE +: SCAN_SLICE]),
    .scan_out          (scan_out[2*SCAN_SLICE +: SCAN_SLICE]),
    .alloc_valid       (slice_alloc_valid[2]),
    .alloc_row         (slice_alloc_row),
    .alloc_max_dist    (slice_alloc_max_dist),
    .cand_valid        (slice_cand_valid[2*CAND_LANES +: CAND_LANES]),
    .cand_hit          (slice_cand_hit),
    .cand_last         (slice_cand_last),
    .cand_row          (slice_cand_row),
    .cand_dist         (slice_cand_dist),
    .cand_prim         (slice_cand_prim),
    .cand_inst         (slice_cand_inst),
    .cand_type         (slice_cand_type),
    .cand_credit       (slice_cand_credit[2]),
    .ready_valid       (ready_valid[2]),
    .ready_flush       (ready_flush[2]),
    .ready_row         (ready_row[2*ROW_W +: ROW_W]),
    .ready_slot        (ready_slot[2*SLOT_W +: SLOT_W]),
    .ready_type        (ready_type[2*TYPE_W +: TYPE_W]),
    .ready_credit      (ready_credit[2]),
    .gather_req_valid  (gather_req_valid[2*LINK_LANES +: LINK_LANES]),
    .gather_req_row    (gather_req_row[2*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .gather_req_slot   (gather_req_slot[2*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .gather_req_credit (gather_req_credit[2*LINK_LANES +: LINK_LANES]),
    .gather_rsp_valid  (gather_rsp_valid[2*LINK_LANES +: LINK_LANES]),
    .gather_rsp_culled (gather_rsp_culled[2*LINK_LANES +: LINK_LANES]),
    .gather_rsp_dist   (gather_rsp_dist[2*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .gather_rsp_prim   (gather_rsp_prim[2*LINK_LANES*PRIM_W +: LINK_LANES*PRIM_W]),
    .gather_rsp_inst   (gather_rsp_inst[2*LINK_LANES*INST_W +: LINK_LANES*INST_W]),
    .result_valid      (result_valid[2*LINK_LANES +: LINK_LANES]),
    .result_row        (result_row[2*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .result_slot       (result_slot[2*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .result_action     (result_action[2*LINK_LANES*ACT_W +: LINK_LANES*ACT_W]),
    .result_dist       (result_dist[2*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .result_credit     (result_credit[2]),
    .hit_valid         (slice_hit_valid[2]),
    .hit_row           (slice_hit_row[2*ROW_W +: ROW_W]),
    .hit_found         (slice_hit_found[2]),
    .hit_terminated    (slice_hit_terminated[2]),
    .hit_dist          (slice_hit_dist[2*DIST_W +: DIST_W]),
    .hit_prim          (slice_hit_prim[2*PRIM_W +: PRIM_W]),
    .hit_inst          (slice_hit_inst[2*INST_W +: INST_W]),
    .hit_credit        (slice_hit_credit[2]),
    .status_init_done  (slice_init_done[2]),
    .status_cull       (slice_cull[2]),
    .status_error      (slice_error[2*ERR_W +: ERR_W])
  );

  ray_slice u_slice3 (
    .core_clk          (core_clk),
    .rst_n             (slice_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SCAN_SLICE +: SCAN_SLICE]),
    .scan_out          (scan_out[3*SCAN_SLICE +: SCAN_SLICE]),
    .alloc_valid       (slice_alloc_valid[3]),
    .alloc_row         (slice_alloc_row),
    .alloc_max_dist    (slice_alloc_max_dist),
    .cand_valid        (slice_cand_valid[3*CAND_LANES +: CAND_LANES]),
    .cand_hit          (slice_cand_hit),
    .cand_last         (slice_cand_last),
    .cand_row          (slice_cand_row),
    .cand_dist         (slice_cand_dist),
    .cand_prim         (slice_cand_prim),
    .cand_inst         (slice_cand_inst),
    .cand_type         (slice_cand_type),
    .cand_credit       (slice_cand_credit[3]),
    .ready_valid       (ready_valid[3]),
    .ready_flush       (ready_flush[3]),
    .ready_row         (ready_row[3*ROW_W +: ROW_W]),
    .ready_slot        (ready_slot[3*SLOT_W +: SLOT_W]),
    .ready_type        (ready_type[3*TYPE_W +: TYPE_W]),
    .ready_credit      (ready_credit[3]),
    .gather_req_valid  (gather_req_valid[3*LINK_LANES +: LINK_LANES]),
    .gather_req_row    (gather_req_row[3*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .gather_req_slot   (gather_req_slot[3*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .gather_req_credit (gather_req_credit[3*LINK_LANES +: LINK_LANES]),
    .gather_rsp_valid  (gather_rsp_valid[3*LINK_LANES +: LINK_LANES]),
    .gather_rsp_culled (gather_rsp_culled[3*LINK_LANES +: LINK_LANES]),
    .gather_rsp_dist   (gather_rsp_dist[3*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .gather_rsp_prim   (gather_rsp_prim[3*LINK_LANES*PRIM_W +: LINK_LANES*PRIM_W]),
    .gather_rsp_inst   (gather_rsp_inst[3*LINK_LANES*INST_W +: LINK_LANES*INST_W]),
    .result_valid      (result_valid[3*LINK_LANES +: LINK_LANES]),
    .result_row        (result_row[3*LINK_LANES*ROW_W +: LINK_LANES*ROW_W]),
    .result_slot       (result_slot[3*LINK_LANES*SLOT_W +: LINK_LANES*SLOT_W]),
    .result_action     (result_action[3*LINK_LANES*ACT_W +: LINK_LANES*ACT_W]),
    .result_dist       (result_dist[3*LINK_LANES*DIST_W +: LINK_LANES*DIST_W]),
    .result_credit     (result_credit[3]),
    .hit_valid         (slice_hit_valid[3]),
    .hit_row           (slice_hit_row[3*ROW_W +: ROW_W]),
    .hit_found         (slice_hit_found[3]),
    .hit_terminated    (slice_hit_terminated[3]),
    .hit_dist          (slice_hit_dist[3*DIST_W +: DIST_W]),
    .hit_prim          (slice_hit_prim[3*PRIM_W +: PRIM_W]),
    .hit_inst          (slice_hit_inst[3*INST_W +: INST_W]),
    .hit_credit        (slice_hit_credit[3]),
    .status_init_done  (slice_init_done[3]),
    .status_cull       (slice_cull[3]),
    .status_error      (slice_error[3*ERR_W +: ERR_W])
  );

  // batch partition
  batch_partition u_batch (
    .core_clk          (core_clk),
    .rst_n             (batch_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICES*SCAN_SLICE +: SCAN_BATCH]),
    .scan_out          (scan_out[SLICES*SCAN_SLICE +: SCAN_BATCH]),
    .cfg_flush_cycles  (cfg_flush_cycles),
    .cfg_run           (run),
    .status_batch      (batch_dispatched),
    .status_error      (batch_error),
    .ready_valid       (ready_valid),
    .ready_flush       (ready_flush),
    .ready_row         (ready_row),
    .ready_slot        (ready_slot),
    .ready_type        (ready_type),
    .ready_credit      (ready_credit),
    .gather_req_valid  (gather_req_valid),
    .gather_req_row    (gather_req_row),
    .gather_req_slot   (gather_req_slot),
    .gather_req_credit (gather_req_credit),
    .gather_rsp_valid  (gather_rsp_valid),
    .gather_rsp_culled (gather_rsp_culled),
    .gather_rsp_dist   (gather_rsp_dist),
    .gather_rsp_prim   (gather_rsp_prim),
    .gather_rsp_inst   (gather_rsp_inst),
    .result_valid      (result_valid),
    .result_row        (result_row),
    .result_slot       (result_slot),
    .result_action     (result_action),
    .result_dist       (result_dist),
    .result_credit     (result_credit),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_type         (disp_type),
    .disp_first        (disp_first),
    .disp_last         (disp_last),
    .disp_lane_valid   (disp_lane_valid),
    .disp_ray          (disp_ray),
    .disp_slot         (disp_slot),
    .disp_dist         (disp_dist),
    .disp_prim         (disp_prim),
    .disp_inst         (disp_inst),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_ray           (res_ray),
    .res_slot          (res_slot),
    .res_action        (res_action),
    .res_dist          (res_dist)
  );

  // hit collector
  top_hit_collect #(
    .DEPTH (slice_pkg::HIT_CREDITS)
  ) u_hit (
    .clk                  (core_clk),
    .rst_n                (hit_rst_n),
    .scan_en              (scan_en),
    .slice_hit_valid      (slice_hit_valid),
    .slice_hit_row        (slice_hit_row),
    .slice_hit_found      (slice_hit_found),
    .slice_hit_terminated (slice_hit_terminated),
    .slice_hit_dist       (slice_hit_dist),
    .slice_hit_prim       (slice_hit_prim),
    .slice_hit_inst       (slice_hit_inst),
    .slice_hit_credit     (slice_hit_credit),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .hit_ray              (hit_ray),
    .hit_found            (hit_found),
    .hit_terminated       (hit_terminated),
    .hit_dist             (hit_dist),
    .hit_prim             (hit_prim),
    .hit_inst             (hit_inst),
    .sent                 (hit_sent)
  );

  // registers
  top_regs u_regs (
    .clk              (core_clk),
    .rst_n            (regs_rst_n),
    .access_valid     (access_valid),
    .access_address   (access_core[ACCESS_W-1 -: 10]),
    .access_write     (access_core[32]),
    .access_wdata     (access_core[31:0]),
    .access_rdata     (access_rdata_core),
    .slice_init_done  (slice_init_done),
    .slice_cull       (slice_cull),
    .slice_error      (slice_error),
    .batch_dispatched (batch_dispatched),
    .batch_error      (batch_error),
    .cand_accepted    (cand_accepted),
    .hit_sent         (hit_sent),
    .run              (run),
    .cfg_flush_cycles (cfg_flush_cycles)
  );

  // register access across the clocks
  cdc_handshake #(
    .REQ_W (ACCESS_W),
    .RSP_W (32)
  ) u_access_cdc (
    .src_clk      (fabric_clk),
    .src_rst_n    (fabric_logic_rst_n),
    .src_start    (access_start),
    .src_abort    (access_abort),
    .src_req_data (access_request),
    .src_idle     (access_idle),
    .src_done     (access_done),
    .src_rsp_data (access_rdata_fabric),
    .dst_clk      (core_clk),
    .dst_rst_n    (regs_rst_n),
    .dst_enable   (!core_busy),
    .dst_valid    (access_valid),
    .dst_req_data (access_core),
    .dst_rsp_data (access_rdata_core)
  );

  // AHB-Lite port
  top_ahb u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_logic_rst_n),
    .core_busy      (fabric_core_busy),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .access_start   (access_start),
    .access_abort   (access_abort),
    .access_request (access_request),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_rdata   (access_rdata_fabric)
  );

endmodule
