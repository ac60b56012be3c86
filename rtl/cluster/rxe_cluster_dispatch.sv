// Flow dispatcher: owner table of the tiles, tile choice, swap launches and flow clears.
module rxe_cluster_dispatch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // HEAD BEAT
  input  logic              head_valid,
  input  logic              head_config,
  input  logic [8:0]        head_flow,
  input  logic [7:0]        head_keep,
  input  logic              head_empty,
  input  logic [63:0]       head_data,
  output logic              traffic_pop,
  input  logic              head_advance,    // the next beat becomes the head
  input  logic              next_valid,
  input  logic [8:0]        next_flow,

  // CONFIGURATION UNIT
  input  logic              config_busy,
  input  logic              clear_request,
  output logic              clear_done,
  input  logic [7:0]        enable_set,
  input  logic [7:0]        disable_set,
  output logic [7:0]        tile_drained,
  output logic [7:0]        tile_empty,

  // FEEDS
  output logic [7:0]        beat_valid,
  output logic              beat_lane,
  output logic              beat_marker,
  output logic [63:0]       beat_data,
  output logic [7:0]        beat_keep,
  input  logic [7:0]        slot_freed,
  output logic [7:0]        swap_pending,
  output logic [7:0]        launch,
  output logic [1:0][8:0]   launch_flow,     // for the tiles of each channel
  output logic [1:0]        launch_clear,
  input  logic [7:0]        swap_ready,
  input  logic [7:0]        swap_confirm,
  input  logic [7:0]        swap_cancel,
  input  logic [7:0]        feed_drained,

  // SWAP CHANNELS
  output logic [1:0]        channel_start,
  output logic [1:0]        start_read,
  output logic [1:0][8:0]   start_read_flow,
  output logic [1:0]        start_write,
  output logic [1:0][8:0]   start_write_flow,
  output logic [1:0][7:0]   start_tile,
  output logic [1:0]        start_zero,
  output logic              early_start,     // channel 1's launch chosen now reads from its commit cycle
  output logic [8:0]        early_read_flow,
  input  logic [1:0]        write_wait,      // a channel's write-back, moved by the write delay, begins next cycle
  output logic              write_defer,     // channel 1's moved write-back waits for its early read
  input  logic [1:0]        can_start,
  input  logic [1:0]        pending_valid,
  input  logic [1:0][8:0]   pending_flow,
  input  logic [1:0]        writing_valid,
  input  logic [1:0][8:0]   writing_flow,

  // REPORT PATHS
  input  logic [7:0]        rpt_empty,
  input  logic [7:0]        slot_empty,
  input  logic              sent_valid,
  input  logic [2:0]        sent_tile,
  input  logic [8:0]        sent_flow,
  input  logic              config_slot_full,
  input  logic [8:0]        config_slot_flow,
  output logic              rescan_push,
  output logic [47:0]       rescan_data
);

  localparam logic [7:0] RESCAN_ALL = 8'd255;
  localparam logic [7:0] ODD_TILES = 8'b1010_1010;   // tiles on channel 1
  localparam logic [1:0][7:0] CHANNEL_TILES = {ODD_TILES, ~ODD_TILES};

  // Owner table
  logic [8:0]           lane_flow [8][2];
  logic [1:0]           lane_valid [8];
  logic [7:0]           head;            // which lane of each tile is current
  logic [2:0]           credits [8];     // free beat slots in each feed
  logic [2:0]           credits_next [8];
  logic [7:0]           has_credit;
  logic [7:0]           swap_busy;       // launched, outcome not yet known
  logic [6:0]           wait_count [8];  // cycles the next lane has waited, up to 64
  logic [7:0]           closed;          // current lane takes no more beats
  logic [7:0]           dispatched_head; // a beat went to the current lane last cycle
  logic [7:0]           enabled;
  logic [7:0]           disabling;

  // Report records: the last flow that left each tile, until its reports are out
  logic [8:0]           record_flow [8];
  logic [7:0]           record_valid;
  logic [1:0]           record_age [8];
  logic [7:0]           record_clear;
  logic [7:0]           load_wait [8];   // records that hold the flow of each next lane

  // Tile choice
  logic [7:0]           older [8];       // older[i][j]: tile i had its last beat before tile j

  // Launch choice
  logic [7:0]           last_launch;     // the last launch of each channel

  // Discard record while no tile is enabled
  logic                 discard_valid;
  logic [8:0]           discard_flow;

  // Lookup
  logic [1:0]           head_lane_match [8];
  logic [1:0]           next_lane_match [8];
  logic [7:0]           head_record_match;
  logic [7:0]           next_record_match;
  logic                 head_channel_match;
  logic                 next_channel_match;
  logic                 head_slot_match;
  logic                 next_slot_match;
  logic                 advanced;         // the head moved at the last edge
  logic [1:0]           head_lookup_lane [8];
  logic [1:0]           next_lookup_lane [8];
  logic [7:0]           head_lookup_record;
  logic [7:0]           next_lookup_record;
  logic                 head_lookup_channel;
  logic                 next_lookup_channel;
  logic                 head_lookup_slot;
  logic                 next_lookup_slot;
  logic [1:0]           lookup_lane [8];
  logic [7:0]           lookup_record;
  logic                 lookup_channel;
  logic                 lookup_slot;
  logic                 lookup_same;      // the head beat has the flow of the previous head
  logic [1:0]           assigned_lane [8]; // lane given to the previous head's flow
  logic                 traffic;
  logic                 item;
  logic                 clear_item;
  logic                 empty_beat;
  logic [1:0]           lane_hit [8];
  logic [7:0]           head_hit;
  logic [7:0]           next_hit;
  logic                 lane_hit_any;
  logic                 channel_hit;
  logic [7:0]           record_hit;
  logic                 slot_hit;
  logic                 new_flow;

  // Decisions
  logic [7:0]           head_open;
  logic [7:0]           hit_go;
  logic [7:0]           candidate;
  logic [7:0]           idle;
  logic [7:0]           choice_pool;
  logic [7:0]           choice;
  logic [7:0]           assign_tile;
  logic [7:0]           send_tile;
  logic                 send_lane;
  logic                 send_any;
  logic                 discard_report;
  logic                 discard_go;
  logic                 zero_request;
  logic                 zero_launch;
  logic                 zero_channel;
  logic [1:0]           committed;
  logic [1:0]           channel_free;
  logic [1:0]           channel_idle;    // free, and no tile of it is ready to launch
  logic [7:0]           normal_want;
  logic [7:0]           evict_want;
  logic [7:0]           ready_want;
  logic [1:0][7:0]      want;
  logic [1:0][7:0]      want_above;
  logic [1:0][7:0]      above_last;
  logic [1:0][7:0]      first_pick;
  logic [1:0][7:0]      channel_pick;
  logic [1:0]           pick_any;
  logic [1:0]           pick_read;
  logic                 bank_clash;
  logic                 early_clash;
  logic [7:0]           pick;
  logic [7:0]           last_launch_next;
  logic [1:0][8:0]      pick_next_flow;
  logic [1:0][8:0]      pick_head_flow;
  logic [1:0]           pick_head_valid;
  logic [1:0]           pick_evict;
  logic [7:0]           launch_pending;   // chosen last cycle, first read next cycle
  logic                 zero_pending;
  logic                 pending_zero_channel;
  logic [1:0]           pending_read;
  logic [1:0][8:0]      pending_read_flow;
  logic [1:0]           pending_write;
  logic [1:0][8:0]      pending_write_flow;
  logic [1:0]           pending_evict;
  logic                 beat_clk;

  // LOOKUP
  // The head beat's flow slot is that of a traffic beat or of a flow clear. Both
  // the head and the next beat are looked up in every cycle and registered. The
  // registered result misses only the last cycle's changes to the table, which
  // are applied on use: lanes freed by a swap, records cleared, and a lane given
  // to the previous head's flow when the head has the same flow.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int l = 0; l < 2; l++) begin
        head_lane_match[t][l] = lane_valid[t][l] & (lane_flow[t][l] == head_flow);
        next_lane_match[t][l] = lane_valid[t][l] & (lane_flow[t][l] == next_flow);
      end
      head_record_match[t] = record_valid[t] & (record_flow[t] == head_flow);
      next_record_match[t] = record_valid[t] & (record_flow[t] == next_flow);
    end
  end

  assign head_channel_match = (zero_pending & (pending_write_flow[pending_zero_channel] == head_flow))
                            | (pending_valid[0] & (pending_flow[0] == head_flow))
                            | (pending_valid[1] & (pending_flow[1] == head_flow))
                            | (writing_valid[0] & (writing_flow[0] == head_flow))
                            | (writing_valid[1] & (writing_flow[1] == head_flow));
  assign next_channel_match = (zero_pending & (pending_write_flow[pending_zero_channel] == next_flow))
                            | (pending_valid[0] & (pending_flow[0] == next_flow))
                            | (pending_valid[1] & (pending_flow[1] == next_flow))
                            | (writing_valid[0] & (writing_flow[0] == next_flow))
                            | (writing_valid[1] & (writing_flow[1] == next_flow));
  assign head_slot_match = config_slot_flow == head_flow;
  assign next_slot_match = config_slot_flow == next_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      head_lookup_record <= 8'd0;
      next_lookup_record <= 8'd0;
      head_lookup_channel <= 1'b0;
      next_lookup_channel <= 1'b0;
      head_lookup_slot <= 1'b0;
      next_lookup_slot <= 1'b0;
      lookup_same <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        head_lookup_lane[t] <= 2'd0;
        next_lookup_lane[t] <= 2'd0;
        assigned_lane[t] <= 2'd0;
      end
    end else begin
      advanced <= head_advance;
      head_lookup_record <= head_record_match;
      next_lookup_record <= next_record_match;
      head_lookup_channel <= head_channel_match;
      next_lookup_channel <= next_channel_match;
      head_lookup_slot <= head_slot_match;
      next_lookup_slot <= next_slot_match;
      lookup_same <= next_valid & (next_flow == head_flow);
      for (int t = 0; t < 8; t++) begin
        head_lookup_lane[t] <= head_lane_match[t];
        next_lookup_lane[t] <= next_lane_match[t];
        assigned_lane[t][0] <= assign_tile[t] & head[t];
        assigned_lane[t][1] <= assign_tile[t] & ~head[t];
      end
    end
  end

  // Both results are kept and chosen after the registers, so that the choice
  // of the next head is not on the lookup's path.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      lookup_lane[t] = advanced ? next_lookup_lane[t] : head_lookup_lane[t];
    end
  end

  assign lookup_record = advanced ? next_lookup_record : head_lookup_record;
  assign lookup_channel = advanced ? next_lookup_channel : head_lookup_channel;
  assign lookup_slot = advanced ? next_lookup_slot : head_lookup_slot;

  assign traffic = head_valid & ~head_config & ~config_busy;
  assign empty_beat = traffic & head_empty;
  assign clear_item = clear_request & ~clear_done;
  assign item = (traffic & ~empty_beat) | clear_item;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int l = 0; l < 2; l++) begin
        lane_hit[t][l] = (lookup_lane[t][l] & lane_valid[t][l]) | (lookup_same & assigned_lane[t][l]);
      end
      head_hit[t] = lane_hit[t][head[t]];
      next_hit[t] = lane_hit[t][~head[t]];
      record_hit[t] = lookup_record[t] & record_valid[t];
    end
  end

  assign lane_hit_any = (head_hit | next_hit) != 8'd0;
  assign channel_hit = lookup_channel;
  assign slot_hit = lookup_slot & config_slot_full;
  assign new_flow = item & ~lane_hit_any & ~channel_hit;

  // BEAT OR MARKER TO A LANE THAT HOLDS THE FLOW
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      closed[t] = wait_count[t][6];
      head_open[t] = ~closed[t] & ~swap_busy[t] & ~launch_pending[t];
      hit_go[t] = item & has_credit[t] & ((head_hit[t] & head_open[t]) | next_hit[t]);
    end
  end

  // NEW FLOW TO A TILE
  // An enabled tile with a free next lane: one that holds no flow if any, else
  // the one whose last beat is oldest.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      candidate[t] = enabled[t] & ~lane_valid[t][~head[t]] & has_credit[t];
      idle[t] = ~lane_valid[t][0] & ~lane_valid[t][1];
    end
  end

  assign choice_pool = ((candidate & idle) != 8'd0) ? (candidate & idle) : candidate;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      choice[i] = choice_pool[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          choice[i] = choice[i] & (~choice_pool[j] | older[i][j]);
        end
      end
    end
  end

  assign assign_tile = (traffic & new_flow & ~slot_hit) ? choice : 8'd0;

  // DISCARD WHILE NO TILE IS ENABLED
  // A rescan report of a flow waits while a tile still holds a report of it,
  // so that it cannot leave ahead of them.
  assign discard_report = ~discard_valid | (discard_flow != head_flow);
  assign discard_go = traffic & new_flow & (enabled == 8'd0)
                    & (~discard_report | (~config_slot_full & (record_hit == 8'd0)));
  assign rescan_push = discard_go & discard_report;
  assign rescan_data = {2'd1, head_flow, 3'd0, RESCAN_ALL, 26'd0};

  // SEND
  assign send_tile = hit_go | assign_tile;
  assign send_any = send_tile != 8'd0;

  always_comb begin
    send_lane = 1'b0;
    for (int t = 0; t < 8; t++) begin
      send_lane = send_lane | (hit_go[t] & next_hit[t] & ~head[t]) | (hit_go[t] & head_hit[t] & head[t])
                | (assign_tile[t] & ~head[t]);
    end
  end

  assign traffic_pop = (traffic & (empty_beat | send_any | discard_go));
  assign zero_request = clear_item & new_flow & ~zero_pending;

  // LAUNCH CHOICE
  // A launch is chosen two cycles before its start (t0), the cycle of its first
  // read, and committed in the cycle between. Tile t swaps only on channel t mod 2, whose read bus is
  // wired to it, and each channel chooses one launch a cycle, round robin over
  // its tiles. A channel may be chosen when its previous start is 8 cycles or
  // more before t0 and no start of it is committed, so a switch whose channel
  // is free starts as soon as its feed is ready, and stalls its tile 6 cycles,
  // whatever the other channel is doing. When the two channels start in one
  // cycle and both read flows of one bank, whose words lie in the same SRAMs,
  // channel 1 reads each word a cycle ahead, from its commit cycle, so that
  // the two channels read different SRAMs in each cycle. That early read would
  // meet a write-back of that bank whose first word the write delay moved to
  // the commit cycle; then that write is deferred two more cycles. Only
  // channel 1's write can be so moved: channel 0's write waits only for a
  // start of channel 1 six cycles after its own, and channel 1 may not start
  // again in that cycle (asserted below). A zero write for
  // a flow clear takes a free channel with no tile ready to launch, channel 0
  // first, and waits while there is none; it reads nothing, so the other
  // channel may start a tile's swap beside it.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      normal_want[t] = lane_valid[t][~head[t]] & (load_wait[t] == 8'd0)
                     & (~lane_valid[t][head[t]] | ~record_valid[t]);
      evict_want[t] = disabling[t] & lane_valid[t][head[t]] & ~lane_valid[t][~head[t]] & ~record_valid[t];
      ready_want[t] = swap_ready[t] & ~swap_busy[t] & ~dispatched_head[t] & ~(item & head_hit[t] & ~closed[t])
                    & (normal_want[t] | evict_want[t]);
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      committed[c] = ((launch_pending & CHANNEL_TILES[c]) != 8'd0) | (zero_pending & (pending_zero_channel == c[0]));
      channel_free[c] = can_start[c] & ~committed[c];
      channel_idle[c] = channel_free[c] & ((ready_want & CHANNEL_TILES[c]) == 8'd0);
      want[c] = ready_want & CHANNEL_TILES[c] & {8{channel_free[c]}};
      above_last[c][0] = 1'b0;
      for (int t = 1; t < 8; t++) begin
        above_last[c][t] = (last_launch[t - 1] & CHANNEL_TILES[c][t - 1]) | above_last[c][t - 1];
      end
      want_above[c] = want[c] & above_last[c];
      first_pick[c] = (want_above[c] != 8'd0) ? (want_above[c] & (~want_above[c] + 8'd1)) : (want[c] & (~want[c] + 8'd1));
    end
  end

  assign zero_launch = zero_request & (channel_idle != 2'b00);
  assign zero_channel = ~channel_idle[0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pick_next_flow[c] = 9'd0;
      pick_head_flow[c] = 9'd0;
      pick_head_valid[c] = 1'b0;
      pick_read[c] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        pick_next_flow[c] = pick_next_flow[c] | (lane_flow[t][~head[t]] & {9{first_pick[c][t]}});
        pick_head_flow[c] = pick_head_flow[c] | (lane_flow[t][head[t]] & {9{first_pick[c][t]}});
        pick_head_valid[c] = pick_head_valid[c] | (lane_valid[t][head[t]] & first_pick[c][t]);
        pick_read[c] = pick_read[c] | (lane_valid[t][~head[t]] & first_pick[c][t]);
      end
      pick_evict[c] = ~pick_read[c];
    end
  end

  assign bank_clash = pick_read[0] & pick_read[1] & (pick_next_flow[0][0] == pick_next_flow[1][0]);
  assign early_clash = write_wait[1] & (pending_flow[1][0] == pick_next_flow[1][0]);
  assign channel_pick[0] = first_pick[0];
  assign channel_pick[1] = first_pick[1];
  assign early_start = bank_clash;
  assign write_defer = bank_clash & early_clash;
  assign early_read_flow = pick_next_flow[1];
  assign pick = channel_pick[0] | channel_pick[1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pick_any[c] = channel_pick[c] != 8'd0;
    end
  end

  // The configuration unit leaves its clear state one cycle after this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= (clear_item & send_any) | zero_launch;
    end
  end

  // LAUNCH COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pending <= 8'd0;
      zero_pending <= 1'b0;
    end else begin
      launch_pending <= pick;
      zero_pending <= zero_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_launch) begin
      pending_zero_channel <= zero_channel;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pick_any[c] || (zero_launch && zero_channel == c[0])) begin
        pending_read[c] <= pick_any[c] & pick_read[c];
        pending_read_flow[c] <= pick_next_flow[c];
        pending_write[c] <= pick_any[c] & pick_head_valid[c];
        pending_write_flow[c] <= pick_any[c] ? pick_head_flow[c] : head_flow;
        pending_evict[c] <= pick_evict[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      start_zero[c] = zero_pending & (pending_zero_channel == c[0]);
      start_tile[c] = launch_pending & CHANNEL_TILES[c];
      channel_start[c] = (start_tile[c] != 8'd0) | start_zero[c];
      start_read[c] = pending_read[c] & ~start_zero[c];
      start_write[c] = pending_write[c] & ~start_zero[c];
    end
  end

  assign start_read_flow = pending_read_flow;
  assign start_write_flow = pending_write_flow;

  // FEED OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'd0;
      launch <= 8'd0;
    end else begin
      beat_valid <= send_tile;
      launch <= launch_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (send_any) begin
      beat_lane <= send_lane;
      beat_marker <= clear_item;
      beat_keep <= head_keep;
    end
    for (int c = 0; c < 2; c++) begin
      if (start_tile[c] != 8'd0) begin
        launch_flow[c] <= pending_read_flow[c];
        launch_clear[c] <= pending_evict[c];
      end
    end
  end

  rxe_clkgate u_beat_gate (
    .clk         (clk),
    .enable      (send_any),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= head_data;
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      swap_pending[t] = lane_valid[t][~head[t]] | (disabling[t] & lane_valid[t][head[t]]);
    end
  end

  // OWNER TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        lane_valid[t] <= 2'd0;
      end
      head <= 8'd0;
      swap_busy <= 8'd0;
      for (int t = 0; t < 8; t++) begin
        wait_count[t] <= 7'd0;
      end
      dispatched_head <= 8'd0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (swap_confirm[t]) begin
          lane_valid[t][head[t]] <= 1'b0;
          head[t] <= ~head[t];
        end
        if (assign_tile[t]) begin
          lane_valid[t][~head[t]] <= 1'b1;
        end
        if (pick[t]) begin
          swap_busy[t] <= 1'b1;
        end else if (swap_confirm[t] || swap_cancel[t]) begin
          swap_busy[t] <= 1'b0;
        end
        if (swap_confirm[t] || assign_tile[t] || !lane_valid[t][~head[t]]) begin
          wait_count[t] <= 7'd0;
        end else if (!closed[t]) begin
          wait_count[t] <= wait_count[t] + 7'd1;
        end
        dispatched_head[t] <= send_tile[t] & (send_lane == head[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (assign_tile[t]) begin
        lane_flow[t][~head[t]] <= head_flow;
      end
    end
  end

  // CREDITS
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      credits_next[t] = credits[t] - {2'd0, send_tile[t]} + {2'd0, slot_freed[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        credits[t] <= 3'd4;
        has_credit[t] <= 1'b1;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        credits[t] <= credits_next[t];
        has_credit[t] <= credits_next[t] != 3'd0;
      end
    end
  end

  // TILE ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 8'd0;
      disabling <= 8'd0;
    end else begin
      enabled <= (enabled & ~disable_set) | enable_set;
      disabling <= (disabling & ~enable_set) | disable_set;
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tile_drained[t] = ~lane_valid[t][~head[t]] & ~swap_busy[t] & feed_drained[t] & (credits[t] == 3'd4);
      tile_empty[t] = tile_drained[t] & ~lane_valid[t][head[t]];
    end
  end

  // REPORT RECORDS
  // A record is set when a flow leaves a tile and cleared when the tile's report
  // path is seen empty three cycles after the swap, or when the tile's merge slot
  // sends a report of a later flow.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      record_clear[t] = record_valid[t]
                      & (((record_age[t] == 2'd3) & rpt_empty[t] & slot_empty[t])
                         | (sent_valid & (sent_tile == 3'(t)) & (sent_flow != record_flow[t])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 8'd0;
      for (int t = 0; t < 8; t++) begin
        load_wait[t] <= 8'd0;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (swap_confirm[t] && lane_valid[t][head[t]]) begin
          record_valid[t] <= 1'b1;
        end else if (record_clear[t]) begin
          record_valid[t] <= 1'b0;
        end
        load_wait[t] <= (assign_tile[t] ? record_hit : load_wait[t]) & ~record_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (swap_confirm[t]) begin
        record_flow[t] <= lane_flow[t][head[t]];
        record_age[t] <= 2'd0;
      end else if (record_age[t] != 2'd3) begin
        record_age[t] <= record_age[t] + 2'd1;
      end
    end
  end

  // AGE ORDER OF LAST BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (i != j && send_tile[i]) begin
            older[i][j] <= 1'b0;
            older[j][i] <= 1'b1;
          end
        end
      end
    end
  end

  // LAUNCH ORDER
  // After reset the last launch of channel 0 counts as tile 6 and that of channel 1 as tile 7.
  always_comb begin
    last_launch_next = 8'd0;
    for (int c = 0; c < 2; c++) begin
      last_launch_next = last_launch_next | (pick_any[c] ? channel_pick[c] : (last_launch & CHANNEL_TILES[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_launch <= 8'hC0;
    end else begin
      last_launch <= last_launch_next;
    end
  end

  // DISCARD RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_valid <= 1'b0;
    end else if (enable_set != 8'd0) begin
      discard_valid <= 1'b0;
    end else if (discard_go) begin
      discard_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_go) begin
      discard_flow <= head_flow;
    end
  end

  // OWNERSHIP CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int t = 0; t < 8; t++) begin
        for (int l = 0; l < 2; l++) begin
          for (int u = 0; u < 8; u++) begin
            for (int m = 0; m < 2; m++) begin
              // a flow is held by at most one lane
              assert (!(lane_valid[t][l] && lane_valid[u][m] && (t != u || l != m)
                        && lane_flow[t][l] == lane_flow[u][m]));
            end
          end
          for (int c = 0; c < 2; c++) begin
            // a lane never holds a flow that a channel writes back
            assert (!(lane_valid[t][l] && writing_valid[c] && lane_flow[t][l] == writing_flow[c]));
          end
        end
        // a beat goes only to a lane of an enabled tile that holds its flow
        assert (!(send_tile[t] && !enabled[t] && !disabling[t]));
        assert (!(send_tile[t] && !lane_hit[t][send_lane] && !assign_tile[t]));
      end
      // channel 0's write never waits for an early read, which only channel 1's write may meet
      assert (!(bank_clash && write_wait[0]));
    end
  end

endmodule
