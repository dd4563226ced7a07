// Result router. Rows of eight res_ lanes are written straight into a
// receiving FIFO, and res_ready is set from its fill level a cycle ahead.
// From the head row each slice takes its two lowest unsent lanes a cycle under
// its result_ credits, merged with the drops that the assembler sends back.
// Each row also keeps a lane mask per slice, and the head row's masks sit in
// their own register, so the router does not decode ray IDs behind the FIFO.
module batch_result
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_run,

  // result port
  input  logic [RES_LANES-1:0]                res_valid,
  output logic                                res_ready,
  input  logic [RES_LANES*RAY_W-1:0]          res_ray,
  input  logic [RES_LANES*SLOT_W-1:0]         res_slot,
  input  logic [RES_LANES*ACT_W-1:0]          res_action,
  input  logic [RES_LANES*DIST_W-1:0]         res_dist,

  // drops from the assembler, taken only while not busy
  input  logic [SLICES*LINK_LANES-1:0]        drop_valid,
  input  logic [SLICES*LINK_LANES*ROW_W-1:0]  drop_row,
  input  logic [SLICES*LINK_LANES*SLOT_W-1:0] drop_slot,
  output logic [SLICES-1:0]                   drop_busy,

  // result_ links
  output logic [SLICES*LINK_LANES-1:0]        result_valid,
  output logic [SLICES*LINK_LANES*ROW_W-1:0]  result_row,
  output logic [SLICES*LINK_LANES*SLOT_W-1:0] result_slot,
  output logic [SLICES*LINK_LANES*ACT_W-1:0]  result_action,
  output logic [SLICES*LINK_LANES*DIST_W-1:0] result_dist,
  input  logic [SLICES-1:0]                   result_credit,

  output logic                                status_error
);

  localparam int PTR_W   = $clog2(RES_DEPTH);
  localparam int LEVEL_W = $clog2(RES_DEPTH + 1);
  localparam int DROP_W  = ROW_W + SLOT_W;

  logic                  reset_n;
  logic                  run;
  logic                  accept;
  logic                  accept_next;

  // receiving FIFO
  logic [RESULT_W-1:0]   row_lane [RES_DEPTH][RES_LANES];
  logic [RES_LANES-1:0]  row_mask [RES_DEPTH][SLICES];
  logic [RES_LANES-1:0]  in_mask [SLICES];
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [LEVEL_W-1:0]    count;
  logic                  push;
  logic [RES_LANES-1:0]  legal;
  logic [RES_LANES-1:0]  illegal;
  logic [RESULT_W-1:0]   in_lane [RES_LANES];

  // head row, lanes still to send for each slice
  logic [RES_LANES-1:0]  head_wait [SLICES];
  logic [RES_LANES-1:0]  sent [SLICES];
  logic [RES_LANES-1:0]  follow [SLICES];
  logic [PTR_W-1:0]      follow_ptr;
  logic                  head_pop;

  // per slice
  logic [CREDIT_W-1:0]   credit [SLICES];
  logic [SLICES-1:0]     credit_return;
  logic [1:0]            drop_count [SLICES];
  logic [DROP_W-1:0]     drop_entry [SLICES][LINK_LANES];
  logic [SLICES-1:0]     favor_drop;
  logic [1:0]            send_count [SLICES];
  logic [1:0]            drop_send [SLICES];
  logic [SLICES-1:0]     drop_mode;
  logic [SLICES-1:0]     contested;
  logic [RES_LANES-1:0]  first_lane [SLICES];
  logic [RES_LANES-1:0]  second_lane [SLICES];
  logic [RESULT_W-1:0]   first_result [SLICES];
  logic [RESULT_W-1:0]   second_result [SLICES];

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // input lanes, action 3 is discarded
  always_comb begin
    for (int i = 0; i < RES_LANES; i++) begin
      illegal[i] = res_valid[i] && res_action[i*ACT_W +: ACT_W] == ACT_DROP;
      legal[i]   = res_valid[i] && res_action[i*ACT_W +: ACT_W] != ACT_DROP;
      in_lane[i] = {res_ray[i*RAY_W + SLICE_W +: ROW_W], res_slot[i*SLOT_W +: SLOT_W], res_action[i*ACT_W +: ACT_W], res_dist[i*DIST_W +: DIST_W]};
      for (int s = 0; s < SLICES; s++) begin
        in_mask[s][i] = legal[i] && res_ray[i*RAY_W +: SLICE_W] == SLICE_W'(s);
      end
    end
    push = accept && res_valid != '0;
  end

  for (genvar r = 0; r < RES_DEPTH; r++) begin : g_row
    logic                row_clk;
    logic [RESULT_W-1:0] row_q [RES_LANES];

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && write_ptr == PTR_W'(r)),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int i = 0; i < RES_LANES; i++) begin
        row_q[i] <= in_lane[i];
      end
    end

    assign row_lane[r] = row_q;
  end

  // head row: each slice picks its two lowest unsent lanes. A row leaves in the
  // cycle after its last lane was sent, which keeps the pop off the send logic.
  always_comb begin
    head_pop = count != '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [RES_LANES-1:0] rest;
      logic [1:0]           cap;
      logic [1:0]           results;

      first_lane[s]  = head_wait[s] & (~head_wait[s] + 1'b1);
      rest           = head_wait[s] & ~first_lane[s];
      second_lane[s] = rest & (~rest + 1'b1);

      first_result[s]  = '0;
      second_result[s] = '0;
      for (int i = 0; i < RES_LANES; i++) begin
        first_result[s]  = first_result[s] | ({RESULT_W{first_lane[s][i]}} & row_lane[read_ptr][i]);
        second_result[s] = second_result[s] | ({RESULT_W{second_lane[s][i]}} & row_lane[read_ptr][i]);
      end

      if (credit[s] > CREDIT_W'(1)) begin
        cap = 2'd2;
      end else begin
        cap = 2'(credit[s]);
      end
      if (rest != '0) begin
        results = 2'd2;
      end else if (head_wait[s] != '0) begin
        results = 2'd1;
      end else begin
        results = 2'd0;
      end

      // drops and results take turns when both wait
      contested[s] = drop_count[s] != '0 && head_wait[s] != '0;
      drop_mode[s] = drop_count[s] != '0 && (head_wait[s] == '0 || favor_drop[s]);
      sent[s]      = '0;
      if (drop_mode[s]) begin
        drop_send[s]  = (cap < drop_count[s]) ? cap : drop_count[s];
        send_count[s] = drop_send[s];
      end else begin
        drop_send[s]  = 2'd0;
        send_count[s] = (cap < results) ? cap : results;
        if (send_count[s] != 2'd0) begin
          sent[s] = sent[s] | first_lane[s];
        end
        if (send_count[s] == 2'd2) begin
          sent[s] = sent[s] | second_lane[s];
        end
      end
      if (head_wait[s] != '0) begin
        head_pop = 1'b0;
      end
    end
  end

  // lanes of the row that becomes the head next
  always_comb begin
    follow_ptr = read_ptr + 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (count > LEVEL_W'(1)) begin
        follow[s] = row_mask[follow_ptr][s];
      end else begin
        follow[s] = accept ? in_mask[s] : '0;
      end
    end
  end

  // FIFO state and res_ready
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int r = 0; r < RES_DEPTH; r++) begin
        for (int s = 0; s < SLICES; s++) begin
          row_mask[r][s] <= '0;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        head_wait[s] <= '0;
      end
      write_ptr    <= '0;
      read_ptr     <= '0;
      count        <= '0;
      status_error <= 1'b0;
    end else begin
      if (push) begin
        row_mask[write_ptr] <= in_mask;
        write_ptr           <= write_ptr + 1'b1;
      end
      if (head_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (count == '0) begin
          head_wait[s] <= accept ? in_mask[s] : '0;
        end else if (head_pop) begin
          head_wait[s] <= follow[s];
        end else begin
          head_wait[s] <= head_wait[s] & ~sent[s];
        end
      end
      count        <= count + LEVEL_W'(push) - LEVEL_W'(head_pop);
      status_error <= accept && illegal != '0;
    end
  end

  // ready only if a row taken now and one taken next cycle both fit
  assign accept_next = run && ({1'b0, count} + (LEVEL_W+1)'(accept) < (LEVEL_W+1)'(RES_DEPTH));

  // res_ready drives only its port, and accept is its copy for the FIFO
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      run    <= 1'b0;
      accept <= 1'b0;
    end else begin
      run    <= cfg_run;
      accept <= accept_next;
    end
  end

  // The port takes the reset a stage early, from the partition edge, so that
  // it falls a cycle sooner after rst_n. It cannot rise before the FIFO is
  // out of reset, because run is still low then.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= accept_next;
    end
  end

  // drop registers and credits
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLICES; s++) begin
        drop_count[s] <= '0;
        credit[s]     <= CREDIT_W'(RESULT_CREDITS);
      end
      credit_return <= '0;
      favor_drop    <= '0;
    end else begin
      credit_return <= result_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit[s] + CREDIT_W'(credit_return[s]) - CREDIT_W'(send_count[s]);
        if (drop_valid[2*s]) begin
          drop_count[s] <= 2'(drop_valid[2*s]) + 2'(drop_valid[2*s+1]);
        end else if (drop_send[s] == drop_count[s]) begin
          drop_count[s] <= '0;
        end else if (drop_send[s] != 2'd0) begin
          drop_count[s] <= drop_count[s] - 2'd1;
        end
        if (contested[s] && send_count[s] != 2'd0) begin
          favor_drop[s] <= !favor_drop[s];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (drop_valid[2*s]) begin
        drop_entry[s][0] <= {drop_row[(2*s)*ROW_W +: ROW_W], drop_slot[(2*s)*SLOT_W +: SLOT_W]};
        drop_entry[s][1] <= {drop_row[(2*s+1)*ROW_W +: ROW_W], drop_slot[(2*s+1)*SLOT_W +: SLOT_W]};
      end else if (drop_send[s] == 2'd1) begin
        drop_entry[s][0] <= drop_entry[s][1];
      end
    end
  end

  // result_ outputs, entry 0 older
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        result_valid[2*s]   <= send_count[s] != 2'd0;
        result_valid[2*s+1] <= send_count[s] == 2'd2;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (drop_mode[s]) begin
        result_row[(2*s)*ROW_W +: ROW_W]      <= drop_entry[s][0][SLOT_W +: ROW_W];
        result_slot[(2*s)*SLOT_W +: SLOT_W]   <= drop_entry[s][0][0 +: SLOT_W];
        result_action[(2*s)*ACT_W +: ACT_W]   <= ACT_DROP;
        result_dist[(2*s)*DIST_W +: DIST_W]   <= DIST_CULLED;
        result_row[(2*s+1)*ROW_W +: ROW_W]    <= drop_entry[s][1][SLOT_W +: ROW_W];
        result_slot[(2*s+1)*SLOT_W +: SLOT_W] <= drop_entry[s][1][0 +: SLOT_W];
        result_action[(2*s+1)*ACT_W +: ACT_W] <= ACT_DROP;
        result_dist[(2*s+1)*DIST_W +: DIST_W] <= DIST_CULLED;
      end else begin
        result_row[(2*s)*ROW_W +: ROW_W]      <= first_result[s][ACT_W+DIST_W+SLOT_W +: ROW_W];
        result_slot[(2*s)*SLOT_W +: SLOT_W]   <= first_result[s][ACT_W+DIST_W +: SLOT_W];
        result_action[(2*s)*ACT_W +: ACT_W]   <= first_result[s][DIST_W +: ACT_W];
        result_dist[(2*s)*DIST_W +: DIST_W]   <= first_result[s][0 +: DIST_W];
        result_row[(2*s+1)*ROW_W +: ROW_W]    <= second_result[s][ACT_W+DIST_W+SLOT_W +: ROW_W];
        result_slot[(2*s+1)*SLOT_W +: SLOT_W] <= second_result[s][ACT_W+DIST_W +: SLOT_W];
        result_action[(2*s+1)*ACT_W +: ACT_W] <= second_result[s][DIST_W +: ACT_W];
        result_dist[(2*s+1)*DIST_W +: DIST_W] <= second_result[s][0 +: DIST_W];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      drop_busy[s] = drop_count[s] != '0;
    end
  end

endmodule
