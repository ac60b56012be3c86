// Bounded-repetition NFA tile that matches one byte a cycle against its rule image.
module rxe_tile #(
  parameter int NUM_STATES = rxe_size_pkg::NUM_STATES   // 128 to 224
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cv_valid,
  output logic         cv_ready,
  input  logic [27:0]  cv_class,
  input  logic         ctx_start,
  input  logic         ctx_clear,
  input  logic [8:0]   ctx_flow,
  input  logic [127:0] ctx_in,
  output logic [127:0] ctx_out,
  output logic         ctx_idle,
  input  logic         cfg_we,
  input  logic [6:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [44:0]  rpt_data,
  output logic         rpt_empty,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COUNTERS = 12;
  localparam int STATE_FIELD = 19;
  localparam int COUNTER_FIELD = 28;
  localparam int COUNTER_RULES = STATE_FIELD * NUM_STATES;
  localparam int IMAGE_BITS = COUNTER_RULES + COUNTER_FIELD * COUNTERS;
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_STATES = (NUM_STATES + SEGMENTS - 1) / SEGMENTS;
  localparam int STATE_BLOCKS = (NUM_STATES + 15) / 16;
  localparam int CONTEXT_STATES = 224;
  localparam int COUNTER_CONTEXT = 43;
  localparam int FLOW_CONTEXT = 740;

  logic [27:0]            port_class;
  logic                   port_start;
  logic                   port_clear;
  logic [8:0]             port_flow;
  logic [127:0]           port_word;
  logic                   port_write;
  logic [6:0]             port_address;
  logic [63:0]            port_data;

  logic                   c0_valid;
  logic                   c1_valid;
  logic                   c2_valid;
  logic [IMAGE_BITS-1:0]  image;
  logic                   tile_enable;
  logic [5:0]             word_load;
  logic                   load_clear;
  logic [127:0]           load_data;
  logic [767:0]           context_bits;

  logic [NUM_STATES-1:0]  state;
  logic [NUM_STATES-1:0]  accept;
  logic [NUM_STATES-1:0]  state_select;
  logic [NUM_STATES-1:0]  state_data;

  logic [COUNTERS-1:0]    exit_next;
  logic [COUNTERS-1:0]    overflow;
  logic [COUNTERS-1:0]    entry_active;
  logic [42:0]            counter_bits [COUNTERS];

  logic [8:0]             flow;
  logic [25:0]            offset;
  logic [25:0]            byte_offset;
  logic                   rescan_flag;
  logic                   wrapped;
  logic                   anchor;
  logic                   rescan_report;
  logic [3:0]             rescan_counter;

  logic [2:0]             queue_used;
  logic                   queue_allocate;
  logic                   queue_empty_next;

  // Context bits of a counter that arrive with the word of its bit 42.
  function automatic logic [42:0] last_word_bits(int base);
    for (int b = 0; b < 43; b++) begin
      last_word_bits[b] = (base + b) / 128 == (base + 42) / 128;
    end
  endfunction

  // PORT REGISTERS
  rxe_tile_inputs u_inputs (
    .clk          (clk),
    .rst_n        (rst_n),
    .cv_class     (cv_class),
    .ctx_start    (ctx_start),
    .ctx_clear    (ctx_clear),
    .ctx_flow     (ctx_flow),
    .ctx_in       (ctx_in),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .port_class   (port_class),
    .port_start   (port_start),
    .port_clear   (port_clear),
    .port_flow    (port_flow),
    .port_word    (port_word),
    .port_write   (port_write),
    .port_address (port_address),
    .port_data    (port_data)
  );

  // CONTROL
  rxe_tile_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .cv_valid         (cv_valid),
    .ctx_start        (ctx_start),
    .cfg_we           (cfg_we),
    .tile_enable      (tile_enable),
    .word_load        (word_load[4:0]),
    .queue_used       (queue_used),
    .queue_allocate   (queue_allocate),
    .queue_empty_next (queue_empty_next),
    .cv_ready         (cv_ready),
    .c0_valid         (c0_valid),
    .c1_valid         (c1_valid),
    .c2_valid         (c2_valid),
    .ctx_idle         (ctx_idle),
    .rpt_empty        (rpt_empty)
  );

  // RULE IMAGE
  rxe_rule_image #(
    .IMAGE_BITS (IMAGE_BITS)
  ) u_image (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (port_write),
    .write_address (port_address),
    .write_data    (port_data),
    .image         (image),
    .tile_enable   (tile_enable)
  );

  // CONTEXT SWAP
  rxe_context_swap u_swap (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_start   (port_start),
    .port_clear   (port_clear),
    .port_word    (port_word),
    .context_bits (context_bits),
    .word_load    (word_load),
    .clear        (load_clear),
    .load_data    (load_data),
    .ctx_out      (ctx_out)
  );

  // Context bit p is written with word p/128, from bit p%128 of that word.
  assign context_bits[NUM_STATES-1:0] = state;

  if (NUM_STATES < CONTEXT_STATES) begin : g_unused_states
    assign context_bits[CONTEXT_STATES-1:NUM_STATES] = '0;
  end

  for (genvar i = 0; i < NUM_STATES; i++) begin : g_state_load
    assign state_select[i] = word_load[i / 128];
    assign state_data[i] = load_data[i % 128];
  end

  // STATE SEGMENTS
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int FIRST = s * SEGMENT_STATES;
    localparam int COUNT = (NUM_STATES - FIRST < SEGMENT_STATES) ? NUM_STATES - FIRST : SEGMENT_STATES;

    logic [7:0] previous;

    if (s == 0) begin : g_first
      assign previous = 8'd0;
    end else begin : g_next
      assign previous = state[FIRST-8 +: 8];
    end

    rxe_state_segment #(
      .COUNT (COUNT)
    ) u_segment (
      .clk         (clk),
      .scan_en     (scan_en),
      .port_valid  (c0_valid),
      .port_class  (port_class[15:0]),
      .update      (c1_valid),
      .load_select (state_select[FIRST +: COUNT]),
      .load_data   (state_data[FIRST +: COUNT]),
      .rules       (image[STATE_FIELD*FIRST +: STATE_FIELD*COUNT]),
      .previous    (previous),
      .exit_next   (exit_next),
      .anchor      (anchor),
      .state       (state[FIRST +: COUNT]),
      .accept      (accept[FIRST +: COUNT])
    );
  end

  // COUNTERS
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam int RULE = COUNTER_RULES + COUNTER_FIELD * k;
    localparam int BASE = CONTEXT_STATES + COUNTER_CONTEXT * k;
    localparam logic [42:0] LAST_WORD_BITS = last_word_bits(BASE);
    localparam bit EXIT_AT_LOAD = (BASE + 42) / 128 == 5;

    logic [7:0]              entry;
    logic [STATE_BLOCKS-1:0] entry_high;
    logic [15:0]             entry_low;
    logic [NUM_STATES-1:0]   entry_hit;
    logic [42:0]             counter_select;
    logic [42:0]             counter_word;

    // ENTRY STATE SELECT
    // The entry field is decoded in two halves, so that a state reaches the counter through one
    // AND and an OR tree instead of a NUM_STATES-input multiplexer. States from NUM_STATES up never match.
    // The decode is registered, one cycle behind the image: an image write comes at least two
    // cycles before the update of the first byte that may use it.
    assign entry = image[RULE+20 +: 8];

    always_ff @(posedge clk) begin
      for (int h = 0; h < STATE_BLOCKS; h++) begin
        entry_high[h] <= entry[7:4] == 4'(h);
      end
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < 16; l++) begin
        entry_low[l] <= entry[3:0] == 4'(l);
      end
    end

    for (genvar i = 0; i < NUM_STATES; i++) begin : g_hit
      assign entry_hit[i] = state[i] && entry_high[i / 16] && entry_low[i % 16];
    end

    assign entry_active[k] = |entry_hit;

    for (genvar b = 0; b < COUNTER_CONTEXT; b++) begin : g_bit
      assign counter_select[b] = word_load[(BASE + b) / 128];
      assign counter_word[b] = port_word[(BASE + b) % 128];
    end

    rxe_counter #(
      .LAST_WORD_BITS (LAST_WORD_BITS),
      .EXIT_AT_LOAD   (EXIT_AT_LOAD)
    ) u_counter (
      .clk          (clk),
      .scan_en      (scan_en),
      .port_body    (port_class[16+k]),
      .update       (c1_valid),
      .entry_active (entry_active[k]),
      .minimum      (image[RULE +: 10]),
      .maximum      (image[RULE+10 +: 10]),
      .load_select  (counter_select),
      .load_word    (counter_word),
      .load_clear   (load_clear),
      .context_bits (counter_bits[k]),
      .exit_next    (exit_next[k]),
      .overflow     (overflow[k])
    );

    assign context_bits[BASE +: COUNTER_CONTEXT] = counter_bits[k];
  end

  // FLOW STATE
  rxe_flow_state u_flow (
    .clk            (clk),
    .scan_en        (scan_en),
    .update         (c1_valid),
    .capture        (c2_valid),
    .swap_first     (port_start),
    .port_flow      (port_flow),
    .load           (word_load[5]),
    .load_data      (load_data[127:100]),
    .overflow       (overflow),
    .flow           (flow),
    .offset         (offset),
    .byte_offset    (byte_offset),
    .rescan_flag    (rescan_flag),
    .wrapped        (wrapped),
    .anchor         (anchor),
    .rescan_report  (rescan_report),
    .rescan_counter (rescan_counter)
  );

  assign context_bits[FLOW_CONTEXT +: 26] = offset;
  assign context_bits[766] = rescan_flag;
  assign context_bits[767] = wrapped;

  // REPORTS
  rxe_report_queue #(
    .NUM_STATES (NUM_STATES)
  ) u_reports (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (c2_valid),
    .accept         (accept),
    .flow           (flow),
    .offset         (byte_offset),
    .rescan         (rescan_report),
    .rescan_counter (rescan_counter),
    .rpt_ready      (rpt_ready),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .allocate       (queue_allocate),
    .used           (queue_used),
    .empty_next     (queue_empty_next)
  );

  // SCAN
  // Chains are inserted by the flow, and the outputs are tied low until then.
  assign scan_out = 4'd0;

endmodule
