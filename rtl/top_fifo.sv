// FIFO in flops for the top's wide queues, with one clock gate per entry in place of hold muxes
module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head  = entry[read_ptr];
  assign empty = (count == '0);
  assign full  = (count == COUNT_W'(DEPTH));

endmodule
