// Context store: twelve 256x128 memories, word w of flow f in memory 6*f[0]+w at address f[8:1].
module rxe_cluster_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               phase,          // channel that owns the memories of even words

  // CHANNEL ACCESSES
  input  logic [1:0][11:0]   read_select,
  input  logic [1:0][7:0]    read_address,
  input  logic [1:0][11:0]   write_select,
  input  logic [1:0][7:0]    write_address,
  input  logic [1:0][127:0]  write_word,     // [0] for memories of even words, [1] for odd words
  output logic [11:0][127:0] read_data,

  // INITIALIZATION
  output logic               init_active,
  output logic               store_ready
);

  localparam logic [11:0] EVEN_WORDS = 12'b010101_010101;

  logic [7:0]         init_address;
  logic [1:0][7:0]    class_read_address;
  logic [1:0][7:0]    class_write_address;
  logic [11:0]        enable;
  logic [11:0]        write;
  logic [11:0][7:0]   address;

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

  // ADDRESSES BY WORD PARITY
  // Channel phase owns the memories of even words, the other channel those of odd words.
  assign class_read_address[0] = phase ? read_address[1] : read_address[0];
  assign class_read_address[1] = phase ? read_address[0] : read_address[1];
  assign class_write_address[0] = init_active ? init_address : (phase ? write_address[1] : write_address[0]);
  assign class_write_address[1] = init_active ? init_address : (phase ? write_address[0] : write_address[1]);

  assign write = write_select[0] | write_select[1] | {12{init_active}};
  assign enable = read_select[0] | read_select[1] | write;

  // MEMORIES
  for (genvar i = 0; i < 12; i++) begin : g_memory
    assign address[i] = write[i] ? class_write_address[(i % 6) % 2] : class_read_address[(i % 6) % 2];

    rxe_sram_256x128 u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable[i]),
      .write      (write[i]),
      .address    (address[i]),
      .write_data (write_word[(i % 6) % 2]),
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
      // channel phase touches only memories of even words
      assert (((read_select[phase] | write_select[phase]) & ~EVEN_WORDS) == 12'd0);
      assert (((read_select[~phase] | write_select[~phase]) & EVEN_WORDS) == 12'd0);
    end
  end

endmodule
