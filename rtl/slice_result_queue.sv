// Receiving queue for results and drops: two writes and one read a cycle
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

  output logic                          head_valid,
  output logic [ROW_W-1:0]              head_row,
  output logic [SLOT_W-1:0]             head_slot,
  output logic [ACT_W-1:0]              head_action,
  output logic [DIST_W-1:0]             head_dist,
  input  logic                          pop
);

  localparam int ENTRY_W = ROW_W + SLOT_W + ACT_W + DIST_W;
  localparam int PTR_W   = $clog2(RESULT_DEPTH);
  localparam int COUNT_W = $clog2(RESULT_DEPTH + 1);

  logic [ENTRY_W-1:0] entry [RESULT_DEPTH];
  logic [ENTRY_W-1:0] lane_data [LINK_LANES];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_ptr_second;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(RESULT_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  for (genvar l = 0; l < LINK_LANES; l++) begin : g_lane
    assign lane_data[l] = {result_row[l * ROW_W +: ROW_W], result_slot[l * SLOT_W +: SLOT_W], result_action[l * ACT_W +: ACT_W], result_dist[l * DIST_W +: DIST_W]};
  end

  assign write_ptr_second = result_valid[0] ? step(write_ptr) : write_ptr;

  // each entry is clocked only when written
  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;

    assign take_first  = result_valid[0] & (write_ptr == PTR_W'(i));
    assign take_second = result_valid[1] & (write_ptr_second == PTR_W'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= take_first ? lane_data[0] : lane_data[1];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      count         <= '0;
      result_credit <= 1'b0;
    end else begin
      if (result_valid[1]) begin
        write_ptr <= step(write_ptr_second);
      end else begin
        write_ptr <= write_ptr_second;
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count         <= count + COUNT_W'(result_valid[0]) + COUNT_W'(result_valid[1]) - COUNT_W'(pop);
      result_credit <= pop;
    end
  end

  assign head_valid = (count != '0);
  assign {head_row, head_slot, head_action, head_dist} = entry[read_ptr];

endmodule
