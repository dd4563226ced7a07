// Any-hit and intersection shader scheduler, top level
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

endmodule
