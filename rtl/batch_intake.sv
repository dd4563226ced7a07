// Receiving side of the four ready_ links. Each link goes straight into an
// input register, then a receiving FIFO and a head register that the queue
// reads. A flush marker at the head moves at once into the slice's own marker
// register, where it waits for the queue to search for its ray, so a marker
// never waits on another slice. A marker behind an empty FIFO goes there
// straight from the input register. Handles of that slice stay behind the
// marker until its search starts. Every entry taken returns a credit.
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

  // FIFO heads toward the queue, popped there when they hold a handle
  output logic [SLICES-1:0]         head_valid,
  output logic [SLICES-1:0]         head_flush,
  output logic [SLICES*TYPE_W-1:0]  head_type,
  output logic [SLICES*ROW_W-1:0]   head_row,
  output logic [SLICES*SLOT_W-1:0]  head_slot,
  input  logic [SLICES-1:0]         head_pop,

  // one waiting flush marker per slice
  output logic [SLICES-1:0]         marker_valid,
  output logic [SLICES*ROW_W-1:0]   marker_row,
  input  logic [SLICES-1:0]         marker_take
);

  localparam int ENTRY_W = 1 + TYPE_W + ROW_W + SLOT_W;

  logic reset_n;

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic               in_valid;
    logic               in_flush;
    logic [TYPE_W-1:0]  in_type;
    logic [ROW_W-1:0]   in_row;
    logic [SLOT_W-1:0]  in_slot;
    logic               push;
    logic [ENTRY_W-1:0] push_data;
    logic [ENTRY_W-1:0] fifo_head;
    logic               fifo_empty;
    logic               fifo_push;
    logic               fifo_pop;
    logic               marker_pop;
    logic               marker_direct;
    logic               push_kept;
    logic               pop;
    logic               credit_owed;
    logic               head_free;
    logic [ENTRY_W-1:0] head;
    // credits bound the fill level, so full and count are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic               fifo_full;
    logic [$clog2(READY_DEPTH+1)-1:0] fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // input register
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        in_valid <= 1'b0;
        in_flush <= 1'b0;
      end else begin
        in_valid <= ready_valid[s];
        in_flush <= ready_flush[s];
      end
    end

    always_ff @(posedge core_clk) begin
      in_type <= ready_type[s*TYPE_W +: TYPE_W];
      in_row  <= ready_row[s*ROW_W +: ROW_W];
      in_slot <= ready_slot[s*SLOT_W +: SLOT_W];
    end

    // a flush marker is an entry of its own, with or without ready_valid
    assign push      = in_valid || in_flush;
    assign push_data = {in_flush, in_type, in_row, in_slot};

    // the head sits in its own register, filled straight from the input register when the FIFO is empty
    assign marker_pop    = head_valid[s] && head_flush[s] && !marker_valid[s];
    assign marker_direct = in_flush && fifo_empty && (!head_valid[s] || head_pop[s]) && !marker_valid[s];
    assign push_kept     = push && !marker_direct;
    assign pop           = head_pop[s] || marker_pop;
    assign head_free     = !head_valid[s] || pop;
    assign fifo_push     = push_kept && !(fifo_empty && head_free);
    assign fifo_pop      = head_free && !fifo_empty;

    fifo_sync #(
      .WIDTH (ENTRY_W),
      .DEPTH (READY_DEPTH)
    ) u_fifo (
      .clk       (core_clk),
      .rst_n     (reset_n),
      .push      (fifo_push),
      .push_data (push_data),
      .pop       (fifo_pop),
      .head      (fifo_head),
      .empty     (fifo_empty),
      .full      (fifo_full),
      .count     (fifo_count)
    );

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        head_valid[s] <= 1'b0;
      end else if (head_free) begin
        head_valid[s] <= !fifo_empty || push_kept;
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

    // waiting marker
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        marker_valid[s] <= 1'b0;
      end else if (marker_pop || marker_direct) begin
        marker_valid[s] <= 1'b1;
      end else if (marker_take[s]) begin
        marker_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (marker_pop) begin
        marker_row[s*ROW_W +: ROW_W] <= head[SLOT_W +: ROW_W];
      end else if (marker_direct) begin
        marker_row[s*ROW_W +: ROW_W] <= in_row;
      end
    end

    // One credit back per entry taken. A direct marker in the cycle of a
    // handle pop owes its credit for a cycle, when the head is empty.
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        ready_credit[s] <= 1'b0;
        credit_owed     <= 1'b0;
      end else begin
        ready_credit[s] <= pop || marker_direct || credit_owed;
        credit_owed     <= pop && marker_direct;
      end
    end
  end

endmodule
