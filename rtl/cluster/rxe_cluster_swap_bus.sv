// Swap data path: store words to the tiles and old words back to the store, grouped by word parity.
module rxe_cluster_swap_bus (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               phase,          // channel that owns the memories of even words
  input  logic               init_active,

  // STORE
  input  logic [1:0][11:0]   read_select,
  input  logic [11:0][127:0] read_data,
  output logic [1:0][127:0]  write_word,     // [0] for memories of even words, [1] for odd words

  // CHANNELS
  input  logic [1:0]         bus_load,
  input  logic [1:0][7:0]    collect_tile,
  input  logic [1:0]         collect_active,

  // TILES
  output logic [1:0][127:0]  read_bus,       // channel c's bus goes to tiles c, c+2, c+4 and c+6
  input  logic [7:0][127:0]  ctx_out
);

  // In each cycle the channel of the phase reads and writes only memories of
  // even words and the other channel only memories of odd words, so the data
  // paths are shared between the channels by word parity.
  logic [11:0]            read_last;
  logic [1:0]             capture_load;
  logic [1:0]             capture_clk;
  logic [11:0][127:0]     read_word;
  logic [1:0][127:0]      capture_word;
  logic [1:0][127:0]      capture;
  logic [1:0]             bus_clk;
  logic [1:0]             bus_from_even;
  logic [1:0]             bus_from_odd;
  logic [7:0][127:0]      old_word;
  logic [1:0][127:0]      channel_word;
  logic                   write_load;
  logic [1:0]             write_clk;
  logic [1:0][127:0]      collect_word;

  // READ CAPTURE
  // The macro drives unknown data after a cycle without a read, so its output is
  // registered in the cycle it appears and only through its select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 12'd0;
    end else begin
      read_last <= read_select[0] | read_select[1];
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_read
    assign read_word[i] = read_data[i] & {128{read_last[i]}};
  end

  assign capture_word[0] = read_word[0] | read_word[2] | read_word[4] | read_word[6] | read_word[8] | read_word[10];
  assign capture_word[1] = read_word[1] | read_word[3] | read_word[5] | read_word[7] | read_word[9] | read_word[11];

  assign capture_load[0] = (read_last & 12'b010101_010101) != 12'd0;
  assign capture_load[1] = (read_last & 12'b101010_101010) != 12'd0;

  for (genvar p = 0; p < 2; p++) begin : g_capture
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (capture_load[p]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[p])
    );

    logic [127:0] word;

    always_ff @(posedge capture_clk[p]) begin
      word <= capture_word[p];
    end

    assign capture[p] = word;
  end

  // READ BUSES
  // An even word read in cycle T belongs to the channel of T's phase. It is
  // captured at the end of T+1 and loaded into that channel's bus at the end of
  // T+2, when the phase is T's again: the phase alternates while any access is
  // in flight.
  assign bus_from_even[0] = ~phase;
  assign bus_from_odd[0] = phase;
  assign bus_from_even[1] = phase;
  assign bus_from_odd[1] = ~phase;

  for (genvar c = 0; c < 2; c++) begin : g_bus
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (bus_load[c]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[c])
    );

    logic [127:0] word;

    always_ff @(posedge bus_clk[c]) begin
      word <= (capture[0] & {128{bus_from_even[c]}}) | (capture[1] & {128{bus_from_odd[c]}});
    end

    assign read_bus[c] = word;
  end

  // WRITE COLLECTION
  // Channel c collects the old words of tiles c, c+2, c+4 and c+6. The word
  // collected in cycle T-1 is written in T, and the channel of T's phase writes
  // the memories of even words.
  for (genvar t = 0; t < 8; t++) begin : g_old
    assign old_word[t] = ctx_out[t] & {128{collect_tile[t % 2][t]}};
  end

  assign channel_word[0] = old_word[0] | old_word[2] | old_word[4] | old_word[6];
  assign channel_word[1] = old_word[1] | old_word[3] | old_word[5] | old_word[7];

  assign collect_word[0] = (channel_word[0] & {128{phase}}) | (channel_word[1] & {128{~phase}});
  assign collect_word[1] = (channel_word[1] & {128{phase}}) | (channel_word[0] & {128{~phase}});

  // The store initialization loads zeros here, since no tile is selected.
  assign write_load = collect_active[0] | collect_active[1] | init_active;

  for (genvar p = 0; p < 2; p++) begin : g_write
    rxe_clkgate u_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk[p])
    );

    logic [127:0] word;

    always_ff @(posedge write_clk[p]) begin
      word <= collect_word[p];
    end

    assign write_word[p] = word;
  end

endmodule
