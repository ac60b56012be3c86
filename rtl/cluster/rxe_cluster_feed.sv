// Feed of one tile: beat lanes, byte serializer, class table and the tile's swap timing.
module rxe_cluster_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         tile_reset_n,
  output logic         tile_rst_n,

  // BEATS
  input  logic         beat_valid,
  input  logic         beat_lane,
  input  logic         beat_marker,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_keep,
  output logic         slot_freed,

  // SWAPS
  input  logic         swap_pending,
  input  logic         launch,
  input  logic [8:0]   launch_flow,
  input  logic         launch_clear,
  output logic         swap_ready,
  output logic         swap_confirm,
  output logic         swap_cancel,
  output logic         drained,

  // CLASS TABLE WRITES
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_data,

  // TILE
  output logic         cv_valid,
  input  logic         cv_ready,
  output logic [27:0]  cv_class,
  output logic         ctx_start,
  output logic         ctx_clear,
  output logic [8:0]   ctx_flow,
  input  logic         ctx_idle,
  input  logic         rpt_empty
);

  // Pool of four beats shared by the two lanes
  logic [3:0]       slot_valid;
  logic [3:0]       slot_lane;
  logic [3:0]       slot_marker;
  logic [3:0][1:0]  slot_position;   // place in its lane, 0 at the head
  logic [3:0][7:0]  slot_keep;       // bytes not yet serialized
  logic [3:0]       slot_last;       // at most one byte left
  logic [3:0][63:0] slot_data;
  logic [3:0]       slot_clk;
  logic             head_lane;
  logic [3:0]       head_hit;
  logic             head_any;
  logic             head_marker;
  logic [7:0]       head_keep;
  logic [63:0]      head_data;
  logic [3:0]       free_slot;
  logic [3:0]       push_slot;
  logic [2:0]       beat_lane_count;
  logic [3:0]       head_lane_slots;
  logic             head_lane_empty_next;
  logic [3:0]       head_rest;       // slots of the current lane that stay after this cycle
  logic             head_beat_in;    // a beat of the current lane arrives this cycle
  logic             rest_last;       // the one slot that stays holds a single byte after this cycle
  logic             one_byte_next;   // the current lane holds a single byte after this cycle
  logic             request;         // the swap may start: at most one byte of the lane is left
  logic [1:0]       beat_position;

  // Serializer
  logic [7:0]       byte_select;
  logic [7:0]       keep_rest;
  logic [7:0]       next_byte;
  logic             take_byte;
  logic             pop;

  // Byte pipeline: address, memory read, skid and output register
  logic             a_valid;
  logic [7:0]       a_byte;
  logic             a_free;
  logic             a_valid_next;
  logic             b_valid;
  logic             r_valid;
  logic             r_valid_next;
  logic [27:0]      r_class;
  logic             r_load;
  logic             r_clk;
  logic             c_load;
  logic             c_clk;
  logic             c_valid;
  logic             c_valid_next;
  logic             c_space;
  logic             out_full;
  logic             issue;
  logic             taken;
  logic [31:0]      table_word;

  // Swap timing
  logic             window;
  logic             old_remaining;
  logic             final_byte;
  logic             gate;
  logic             local_clear;
  logic             pending_clear;
  logic [8:0]       pending_flow;
  logic [2:0]       since_start;
  logic             drain_condition;
  logic             drain_seen;

  // Checks
  logic [2:0]       request_history; // request in the last three cycles, [2] the earliest
  logic             taken_previous;
  logic             window_taken;
  logic             stall_armed;

  // TILE RESET PIPELINE, SECOND STAGE
  always_ff @(posedge clk) begin
    tile_rst_n <= tile_reset_n;
  end

  // POOL HEAD
  always_comb begin
    head_keep = 8'd0;
    head_data = 64'd0;
    beat_lane_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      head_hit[i] = slot_valid[i] & (slot_lane[i] == head_lane) & (slot_position[i] == 2'd0);
      head_keep = head_keep | (slot_keep[i] & {8{head_hit[i]}});
      head_data = head_data | (slot_data[i] & {64{head_hit[i]}});
      beat_lane_count = beat_lane_count + {2'd0, slot_valid[i] & (slot_lane[i] == beat_lane)};
      head_lane_slots[i] = slot_lane[i] == head_lane;
    end
  end

  assign head_any = head_hit != 4'd0;
  assign head_marker = (head_hit & slot_marker) != 4'd0;

  // SERIALIZER
  // Bytes are taken in ascending order and bytes with TKEEP 0 are skipped.
  assign byte_select = head_keep & (~head_keep + 8'd1);
  assign keep_rest = head_keep & ~byte_select;

  always_comb begin
    next_byte = 8'd0;
    for (int k = 0; k < 8; k++) begin
      next_byte = next_byte | (head_data[8*k +: 8] & {8{byte_select[k]}});
    end
  end

  assign take_byte = head_any & ~head_marker & a_free;
  // The last byte of a beat is flagged when the slot is written, so that the pop does not wait for
  // the byte select and the rest of the keep mask.
  assign pop = (take_byte & ((head_hit & slot_last) != 4'd0)) | local_clear;

  // POOL WRITE
  // The dispatcher sends a beat only against a credit, so a slot is always free.
  assign free_slot = ~slot_valid & (slot_valid + 4'd1);
  assign push_slot = free_slot & {4{beat_valid}};
  assign beat_position = beat_lane_count[1:0] - {1'b0, pop & (beat_lane == head_lane)};
  assign head_rest = slot_valid & head_lane_slots & ~(head_hit & {4{pop}});
  assign head_beat_in = beat_valid & (beat_lane == head_lane);
  assign head_lane_empty_next = (head_rest == 4'd0) & ~head_beat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= (slot_valid & ~(head_hit & {4{pop}})) | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_slot[i]) begin
        slot_lane[i] <= beat_lane;
        slot_marker[i] <= beat_marker;
        slot_position[i] <= beat_position;
        slot_keep[i] <= beat_keep;
        slot_last[i] <= (beat_keep & (beat_keep - 8'd1)) == 8'd0;
      end else begin
        if (pop && slot_valid[i] && slot_lane[i] == head_lane && !head_hit[i]) begin
          slot_position[i] <= slot_position[i] - 2'd1;
        end
        if (take_byte && head_hit[i]) begin
          slot_keep[i] <= keep_rest;
          slot_last[i] <= (keep_rest & (keep_rest - 8'd1)) == 8'd0;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (push_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clk[i]) begin
      data <= beat_data;
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= pop;
    end
  end

  // BYTE PIPELINE
  // B, R and C hold at most two bytes, so a read result always finds a register
  // in the cycle it appears.
  assign taken = cv_valid & cv_ready;
  assign out_full = (b_valid & r_valid) | (b_valid & c_valid) | (r_valid & c_valid);
  assign issue = a_valid & (~out_full | taken);
  assign a_free = ~a_valid | issue;
  assign a_valid_next = a_free ? take_byte : a_valid;
  assign c_space = ~c_valid | taken;
  assign c_valid_next = c_space ? (r_valid | b_valid) : c_valid;
  assign r_valid_next = c_space ? (r_valid & b_valid) : (r_valid | b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      cv_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      b_valid <= issue;
      r_valid <= r_valid_next;
      c_valid <= c_valid_next;
      cv_valid <= c_valid_next & ~gate;
    end
  end

  always_ff @(posedge clk) begin
    if (a_free && take_byte) begin
      a_byte <= next_byte;
    end
  end

  assign r_load = b_valid & (~c_space | r_valid);
  assign c_load = c_space & (r_valid | b_valid);

  rxe_clkgate u_skid_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_class <= table_word[27:0];
  end

  rxe_clkgate u_class_gate (
    .clk         (clk),
    .enable      (c_load),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    cv_class <= (r_class & {28{r_valid}}) | (table_word[27:0] & {28{~r_valid}});
  end

  // CLASS TABLE
  rxe_sram_256x32 u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (issue | table_write),
    .write      (table_write),
    .address    (table_write ? table_address : a_byte),
    .write_data (table_data),
    .read_data  (table_word)
  );

  // FINAL BYTE GATE
  // While a swap waits, the last byte of the current flow stays in C and is shown
  // to the tile only in the cycle after the launch (t0+1), so that it updates in
  // cycle s exactly and the stall is exactly six update slots.
  assign old_remaining = c_valid_next | r_valid_next | issue | a_valid_next | ~head_lane_empty_next;
  assign final_byte = ~r_valid_next & ~issue & ~a_valid_next & head_lane_empty_next;
  assign gate = swap_pending & final_byte & ~launch;

  // SWAP LAUNCH AND OUTCOME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 1'b0;
      swap_confirm <= 1'b0;
      swap_cancel <= 1'b0;
    end else begin
      window <= launch;
      swap_confirm <= window & ~old_remaining;
      swap_cancel <= window & old_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      pending_flow <= launch_flow;
      pending_clear <= launch_clear;
    end
  end

  // A clear marker at the head of the current lane loads zeros once every
  // earlier byte has been taken; it needs no swap channel.
  assign local_clear = head_marker & ~a_valid & ~b_valid & ~r_valid & ~c_valid
                     & ~launch & ~window & ~swap_confirm & (since_start == 3'd7);

  // CONTEXT SWAP PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lane <= 1'b0;
      ctx_start <= 1'b0;
      ctx_clear <= 1'b0;
      ctx_flow <= 9'd0;
      since_start <= 3'd7;
    end else begin
      head_lane <= head_lane ^ swap_confirm;
      ctx_start <= swap_confirm | local_clear;
      ctx_clear <= swap_confirm ? pending_clear : local_clear;
      if (swap_confirm) begin
        ctx_flow <= pending_flow;
      end
      if (swap_confirm || local_clear) begin
        since_start <= 3'd0;
      end else if (since_start != 3'd7) begin
        since_start <= since_start + 3'd1;
      end
    end
  end

  // STATUS TO THE DISPATCHER
  // Ready comes 3 cycles after a ctx_start at the earliest, which puts the next
  // ctx_start at least 8 cycles after it. Drained must hold for two cycles,
  // since the tile shows a byte in its status one cycle after taking it.
  assign drain_condition = (slot_valid == 4'd0) & ~beat_valid & ~a_valid & ~b_valid & ~r_valid & ~c_valid
                         & ~launch & ~window & ~swap_confirm & ~ctx_start & (since_start == 3'd7)
                         & ctx_idle & rpt_empty;

  // SWAP REQUEST
  // The request is made in the cycle before the serializer takes the last byte of the current lane
  // from the pool, so that swap_ready is set when it takes it. A launch picked in that cycle reaches
  // the feed two cycles later, in the cycle in which the byte pipeline moves the last byte into C,
  // and the byte is offered in t0+1, the cycle in which it would be offered without a swap.
  // The lane is down to a single byte after this cycle when one beat stays in it, not a marker, with
  // one byte left after the serializer's take, or when its last slot leaves and a beat of one byte
  // arrives. If the byte is then held up, the tile does not take it in t0+1 and the swap is
  // cancelled and tried again, as for a request made later.
  assign rest_last = pop ? ((head_rest & slot_last) != 4'd0)
                   : take_byte ? ((keep_rest & (keep_rest - 8'd1)) == 8'd0)
                   : ((head_rest & slot_last) != 4'd0);
  assign one_byte_next = ((head_rest != 4'd0) & ((head_rest & (head_rest - 4'd1)) == 4'd0)
                          & ((head_rest & slot_marker) == 4'd0) & rest_last & ~head_beat_in)
                       | ((head_rest == 4'd0) & head_beat_in & ~beat_marker
                          & ((beat_keep & (beat_keep - 8'd1)) == 8'd0));
  assign request = head_lane_empty_next | one_byte_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_ready <= 1'b0;
      drain_seen <= 1'b0;
      drained <= 1'b0;
    end else begin
      swap_ready <= request & ~launch & ~window & ~swap_confirm & ~local_clear
                  & (since_start >= 3'd3);
      drain_seen <= drain_condition;
      drained <= drain_condition & drain_seen;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_history <= 3'd0;
      taken_previous <= 1'b0;
      window_taken <= 1'b0;
      stall_armed <= 1'b0;
    end else begin
      request_history <= {request_history[1:0], request};
      taken_previous <= taken;
      window_taken <= window & taken;
      if (swap_confirm) begin
        stall_armed <= window_taken & ((slot_valid & ~head_lane_slots) != 4'd0);
      end else if (since_start == 3'd5) begin
        stall_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // one access to the class table a cycle
      assert (!(issue && table_write));
      // the request comes ahead of the last byte: when the final byte gate holds the last byte in
      // cycle c, swap_ready was set in c-2 (from the request in c-3) but for the rules that hold it
      // back, so that a launch picked in c-2 would have reached the feed in c and the last byte
      // would have been offered in c+1 = t0+1, as without a swap
      assert (!(gate && c_valid_next && !request_history[2]));
      // no byte taken in s-1 and s
      assert (!(ctx_start && (taken || taken_previous)));
      // six empty update slots: with the last old byte taken in s-2, no byte is
      // taken in s+1 to s+4 and the first new byte is offered in s+5, unless it
      // is itself the last byte before a further swap
      assert (!(stall_armed && since_start >= 3'd1 && since_start <= 3'd4 && taken));
      assert (!(stall_armed && since_start == 3'd5 && !cv_valid && !(c_valid && swap_pending)));
    end
  end

endmodule
