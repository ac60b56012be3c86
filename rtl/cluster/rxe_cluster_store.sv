// Context store: twelve 256x128 memories, word w of flow f in memory 6*f[0]+w at address f[8:1].
module rxe_cluster_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // CHANNEL ACCESSES
  input  logic [1:0][11:0]   read_select,
  input  logic [1:0][7:0]    read_address,
  input  logic [1:0][11:0]   write_select,
  input  logic [1:0][7:0]    write_address,
  input  logic [1:0][127:0]  write_word,     // channel c's word for the memory that it writes
  output logic [11:0][127:0] read_data,

  // INITIALIZATION
  output logic               init_active,
  output logic               store_ready
);

  logic [7:0]         init_address;
  logic [11:0]        enable;
  logic [11:0]        write;
  logic [11:0][7:0]   address;
  logic [5:0]         word_write_1;    // channel 1 writes word w of either bank
  logic [5:0][127:0]  word_data;

  // INITIALIZATION
  // After reset every memory is written with zeros at all 256 addresses in parallel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= 8'd0;
      init_active <= 1'b1;
      store_ready <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      init_active <= init_address != 8'd255;
      store_ready <= init_address == 8'd255;
    end
  end

  // ADDRESSES AND DATA
  // Each memory takes the address of the channel that reads or writes it. The
  // two memories of word w (one in each bank) share one write data path, since
  // the channels never write one word number in the same cycle.
  assign write = write_select[0] | write_select[1] | {12{init_active}};
  assign enable = read_select[0] | read_select[1] | write;

  for (genvar w = 0; w < 6; w++) begin : g_word
    assign word_write_1[w] = write_select[1][w] | write_select[1][w + 6];
    assign word_data[w] = word_write_1[w] ? write_word[1] : write_word[0];
  end

  // MEMORIES
  for (genvar i = 0; i < 12; i++) begin : g_memory
    always_comb begin
      if (init_active) begin
        address[i] = init_address;
      end else if (write_select[1][i]) begin
        address[i] = write_address[1];
      end else if (write_select[0][i]) begin
        address[i] = write_address[0];
      end else if (read_select[1][i]) begin
        address[i] = read_address[1];
      end else begin
        address[i] = read_address[0];
      end
    end

    rxe_sram_256x128 u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable[i]),
      .write      (write[i]),
      .address    (address[i]),
      .write_data (word_data[i % 6]),
      .read_data  (read_data[i])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // one access per memory and cycle
      assert ((read_select[0] & read_select[1]) == 12'd0);
      assert ((write_select[0] & write_select[1]) == 12'd0);
      assert (((read_select[0] | read_select[1]) & (write_select[0] | write_select[1])) == 12'd0);
      assert (!(init_active && (read_select[0] | read_select[1] | write_select[0] | write_select[1]) != 12'd0));
      // one write of each word number a cycle, on its shared data path
      assert ((word_write_1 & (write_select[0][5:0] | write_select[0][11:6])) == 6'd0);
    end
  end

endmodule
