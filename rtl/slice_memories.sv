// Slice SRAMs: ray record, pending distances and candidate payloads, with gather ports
module slice_memories
  import hs_pkg::*;
  import slice_pkg::*;
(
  input  logic                        clk,

  // record, update pipeline only
  input  logic                        record_rd_en,
  input  logic [ROW_W-1:0]            record_rd_row,
  output logic [REC_WORDS*64-1:0]     record_rd_data,
  input  logic                        record_wr_en,
  input  logic [ROW_W-1:0]            record_wr_row,
  input  logic [REC_WORDS*64-1:0]     record_wr_data,

  // distances, update pipeline
  input  logic                        dist_rd_en,
  input  logic [ROW_W-1:0]            dist_rd_row,
  output logic [PAIRS*64-1:0]         dist_rd_data,
  input  logic [PAIRS-1:0]            dist_wr_en,
  input  logic [ROW_W-1:0]            dist_wr_row,
  input  logic [PAIRS*64-1:0]         dist_wr_mask,
  input  logic [PAIRS*64-1:0]         dist_wr_data,

  // payloads, update pipeline
  input  logic                        payload_en,
  input  logic                        payload_wr,
  input  logic [PAIR_W-1:0]           payload_bank,
  input  logic [ROW_W:0]              payload_addr,
  input  logic [63:0]                 payload_wr_data,
  output logic [PAIRS*64-1:0]         payload_rd_data,

  // gathers, one per pair, only in cycles without an update read
  input  logic [PAIRS-1:0]            gather_en,
  input  logic [PAIRS*ROW_W-1:0]      gather_row,
  input  logic [PAIRS-1:0]            gather_half
);

  // record words
  for (genvar w = 0; w < REC_WORDS; w++) begin : g_record
    sram_2p_128x64 u_record (
      .clk     (clk),
      .rd_en   (record_rd_en),
      .rd_addr (record_rd_row),
      .rd_data (record_rd_data[w * 64 +: 64]),
      .wr_en   (record_wr_en),
      .wr_addr (record_wr_row),
      .wr_mask ('1),
      .wr_data (record_wr_data[w * 64 +: 64])
    );
  end

  // distance pair k and payload bank k serve slots 2k and 2k+1
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic              update_payload;
    logic              dist_read;
    logic [ROW_W-1:0]  dist_addr;
    logic              payload_read_en;
    logic [ROW_W:0]    payload_read_addr;

    assign update_payload = payload_en & (payload_bank == PAIR_W'(k));
    assign dist_read      = dist_rd_en | gather_en[k];
    assign dist_addr      = dist_rd_en ? dist_rd_row : gather_row[k * ROW_W +: ROW_W];

    sram_2p_128x64 u_dist (
      .clk     (clk),
      .rd_en   (dist_read),
      .rd_addr (dist_addr),
      .rd_data (dist_rd_data[k * 64 +: 64]),
      .wr_en   (dist_wr_en[k]),
      .wr_addr (dist_wr_row),
      .wr_mask (dist_wr_mask[k * 64 +: 64]),
      .wr_data (dist_wr_data[k * 64 +: 64])
    );

    assign payload_read_en   = update_payload | gather_en[k];
    assign payload_read_addr = update_payload ? payload_addr : {gather_row[k * ROW_W +: ROW_W], gather_half[k]};

    sram_1p_256x64 u_payload (
      .clk     (clk),
      .en      (payload_read_en),
      .wr_en   (update_payload & payload_wr),
      .addr    (payload_read_addr),
      .wr_data (payload_wr_data),
      .rd_data (payload_rd_data[k * 64 +: 64])
    );
  end

endmodule
