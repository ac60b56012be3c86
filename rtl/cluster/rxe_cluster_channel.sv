// Swap channel: sequences the reads of a new context and the write-back of an old one six cycles later.
module rxe_cluster_channel #(
  parameter bit EARLY_READS = 1'b0   // the channel may read a cycle ahead of its start
) (
  input  logic        clk,
  input  logic        rst_n,

  // START, COMMITTED IN THE CYCLE BEFORE THE FIRST READ
  input  logic        start,
  input  logic        start_read,
  input  logic [8:0]  start_read_flow,
  input  logic        start_write,
  input  logic [8:0]  start_write_flow,
  input  logic [7:0]  start_tile,
  input  logic        start_zero,
  input  logic        early_start,      // a start chosen in this cycle reads from its commit cycle (step -1)
  input  logic [8:0]  early_read_flow,
  output logic        can_start,
  input  logic        other_start,      // the other channel's start, in the same cycle
  input  logic        other_read,       // that start reads a flow
  input  logic        other_read_bank,  // of this bank
  output logic        write_due,        // this channel's write-back is due to begin
  output logic        write_wait,       // the write-back, moved by the write delay, begins next cycle
  input  logic        other_write_due,  // the other channel's write-back is due in the same cycle, to be let first
  input  logic        write_defer,      // with write_wait: an early read of this bank begins next cycle

  // SWAP OUTCOME FROM THE FEEDS
  input  logic [7:0]  swap_confirm,
  input  logic [7:0]  swap_cancel,

  // OWNERSHIP
  output logic        pending_valid,
  output logic [8:0]  pending_flow,
  output logic        writing_valid,
  output logic [8:0]  writing_flow,

  // STORE ACCESSES
  output logic [11:0] read_select,
  output logic [7:0]  read_address,
  output logic [11:0] write_select,
  output logic [7:0]  write_address,

  // DATA PATH
  output logic        bus_load,       // the channel's word reaches its read bus next cycle
  output logic        late_load,      // the captured word moves to the late register
  output logic        bus_late,       // the bus takes its word from the late register
  output logic [7:0]  collect_tile,   // tile whose old word is collected this cycle
  output logic        collect_active,
  output logic        hold_load,      // the write's word moves to the hold register
  output logic        hold_deep,      // the hold register takes its word from the second deferral register
  output logic        defer_load,     // the write's words move along the two deferral registers
  output logic        write_late      // the write takes its words from the hold register
);

  localparam logic [11:0] WORD_STEP_MASK = 12'b111110_111110;  // word 5 does not step into the other bank
  localparam logic [11:0] FIRST_WORD_EVEN = 12'b000000_000001;
  localparam logic [11:0] FIRST_WORD_ODD = 12'b000001_000000;

  logic [3:0]  step;
  logic [11:0] first_read_select;
  logic        pending_zero;
  logic        pending_confirmed;
  logic [7:0]  pending_tile;
  logic        read_done;
  logic        early_committed;   // commit cycle of a start whose reads began in it
  logic        read_early;        // the words in read_select are read a cycle ahead
  logic        early_done;
  logic        early_captured;
  logic [2:0]  collect_count;
  logic        outcome_confirm;
  logic        outcome_cancel;
  logic        write_delay;
  logic        write_continues;
  logic [8:0]  writing_next;
  logic        write_begin;
  logic        write_leave;
  logic        defer_now;
  logic [3:0]  defer_count;

  // START SPACING
  // Step 0 is the cycle of the first read; the next start may come at step 8,
  // and it is chosen two cycles ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd15;
    end else if (start) begin
      step <= 4'd0;
    end else if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  assign can_start = step >= 4'd6;

  // READ SEQUENCE
  // Word j is read at step j, captured at the end of step j+1 and loaded into
  // the read bus at the end of step j+2. An early start reads word j at step
  // j-1, from its commit cycle: its word waits a cycle in the late register
  // and reaches the bus at the same step as a word read at step j.
  assign first_read_select = start_read ? (start_read_flow[0] ? FIRST_WORD_ODD : FIRST_WORD_EVEN) : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 12'd0;
      read_early <= 1'b0;
      early_committed <= 1'b0;
      read_done <= 1'b0;
      early_done <= 1'b0;
      early_captured <= 1'b0;
      bus_load <= 1'b0;
      late_load <= 1'b0;
      bus_late <= 1'b0;
    end else begin
      if (EARLY_READS && early_start) begin
        read_select <= early_read_flow[0] ? FIRST_WORD_ODD : FIRST_WORD_EVEN;
      end else if (start && !early_committed) begin
        read_select <= first_read_select;
      end else begin
        read_select <= (read_select << 1) & WORD_STEP_MASK;
      end
      read_early <= EARLY_READS & (early_start | (read_early & ~(start & ~early_committed)));
      early_committed <= EARLY_READS & early_start;
      read_done <= read_select != 12'd0;
      early_done <= read_early;
      early_captured <= read_done & early_done;
      bus_load <= (read_done & ~early_done) | early_captured;
      late_load <= read_done & early_done;
      bus_late <= early_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (EARLY_READS && early_start) begin
      read_address <= early_read_flow[8:1];
    end else if (start && !early_committed) begin
      read_address <= start_read_flow[8:1];
    end
  end

  // PENDING WRITE
  // A tile swap is confirmed or cancelled by its feed at step 2; a zero write needs no confirmation.
  assign outcome_confirm = (swap_confirm & pending_tile) != 8'd0;
  assign outcome_cancel = (swap_cancel & pending_tile) != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_confirmed <= 1'b0;
    end else if (start) begin
      pending_valid <= start_write | start_zero;
      pending_confirmed <= start_zero;
    end else if (step == 4'd2 && !pending_zero) begin
      pending_valid <= pending_valid & ~outcome_cancel;
      pending_confirmed <= outcome_confirm;
    end else if ((step == 4'd5 && !write_delay) || write_wait) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_flow <= start_write_flow;
      pending_tile <= start_tile;
      pending_zero <= start_zero;
    end
  end

  // COLLECTION FROM THE TILE
  // Old word j leaves the tile at step 5+j and is registered for the write at step 6+j.
  // A zero write collects from no tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_tile <= 8'd0;
      collect_count <= 3'd0;
    end else if (step == 4'd4 && pending_valid && pending_confirmed) begin
      collect_tile <= pending_zero ? 8'd0 : pending_tile;
      collect_count <= 3'd6;
    end else if (collect_count != 3'd0) begin
      collect_count <= collect_count - 3'd1;
      if (collect_count == 3'd1) begin
        collect_tile <= 8'd0;
      end
    end
  end

  assign collect_active = collect_count != 3'd0;

  // WRITE DELAY
  // A read that the other channel starts D cycles after this channel's start
  // reads word j in the cycle in which this channel would write word j. When
  // the two flows lie in one bank they would meet in one SRAM. When the two
  // channels started in one cycle, both write word j in one cycle, on the
  // shared write data path of word number j; other_write_due is wired to
  // channel 1 alone, so channel 0 writes first. In both cases the write waits
  // one cycle: word j is written at step 7+j from the hold register, and the
  // write stays pending until it begins. A write that is still running waits
  // in the same way.
  assign write_due = (step == 4'd5) & pending_valid & pending_confirmed;
  assign write_continues = ((write_select << 1) & WORD_STEP_MASK) != 12'd0;
  assign write_delay = write_due
                     & ((other_start & other_read & (other_read_bank == pending_flow[0])) | other_write_due
                        | write_continues);

  // WRITE DEFERRAL
  // When the two channels start in one cycle with flows of one bank, eight
  // cycles after they last started together, channel 1 reads word j of its
  // new flow at step j-1 of the new start, the cycle of its moved write of
  // word j. If that write lies in the same bank, the dispatcher defers it
  // (write_defer with write_wait, two cycles before the new start): the words
  // pass through the two deferral registers into the hold register, and word
  // j is written at step 9+j of the old start, at step 1+j of the new one,
  // when neither channel reads or writes word j. The write leaves pending in
  // its old cycle and counts as in flight until its last word is written.
  // The new start's write-back waits behind it under the write delay.
  assign defer_now = write_wait & write_defer;
  assign write_leave = (write_due & ~write_delay) | write_wait;
  assign write_begin = (write_due & ~write_delay) | (write_wait & ~write_defer) | (defer_count == 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_count <= 4'd0;
    end else if (defer_now) begin
      defer_count <= 4'd1;
    end else if (defer_count == 4'd8) begin
      defer_count <= 4'd0;
    end else if (defer_count != 4'd0) begin
      defer_count <= defer_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_late <= 1'b0;
    end else begin
      write_wait <= write_delay;
      if (write_begin) begin
        write_late <= write_wait | (defer_count == 4'd2);
      end
    end
  end

  assign defer_load = defer_now | (defer_count != 4'd0);
  assign hold_deep = (defer_count >= 4'd2) & (defer_count <= 4'd7);
  assign hold_load = write_wait | (write_late & writing_valid) | hold_deep;

  // WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 12'd0;
      writing_valid <= 1'b0;
    end else if (write_begin) begin
      write_select <= writing_next[0] ? FIRST_WORD_ODD : FIRST_WORD_EVEN;
      writing_valid <= 1'b1;
    end else begin
      write_select <= (write_select << 1) & WORD_STEP_MASK;
      writing_valid <= write_continues | defer_now | (defer_count == 4'd1);
    end
  end

  // The write's flow and address are taken when it leaves pending, and kept
  // until the next write leaves pending, after this one's last word.
  assign writing_next = write_leave ? pending_flow : writing_flow;

  always_ff @(posedge clk) begin
    if (write_leave) begin
      write_address <= pending_flow[8:1];
      writing_flow <= pending_flow;
    end
  end

endmodule
