// Self-checking testbench of the cluster against the reference model's expected reports.
`timescale 1ns/1ps

module rxe_cluster_tb;

  // STIMULUS RECORDS
  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] BEAT = 4'd1;
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] READY = 4'd3;
  localparam logic [3:0] HOLD = 4'd4;
  localparam logic [3:0] WAIT = 4'd5;
  localparam logic [3:0] CHECK = 4'd6;
  localparam logic [3:0] MEASURE = 4'd7;
  localparam logic [3:0] RESET = 4'd8;
  localparam logic [3:0] SEGMENT = 4'd9;
  localparam logic [3:0] LIMIT = 4'd10;
  localparam logic [3:0] SPACING = 4'd11;

  // EXPECTED RECORDS
  localparam logic [3:0] EXPECT_REPORT = 4'd1;
  localparam logic [3:0] EXPECT_SEGMENT = 4'd2;

  // RESET PHASES
  localparam int ANY_PHASE = 0;
  localparam int STREAM_WAITING = 1;
  localparam int STREAM_TRANSFER = 2;
  localparam int STREAM_IDLE = 3;
  localparam int REPORT_TRANSFER = 4;
  localparam int REPORT_WAITING = 5;
  localparam int STREAM_NOT_READY = 6;

  // SIZES AND LIMITS
  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int EXPECTED_DEPTH = 1 << 15;
  localparam int CONFIG_QUEUE = 512;
  localparam int QUEUES = 513;
  localparam int STALL_LIMIT = 20000;
  localparam longint DRAIN_LIMIT = 5000;
  localparam int PHASE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;
  localparam int POWER_UP_RESET = 16;
  localparam int FIRST_BEAT_EDGE = 261;  // counted from the first edge with rst_n high
  // The synchronizer releases on its second edge; test mode bypasses it (the specification's
  // Clocking and reset), so the logic leaves reset that many edges sooner
  localparam int SYNC_EDGES = 2;
  localparam real DRIVE_FRACTION = 0.05;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [8:0] s_axis_tuser = '0;
  logic s_axis_tdest = 1'b0;
  logic m_rpt_valid;
  logic m_rpt_ready = 1'b0;
  logic [47:0] m_rpt_data;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  rxe_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .m_rpt_valid   (m_rpt_valid),
    .m_rpt_ready   (m_rpt_ready),
    .m_rpt_data    (m_rpt_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // RUN STATE
  // The period is read where it is declared, ahead of every initial block
  function automatic real period_from_arguments();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 1.0;
    end
    return value;
  endfunction

  real period_ns = period_from_arguments();
  string test_name;
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];
  int next_report [EXPECTED_DEPTH];
  int head [QUEUES];
  int tail [QUEUES];
  int flow_received [512];
  // Report spacing in each tile: the cycle and flow of the tile's last report, and for each
  // flow the cycles from its last report to the next report of another flow from its tile
  longint tile_report_cycle [8];
  int tile_report_flow [8];
  longint flow_spacing [512];
  int expected_pointer;
  int segment_expected;
  int segment_received;
  int errors;
  bit finished;
  int reports_checked;
  int resets;
  longint cycle;
  longint cycle_limit;
  longint last_report_cycle;
  bit reset_seen;
  bit segment_due;
  int reset_edges;
  int release_edges;
  int first_beat_edge;
  bit test_mode_release;
  bit beat_since_release;
  int first_edge_beats;
  int first_edge_reports;
  bit report_held;
  logic [47:0] held_data;

  // Ready pattern
  int ready_percent;
  int hold_cycles;
  logic [31:0] ready_random;

  // Throughput window
  bit measuring;
  longint measured_bytes;
  longint measure_start;

  // Port gates
  bit ports_watched;
  realtime edge_time;

  // CLOCK
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ERRORS AND END OF RUN
  task automatic fail(string message);
    if (finished) begin
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // $finish lets the current time step run on, so later messages are held back
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0d reports checked, %0d resets", reports_checked, resets);
    if (resets > 0) begin
      $display("%0d beats and %0d reports taken at the first edge of a reset", first_edge_beats,
               first_edge_reports);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // EXPECTED REPORTS
  // Each flow slot and the configuration unit has its own ordered list, kept as
  // a linked list through next_report.
  function automatic void load_segment();
    logic [63:0] entry;
    int queue;
    for (int q = 0; q < QUEUES; q++) begin
      head[q] = -1;
      tail[q] = -1;
    end
    for (int f = 0; f < 512; f++) begin
      flow_received[f] = 0;
      flow_spacing[f] = -1;
    end
    for (int t = 0; t < 8; t++) begin
      tile_report_cycle[t] = 0;
      tile_report_flow[t] = -1;
    end
    segment_expected = 0;
    segment_received = 0;
    while (expected_pointer < EXPECTED_DEPTH) begin
      entry = expected[expected_pointer];
      if (entry[63:60] == EXPECT_SEGMENT) begin
        expected_pointer++;
        break;
      end
      if (entry[63:60] != EXPECT_REPORT) begin
        break;
      end
      queue = (entry[47:46] == 2'd2) ? CONFIG_QUEUE : int'(entry[45:37]);
      next_report[expected_pointer] = -1;
      if (tail[queue] >= 0) begin
        next_report[tail[queue]] = expected_pointer;
      end else begin
        head[queue] = expected_pointer;
      end
      tail[queue] = expected_pointer;
      segment_expected++;
      expected_pointer++;
    end
  endfunction

  function automatic string describe(logic [47:0] data);
    return $sformatf("kind %0d flow %0d tile %0d index %0d offset %0d",
                     data[47:46], data[45:37], data[36:34], data[33:26], data[25:0]);
  endfunction

  function automatic string describe_expected(logic [47:0] data);
    return $sformatf("kind %0d flow %0d index %0d offset %0d",
                     data[47:46], data[45:37], data[33:26], data[25:0]);
  endfunction

  task automatic check_report(logic [47:0] data);
    logic [63:0] entry;
    logic [7:0] tiles;
    int queue;
    int tile;
    tile = int'(data[36:34]);
    queue = (data[47:46] == 2'd2) ? CONFIG_QUEUE : int'(data[45:37]);
    last_report_cycle = cycle;
    reports_checked++;
    segment_received++;
    if (queue != CONFIG_QUEUE) begin
      flow_received[queue]++;
      if (tile_report_flow[tile] >= 0 && tile_report_flow[tile] != queue) begin
        flow_spacing[tile_report_flow[tile]] = cycle - tile_report_cycle[tile];
      end
      tile_report_flow[tile] = queue;
      tile_report_cycle[tile] = cycle;
      flow_spacing[queue] = -1;
    end
    if (data[47:46] == 2'd3) begin
      fail({"report of unused kind: ", describe(data)});
      return;
    end
    if (head[queue] < 0) begin
      fail({"unexpected report: ", describe(data)});
      return;
    end
    entry = expected[head[queue]];
    tiles = entry[55:48];
    head[queue] = next_report[head[queue]];
    if (head[queue] < 0) begin
      tail[queue] = -1;
    end
    if (data[47:37] != entry[47:37] || data[33:0] != entry[33:0]) begin
      fail({"report ", describe(data), ", expected ", describe_expected(entry[47:0])});
    end else if (queue == CONFIG_QUEUE && tile != 0) begin
      fail({"configuration error from a tile: ", describe(data)});
    end else if (tiles != 8'h00 && !tiles[tile]) begin
      fail($sformatf("report from disabled tile, enabled %02h: %s", tiles, describe(data)));
    end
  endtask

  task automatic check_missing();
    int missing;
    missing = 0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = head[q]; i >= 0; i = next_report[i]) begin
        if (missing < 5) begin
          $display("ERROR missing report: %s", describe_expected(expected[i][47:0]));
        end
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d expected reports never came", missing));
    end
  endtask

  // MONITOR
  // A transfer at the first edge after rst_n falls completes, and a report taken there
  // belongs to the segment before the reset. From the second edge until release both
  // port gates are 0.
  always @(posedge clk) begin
    edge_time = $realtime;
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      fail("watchdog: run took too long");
      finish_run();
    end
    if (!rst_n && reset_edges > 0) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high during reset");
      end
      if (m_rpt_valid) begin
        fail("m_rpt_valid high during reset");
      end
      report_held <= 1'b0;
    end else if (!rst_n && !segment_due) begin
      // First edge of the power-up reset: the ports still show the random start
      report_held <= 1'b0;
    end else begin
      if (measuring && s_axis_tvalid && s_axis_tready && !s_axis_tdest) begin
        measured_bytes <= measured_bytes + $countones(s_axis_tkeep);
      end
      if (report_held && (!m_rpt_valid || m_rpt_data != held_data)) begin
        fail("report changed while waiting for ready");
      end
      if (m_rpt_valid && m_rpt_ready) begin
        check_report(m_rpt_data);
      end
      report_held <= rst_n && m_rpt_valid && !m_rpt_ready;
      held_data <= m_rpt_data;
      if (!rst_n) begin
        first_edge_beats <= first_edge_beats + int'(s_axis_tvalid && s_axis_tready);
        first_edge_reports <= first_edge_reports + int'(m_rpt_valid && m_rpt_ready);
        segment_due = 1'b0;
        load_segment();
      end
    end

    // After release
    if (rst_n) begin
      if (release_edges + 1 < first_beat_edge && s_axis_tready) begin
        fail($sformatf("s_axis_tready high at edge %0d after release", release_edges + 1));
      end
      if (release_edges + 1 == first_beat_edge && !s_axis_tready) begin
        fail($sformatf("s_axis_tready low at edge %0d after release", first_beat_edge));
      end
      if (!beat_since_release && m_rpt_valid) begin
        fail("report after release before any beat was taken");
      end
      if (s_axis_tvalid && s_axis_tready) begin
        beat_since_release <= 1'b1;
      end
      release_edges <= release_edges + 1;
      reset_edges <= 0;
    end else begin
      beat_since_release <= 1'b0;
      release_edges <= 0;
      reset_edges <= reset_edges + 1;
    end
  end

  // PORT GATES
  // Both outputs come from registers, so they change only in the time step of a
  // rising edge, also when rst_n falls between edges.
  always @(posedge s_axis_tready or negedge s_axis_tready) begin
    if (ports_watched && $realtime != edge_time) begin
      fail($sformatf("s_axis_tready changed %0.3f ns after a rising edge, rst_n %0d",
                     $realtime - edge_time, rst_n));
    end
  end

  always @(posedge m_rpt_valid or negedge m_rpt_valid) begin
    if (ports_watched && $realtime != edge_time) begin
      fail($sformatf("m_rpt_valid changed %0.3f ns after a rising edge, rst_n %0d",
                     $realtime - edge_time, rst_n));
    end
  end

  // RESULT QUEUE READY
  function automatic logic [31:0] next_random(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  always @(posedge clk) begin
    ready_random <= next_random(ready_random);
    if (hold_cycles > 0) begin
      hold_cycles <= hold_cycles - 1;
      m_rpt_ready <= 1'b0;
    end else begin
      m_rpt_ready <= (ready_random % 100) < ready_percent;
    end
  end

  // RESET
  function automatic bit phase_reached(int phase);
    case (phase)
      STREAM_WAITING: return s_axis_tvalid && !s_axis_tready;
      STREAM_TRANSFER: return s_axis_tvalid && s_axis_tready;
      STREAM_IDLE: return !s_axis_tvalid;
      REPORT_TRANSFER: return m_rpt_valid && m_rpt_ready;
      REPORT_WAITING: return m_rpt_valid && !m_rpt_ready;
      STREAM_NOT_READY: return rst_n && !s_axis_tready;
      ANY_PHASE: return 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // rst_n falls at a fraction of the cycle in which the phase is seen, so that a
  // transfer offered in that cycle meets the first edge after the fall.
  task automatic pulse_reset(int phase, int fraction, int delay, int length);
    int search;
    repeat (delay) @(posedge clk);
    search = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (phase_reached(phase)) begin
        break;
      end
      search++;
      if (search > PHASE_LIMIT) begin
        fail($sformatf("reset phase %0d never reached", phase));
        break;
      end
    end
    #(period_ns * (fraction - 10) / 100.0);
    segment_due = 1'b1;
    rst_n = 1'b0;
    resets++;
    reset_seen = 1'b1;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  // STIMULUS
  task automatic skip_to_segment(inout int index);
    while (stimulus[index][127:124] != SEGMENT && stimulus[index][127:124] != END) begin
      index++;
    end
  endtask

  // The driver changes its outputs a little after each rising edge, and
  // samples the handshake at the edge.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * DRIVE_FRACTION);
  endtask

  task automatic run_stimulus();
    int index;
    logic [3:0] kind;
    int waited;
    bit accepted;
    longint figure;
    logic [127:0] record;
    index = 0;
    forever begin
      record = stimulus[index];
      kind = record[127:124];
      case (kind)
        BEAT: begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = record[63:0];
          s_axis_tkeep = record[71:64];
          s_axis_tuser = record[80:72];
          s_axis_tlast = record[81];
          s_axis_tdest = record[82];
          waited = 0;
          forever begin
            @(posedge clk);
            accepted = s_axis_tready;
            #(period_ns * DRIVE_FRACTION);
            if (reset_seen || accepted) begin
              break;
            end
            waited++;
            if (waited > STALL_LIMIT) begin
              fail("stream stalled");
              finish_run();
            end
          end
          if (!reset_seen) begin
            s_axis_tvalid = 1'b0;
          end
        end
        IDLE: begin
          s_axis_tvalid = 1'b0;
          for (int i = 0; i < int'(record[31:0]) && !reset_seen; i++) begin
            next_cycle();
          end
        end
        READY: begin
          ready_percent = int'(record[7:0]);
        end
        HOLD: begin
          hold_cycles = int'(record[31:0]);
        end
        WAIT: begin
          s_axis_tvalid = 1'b0;
          waited = 0;
          while (segment_received < int'(record[31:0]) && !reset_seen) begin
            next_cycle();
            waited++;
            if (waited > int'(record[63:32])) begin
              fail($sformatf("waited for %0d reports, %0d came", record[31:0], segment_received));
              break;
            end
          end
        end
        CHECK: begin
          if (flow_received[record[40:32]] < int'(record[31:0])) begin
            fail($sformatf("flow %0d: %0d reports by now, %0d came", record[40:32], record[31:0],
                           flow_received[record[40:32]]));
          end
        end
        SPACING: begin
          if (flow_spacing[record[40:32]] != longint'(record[31:0])) begin
            fail($sformatf("flow %0d: the next report of its tile came %0d cycles after its last, expected %0d",
                           record[40:32], flow_spacing[record[40:32]], record[31:0]));
          end
        end
        MEASURE: begin
          if (record[0]) begin
            measuring = 1'b1;
            measured_bytes = 0;
            measure_start = cycle;
          end else begin
            measuring = 1'b0;
            figure = measured_bytes * 1000 / (cycle - measure_start);
            $display("FIGURE stream_bytes_per_kcycle %0d", figure);
            if (figure < longint'(record[47:16])) begin
              fail($sformatf("stream throughput %0d bytes per 1,000 cycles, goal %0d", figure, record[47:16]));
            end
          end
        end
        RESET: begin
          fork
            pulse_reset(int'(record[7:0]), int'(record[15:8]), int'(record[47:16]), int'(record[63:48]));
          join_none
        end
        SEGMENT: begin
          wait (reset_seen);
          wait (rst_n);
          reset_seen = 1'b0;
        end
        LIMIT: begin
          cycle_limit = longint'(record[31:0]);
        end
        default: begin
          s_axis_tvalid = 1'b0;
          return;
        end
      endcase
      // A reset abandons the rest of the segment; the beat on the port is held
      if (reset_seen && kind != SEGMENT) begin
        skip_to_segment(index);
      end else begin
        index++;
      end
    end
  endtask

  // MAIN
  initial begin
    // The units' assertions are armed by the registered resets after the synchronizer
    // (the cluster's logic reset and each feed's tile reset). From a random start those
    // registers hold random values until the first and second edges in reset, so the
    // assertions are held off through the power-up reset and armed when rst_n rises,
    // by which time every reset register holds its reset value.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      test_name = "none";
    end
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
    errors = 0;
    finished = 1'b0;
    reports_checked = 0;
    resets = 0;
    cycle = 0;
    cycle_limit = 1_000_000;
    expected_pointer = 0;
    reset_seen = 1'b0;
    segment_due = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    // +test_mode_release: the power-up reset is taken and released with test_mode at 1, the
    // ports are checked until s_axis_tready first rises, and the run ends there. With test_mode
    // at 1 the SRAM enables are held low, so no traffic is run.
    test_mode_release = $test$plusargs("test_mode_release");
    first_beat_edge = test_mode_release ? FIRST_BEAT_EDGE - SYNC_EDGES : FIRST_BEAT_EDGE;
    test_mode = test_mode_release;
    beat_since_release = 1'b0;
    first_edge_beats = 0;
    first_edge_reports = 0;
    report_held = 1'b0;
    held_data = '0;
    ready_percent = 100;
    hold_cycles = 0;
    ready_random = 32'h1234_5678;
    measuring = 1'b0;
    measured_bytes = 0;
    measure_start = 0;
    ports_watched = 1'b0;
    edge_time = 0.0;
    load_segment();
    if (stimulus[0][127:124] != LIMIT) begin
      fail({"no stimulus for test ", test_name});
      finish_run();
    end

    // Power-up reset at the minimum length. rst_n falls before the first edge
    // so that the asynchronous assertion acts from a random start state.
    rst_n = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns * POWER_UP_RESET);
    rst_n = 1'b1;
    $asserton;
    ports_watched = 1'b1;

    if (test_mode_release) begin
      while (release_edges < first_beat_edge + 10) begin
        @(posedge clk);
      end
      finish_run();
    end
    run_stimulus();

    // Drain
    last_report_cycle = cycle;
    while (segment_received < segment_expected && cycle - last_report_cycle < DRAIN_LIMIT) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    check_missing();
    finish_run();
  end

endmodule
