// Payload gather: request queue, pair arbitration behind the update pipeline, responses in order
module slice_gather
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,

  // requests, request 0 older than request 1
  input  logic [LINK_LANES-1:0]         req_valid,
  input  logic [LINK_LANES*ROW_W-1:0]   req_row,
  input  logic [LINK_LANES*SLOT_W-1:0]  req_slot,
  output logic [LINK_LANES-1:0]         req_credit,

  // SRAM ports, free only when the update pipeline reads no distances
  input  logic                          update_busy,
  output logic [PAIRS-1:0]              mem_en,
  output logic [PAIRS*ROW_W-1:0]        mem_row,
  output logic [PAIRS-1:0]              mem_half,
  input  logic [PAIRS*64-1:0]           dist_rd_data,
  input  logic [PAIRS*64-1:0]           payload_rd_data,

  // one ungathered handle less for each issued request, a cycle after the issue
  output logic [LINK_LANES-1:0]         issued,
  output logic [LINK_LANES*ROW_W-1:0]   issued_row,

  // responses, in request order
  output logic [LINK_LANES-1:0]         rsp_valid,
  output logic [LINK_LANES-1:0]         rsp_culled,
  output logic [LINK_LANES*DIST_W-1:0]  rsp_dist,
  output logic [LINK_LANES*PRIM_W-1:0]  rsp_prim,
  output logic [LINK_LANES*INST_W-1:0]  rsp_inst
);

  localparam int ENTRY_W = ROW_W + SLOT_W;
  localparam int PTR_W   = $clog2(GATHER_DEPTH);
  localparam int COUNT_W = $clog2(GATHER_DEPTH + 1);

  logic [ENTRY_W-1:0] entry [GATHER_DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_ptr_second;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   read_ptr_second;
  logic [COUNT_W-1:0] count;

  logic [ENTRY_W-1:0] head [LINK_LANES];
  logic [ROW_W-1:0]   head_row [LINK_LANES];
  logic [SLOT_W-1:0]  head_slot [LINK_LANES];
  logic [PAIR_W-1:0]  head_pair [LINK_LANES];
  logic [LINK_LANES-1:0] issue;

  logic [LINK_LANES-1:0] pending_valid;
  logic [PAIR_W-1:0]     pending_pair [LINK_LANES];
  logic [LINK_LANES-1:0] pending_half;
  logic [ROW_W-1:0]      pending_row [LINK_LANES];

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(GATHER_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // queue writes, lane 0 first
  assign write_ptr_second = req_valid[0] ? step(write_ptr) : write_ptr;

  always_ff @(posedge clk) begin
    for (int i = 0; i < GATHER_DEPTH; i++) begin
      if (req_valid[0] & (write_ptr == PTR_W'(i))) begin
        entry[i] <= {req_row[0 +: ROW_W], req_slot[0 +: SLOT_W]};
      end else if (req_valid[1] & (write_ptr_second == PTR_W'(i))) begin
        entry[i] <= {req_row[ROW_W +: ROW_W], req_slot[SLOT_W +: SLOT_W]};
      end
    end
  end

  // two oldest requests
  assign read_ptr_second = step(read_ptr);
  assign head[0] = entry[read_ptr];
  assign head[1] = entry[read_ptr_second];

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_head
    assign head_row[l]  = head[l][SLOT_W +: ROW_W];
    assign head_slot[l] = head[l][0 +: SLOT_W];
    assign head_pair[l] = PAIR_W'(head_slot[l] >> 1);
  end

  // the younger request goes along only in another pair
  assign issue[0] = run & ~update_busy & (count != '0);
  assign issue[1] = issue[0] & (count > COUNT_W'(1)) & (head_pair[1] != head_pair[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (req_valid[1]) begin
        write_ptr <= step(write_ptr_second);
      end else begin
        write_ptr <= write_ptr_second;
      end
      if (issue[1]) begin
        read_ptr <= step(read_ptr_second);
      end else if (issue[0]) begin
        read_ptr <= read_ptr_second;
      end
      count <= count + COUNT_W'(req_valid[0]) + COUNT_W'(req_valid[1]) - COUNT_W'(issue[0]) - COUNT_W'(issue[1]);
    end
  end

  // SRAM addresses
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      mem_en[k] = 1'b0;
      mem_row[k * ROW_W +: ROW_W] = head_row[0];
      mem_half[k] = head_slot[0][0];
      if (issue[0] & (head_pair[0] == PAIR_W'(k))) begin
        mem_en[k] = 1'b1;
      end else if (issue[1] & (head_pair[1] == PAIR_W'(k))) begin
        mem_en[k] = 1'b1;
        mem_row[k * ROW_W +: ROW_W] = head_row[1];
        mem_half[k] = head_slot[1][0];
      end
    end
  end

  assign issued     = pending_valid;
  assign issued_row = {pending_row[1], pending_row[0]};

  // read data arrives one cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      req_credit    <= '0;
      rsp_valid     <= '0;
    end else begin
      pending_valid <= issue;
      req_credit    <= issue;
      rsp_valid     <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      pending_pair[l] <= head_pair[l];
      pending_half[l] <= head_slot[l][0];
      pending_row[l]  <= head_row[l];
    end
  end

  // responses, culled when the distance reads all ones
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINK_LANES; l++) begin
      rsp_dist[l * DIST_W +: DIST_W]   <= dist_rd_data[pending_pair[l] * 64 + pending_half[l] * DIST_W +: DIST_W];
      rsp_culled[l]                    <= &dist_rd_data[pending_pair[l] * 64 + pending_half[l] * DIST_W +: DIST_W];
      rsp_prim[l * PRIM_W +: PRIM_W]   <= payload_rd_data[pending_pair[l] * 64 +: PRIM_W];
      rsp_inst[l * INST_W +: INST_W]   <= payload_rd_data[pending_pair[l] * 64 + PRIM_W +: INST_W];
    end
  end

endmodule
