// Beat assembly and the disp_ edge FIFO. A beat takes a storage entry when its
// handles leave the queue, so gathers run only for beats that have room. Gather
// responses fill the oldest unassembled entry, lane by lane, and a culled lane is
// cleared and turned into a drop. Entries are then judged in order: an entry
// with no lane left is discarded, and a beat only learns that it is the last
// of its batch when the next beat of that batch has been judged, so a beat may
// wait unresolved in the output register until then.
module batch_dispatch
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // beat from the queue
  input  logic                                    beat_load,
  input  logic [DISP_LANES*HANDLE_W-1:0]          beat_handle,
  input  logic [DISP_LANES-1:0]                   beat_lane_valid,
  input  logic [TYPE_W-1:0]                       beat_type,
  input  logic                                    beat_final,
  output logic                                    store_room,

  // gather responses
  input  logic [SLICES*LINK_LANES*RESPONSE_W-1:0] response_head,
  input  logic [SLICES-1:0]                       response_bank,
  input  logic [SLICES-1:0]                       response_one,
  input  logic [SLICES-1:0]                       response_two,
  output logic [SLICES*2-1:0]                     response_pop,

  // drops toward the result router, entry 0 older
  input  logic [SLICES-1:0]                       drop_busy,
  output logic [SLICES*LINK_LANES-1:0]            drop_valid,
  output logic [SLICES*LINK_LANES*ROW_W-1:0]      drop_row,
  output logic [SLICES*LINK_LANES*SLOT_W-1:0]     drop_slot,

  // dispatch port
  output logic                                    disp_valid,
  input  logic                                    disp_ready,
  output logic [TYPE_W-1:0]                       disp_type,
  output logic                                    disp_first,
  output logic                                    disp_last,
  output logic [DISP_LANES-1:0]                   disp_lane_valid,
  output logic [DISP_LANES*RAY_W-1:0]             disp_ray,
  output logic [DISP_LANES*SLOT_W-1:0]            disp_slot,
  output logic [DISP_LANES*DIST_W-1:0]            disp_dist,
  output logic [DISP_LANES*PRIM_W-1:0]            disp_prim,
  output logic [DISP_LANES*INST_W-1:0]            disp_inst,
  output logic                                    status_batch
);

  logic                   reset_n;

  // storage entries
  logic [HANDLE_W-1:0]    store_handle [STORE_BEATS][DISP_LANES];
  logic [TYPE_W-1:0]      store_type [STORE_BEATS];
  logic [PAYLOAD_W-1:0]   store_payload [STORE_BEATS][DISP_LANES];
  logic [STORE_BEATS-1:0] used;
  logic [STORE_BEATS-1:0] assembled;
  logic [STORE_BEATS-1:0] evaluated;
  logic [STORE_BEATS-1:0] resolved;
  logic [STORE_BEATS-1:0] empty;
  logic [STORE_BEATS-1:0] first;
  logic [STORE_BEATS-1:0] last;
  logic [STORE_BEATS-1:0] final_beat;
  logic [DISP_LANES-1:0]  lane_valid [STORE_BEATS];
  logic [DISP_LANES-1:0]  lane_ok [STORE_BEATS];
  logic [STORE_W-1:0]     write_ptr;
  logic [STORE_W-1:0]     assemble_ptr;
  logic [STORE_W-1:0]     evaluate_ptr;
  logic [STORE_W-1:0]     read_ptr;
  logic [STORE_W:0]       used_count;

  // assembler, a registered copy of the entry being filled
  logic                   assemble_valid;
  logic                   assemble_done;
  logic [DISP_LANES-1:0]  assemble_pending;
  logic [SLICE_W-1:0]     lane_slice [DISP_LANES];
  logic [DISP_LANES-1:0]  first_lane [SLICES];
  logic [DISP_LANES-1:0]  second_lane [SLICES];
  logic [SLICES-1:0]      take_first;
  logic [SLICES-1:0]      take_second;
  logic [DISP_LANES-1:0]  take;
  logic [RESPONSE_W-1:0]  lane_response [DISP_LANES];
  logic [DISP_LANES-1:0]  bank_select [SLICES][2];
  logic [SLICES-1:0]      older_culled;
  logic [SLICES-1:0]      younger_culled;

  // judging and batch boundaries
  logic                   evaluate_go;
  logic                   evaluate_nonempty;
  logic                   evaluate_final;
  logic                   resolve_prev;
  logic                   resolve_last;
  logic                   prev_valid;
  logic [STORE_W-1:0]     prev_ptr;
  logic                   prev_in_output;
  logic                   batch_open;

  // output register
  logic                   output_valid;
  logic                   output_resolved;
  logic                   output_last;
  logic                   output_last_next;
  logic                   output_valid_next;
  logic                   output_resolved_next;
  logic                   head_ready;
  logic                   head_discard;
  logic                   output_load;
  logic                   output_send;
  logic                   head_bypass;
  logic                   pop;

  function automatic logic [STORE_W-1:0] next_ptr(input logic [STORE_W-1:0] ptr);
    return (ptr == STORE_W'(STORE_BEATS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign store_room = used_count != (STORE_W+1)'(STORE_BEATS);

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // handle fields, written when the beat leaves the queue
  for (genvar e = 0; e < STORE_BEATS; e++) begin : g_store
    logic                handle_clk;
    logic [HANDLE_W-1:0] handle_q [DISP_LANES];
    logic [TYPE_W-1:0]   type_q;

    clock_gate u_handle_gate (
      .clk         (core_clk),
      .enable      (beat_load && write_ptr == STORE_W'(e)),
      .test_enable (scan_en),
      .gclk        (handle_clk)
    );

    always_ff @(posedge handle_clk) begin
      for (int j = 0; j < DISP_LANES; j++) begin
        handle_q[j] <= beat_handle[j*HANDLE_W +: HANDLE_W];
      end
      type_q <= beat_type;
    end

    assign store_handle[e] = handle_q;
    assign store_type[e]   = type_q;

    // payload fields, written lane by lane from the responses
    for (genvar j = 0; j < DISP_LANES; j++) begin : g_lane
      logic                 payload_clk;
      logic [PAYLOAD_W-1:0] payload_q;

      clock_gate u_payload_gate (
        .clk         (core_clk),
        .enable      (take[j] && assemble_ptr == STORE_W'(e)),
        .test_enable (scan_en),
        .gclk        (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        payload_q <= lane_response[j][PAYLOAD_W-1:0];
      end

      assign store_payload[e][j] = payload_q;
    end
  end

  // assembler: each slice fills its two lowest pending lanes from its two oldest responses
  always_comb begin
    assemble_done = assemble_valid && assemble_pending == '0;
    take = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [DISP_LANES-1:0] waiting;
      logic [DISP_LANES-1:0] rest;

      for (int j = 0; j < DISP_LANES; j++) begin
        waiting[j] = assemble_pending[j] && lane_slice[j] == SLICE_W'(s);
      end
      first_lane[s]  = waiting & (~waiting + 1'b1);
      rest           = waiting & ~first_lane[s];
      second_lane[s] = rest & (~rest + 1'b1);
      take_first[s]  = !drop_busy[s] && response_one[s] && waiting != '0;
      take_second[s] = !drop_busy[s] && response_two[s] && rest != '0;
      response_pop[2*s +: 2] = 2'(take_first[s]) + 2'(take_second[s]);
      take = take | ({DISP_LANES{take_first[s]}} & first_lane[s]) | ({DISP_LANES{take_second[s]}} & second_lane[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      assemble_valid   <= 1'b0;
      assemble_pending <= '0;
    end else if (!assemble_valid) begin
      assemble_valid   <= used[assemble_ptr] && !assembled[assemble_ptr];
      assemble_pending <= (used[assemble_ptr] && !assembled[assemble_ptr]) ? lane_valid[assemble_ptr] : '0;
    end else if (assemble_done) begin
      assemble_valid   <= 1'b0;
    end else begin
      assemble_pending <= assemble_pending & ~take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!assemble_valid) begin
      for (int j = 0; j < DISP_LANES; j++) begin
        lane_slice[j] <= store_handle[assemble_ptr][j][HANDLE_W-1 -: SLICE_W];
      end
    end
  end

  // lane crossbar from the bank heads; the first lane of a slice reads its older bank
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < DISP_LANES; j++) begin
        bank_select[s][0][j] = response_bank[s] ? second_lane[s][j] : first_lane[s][j];
        bank_select[s][1][j] = response_bank[s] ? first_lane[s][j] : second_lane[s][j];
      end
      older_culled[s]   = response_head[(2*s+int'(response_bank[s]))*RESPONSE_W + RESPONSE_W - 1];
      younger_culled[s] = response_head[(2*s+int'(!response_bank[s]))*RESPONSE_W + RESPONSE_W - 1];
    end
    for (int j = 0; j < DISP_LANES; j++) begin
      lane_response[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < 2; b++) begin
          lane_response[j] = lane_response[j] | ({RESPONSE_W{bank_select[s][b][j]}} & response_head[(2*s+b)*RESPONSE_W +: RESPONSE_W]);
        end
      end
    end
  end

  // drops for culled lanes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic                culled_first;
      logic                culled_second;
      logic [HANDLE_W-1:0] first_handle;
      logic [HANDLE_W-1:0] second_handle;

      culled_first  = take_first[s] && older_culled[s];
      culled_second = take_second[s] && younger_culled[s];
      first_handle  = '0;
      second_handle = '0;
      for (int j = 0; j < DISP_LANES; j++) begin
        first_handle  = first_handle | ({HANDLE_W{first_lane[s][j]}} & store_handle[assemble_ptr][j]);
        second_handle = second_handle | ({HANDLE_W{second_lane[s][j]}} & store_handle[assemble_ptr][j]);
      end
      drop_valid[2*s]   = culled_first || culled_second;
      drop_valid[2*s+1] = culled_first && culled_second;
      if (culled_first) begin
        drop_row[(2*s)*ROW_W +: ROW_W]    = first_handle[SLOT_W +: ROW_W];
        drop_slot[(2*s)*SLOT_W +: SLOT_W] = first_handle[0 +: SLOT_W];
      end else begin
        drop_row[(2*s)*ROW_W +: ROW_W]    = second_handle[SLOT_W +: ROW_W];
        drop_slot[(2*s)*SLOT_W +: SLOT_W] = second_handle[0 +: SLOT_W];
      end
      drop_row[(2*s+1)*ROW_W +: ROW_W]    = second_handle[SLOT_W +: ROW_W];
      drop_slot[(2*s+1)*SLOT_W +: SLOT_W] = second_handle[0 +: SLOT_W];
    end
  end

  // judge the oldest assembled entry
  always_comb begin
    evaluate_go       = used[evaluate_ptr] && !evaluated[evaluate_ptr] && (assembled[evaluate_ptr] || (assemble_done && assemble_ptr == evaluate_ptr));
    evaluate_nonempty = (lane_valid[evaluate_ptr] & lane_ok[evaluate_ptr]) != '0;
    evaluate_final    = final_beat[evaluate_ptr];
    resolve_prev      = evaluate_go && prev_valid && (evaluate_nonempty || evaluate_final);
    resolve_last      = !evaluate_nonempty;
  end

  // output register handshake
  always_comb begin
    head_ready           = used[read_ptr] && evaluated[read_ptr];
    head_discard         = head_ready && empty[read_ptr];
    output_send          = output_valid && output_resolved && disp_ready;
    output_load          = head_ready && !empty[read_ptr] && (!output_valid || output_send);
    pop                  = head_discard || output_load;
    head_bypass          = resolve_prev && !prev_in_output && prev_ptr == read_ptr;
    output_valid_next    = output_load || (output_valid && !output_send);
    if (output_load) begin
      output_resolved_next = resolved[read_ptr] || head_bypass;
      output_last_next     = head_bypass ? resolve_last : last[read_ptr];
    end else begin
      output_resolved_next = output_resolved || (resolve_prev && prev_in_output);
      output_last_next     = (resolve_prev && prev_in_output) ? resolve_last : output_last;
    end
  end

  // entry state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      used           <= '0;
      assembled      <= '0;
      evaluated      <= '0;
      resolved       <= '0;
      empty          <= '0;
      first          <= '0;
      last           <= '0;
      final_beat     <= '0;
      for (int e = 0; e < STORE_BEATS; e++) begin
        lane_valid[e] <= '0;
        lane_ok[e]    <= '0;
      end
      write_ptr      <= '0;
      assemble_ptr   <= '0;
      evaluate_ptr   <= '0;
      read_ptr       <= '0;
      used_count     <= '0;
      prev_valid     <= 1'b0;
      prev_ptr       <= '0;
      prev_in_output <= 1'b0;
      batch_open     <= 1'b0;
    end else begin
      // load
      if (beat_load) begin
        used[write_ptr]       <= 1'b1;
        assembled[write_ptr]  <= 1'b0;
        evaluated[write_ptr]  <= 1'b0;
        resolved[write_ptr]   <= 1'b0;
        empty[write_ptr]      <= 1'b0;
        first[write_ptr]      <= 1'b0;
        last[write_ptr]       <= 1'b0;
        final_beat[write_ptr] <= beat_final;
        lane_valid[write_ptr] <= beat_lane_valid;
        write_ptr             <= next_ptr(write_ptr);
      end

      // assemble
      for (int j = 0; j < DISP_LANES; j++) begin
        if (take[j]) begin
          lane_ok[assemble_ptr][j] <= !lane_response[j][RESPONSE_W-1];
        end
      end
      if (assemble_done) begin
        assembled[assemble_ptr] <= 1'b1;
        assemble_ptr            <= next_ptr(assemble_ptr);
      end

      // judge
      if (evaluate_go) begin
        evaluated[evaluate_ptr] <= 1'b1;
        evaluate_ptr            <= next_ptr(evaluate_ptr);
        if (evaluate_nonempty) begin
          first[evaluate_ptr] <= !batch_open;
          if (evaluate_final) begin
            resolved[evaluate_ptr] <= 1'b1;
            last[evaluate_ptr]     <= 1'b1;
          end
        end else begin
          empty[evaluate_ptr]    <= 1'b1;
          resolved[evaluate_ptr] <= 1'b1;
        end
        if (resolve_prev && !prev_in_output) begin
          resolved[prev_ptr] <= 1'b1;
          last[prev_ptr]     <= resolve_last;
        end
        if (evaluate_nonempty) begin
          prev_valid <= !evaluate_final;
          prev_ptr   <= evaluate_ptr;
        end else if (evaluate_final) begin
          prev_valid <= 1'b0;
        end
        if (evaluate_final) begin
          batch_open <= 1'b0;
        end else if (evaluate_nonempty) begin
          batch_open <= 1'b1;
        end
      end

      // the unresolved beat of a batch may move on into the output register
      if (resolve_prev) begin
        prev_in_output <= 1'b0;
      end else if (output_load && prev_valid && prev_ptr == read_ptr) begin
        prev_in_output <= 1'b1;
      end

      // leave
      if (pop) begin
        used[read_ptr] <= 1'b0;
        read_ptr       <= next_ptr(read_ptr);
      end
      used_count <= used_count + (STORE_W+1)'(beat_load) - (STORE_W+1)'(pop);
    end
  end

  // Output register state. The port flops below drive only their ports, so
  // the handshake and the batch count use these copies, kept apart in synthesis.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      output_valid    <= 1'b0;
      output_resolved <= 1'b0;
      output_last     <= 1'b0;
      status_batch    <= 1'b0;
    end else begin
      output_valid    <= output_valid_next;
      output_resolved <= output_resolved_next;
      output_last     <= output_last_next;
      status_batch    <= output_send && output_last;
    end
  end

  // Port flops. disp_valid takes the reset a stage early, from the partition
  // edge, so that the port is quiet a cycle sooner after rst_n falls.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= output_valid_next && output_resolved_next;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      disp_first      <= 1'b0;
      disp_last       <= 1'b0;
      disp_lane_valid <= '0;
      disp_type       <= '0;
    end else begin
      disp_last <= output_last_next;
      if (output_load) begin
        disp_first      <= first[read_ptr];
        disp_lane_valid <= lane_valid[read_ptr] & lane_ok[read_ptr];
        disp_type       <= store_type[read_ptr];
      end
    end
  end

  for (genvar j = 0; j < DISP_LANES; j++) begin : g_output_lane
    logic              lane_clk;
    logic [RAY_W-1:0]  ray_q;
    logic [SLOT_W-1:0] slot_q;
    logic [DIST_W-1:0] dist_q;
    logic [PRIM_W-1:0] prim_q;
    logic [INST_W-1:0] inst_q;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      ray_q  <= {store_handle[read_ptr][j][SLOT_W +: ROW_W], store_handle[read_ptr][j][HANDLE_W-1 -: SLICE_W]};
      slot_q <= store_handle[read_ptr][j][0 +: SLOT_W];
      dist_q <= store_payload[read_ptr][j][PRIM_W+INST_W +: DIST_W];
      prim_q <= store_payload[read_ptr][j][INST_W +: PRIM_W];
      inst_q <= store_payload[read_ptr][j][0 +: INST_W];
    end

    assign disp_ray[j*RAY_W +: RAY_W]    = ray_q;
    assign disp_slot[j*SLOT_W +: SLOT_W] = slot_q;
    assign disp_dist[j*DIST_W +: DIST_W] = dist_q;
    assign disp_prim[j*PRIM_W +: PRIM_W] = prim_q;
    assign disp_inst[j*INST_W +: INST_W] = inst_q;
  end

endmodule
