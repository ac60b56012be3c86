// Resets the cluster from an unknown state and checks that its control signals are known from then on.
`timescale 1ns / 1ps

module xprop_cluster_tb;

  localparam int RESET_CYCLES = 16;     // the specification's minimum assertion
  localparam int CHECK_FROM = 8;        // first checked cycle of the reset, half its minimum
  localparam int RUN_CYCLES = 320;      // after the release: the store's 256-cycle clear and more
  localparam int TILE_CONTROLS = 9;
  localparam int CONTROLS = 2 + 8 * TILE_CONTROLS;
  localparam int REPORTED = 5;          // unknown values printed per signal

  // INPUTS
  // Every input is known from time 0. Only the state starts unknown. One traffic beat is offered
  // from the release on; with every tile disabled it is discarded with one rescan report.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [7:0]  s_axis_tkeep = 8'd0;
  logic [8:0]  s_axis_tuser = 9'd0;

  wire         s_axis_tready;
  wire         m_rpt_valid;
  wire [47:0]  m_rpt_data;
  wire [15:0]  scan_out;

  always #0.5 clk = ~clk;

  rxe_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (1'b0),
    .m_rpt_valid   (m_rpt_valid),
    .m_rpt_ready   (1'b1),
    .m_rpt_data    (m_rpt_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CONTROL SIGNALS
  // The cluster's handshake outputs, and the strobes and status bits at each tile's boundary,
  // which the tile instances keep by name in the RTL and in the netlist
  wire [TILE_CONTROLS-1:0] tile0 = {
    dut.u_tile0.rpt_empty, dut.u_tile0.rpt_ready, dut.u_tile0.rpt_valid,
    dut.u_tile0.cfg_we, dut.u_tile0.ctx_idle, dut.u_tile0.ctx_start,
    dut.u_tile0.cv_ready, dut.u_tile0.cv_valid, dut.u_tile0.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile1 = {
    dut.u_tile1.rpt_empty, dut.u_tile1.rpt_ready, dut.u_tile1.rpt_valid,
    dut.u_tile1.cfg_we, dut.u_tile1.ctx_idle, dut.u_tile1.ctx_start,
    dut.u_tile1.cv_ready, dut.u_tile1.cv_valid, dut.u_tile1.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile2 = {
    dut.u_tile2.rpt_empty, dut.u_tile2.rpt_ready, dut.u_tile2.rpt_valid,
    dut.u_tile2.cfg_we, dut.u_tile2.ctx_idle, dut.u_tile2.ctx_start,
    dut.u_tile2.cv_ready, dut.u_tile2.cv_valid, dut.u_tile2.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile3 = {
    dut.u_tile3.rpt_empty, dut.u_tile3.rpt_ready, dut.u_tile3.rpt_valid,
    dut.u_tile3.cfg_we, dut.u_tile3.ctx_idle, dut.u_tile3.ctx_start,
    dut.u_tile3.cv_ready, dut.u_tile3.cv_valid, dut.u_tile3.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile4 = {
    dut.u_tile4.rpt_empty, dut.u_tile4.rpt_ready, dut.u_tile4.rpt_valid,
    dut.u_tile4.cfg_we, dut.u_tile4.ctx_idle, dut.u_tile4.ctx_start,
    dut.u_tile4.cv_ready, dut.u_tile4.cv_valid, dut.u_tile4.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile5 = {
    dut.u_tile5.rpt_empty, dut.u_tile5.rpt_ready, dut.u_tile5.rpt_valid,
    dut.u_tile5.cfg_we, dut.u_tile5.ctx_idle, dut.u_tile5.ctx_start,
    dut.u_tile5.cv_ready, dut.u_tile5.cv_valid, dut.u_tile5.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile6 = {
    dut.u_tile6.rpt_empty, dut.u_tile6.rpt_ready, dut.u_tile6.rpt_valid,
    dut.u_tile6.cfg_we, dut.u_tile6.ctx_idle, dut.u_tile6.ctx_start,
    dut.u_tile6.cv_ready, dut.u_tile6.cv_valid, dut.u_tile6.rst_n
  };
  wire [TILE_CONTROLS-1:0] tile7 = {
    dut.u_tile7.rpt_empty, dut.u_tile7.rpt_ready, dut.u_tile7.rpt_valid,
    dut.u_tile7.cfg_we, dut.u_tile7.ctx_idle, dut.u_tile7.ctx_start,
    dut.u_tile7.cv_ready, dut.u_tile7.cv_valid, dut.u_tile7.rst_n
  };
  wire [CONTROLS-1:0] control = {tile7, tile6, tile5, tile4, tile3, tile2, tile1, tile0, m_rpt_valid, s_axis_tready};

  string tile_names [TILE_CONTROLS] = '{"rst_n", "cv_valid", "cv_ready", "ctx_start", "ctx_idle", "cfg_we", "rpt_valid", "rpt_ready", "rpt_empty"};

  function automatic string name(int i);
    if (i == 0) begin
      return "s_axis_tready";
    end
    if (i == 1) begin
      return "m_rpt_valid";
    end
    return $sformatf("u_tile%0d.%s", (i - 2) / TILE_CONTROLS, tile_names[(i - 2) % TILE_CONTROLS]);
  endfunction

  // CHECK
  // Sample n of the reset or of the run is taken at the falling edge after its rising edge n+1,
  // which is the value that rising edge n+2 takes.
  int unknown [CONTROLS];
  int unknown_data;
  int samples;
  int ready_cycle = -1;
  int report_cycle = -1;

  task automatic sample(string phase, int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown[i] < REPORTED) begin
          $display("%s is %b in %s cycle %0d", name(i), control[i], phase, cycle);
        end
        unknown[i]++;
      end
    end
    if (m_rpt_valid === 1'b1 && $isunknown(m_rpt_data)) begin
      if (unknown_data < REPORTED) begin
        $display("m_rpt_data is %h with m_rpt_valid in %s cycle %0d", m_rpt_data, phase, cycle);
      end
      unknown_data++;
    end
    samples++;
  endtask

  initial begin
    string view;
    int started;
    int last_unknown;
    int total;
    if (!$value$plusargs("view=%s", view)) begin
      view = "unnamed";
    end

    // The state must start unknown, or the check cannot see a missing reset
    #0.25;
    started = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        started++;
      end
    end
    $display("before the first clock edge: %0d of %0d control signals unknown", started, CONTROLS);

    last_unknown = -1;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        last_unknown = cycle;
      end
      if (cycle >= CHECK_FROM) begin
        sample("reset", cycle);
      end
    end
    $display("last reset cycle with an unknown control signal: %0d", last_unknown);

    // Beat of flow 5 with one byte
    rst_n = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 64'h41;
    s_axis_tkeep = 8'h01;
    s_axis_tuser = 9'd5;
    // Inputs change at the falling edge, after the sample, so the beat is withdrawn before the
    // rising edge after the one that took it
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample("run", cycle);
      if (ready_cycle >= 0) begin
        s_axis_tvalid = 1'b0;
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (m_rpt_valid === 1'b1 && report_cycle < 0) begin
        report_cycle = cycle;
        $display("report %h in run cycle %0d", m_rpt_data, cycle);
      end
    end

    total = unknown_data;
    for (int i = 0; i < CONTROLS; i++) begin
      total += unknown[i];
    end
    $display("beat taken in run cycle %0d, first report in run cycle %0d", ready_cycle, report_cycle);
    $display("control signals: %0d unknown samples; m_rpt_data: %0d unknown samples with m_rpt_valid", total - unknown_data, unknown_data);
    if (started == 0) begin
      $display("xprop rxe_cluster %s: FAIL, no control signal was unknown before reset", view);
      $fatal(1, "the state did not start unknown");
    end
    if (total != 0) begin
      $display("xprop rxe_cluster %s: FAIL, %0d unknown samples in %0d cycles", view, total, samples);
      $fatal(1, "control signals unknown after reset");
    end
    $display("xprop rxe_cluster %s: PASS, %0d control signals known in %0d cycles (reset cycle %0d to run cycle %0d)", view, CONTROLS, samples, CHECK_FROM, RUN_CYCLES - 1);
    $finish;
  end

endmodule
