// Gather requests for the beat in the request register, and the response
// buffers. Each slice gets up to two requests a cycle, lowest lane first, and
// only while it has a request credit and a response entry for each one, so a
// response always finds room.
module batch_gather
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // beat from the queue
  input  logic                                    beat_load,
  input  logic [DISP_LANES*HANDLE_W-1:0]          beat_handle,
  input  logic [DISP_LANES-1:0]                   beat_lane_valid,
  output logic                                    request_idle,

  // gather_req_ links
  output logic [SLICES*LINK_LANES-1:0]            gather_req_valid,
  output logic [SLICES*LINK_LANES*ROW_W-1:0]      gather_req_row,
  output logic [SLICES*LINK_LANES*SLOT_W-1:0]     gather_req_slot,
  input  logic [SLICES*LINK_LANES-1:0]            gather_req_credit,

  // gather_rsp_ links
  input  logic [SLICES*LINK_LANES-1:0]            gather_rsp_valid,
  input  logic [SLICES*LINK_LANES-1:0]            gather_rsp_culled,
  input  logic [SLICES*LINK_LANES*DIST_W-1:0]     gather_rsp_dist,
  input  logic [SLICES*LINK_LANES*PRIM_W-1:0]     gather_rsp_prim,
  input  logic [SLICES*LINK_LANES*INST_W-1:0]     gather_rsp_inst,

  // responses toward the assembler, bank heads of each slice
  output logic [SLICES*LINK_LANES*RESPONSE_W-1:0] response_head,
  output logic [SLICES-1:0]                       response_bank,
  output logic [SLICES-1:0]                       response_one,
  output logic [SLICES-1:0]                       response_two,
  input  logic [SLICES*2-1:0]                     response_pop
);

  localparam int RESERVE_W = $clog2(RESPONSE_DEPTH + 1);

  logic                  reset_n;
  logic [HANDLE_W-1:0]   request_handle [DISP_LANES];
  logic [DISP_LANES-1:0] request_todo;
  logic [DISP_LANES-1:0] issued;
  logic [CREDIT_W-1:0]   credit [SLICES];
  logic [SLICES*LINK_LANES-1:0] credit_return;
  logic [RESERVE_W-1:0]  reserved [SLICES];
  logic [1:0]            issue_count [SLICES];
  logic [SLICES-1:0]     issue_first;
  logic [SLICES-1:0]     issue_second;
  logic [DISP_LANES-1:0] first_lane [SLICES];
  logic [DISP_LANES-1:0] second_lane [SLICES];
  logic [HANDLE_W-1:0]   first_handle [SLICES];
  logic [HANDLE_W-1:0]   second_handle [SLICES];

  assign request_idle = request_todo == '0;

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // two lowest waiting lanes of each slice
  always_comb begin
    issued = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [DISP_LANES-1:0] waiting;
      logic [DISP_LANES-1:0] rest;
      logic [CREDIT_W-1:0]   room;

      for (int j = 0; j < DISP_LANES; j++) begin
        waiting[j] = request_todo[j] && request_handle[j][HANDLE_W-1 -: SLICE_W] == SLICE_W'(s);
      end
      first_lane[s]  = waiting & (~waiting + 1'b1);
      rest           = waiting & ~first_lane[s];
      second_lane[s] = rest & (~rest + 1'b1);

      room            = CREDIT_W'(RESPONSE_DEPTH) - CREDIT_W'(reserved[s]);
      issue_first[s]  = waiting != '0 && credit[s] != '0 && room != '0;
      issue_second[s] = rest != '0 && credit[s] > CREDIT_W'(1) && room > CREDIT_W'(1);
      issue_count[s]  = 2'(issue_first[s]) + 2'(issue_second[s]);
      if (issue_first[s]) begin
        issued = issued | first_lane[s];
      end
      if (issue_second[s]) begin
        issued = issued | second_lane[s];
      end
    end
  end

  // request register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_todo <= '0;
    end else if (beat_load) begin
      request_todo <= beat_lane_valid;
    end else begin
      request_todo <= request_todo & ~issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_load) begin
      for (int j = 0; j < DISP_LANES; j++) begin
        request_handle[j] <= beat_handle[j*HANDLE_W +: HANDLE_W];
      end
    end
  end

  // request outputs, entry 0 older
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      gather_req_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        gather_req_valid[2*s]   <= issue_first[s];
        gather_req_valid[2*s+1] <= issue_second[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      first_handle[s]  = '0;
      second_handle[s] = '0;
      for (int j = 0; j < DISP_LANES; j++) begin
        first_handle[s]  = first_handle[s] | ({HANDLE_W{first_lane[s][j]}} & request_handle[j]);
        second_handle[s] = second_handle[s] | ({HANDLE_W{second_lane[s][j]}} & request_handle[j]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      gather_req_row[(2*s)*ROW_W +: ROW_W]      <= first_handle[s][SLOT_W +: ROW_W];
      gather_req_slot[(2*s)*SLOT_W +: SLOT_W]   <= first_handle[s][0 +: SLOT_W];
      gather_req_row[(2*s+1)*ROW_W +: ROW_W]    <= second_handle[s][SLOT_W +: ROW_W];
      gather_req_slot[(2*s+1)*SLOT_W +: SLOT_W] <= second_handle[s][0 +: SLOT_W];
    end
  end

  // request credits and reserved response entries
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit[s]   <= CREDIT_W'(GATHER_CREDITS);
        reserved[s] <= '0;
      end
      credit_return <= '0;
    end else begin
      credit_return <= gather_req_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit[s]   <= credit[s] + CREDIT_W'(credit_return[2*s]) + CREDIT_W'(credit_return[2*s+1]) - CREDIT_W'(issue_count[s]);
        reserved[s] <= reserved[s] + RESERVE_W'(issue_count[s]) - RESERVE_W'(response_pop[2*s +: 2]);
      end
    end
  end

  // response buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_response
    logic [LINK_LANES*RESPONSE_W-1:0] data;

    for (genvar q = 0; q < LINK_LANES; q++) begin : g_lane
      localparam int L = 2 * s + q;

      assign data[q*RESPONSE_W +: RESPONSE_W] = {gather_rsp_culled[L], gather_rsp_dist[L*DIST_W +: DIST_W], gather_rsp_prim[L*PRIM_W +: PRIM_W], gather_rsp_inst[L*INST_W +: INST_W]};
    end

    batch_response_buffer u_buffer (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .response_valid (gather_rsp_valid[2*s +: 2]),
      .response_data  (data),
      .head           (response_head[(2*s)*RESPONSE_W +: LINK_LANES*RESPONSE_W]),
      .oldest_bank    (response_bank[s]),
      .hold_one       (response_one[s]),
      .hold_two       (response_two[s]),
      .pop_count      (response_pop[2*s +: 2])
    );
  end

endmodule
