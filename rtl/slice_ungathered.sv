// Handles sent on ready_ and not yet gathered, one count per ray
module slice_ungathered
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sent,
  input  logic [ROW_W-1:0]              sent_row,
  input  logic [LINK_LANES-1:0]         gathered,
  input  logic [LINK_LANES*ROW_W-1:0]   gathered_row,
  input  logic [ROW_W-1:0]              lookup_row,
  output logic                          lookup_any
);

  logic [UNGATH_W-1:0] count [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                add;
    logic [1:0]          remove;

    assign add       = sent & (sent_row == ROW_W'(r));
    assign remove[0] = gathered[0] & (gathered_row[0 +: ROW_W] == ROW_W'(r));
    assign remove[1] = gathered[1] & (gathered_row[ROW_W +: ROW_W] == ROW_W'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[r] <= '0;
      end else begin
        count[r] <= count[r] + UNGATH_W'(add) - UNGATH_W'(remove[0]) - UNGATH_W'(remove[1]);
      end
    end
  end

  assign lookup_any = (count[lookup_row] != '0);

endmodule
