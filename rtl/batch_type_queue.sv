// Ready queue storage of one shader type: two batch buffers in even and odd
// halves, read one beat of 8 handles at a time
module batch_type_queue
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            scan_en,

  // registered write ports, index {buffer, entry in half}
  input  logic                            write_even,
  input  logic [HALF_INDEX_W-1:0]         write_even_index,
  input  logic [HANDLE_W-1:0]             write_even_handle,
  input  logic                            write_odd,
  input  logic [HALF_INDEX_W-1:0]         write_odd_index,
  input  logic [HANDLE_W-1:0]             write_odd_handle,

  // one-hot read select, bit {buffer, beat}
  input  logic [2*BEATS-1:0]              read_select,
  output logic [DISP_LANES*HANDLE_W-1:0]  read_handle
);

  localparam int ENTRIES = 2 * HALF_ENTRIES;

  logic [HANDLE_W-1:0] even_entry [ENTRIES];
  logic [HANDLE_W-1:0] odd_entry  [ENTRIES];

  // entries, one gated clock each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic even_enable;
    logic odd_enable;
    logic even_clk;
    logic odd_clk;
    logic [HANDLE_W-1:0] even_q;
    logic [HANDLE_W-1:0] odd_q;

    assign even_enable = write_even && (write_even_index == HALF_INDEX_W'(i));
    assign odd_enable  = write_odd && (write_odd_index == HALF_INDEX_W'(i));

    clock_gate u_even_gate (
      .clk         (core_clk),
      .enable      (even_enable),
      .test_enable (scan_en),
      .gclk        (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (core_clk),
      .enable      (odd_enable),
      .test_enable (scan_en),
      .gclk        (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_q <= write_even_handle;
    end

    always_ff @(posedge odd_clk) begin
      odd_q <= write_odd_handle;
    end

    assign even_entry[i] = even_q;
    assign odd_entry[i]  = odd_q;
  end

  // beat read, lane 2m from the even half and lane 2m+1 from the odd half
  always_comb begin
    read_handle = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        for (int m = 0; m < DISP_LANES / 2; m++) begin
          read_handle[(2*m)*HANDLE_W +: HANDLE_W] |= {HANDLE_W{read_select[b*BEATS+k]}} & even_entry[b*HALF_ENTRIES + k*(DISP_LANES/2) + m];
          read_handle[(2*m+1)*HANDLE_W +: HANDLE_W] |= {HANDLE_W{read_select[b*BEATS+k]}} & odd_entry[b*HALF_ENTRIES + k*(DISP_LANES/2) + m];
        end
      end
    end
  end

endmodule
