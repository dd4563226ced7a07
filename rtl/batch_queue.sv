// Ready queue and batch former. Each shader type owns two 32-handle buffers
// used in turn: one fills while the other waits for dispatch. A filling buffer
// closes (its batch is released) when it is full, when its first handle has
// waited the flush time, or when a flush marker finds its ray's handles in it.
// Markers wait in the intake, one per slice, and are searched one at a time:
// in the four cycles after a search starts no handle is taken, and every
// type's beat read port walks its filling buffer one beat at a time looking
// for the ray while the beat select waits. The buffers that hold the
// ray close in the cycle after and take no handle in it. Closed buffers are
// picked round robin over the types and read out one beat of 8 handles at a
// time.
module batch_queue
  import hs_pkg::*;
  import batch_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [FLUSH_W-1:0]              cfg_flush_cycles,

  // heads of the receiving FIFOs
  input  logic [SLICES-1:0]               head_valid,
  input  logic [SLICES-1:0]               head_flush,
  input  logic [SLICES*TYPE_W-1:0]        head_type,
  input  logic [SLICES*ROW_W-1:0]         head_row,
  input  logic [SLICES*SLOT_W-1:0]        head_slot,
  output logic [SLICES-1:0]               head_pop,

  // waiting flush markers
  input  logic [SLICES-1:0]               marker_valid,
  input  logic [SLICES*ROW_W-1:0]         marker_row,
  output logic [SLICES-1:0]               marker_take,

  // beats toward the gather sequencer
  input  logic                            beat_ready,
  output logic                            beat_load,
  output logic [DISP_LANES*HANDLE_W-1:0]  beat_handle,
  output logic [DISP_LANES-1:0]           beat_lane_valid,
  output logic [TYPE_W-1:0]               beat_type,
  output logic                            beat_final
);

  localparam int SELECT_W = 2 * BEATS;

  // buffer state
  logic [COUNT_W-1:0]   count [TYPES][2];
  logic [1:0]           closed [TYPES];
  logic [TYPES-1:0]     tail;
  logic [TYPES-1:0]     head;
  logic [FLUSH_W-1:0]   age [TYPES];
  logic [FLUSH_W-1:0]   flush_cycles;
  logic [FLUSH_W-1:0]   flush_limit;
  logic [COUNT_W-1:0]   fill [TYPES];
  logic [TYPES-1:0]     space_two;
  logic [TYPES-1:0]     space_one;
  logic [TYPES-1:0]     expire;
  logic [1:0]           free_now [TYPES];
  logic [TYPES-1:0]     writable_next;
  logic [TYPES-1:0]     space_two_next;
  logic [TYPES-1:0]     space_one_next;
  logic [1:0]           taken [TYPES];

  // intake
  logic                 reset_n;
  logic [1:0]           intake_rotate;
  logic                 search_start;
  logic [SLICE_W+ROW_W-1:0] marker_key;
  logic [TYPES-1:0]     marker_close;
  logic [SLICES-1:0]    handle_offer;
  logic [1:0]           rank [SLICES];
  logic [SLICES-1:0]    accept;
  logic [TYPES-1:0]     writable;
  logic [1:0]           space [TYPES];
  logic [TYPES-1:0]     first_valid;
  logic [TYPES-1:0]     second_valid;
  logic [HANDLE_W-1:0]  first_handle [TYPES];
  logic [HANDLE_W-1:0]  second_handle [TYPES];
  logic [TYPES-1:0]     close;

  // registered write ports
  logic [TYPES-1:0]     write_even;
  logic [TYPES-1:0]     write_odd;
  logic [HALF_INDEX_W-1:0] write_even_index [TYPES];
  logic [HALF_INDEX_W-1:0] write_odd_index [TYPES];
  logic [HANDLE_W-1:0]  write_even_handle [TYPES];
  logic [HANDLE_W-1:0]  write_odd_handle [TYPES];

  // active batch and beat select
  logic                 active_valid;
  logic [TYPE_W-1:0]    active_type;
  logic                 active_buffer;
  logic [COUNT_W-1:0]   active_count;
  logic [BEAT_W-1:0]    active_beat;
  logic [TYPE_W-1:0]    type_rotate;
  logic [TYPES-1:0]     released;
  logic                 pick_valid;
  logic [TYPE_W-1:0]    pick_type;
  logic                 select_valid;
  logic                 select_advance;
  logic [TYPE_W-1:0]    select_type;
  logic                 select_buffer;
  logic [BEAT_W-1:0]    select_beat;
  logic [DISP_LANES-1:0] select_lane_valid;
  logic                 select_final;
  logic                 next_final;
  logic [DISP_LANES*HANDLE_W-1:0] type_read [TYPES];
  logic [TYPES*SELECT_W-1:0] read_onehot;
  logic [TYPES*SELECT_W-1:0] read_onehot_next;

  // marker search
  logic                 search_busy;
  logic [BEAT_W-1:0]    search_beat;
  logic                 search_last;
  logic                 search_next;
  logic [BEAT_W-1:0]    search_beat_next;
  logic [SLICE_W+ROW_W-1:0] search_key;
  logic [TYPES-1:0]     search_found;
  logic [1:0]           search_taken [TYPES];
  logic [TYPES-1:0]     beat_hit;

  function automatic logic [HANDLE_W-1:0] head_handle(input int s);
    return {SLICE_W'(s), head_row[s*ROW_W +: ROW_W], head_slot[s*SLOT_W +: SLOT_W]};
  endfunction

  // local reset copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // tail buffer of each type; fill and space are registered copies of its count.
  // A buffer that a marker closes this cycle takes no handle, so the batch
  // holds only handles queued ahead of the marker.
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      writable[t] = !closed[t][tail[t]];
      if (marker_close[t]) begin
        space[t] = 2'd0;
      end else if (space_two[t]) begin
        space[t] = 2'd2;
      end else if (space_one[t]) begin
        space[t] = 2'd1;
      end else begin
        space[t] = 2'd0;
      end
    end
  end

  // The next search takes the first waiting marker at or after the rotating
  // slice. It is picked from registers only, so the heads of one slice never
  // wait on those of another through a marker.
  always_comb begin
    search_start = !search_busy && marker_valid != '0;
    marker_take  = '0;
    marker_key   = '0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      logic [SLICE_W-1:0] s;
      s = SLICE_W'(intake_rotate + 2'(i));
      if (marker_valid[s]) begin
        marker_take    = '0;
        marker_take[s] = search_start;
        marker_key     = {s, marker_row[s*ROW_W +: ROW_W]};
      end
    end
  end

  // Intake arbitration: up to two handles a type, and nothing while a search
  // runs. A slice with a waiting marker keeps its handles back, so the search
  // finds exactly the handles that came before its marker.
  always_comb begin
    handle_offer = head_valid & ~head_flush & ~marker_valid & {SLICES{!search_busy}};
    for (int s = 0; s < SLICES; s++) begin
      rank[s] = 2'd0;
      for (int o = 0; o < SLICES; o++) begin
        if (o != s && handle_offer[o] && head_type[o*TYPE_W +: TYPE_W] == head_type[s*TYPE_W +: TYPE_W] && 2'(o - intake_rotate) < 2'(s - intake_rotate)) begin
          rank[s] = rank[s] + 2'd1;
        end
      end
      accept[s] = handle_offer[s] && ({1'b0, rank[s]} < {1'b0, space[head_type[s*TYPE_W +: TYPE_W]]});
    end
    head_pop = accept;
  end

  // first and second handle of each type this cycle
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      first_valid[t]   = 1'b0;
      second_valid[t]  = 1'b0;
      first_handle[t]  = '0;
      second_handle[t] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (accept[s] && head_type[s*TYPE_W +: TYPE_W] == TYPE_W'(t) && rank[s] == 2'd0) begin
          first_valid[t]  = 1'b1;
          first_handle[t] = first_handle[t] | head_handle(s);
        end
        if (accept[s] && head_type[s*TYPE_W +: TYPE_W] == TYPE_W'(t) && rank[s] == 2'd1) begin
          second_valid[t]  = 1'b1;
          second_handle[t] = second_handle[t] | head_handle(s);
        end
      end
    end
  end

  // write ports: position p goes to half p[0], entry {tail, p[4:1]}
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_even <= '0;
      write_odd  <= '0;
    end else begin
      for (int t = 0; t < TYPES; t++) begin
        if (fill[t][0]) begin
          write_odd[t]  <= first_valid[t];
          write_even[t] <= second_valid[t];
        end else begin
          write_even[t] <= first_valid[t];
          write_odd[t]  <= second_valid[t];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TYPES; t++) begin
      if (fill[t][0]) begin
        write_odd_index[t]   <= {tail[t], fill[t][4:1]};
        write_odd_handle[t]  <= first_handle[t];
        write_even_index[t]  <= {tail[t], fill[t][4:1] + 4'd1};
        write_even_handle[t] <= second_handle[t];
      end else begin
        write_even_index[t]  <= {tail[t], fill[t][4:1]};
        write_even_handle[t] <= first_handle[t];
        write_odd_index[t]   <= {tail[t], fill[t][4:1]};
        write_odd_handle[t]  <= second_handle[t];
      end
    end
  end

  // release: full, flush time reached, or a marker found the ray in the buffer
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      close[t] = writable[t] && fill[t] != '0 && (fill[t] == COUNT_W'(BATCH) || expire[t] || marker_close[t]);
    end
  end

  // search schedule, beat 0 to 3 in the four cycles after the start
  assign search_last      = search_busy && search_beat == BEAT_W'(BEATS - 1);
  assign search_next      = search_start || (search_busy && !search_last);
  assign search_beat_next = search_start ? '0 : search_beat + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      search_busy <= 1'b0;
      search_beat <= '0;
    end else begin
      search_busy <= search_next;
      search_beat <= search_beat_next;
    end
  end

  // Handles taken as a search starts reach their entries a cycle after beat 0
  // is read, so their positions are left out of the compare.
  always_ff @(posedge core_clk) begin
    if (search_start) begin
      search_key <= marker_key;
      for (int t = 0; t < TYPES; t++) begin
        search_taken[t] <= close[t] ? 2'd0 : taken[t];
      end
    end
  end

  // Lane j of the beat read is queue position 8k+j. Intake waits from the
  // cycle after the start to the close, so the fill stays put during the
  // search, except that a buffer closing for another cause drops it to 0 and
  // is then skipped.
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      beat_hit[t] = 1'b0;
      for (int j = 0; j < DISP_LANES; j++) begin
        if ({1'b0, search_beat, 3'(j)} + COUNT_W'(search_taken[t]) < fill[t] && type_read[t][j*HANDLE_W+SLOT_W +: SLICE_W+ROW_W] == search_key) begin
          beat_hit[t] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      search_found <= '0;
      marker_close <= '0;
    end else begin
      if (search_busy && !search_last) begin
        search_found <= search_found | beat_hit;
      end else begin
        search_found <= '0;
      end
      marker_close <= (search_found | beat_hit) & {TYPES{search_last}};
    end
  end

  // next space from thresholds of the current fill, so the adder stays off the intake path
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      logic [1:0] closed_next;
      logic       tail_next;

      taken[t] = 2'(first_valid[t]) + 2'(second_valid[t]);
      for (int b = 0; b < 2; b++) begin
        free_now[t][b] = beat_load && select_final && select_type == TYPE_W'(t) && select_buffer == 1'(b);
        closed_next[b] = (closed[t][b] && !free_now[t][b]) || (close[t] && tail[t] == 1'(b));
      end
      tail_next        = tail[t] ^ close[t];
      writable_next[t] = !closed_next[tail_next];
      if (close[t] || !writable[t]) begin
        space_two_next[t] = writable_next[t];
        space_one_next[t] = 1'b0;
      end else begin
        space_two_next[t] = writable_next[t] && (fill[t] <= COUNT_W'(BATCH - 4) || (fill[t] == COUNT_W'(BATCH - 3) && taken[t] != 2'd2) || (fill[t] == COUNT_W'(BATCH - 2) && taken[t] == 2'd0));
        space_one_next[t] = writable_next[t] && ((fill[t] == COUNT_W'(BATCH - 3) && taken[t] == 2'd2) || (fill[t] == COUNT_W'(BATCH - 2) && taken[t] == 2'd1) || (fill[t] == COUNT_W'(BATCH - 1) && taken[t] == 2'd0));
      end
    end
  end

  // flush time, registered as it comes; 0 behaves as 1
  always_ff @(posedge core_clk) begin
    flush_cycles <= cfg_flush_cycles;
  end

  assign flush_limit = (flush_cycles == '0) ? '0 : flush_cycles - 1'b1;

  // round robin over released types
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      released[t] = closed[t][head[t]];
    end
    pick_valid = 1'b0;
    pick_type  = '0;
    for (int i = TYPES - 1; i >= 0; i--) begin
      if (released[TYPE_W'(type_rotate + TYPE_W'(i))]) begin
        pick_valid = 1'b1;
        pick_type  = TYPE_W'(type_rotate + TYPE_W'(i));
      end
    end
  end

  // beat select
  assign select_advance = !select_valid || beat_load;
  assign next_final     = (active_beat == BEAT_W'(BEATS - 1)) || ({1'b0, active_beat + 1'b1, 3'd0} >= active_count);
  assign beat_load      = select_valid && beat_ready && !search_busy;

  // buffer and batch state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int t = 0; t < TYPES; t++) begin
        count[t][0] <= '0;
        count[t][1] <= '0;
        closed[t]   <= '0;
        fill[t]     <= '0;
        age[t]      <= '0;
      end
      space_two          <= '1;
      space_one          <= '0;
      expire             <= '0;
      tail               <= '0;
      head               <= '0;
      intake_rotate      <= '0;
      type_rotate        <= '0;
      active_valid       <= 1'b0;
      active_type        <= '0;
      active_buffer      <= 1'b0;
      active_count       <= '0;
      active_beat        <= '0;
      select_valid       <= 1'b0;
      read_onehot        <= '0;
      select_type        <= '0;
      select_buffer      <= 1'b0;
      select_beat        <= '0;
      select_lane_valid  <= '0;
      select_final       <= 1'b0;
    end else begin
      intake_rotate <= intake_rotate + 2'd1;

      // fill, close and age
      space_two <= space_two_next;
      space_one <= space_one_next;
      for (int t = 0; t < TYPES; t++) begin
        if (writable[t]) begin
          count[t][tail[t]] <= fill[t] + COUNT_W'(taken[t]);
        end
        if (close[t] || !writable[t]) begin
          fill[t] <= '0;
        end else begin
          fill[t] <= fill[t] + COUNT_W'(taken[t]);
        end
        // the flush time is checked into a register, so a batch closes a cycle after its
        // first handle has waited that long
        expire[t] <= !close[t] && writable[t] && fill[t] != '0 && age[t] >= flush_limit;
        if (close[t]) begin
          tail[t]            <= !tail[t];
          closed[t][tail[t]] <= 1'b1;
        end
        if (close[t] || !writable[t] || fill[t] == '0) begin
          age[t] <= '0;
        end else if (age[t] != '1) begin
          age[t] <= age[t] + 1'b1;
        end
      end

      // a buffer is free once its final beat has been read
      if (beat_load && select_final) begin
        count[select_type][select_buffer]  <= '0;
        closed[select_type][select_buffer] <= 1'b0;
      end

      // pick the next released batch
      if (!active_valid && pick_valid) begin
        active_valid     <= 1'b1;
        active_type      <= pick_type;
        active_buffer    <= head[pick_type];
        active_count     <= count[pick_type][head[pick_type]];
        active_beat      <= '0;
        head[pick_type]  <= !head[pick_type];
        type_rotate      <= pick_type + 1'b1;
      end

      // select the next beat a cycle ahead of its read
      read_onehot <= read_onehot_next;
      if (select_advance) begin
        select_valid <= active_valid;
        if (active_valid) begin
          select_type   <= active_type;
          select_buffer <= active_buffer;
          select_beat   <= active_beat;
          select_final  <= next_final;
          for (int j = 0; j < DISP_LANES; j++) begin
            select_lane_valid[j] <= {1'b0, active_beat, 3'(j)} < active_count;
          end
          active_beat <= active_beat + 1'b1;
          if (next_final) begin
            active_valid <= 1'b0;
          end
        end
      end
    end
  end

  // The read ports serve the search while it runs, so the beat select holds
  // and the dispatched beat is read again after it. The select is kept
  // encoded and decoded into the one-hot read select.
  always_comb begin
    logic              next_valid;
    logic [TYPE_W-1:0] next_type;
    logic              next_buffer;
    logic [BEAT_W-1:0] next_beat;

    if (select_advance) begin
      next_valid  = active_valid;
      next_type   = active_type;
      next_buffer = active_buffer;
      next_beat   = active_beat;
    end else begin
      next_valid  = select_valid;
      next_type   = select_type;
      next_buffer = select_buffer;
      next_beat   = select_beat;
    end
    read_onehot_next = '0;
    if (search_next) begin
      for (int t = 0; t < TYPES; t++) begin
        read_onehot_next[{TYPE_W'(t), tail[t], search_beat_next}] = 1'b1;
      end
    end else if (next_valid) begin
      read_onehot_next[{next_type, next_buffer, next_beat}] = 1'b1;
    end
  end

  // storage, one instance per type
  for (genvar t = 0; t < TYPES; t++) begin : g_type
    batch_type_queue u_queue (
      .core_clk          (core_clk),
      .scan_en           (scan_en),
      .write_even        (write_even[t]),
      .write_even_index  (write_even_index[t]),
      .write_even_handle (write_even_handle[t]),
      .write_odd         (write_odd[t]),
      .write_odd_index   (write_odd_index[t]),
      .write_odd_handle  (write_odd_handle[t]),
      .read_select       (read_onehot[t*SELECT_W +: SELECT_W]),
      .read_handle       (type_read[t])
    );
  end

  always_comb begin
    beat_handle = '0;
    for (int t = 0; t < TYPES; t++) begin
      beat_handle = beat_handle | type_read[t];
    end
  end

  assign beat_lane_valid = select_lane_valid;
  assign beat_type       = select_type;
  assign beat_final      = select_final;

endmodule
