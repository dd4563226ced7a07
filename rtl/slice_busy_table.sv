// Busy slots of every ray, set when an insert is admitted and cleared when stage 4 frees them
module slice_busy_table
  import hs_pkg::*;
(
  input  logic                clk,
  input  logic [ROW_W-1:0]    lookup_row,
  output logic [PENDING-1:0]  lookup_busy,
  input  logic                set,
  input  logic [ROW_W-1:0]    set_row,
  input  logic [PENDING-1:0]  set_slot,
  input  logic                clear,
  input  logic [ROW_W-1:0]    clear_row,
  input  logic [PENDING-1:0]  clear_slots
);

  // no reset: the sweep after reset clears every row through the free path
  logic [PENDING-1:0] busy [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [PENDING-1:0] add;
    logic [PENDING-1:0] remove;

    assign add    = (set & (set_row == ROW_W'(r))) ? set_slot : '0;
    assign remove = (clear & (clear_row == ROW_W'(r))) ? clear_slots : '0;

    always_ff @(posedge clk) begin
      busy[r] <= (busy[r] | add) & ~remove;
    end
  end

  assign lookup_busy = busy[lookup_row];

endmodule
