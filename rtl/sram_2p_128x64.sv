// Two-port 128x64 SRAM with bit write mask, one read and one write a cycle
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wmask_in  (wr_mask),
    .wdata_in  (wr_data)
  );

endmodule
