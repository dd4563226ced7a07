// Gather responses of one slice, two banks written and read in turn
module batch_response_buffer
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // gather_rsp_ lanes of this slice, lane 0 older
  input  logic [LINK_LANES-1:0]               response_valid,
  input  logic [LINK_LANES*RESPONSE_W-1:0]    response_data,

  // bank heads, the older one in oldest_bank, and how many are held
  output logic [LINK_LANES*RESPONSE_W-1:0]    head,
  output logic                                oldest_bank,
  output logic                                hold_one,
  output logic                                hold_two,
  input  logic [1:0]                          pop_count
);

  localparam int BANK_DEPTH = RESPONSE_DEPTH / 2;
  localparam int PTR_W      = $clog2(BANK_DEPTH);
  localparam int FILL_W     = $clog2(RESPONSE_DEPTH + 1);

  logic                  reset_n;
  logic [RESPONSE_W-1:0] entry [2][BANK_DEPTH];
  logic [PTR_W-1:0]      write_ptr [2];
  logic [PTR_W-1:0]      read_ptr [2];
  logic                  write_bank;
  logic                  read_bank;
  logic [FILL_W-1:0]     fill;
  logic [1:0]            push_count;
  logic [RESPONSE_W-1:0] first_data;
  logic [RESPONSE_W-1:0] second_data;
  logic [1:0]            bank_write;
  logic [1:0]            bank_pop;
  logic [RESPONSE_W-1:0] bank_data [2];
  logic [RESPONSE_W-1:0] bank_head [2];

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // the older response goes to write_bank, the younger to the other bank
  assign push_count  = 2'(response_valid[0]) + 2'(response_valid[1]);
  assign first_data  = response_valid[0] ? response_data[0 +: RESPONSE_W] : response_data[RESPONSE_W +: RESPONSE_W];
  assign second_data = response_data[RESPONSE_W +: RESPONSE_W];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (b == int'(write_bank)) begin
        bank_write[b] = push_count != 2'd0;
        bank_data[b]  = first_data;
      end else begin
        bank_write[b] = push_count == 2'd2;
        bank_data[b]  = second_data;
      end
      if (b == int'(read_bank)) begin
        bank_pop[b] = pop_count != 2'd0;
      end else begin
        bank_pop[b] = pop_count == 2'd2;
      end
    end
  end

  // entries, one gated clock each
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic                  enable;
      logic                  entry_clk;
      logic [RESPONSE_W-1:0] entry_q;

      assign enable = bank_write[b] && (write_ptr[b] == PTR_W'(i));

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= bank_data[b];
      end

      assign entry[b][i] = entry_q;
    end

    assign bank_head[b] = entry[b][read_ptr[b]];
  end

  // pointers and fill level
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_ptr[0] <= '0;
      write_ptr[1] <= '0;
      read_ptr[0]  <= '0;
      read_ptr[1]  <= '0;
      write_bank   <= 1'b0;
      read_bank    <= 1'b0;
      fill         <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          write_ptr[b] <= write_ptr[b] + 1'b1;
        end
        if (bank_pop[b]) begin
          read_ptr[b] <= read_ptr[b] + 1'b1;
        end
      end
      write_bank <= write_bank ^ (push_count == 2'd1);
      read_bank  <= read_bank ^ (pop_count == 2'd1);
      fill       <= fill + FILL_W'(push_count) - FILL_W'(pop_count);
    end
  end

  assign head[0 +: RESPONSE_W]          = bank_head[0];
  assign head[RESPONSE_W +: RESPONSE_W] = bank_head[1];
  assign oldest_bank                    = read_bank;
  assign hold_one                       = fill != '0;
  assign hold_two                       = fill > FILL_W'(1);

endmodule
