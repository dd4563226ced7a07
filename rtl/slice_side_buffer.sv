// Operations parked behind a ray with every slot busy.
// An entry leaves through the held register once it is the oldest
// entry of its ray and, for an insert, a slot of the ray has been freed
// since it was parked. Entries of other rays leave in any order.
module slice_side_buffer
  import hs_pkg::*;
  import slice_pkg::*;
#(
  localparam int INDEX_W = $clog2(SIDE_DEPTH),
  localparam int ROOM_W  = $clog2(SIDE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // new entry from the held register
  input  logic                  park,
  input  slice_op_t             park_op,
  input  logic                  park_wait,
  input  logic                  park_flush,
  output logic [ROOM_W-1:0]     free_count,

  // ray lookup for the next operation
  input  logic [ROW_W-1:0]      match_row,
  output logic                  match,

  // oldest ready entry, lent to the next queue
  output logic                  pick_valid,
  output slice_op_t             pick_op,
  output logic [INDEX_W-1:0]    pick_index,
  input  logic                  borrow,

  // the lent entry is issued, or comes back to wait again
  input  logic                  release_entry,
  input  logic                  give_back,
  input  logic                  give_back_wait,
  input  logic                  give_back_flush,
  input  logic [INDEX_W-1:0]    lent_index,

  // flush markers owed for newly blocked rays
  output logic                  flush_valid,
  output logic [ROW_W-1:0]      flush_row,
  input  logic                  flush_taken,

  // slots freed for a ray
  input  logic                  wake,
  input  logic [ROW_W-1:0]      wake_row
);

  slice_op_t             entry [SIDE_DEPTH];
  logic [ROW_W-1:0]      entry_row [SIDE_DEPTH];
  logic [SIDE_DEPTH-1:0] valid;
  logic [SIDE_DEPTH-1:0] lent;
  logic [SIDE_DEPTH-1:0] waiting;
  logic [SIDE_DEPTH-1:0] flush;
  logic [SIDE_DEPTH-1:0] older [SIDE_DEPTH];

  logic [SIDE_DEPTH-1:0] free_onehot;
  logic [SIDE_DEPTH-1:0] place;
  logic [SIDE_DEPTH-1:0] same_row;
  logic [SIDE_DEPTH-1:0] woken;
  logic [SIDE_DEPTH-1:0] ready;
  logic [SIDE_DEPTH-1:0] pick_onehot;
  logic [SIDE_DEPTH-1:0] flush_onehot;
  logic [SIDE_DEPTH-1:0] leaving;
  logic [SIDE_DEPTH-1:0] lent_onehot;

  // lowest free entry takes a new operation
  assign free_onehot = ~valid & (valid + 1'b1);

  always_comb begin
    free_count = ROOM_W'(SIDE_DEPTH);
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      free_count = free_count - ROOM_W'(valid[i]);
    end
  end
  assign place       = park ? free_onehot : '0;

  for (genvar i = 0; i < SIDE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign same_row[i]    = valid[i] & (entry_row[i] == park_op.row);
    assign woken[i]       = wake & (entry_row[i] == wake_row);
    assign ready[i]       = valid[i] & ~lent[i] & ~waiting[i] & ~(|older[i]);
    assign lent_onehot[i] = (lent_index == INDEX_W'(i));
    assign leaving[i]     = release_entry & lent_onehot[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (place[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    slice_op_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= park_op;
    end

    assign entry[i]     = stored;
    assign entry_row[i] = stored.row;
  end

  // ray lookup, without an entry issued this cycle
  always_comb begin
    match = 1'b0;
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      match = match | (valid[i] & ~leaving[i] & (entry_row[i] == match_row));
    end
  end

  // oldest ready entry and oldest owed flush, lowest index first
  assign pick_onehot  = ready & (~ready + 1'b1);
  assign pick_valid   = |ready;
  assign flush_onehot = (valid & flush) & (~(valid & flush) + 1'b1);
  assign flush_valid  = |(valid & flush);

  always_comb begin
    pick_op    = '0;
    pick_index = '0;
    flush_row  = '0;
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      if (pick_onehot[i]) begin
        pick_op    = entry[i];
        pick_index = INDEX_W'(i);
      end
      if (flush_onehot[i]) begin
        flush_row = entry_row[i];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= '0;
      lent    <= '0;
      waiting <= '0;
      flush   <= '0;
      for (int i = 0; i < SIDE_DEPTH; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SIDE_DEPTH; i++) begin
        if (place[i]) begin
          valid[i]   <= 1'b1;
          lent[i]    <= 1'b0;
          waiting[i] <= park_wait;
          flush[i]   <= park_flush;
          older[i]   <= same_row & ~leaving;
        end else begin
          if (leaving[i]) begin
            valid[i] <= 1'b0;
            flush[i] <= 1'b0;
          end else if (give_back & lent_onehot[i]) begin
            flush[i] <= give_back_flush;
          end else if (flush_taken & flush_onehot[i]) begin
            flush[i] <= 1'b0;
          end
          if (borrow & pick_onehot[i]) begin
            lent[i] <= 1'b1;
          end else if ((release_entry | give_back) & lent_onehot[i]) begin
            lent[i] <= 1'b0;
          end
          if (give_back & lent_onehot[i]) begin
            waiting[i] <= give_back_wait;
          end else if (woken[i]) begin
            waiting[i] <= 1'b0;
          end
          older[i] <= older[i] & ~leaving;
        end
      end
    end
  end

endmodule
