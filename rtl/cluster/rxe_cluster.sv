// Regex match cluster: eight NFA tiles behind a shared flow dispatcher, context store and report merge.
module rxe_cluster (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM FROM THE PARSER
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [8:0]  s_axis_tuser,
  input  logic        s_axis_tdest,

  // REPORTS TO THE RESULT QUEUE
  output logic        m_rpt_valid,
  input  logic        m_rpt_ready,
  output logic [47:0] m_rpt_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The tiles' size, which the configuration unit and the merge take too (the size package)
  localparam int NUM_STATES = rxe_size_pkg::NUM_STATES;

  // Reset
  logic                reset_released;
  logic                logic_rst_n;

  // Ingress
  logic                ingress_ready;
  logic                store_ready;
  logic                head_valid;
  logic [63:0]         head_data;
  logic [7:0]          head_keep;
  logic                head_last;
  logic [8:0]          head_flow;
  logic                head_config;
  logic                head_empty;
  logic                head_advance;
  logic                next_valid;
  logic [8:0]          next_flow;
  logic                traffic_pop;
  logic                config_pop;

  // Configuration
  logic                config_busy;
  logic                clear_request;
  logic                clear_done;
  logic [7:0]          enable_set;
  logic [7:0]          disable_set;
  logic [7:0]          tile_drained;
  logic [7:0]          tile_empty;
  logic [7:0]          cfg_we;
  logic [6:0]          cfg_addr;
  logic [63:0]         cfg_wdata;
  logic                table_write;
  logic [7:0]          table_address;
  logic [31:0]         table_data;
  logic                error_push;
  logic [47:0]         error_data;

  // Dispatcher to feeds
  logic [7:0]          beat_valid;
  logic                beat_lane;
  logic                beat_marker;
  logic [63:0]         beat_data;
  logic [7:0]          beat_keep;
  logic [7:0]          slot_freed;
  logic [7:0]          swap_pending;
  logic [7:0]          launch;
  logic [1:0][8:0]     launch_flow;
  logic [1:0]          launch_clear;
  logic [7:0]          swap_ready;
  logic [7:0]          swap_confirm;
  logic [7:0]          swap_cancel;
  logic [7:0]          feed_drained;

  // Dispatcher to channels
  logic [1:0]          channel_start;
  logic [1:0]          start_read;
  logic [1:0][8:0]     start_read_flow;
  logic [1:0]          start_write;
  logic [1:0][8:0]     start_write_flow;
  logic [1:0][7:0]     start_tile;
  logic [1:0]          start_zero;
  logic [1:0]          can_start;
  logic [1:0]          write_due;
  logic [1:0]          write_wait;
  logic                early_start;
  logic [8:0]          early_read_flow;
  logic                write_defer;
  logic [1:0]          late_load;
  logic [1:0]          bus_late;
  logic [1:0]          pending_valid;
  logic [1:0][8:0]     pending_flow;
  logic [1:0]          writing_valid;
  logic [1:0][8:0]     writing_flow;

  // Store
  logic [1:0][11:0]    read_select;
  logic [1:0][7:0]     read_address;
  logic [1:0][11:0]    write_select;
  logic [1:0][7:0]     write_address;
  logic [1:0][127:0]   write_word;
  logic [11:0][127:0]  read_data;
  logic [1:0][127:0]   read_bus;
  logic                init_active;
  logic [1:0]          bus_load;
  logic [1:0][7:0]     collect_tile;
  logic [1:0]          collect_active;
  logic [1:0]          hold_load;
  logic [1:0]          hold_deep;
  logic [1:0]          defer_load;
  logic [1:0]          write_late;

  // Merge
  logic                rescan_push;
  logic [47:0]         rescan_data;
  logic                config_slot_full;
  logic [8:0]          config_slot_flow;
  logic                sent_valid;
  logic [2:0]          sent_tile;
  logic [8:0]          sent_flow;
  logic                report_valid;

  // Tile ports
  logic [7:0]          tile_rst_n;
  logic [7:0]          cv_valid;
  logic [7:0]          cv_ready;
  logic [7:0][27:0]    cv_class;
  logic [7:0]          ctx_start;
  logic [7:0]          ctx_clear;
  logic [7:0][8:0]     ctx_flow;
  logic [7:0][127:0]   ctx_out;
  logic [7:0]          ctx_idle;
  logic [7:0]          rpt_valid;
  logic [7:0]          rpt_ready;
  logic [7:0][44:0]    rpt_data;
  logic [7:0]          rpt_empty;
  logic [7:0][3:0]     tile_scan_in;
  logic [7:0][3:0]     tile_scan_out;

  // RESET
  rxe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_released)
  );

  // The logic's synchronous reset comes from a register after the synchronizer.
  // This register is also the first stage of the tiles' reset pipeline; the
  // second stage is in each feed.
  always_ff @(posedge clk) begin
    logic_rst_n <= reset_released;
  end

  // The port gates take the logic's reset register, not the synchronizer, so that
  // they change only at a clock edge and a handshake at that edge meets logic that
  // is not yet in reset.
  assign s_axis_tready = ingress_ready & logic_rst_n;
  assign m_rpt_valid = report_valid & logic_rst_n;

  // SCAN
  // Chain 2t runs through tile t's chains 0 and 1, and chain 2t+1 through its chains 2 and 3. The
  // flow adds the spine's own scan flops between the second tile chain and the scan output.
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_scan_in[tile][0] = scan_in[2 * tile];
      tile_scan_in[tile][1] = tile_scan_out[tile][0];
      tile_scan_in[tile][2] = scan_in[2 * tile + 1];
      tile_scan_in[tile][3] = tile_scan_out[tile][2];
      scan_out[2 * tile] = tile_scan_out[tile][1];
      scan_out[2 * tile + 1] = tile_scan_out[tile][3];
    end
  end

  // INGRESS
  rxe_cluster_ingress u_ingress (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .store_ready   (store_ready),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .ready_reg     (ingress_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_last     (head_last),
    .head_flow     (head_flow),
    .head_config   (head_config),
    .head_empty    (head_empty),
    .head_pop      (traffic_pop | config_pop),
    .head_advance  (head_advance),
    .next_valid    (next_valid),
    .next_flow     (next_flow)
  );

  // CONFIGURATION
  rxe_cluster_config #(
    .NUM_STATES (NUM_STATES)
  ) u_config (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .head_valid    (head_valid),
    .head_config   (head_config),
    .head_last     (head_last),
    .head_data     (head_data),
    .config_pop    (config_pop),
    .busy          (config_busy),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .enable_set    (enable_set),
    .disable_set   (disable_set),
    .tile_drained  (tile_drained),
    .tile_empty    (tile_empty),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .report_full   (config_slot_full),
    .report_push   (error_push),
    .report_data   (error_data)
  );

  // DISPATCHER
  rxe_cluster_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_config      (head_config),
    .head_flow        (head_flow),
    .head_keep        (head_keep),
    .head_empty       (head_empty),
    .head_data        (head_data),
    .traffic_pop      (traffic_pop),
    .head_advance     (head_advance),
    .next_valid       (next_valid),
    .next_flow        (next_flow),
    .config_busy      (config_busy),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .enable_set       (enable_set),
    .disable_set      (disable_set),
    .tile_drained     (tile_drained),
    .tile_empty       (tile_empty),
    .beat_valid       (beat_valid),
    .beat_lane        (beat_lane),
    .beat_marker      (beat_marker),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .slot_freed       (slot_freed),
    .swap_pending     (swap_pending),
    .launch           (launch),
    .launch_flow      (launch_flow),
    .launch_clear     (launch_clear),
    .swap_ready       (swap_ready),
    .swap_confirm     (swap_confirm),
    .swap_cancel      (swap_cancel),
    .feed_drained     (feed_drained),
    .channel_start    (channel_start),
    .start_read       (start_read),
    .start_read_flow  (start_read_flow),
    .start_write      (start_write),
    .start_write_flow (start_write_flow),
    .start_tile       (start_tile),
    .start_zero       (start_zero),
    .early_start      (early_start),
    .early_read_flow  (early_read_flow),
    .write_wait       (write_wait),
    .write_defer      (write_defer),
    .can_start        (can_start),
    .pending_valid    (pending_valid),
    .pending_flow     (pending_flow),
    .writing_valid    (writing_valid),
    .writing_flow     (writing_flow),
    .rpt_empty        (rpt_empty),
    .slot_empty       (rpt_ready),
    .sent_valid       (sent_valid),
    .sent_tile        (sent_tile),
    .sent_flow        (sent_flow),
    .config_slot_full (config_slot_full),
    .config_slot_flow (config_slot_flow),
    .rescan_push      (rescan_push),
    .rescan_data      (rescan_data)
  );

  // SWAP CHANNELS
  for (genvar c = 0; c < 2; c++) begin : g_channel
    rxe_cluster_channel #(
      .EARLY_READS (c == 1)
    ) u_channel (
      .clk              (clk),
      .rst_n            (logic_rst_n),
      .start            (channel_start[c]),
      .start_read       (start_read[c]),
      .start_read_flow  (start_read_flow[c]),
      .start_write      (start_write[c]),
      .start_write_flow (start_write_flow[c]),
      .start_tile       (start_tile[c]),
      .start_zero       (start_zero[c]),
      .early_start      ((c == 1) & early_start),
      .early_read_flow  (early_read_flow),
      .can_start        (can_start[c]),
      .other_start      (channel_start[1 - c]),
      .other_read       (start_read[1 - c]),
      .other_read_bank  (start_read_flow[1 - c][0]),
      .write_due        (write_due[c]),
      .write_wait       (write_wait[c]),
      .other_write_due  ((c == 1) & write_due[0]),
      .write_defer      ((c == 1) & write_defer),
      .swap_confirm     (swap_confirm),
      .swap_cancel      (swap_cancel),
      .pending_valid    (pending_valid[c]),
      .pending_flow     (pending_flow[c]),
      .writing_valid    (writing_valid[c]),
      .writing_flow     (writing_flow[c]),
      .read_select      (read_select[c]),
      .read_address     (read_address[c]),
      .write_select     (write_select[c]),
      .write_address    (write_address[c]),
      .bus_load         (bus_load[c]),
      .late_load        (late_load[c]),
      .bus_late         (bus_late[c]),
      .collect_tile     (collect_tile[c]),
      .collect_active   (collect_active[c]),
      .hold_load        (hold_load[c]),
      .hold_deep        (hold_deep[c]),
      .defer_load       (defer_load[c]),
      .write_late       (write_late[c])
    );
  end

  rxe_cluster_swap_bus u_swap_bus (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .init_active    (init_active),
    .read_select    (read_select),
    .read_data      (read_data),
    .write_word     (write_word),
    .bus_load       (bus_load),
    .late_load      (late_load[1]),
    .bus_late       (bus_late[1]),
    .collect_tile   (collect_tile),
    .collect_active (collect_active),
    .hold_load      (hold_load),
    .defer_load     (defer_load[1]),
    .hold_deep      (hold_deep[1]),
    .write_late     (write_late),
    .read_bus       (read_bus),
    .ctx_out        (ctx_out)
  );

  // CONTEXT STORE
  rxe_cluster_store u_store (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .test_mode     (test_mode),
    .read_select   (read_select),
    .read_address  (read_address),
    .write_select  (write_select),
    .write_address (write_address),
    .write_word    (write_word),
    .read_data     (read_data),
    .init_active   (init_active),
    .store_ready   (store_ready)
  );

  // FEEDS
  for (genvar t = 0; t < 8; t++) begin : g_tile
    rxe_cluster_feed u_feed (
      .clk            (clk),
      .rst_n          (logic_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .tile_reset_n   (logic_rst_n),
      .tile_rst_n     (tile_rst_n[t]),
      .beat_valid     (beat_valid[t]),
      .beat_lane      (beat_lane),
      .beat_marker    (beat_marker),
      .beat_data      (beat_data),
      .beat_keep      (beat_keep),
      .slot_freed     (slot_freed[t]),
      .swap_pending   (swap_pending[t]),
      .launch         (launch[t]),
      .launch_flow    (launch_flow[t % 2]),
      .launch_clear   (launch_clear[t % 2]),
      .swap_ready     (swap_ready[t]),
      .swap_confirm   (swap_confirm[t]),
      .swap_cancel    (swap_cancel[t]),
      .drained        (feed_drained[t]),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .cv_valid       (cv_valid[t]),
      .cv_ready       (cv_ready[t]),
      .cv_class       (cv_class[t]),
      .ctx_start      (ctx_start[t]),
      .ctx_clear      (ctx_clear[t]),
      .ctx_flow       (ctx_flow[t]),
      .ctx_idle       (ctx_idle[t]),
      .rpt_empty      (rpt_empty[t])
    );
  end

  // TILES
  rxe_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .cv_valid  (cv_valid[0]),
    .cv_ready  (cv_ready[0]),
    .cv_class  (cv_class[0]),
    .ctx_start (ctx_start[0]),
    .ctx_clear (ctx_clear[0]),
    .ctx_flow  (ctx_flow[0]),
    .ctx_in    (read_bus[0]),
    .ctx_out   (ctx_out[0]),
    .ctx_idle  (ctx_idle[0]),
    .cfg_we    (cfg_we[0]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[0]),
    .rpt_ready (rpt_ready[0]),
    .rpt_data  (rpt_data[0]),
    .rpt_empty (rpt_empty[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  rxe_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .cv_valid  (cv_valid[1]),
    .cv_ready  (cv_ready[1]),
    .cv_class  (cv_class[1]),
    .ctx_start (ctx_start[1]),
    .ctx_clear (ctx_clear[1]),
    .ctx_flow  (ctx_flow[1]),
    .ctx_in    (read_bus[1]),
    .ctx_out   (ctx_out[1]),
    .ctx_idle  (ctx_idle[1]),
    .cfg_we    (cfg_we[1]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[1]),
    .rpt_ready (rpt_ready[1]),
    .rpt_data  (rpt_data[1]),
    .rpt_empty (rpt_empty[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  rxe_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .cv_valid  (cv_valid[2]),
    .cv_ready  (cv_ready[2]),
    .cv_class  (cv_class[2]),
    .ctx_start (ctx_start[2]),
    .ctx_clear (ctx_clear[2]),
    .ctx_flow  (ctx_flow[2]),
    .ctx_in    (read_bus[0]),
    .ctx_out   (ctx_out[2]),
    .ctx_idle  (ctx_idle[2]),
    .cfg_we    (cfg_we[2]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[2]),
    .rpt_ready (rpt_ready[2]),
    .rpt_data  (rpt_data[2]),
    .rpt_empty (rpt_empty[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  rxe_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .cv_valid  (cv_valid[3]),
    .cv_ready  (cv_ready[3]),
    .cv_class  (cv_class[3]),
    .ctx_start (ctx_start[3]),
    .ctx_clear (ctx_clear[3]),
    .ctx_flow  (ctx_flow[3]),
    .ctx_in    (read_bus[1]),
    .ctx_out   (ctx_out[3]),
    .ctx_idle  (ctx_idle[3]),
    .cfg_we    (cfg_we[3]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[3]),
    .rpt_ready (rpt_ready[3]),
    .rpt_data  (rpt_data[3]),
    .rpt_empty (rpt_empty[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  rxe_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .cv_valid  (cv_valid[4]),
    .cv_ready  (cv_ready[4]),
    .cv_class  (cv_class[4]),
    .ctx_start (ctx_start[4]),
    .ctx_clear (ctx_clear[4]),
    .ctx_flow  (ctx_flow[4]),
    .ctx_in    (read_bus[0]),
    .ctx_out   (ctx_out[4]),
    .ctx_idle  (ctx_idle[4]),
    .cfg_we    (cfg_we[4]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[4]),
    .rpt_ready (rpt_ready[4]),
    .rpt_data  (rpt_data[4]),
    .rpt_empty (rpt_empty[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  rxe_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .cv_valid  (cv_valid[5]),
    .cv_ready  (cv_ready[5]),
    .cv_class  (cv_class[5]),
    .ctx_start (ctx_start[5]),
    .ctx_clear (ctx_clear[5]),
    .ctx_flow  (ctx_flow[5]),
    .ctx_in    (read_bus[1]),
    .ctx_out   (ctx_out[5]),
    .ctx_idle  (ctx_idle[5]),
    .cfg_we    (cfg_we[5]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[5]),
    .rpt_ready (rpt_ready[5]),
    .rpt_data  (rpt_data[5]),
    .rpt_empty (rpt_empty[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  rxe_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .cv_valid  (cv_valid[6]),
    .cv_ready  (cv_ready[6]),
    .cv_class  (cv_class[6]),
    .ctx_start (ctx_start[6]),
    .ctx_clear (ctx_clear[6]),
    .ctx_flow  (ctx_flow[6]),
    .ctx_in    (read_bus[0]),
    .ctx_out   (ctx_out[6]),
    .ctx_idle  (ctx_idle[6]),
    .cfg_we    (cfg_we[6]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[6]),
    .rpt_ready (rpt_ready[6]),
    .rpt_data  (rpt_data[6]),
    .rpt_empty (rpt_empty[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  rxe_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .cv_valid  (cv_valid[7]),
    .cv_ready  (cv_ready[7]),
    .cv_class  (cv_class[7]),
    .ctx_start (ctx_start[7]),
    .ctx_clear (ctx_clear[7]),
    .ctx_flow  (ctx_flow[7]),
    .ctx_in    (read_bus[1]),
    .ctx_out   (ctx_out[7]),
    .ctx_idle  (ctx_idle[7]),
    .cfg_we    (cfg_we[7]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .rpt_valid (rpt_valid[7]),
    .rpt_ready (rpt_ready[7]),
    .rpt_data  (rpt_data[7]),
    .rpt_empty (rpt_empty[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  // REPORT MERGE
  rxe_cluster_merge #(
    .NUM_STATES (NUM_STATES)
  ) u_merge (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .tile_valid   (rpt_valid),
    .tile_data    (rpt_data),
    .tile_ready   (rpt_ready),
    .config_push  (error_push | rescan_push),
    .config_data  (rescan_push ? rescan_data : error_data),
    .config_full  (config_slot_full),
    .config_flow  (config_slot_flow),
    .sent_valid   (sent_valid),
    .sent_tile    (sent_tile),
    .sent_flow    (sent_flow),
    .report_valid (report_valid),
    .report_data  (m_rpt_data),
    .report_ready (m_rpt_ready)
  );

endmodule
