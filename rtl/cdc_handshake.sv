// Four-phase request and acknowledge between two asynchronous clocks
//
// The source holds its request word in flops and raises req; the destination sees req through
// a two-stage synchronizer, copies the held word into its own flops, answers with a response
// word and raises ack. The source sees ack through its own synchronizer, takes the response and
// drops req, and a new request waits until ack is seen low again. Both words cross unsynchronized
// and are only sampled while the synchronized control says they are stable.
module cdc_handshake #(
  parameter int REQ_W = 8,
  parameter int RSP_W = 8
) (
  // source domain
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,
  input  logic             src_abort,
  input  logic [REQ_W-1:0] src_req_data,
  output logic             src_idle,
  output logic             src_done,
  output logic [RSP_W-1:0] src_rsp_data,

  // destination domain
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_enable,
  output logic             dst_valid,
  output logic [REQ_W-1:0] dst_req_data,
  input  logic [RSP_W-1:0] dst_rsp_data
);

  logic             req;
  logic [REQ_W-1:0] req_hold;
  logic             ack;
  logic [RSP_W-1:0] rsp_hold;
  logic             ack_seen;
  logic             req_seen;

  // source side
  // The acknowledge synchronizer resets to 1, so after a source reset no request is raised
  // before ack has really been seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign src_idle     = !req && !ack_seen;
  assign src_done     = req && ack_seen;
  assign src_rsp_data = rsp_hold;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req <= 1'b0;
    end else if (src_start && src_idle) begin
      req <= 1'b1;
    end else if (src_done || src_abort) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start && src_idle) begin
      req_hold <= src_req_data;
    end
  end

  // destination side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= req_seen && !ack && !dst_valid && dst_enable;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (req_seen && !ack && !dst_valid && dst_enable) begin
      dst_req_data <= req_hold;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
    end else if (dst_valid) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      rsp_hold <= dst_rsp_data;
    end
  end

endmodule
