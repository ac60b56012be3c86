// Swap data path: store words to the tiles and old words back to the store, one path for each channel.
module rxe_cluster_swap_bus (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               init_active,

  // STORE
  input  logic [1:0][11:0]   read_select,
  input  logic [11:0][127:0] read_data,
  output logic [1:0][127:0]  write_word,     // channel c's word for the memory that it writes

  // CHANNELS
  input  logic [1:0]         bus_load,
  input  logic               late_load,      // channel 1's, which alone reads a cycle ahead
  input  logic               bus_late,
  input  logic [1:0][7:0]    collect_tile,
  input  logic [1:0]         collect_active,
  input  logic [1:0]         hold_load,
  input  logic               defer_load,     // channel 1's, which alone defers a write
  input  logic               hold_deep,
  input  logic [1:0]         write_late,

  // TILES
  output logic [1:0][127:0]  read_bus,       // channel c's bus goes to tiles c, c+2, c+4 and c+6
  input  logic [7:0][127:0]  ctx_out
);

  // Each channel reads at most one memory a cycle and has its own capture,
  // bus, write and hold registers, so the channels start in any cycle.
  logic [1:0][11:0]       read_last;
  logic [1:0]             capture_load;
  logic [1:0]             capture_clk;
  logic [1:0][127:0]      capture_word;
  logic [1:0][127:0]      capture;
  logic                   late_clk;
  logic [127:0]           late;
  logic [1:0]             bus_clk;
  logic [7:0][127:0]      old_word;
  logic [1:0][127:0]      channel_word;
  logic [1:0]             write_load;
  logic [1:0]             write_clk;
  logic [1:0]             hold_clk;
  logic [1:0][127:0]      collected;
  logic [1:0][127:0]      held;
  logic                   defer_clk;
  logic [127:0]           defer_first;
  logic [127:0]           defer_second;

  // READ CAPTURE
  // The macro drives unknown data after a cycle without a read, so its output is
  // registered in the cycle it appears and only through the reading channel's select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= '0;
    end else begin
      read_last <= read_select;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      capture_word[c] = 128'd0;
      for (int i = 0; i < 12; i++) begin
        capture_word[c] = capture_word[c] | (read_data[i] & {128{read_last[c][i]}});
      end
      capture_load[c] = read_last[c] != 12'd0;
    end
  end

  // A word read in cycle T is captured at the end of T+1 and loaded into its
  // channel's bus at the end of T+2, or at the end of T+3 from the late
  // register when channel 1 read it a cycle ahead of its swap.
  for (genvar c = 0; c < 2; c++) begin : g_capture
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (capture_load[c]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[c])
    );

    logic [127:0] word;

    always_ff @(posedge capture_clk[c]) begin
      word <= capture_word[c];
    end

    assign capture[c] = word;
  end

  // LATE REGISTER
  // A word that channel 1 read a cycle ahead of its swap waits here for a cycle.
  rxe_clkgate u_late_gate (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late <= capture[1];
  end

  // READ BUSES
  for (genvar c = 0; c < 2; c++) begin : g_bus
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (bus_load[c]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[c])
    );

    logic [127:0] word;

    always_ff @(posedge bus_clk[c]) begin
      word <= (c == 1 && bus_late) ? late : capture[c];
    end

    assign read_bus[c] = word;
  end

  // WRITE COLLECTION
  // Channel c collects the old words of tiles c, c+2, c+4 and c+6. The word
  // collected in cycle T-1 is written in T, or, when the channel's write waits a
  // cycle, moved to the hold register at the end of T and written in T+1. A
  // write that channel 1 defers passes through its two deferral registers
  // first and is written in T+3.
  for (genvar t = 0; t < 8; t++) begin : g_old
    assign old_word[t] = ctx_out[t] & {128{collect_tile[t % 2][t]}};
  end

  assign channel_word[0] = old_word[0] | old_word[2] | old_word[4] | old_word[6];
  assign channel_word[1] = old_word[1] | old_word[3] | old_word[5] | old_word[7];

  for (genvar c = 0; c < 2; c++) begin : g_write
    // The store initialization loads zeros here, since no tile is selected.
    assign write_load[c] = collect_active[c] | init_active;

    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (write_load[c]),
      .test_enable (scan_en),
      .gated_clk   (write_clk[c])
    );

    logic [127:0] word;

    always_ff @(posedge write_clk[c]) begin
      word <= channel_word[c];
    end

    assign collected[c] = word;

    rxe_clkgate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[c]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[c])
    );

    logic [127:0] hold;

    always_ff @(posedge hold_clk[c]) begin
      hold <= (c == 1 && hold_deep) ? defer_second : word;
    end

    assign held[c] = hold;
    assign write_word[c] = write_late[c] ? held[c] : collected[c];
  end

  // DEFERRAL REGISTERS
  rxe_clkgate u_defer_gate (
    .clk         (clk),
    .enable      (defer_load),
    .test_enable (scan_en),
    .gated_clk   (defer_clk)
  );

  always_ff @(posedge defer_clk) begin
    defer_first <= collected[1];
    defer_second <= defer_first;
  end

endmodule
