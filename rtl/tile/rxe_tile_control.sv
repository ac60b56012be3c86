// Byte pipeline valid bits and the registered cv_ready, ctx_idle and rpt_empty outputs.
module rxe_tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cv_valid,
  input  logic       ctx_start,
  input  logic       cfg_we,
  input  logic       tile_enable,
  input  logic [4:0] word_load,        // swap cycles s+1 to s+5
  input  logic [2:0] queue_used,
  input  logic       queue_allocate,
  input  logic       queue_empty_next, // unless the byte in C2 allocates
  output logic       cv_ready,
  output logic       c0_valid,         // byte in the port register
  output logic       c1_valid,         // byte in the segment registers, updates at this edge
  output logic       c2_valid,         // byte whose result is in the state registers
  output logic       ctx_idle,
  output logic       rpt_empty
);

  logic       take;
  logic [3:0] reserved;                // entries in use or claimed, without the byte in C2
  logic       swap_holds_port;

  // Synthesis keeps these nets, so that the late cv_valid and ctx_start from the ports and the
  // accepts of the byte in C2 from the far segments join the registered status in the last gate.
  (* keep *) logic ready_held;
  (* keep *) logic ready_tight;
  (* keep *) logic idle_held;
  (* keep *) logic empty_held;
  // The synchronous reset joins cv_ready's and ctx_idle's next values in a gate of its own at each
  // register. rpt_empty's next value is left to synthesis: with the same gate there, a trial run
  // read -6.1 ps at SS from rpt_ready to rpt_empty_reg after the tree, its only miss.
  (* keep *) logic ready_next;
  (* keep *) logic idle_next;
  logic            empty_next;

  assign take = cv_valid && cv_ready;

  // CV_READY
  // Every byte that may still reach the queue counts as a full entry: the ones in C0 and C1,
  // the one that can be taken in this cycle and the one that cv_ready would let in next.
  assign reserved = {1'b0, queue_used} + {3'd0, c1_valid} + {3'd0, c0_valid} + {3'd0, cv_ready};
  assign swap_holds_port = word_load[0] || word_load[1] || word_load[2];
  assign ready_held = tile_enable && !swap_holds_port && reserved <= 4'd3;
  assign ready_tight = tile_enable && !swap_holds_port && reserved <= 4'd2;
  assign ready_next = (queue_allocate ? ready_tight : ready_held) && !ctx_start;

  // STATUS
  // These use cv_valid and ctx_start of this cycle, so that a transfer shows in the next cycle.
  assign idle_held = !c0_valid && !(|word_load[4:0]);
  assign idle_next = idle_held && !take && !ctx_start;
  assign empty_held = !c0_valid && !c1_valid && queue_empty_next;
  assign empty_next = empty_held && !take && !queue_allocate;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cv_ready <= 1'b0;
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      ctx_idle <= 1'b1;
      rpt_empty <= 1'b1;
    end else begin
      cv_ready <= ready_next;
      c0_valid <= take;
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
      ctx_idle <= idle_next;
      rpt_empty <= empty_next;
    end
  end

  // CHECKS
  // No byte is taken in cycles s-1 to s+4 of a swap, no swap starts within 6 cycles of another,
  // and no image or control write is made while a byte is before its state update.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ctx_start && (take || c0_valid)));
      assert (!(take && (word_load[0] || word_load[1] || word_load[2] || word_load[3])));
      assert (!(ctx_start && |word_load[4:0]));
      assert (!(cfg_we && (take || c0_valid)));
    end
  end

endmodule
