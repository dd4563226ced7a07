// Receiving FIFOs of the four ready_ links, with registered heads, and their credit return
module batch_intake
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  // ready_ links
  input  logic [SLICES-1:0]         ready_valid,
  input  logic [SLICES-1:0]         ready_flush,
  input  logic [SLICES*ROW_W-1:0]   ready_row,
  input  logic [SLICES*SLOT_W-1:0]  ready_slot,
  input  logic [SLICES*TYPE_W-1:0]  ready_type,
  output logic [SLICES-1:0]         ready_credit,

  // FIFO heads toward the queue
  output logic [SLICES-1:0]         head_valid,
  output logic [SLICES-1:0]         head_flush,
  output logic [SLICES*TYPE_W-1:0]  head_type,
  output logic [SLICES*ROW_W-1:0]   head_row,
  output logic [SLICES*SLOT_W-1:0]  head_slot,
  input  logic [SLICES-1:0]         head_pop
);

  localparam int ENTRY_W = 1 + TYPE_W + ROW_W + SLOT_W;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic               push;
    logic [ENTRY_W-1:0] push_data;
    logic [ENTRY_W-1:0] fifo_head;
    logic               fifo_empty;
    logic               fifo_push;
    logic               fifo_pop;
    logic               head_free;
    logic [ENTRY_W-1:0] head;
    // credits bound the fill level, so full and count are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic               fifo_full;
    logic [$clog2(READY_DEPTH+1)-1:0] fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // a flush marker is an entry of its own, with or without ready_valid
    assign push      = ready_valid[s] || ready_flush[s];
    assign push_data = {ready_flush[s], ready_type[s*TYPE_W +: TYPE_W], ready_row[s*ROW_W +: ROW_W], ready_slot[s*SLOT_W +: SLOT_W]};

    // the head sits in its own register, filled straight from the link when the FIFO is empty
    assign head_free = !head_valid[s] || head_pop[s];
    assign fifo_push = push && !(fifo_empty && head_free);
    assign fifo_pop  = head_free && !fifo_empty;

    fifo_sync #(
      .WIDTH (ENTRY_W),
      .DEPTH (READY_DEPTH)
    ) u_fifo (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .push      (fifo_push),
      .push_data (push_data),
      .pop       (fifo_pop),
      .head      (fifo_head),
      .empty     (fifo_empty),
      .full      (fifo_full),
      .count     (fifo_count)
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
      end else if (head_free) begin
        head_valid[s] <= !fifo_empty || push;
      end
    end

    always_ff @(posedge core_clk) begin
      if (head_free) begin
        head <= fifo_empty ? push_data : fifo_head;
      end
    end

    assign head_flush[s]                  = head[ENTRY_W-1];
    assign head_type[s*TYPE_W +: TYPE_W]  = head[ROW_W+SLOT_W +: TYPE_W];
    assign head_row[s*ROW_W +: ROW_W]     = head[SLOT_W +: ROW_W];
    assign head_slot[s*SLOT_W +: SLOT_W]  = head[0 +: SLOT_W];

    // one credit back per entry taken from the head
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ready_credit[s] <= 1'b0;
      end else begin
        ready_credit[s] <= head_pop[s];
      end
    end
  end

endmodule
