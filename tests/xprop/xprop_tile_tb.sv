// Resets the tile from an unknown state and checks that its control outputs are known from then on.
`timescale 1ns / 1ps

module xprop_tile_tb;

  localparam int RESET_CYCLES = 16;     // the specification's minimum assertion
  localparam int CHECK_FROM = 8;        // first checked cycle of the reset, half its minimum
  localparam int RUN_CYCLES = 320;      // after the release
  localparam int CONTROLS = 4;
  localparam int REPORTED = 5;          // unknown values printed per output

  // INPUTS
  // Every input is known from time 0 and stays idle. Only the state starts unknown.
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire         cv_ready;
  wire [127:0] ctx_out;
  wire         ctx_idle;
  wire         rpt_valid;
  wire [44:0]  rpt_data;
  wire         rpt_empty;
  wire [3:0]   scan_out;

  always #0.5 clk = ~clk;

  rxe_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cv_valid  (1'b0),
    .cv_ready  (cv_ready),
    .cv_class  (28'd0),
    .ctx_start (1'b0),
    .ctx_clear (1'b0),
    .ctx_flow  (9'd0),
    .ctx_in    (128'd0),
    .ctx_out   (ctx_out),
    .ctx_idle  (ctx_idle),
    .cfg_we    (1'b0),
    .cfg_addr  (7'd0),
    .cfg_wdata (64'd0),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b1),
    .rpt_data  (rpt_data),
    .rpt_empty (rpt_empty),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {rpt_empty, rpt_valid, ctx_idle, cv_ready};
  string names [CONTROLS] = '{"cv_ready", "ctx_idle", "rpt_valid", "rpt_empty"};

  // CHECK
  // Sample n of the reset or of the run is taken at the falling edge after its rising edge n+1,
  // which is the value that rising edge n+2 takes.
  int unknown [CONTROLS];
  int unknown_data;
  int samples;

  task automatic sample(string phase, int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown[i] < REPORTED) begin
          $display("%s is %b in %s cycle %0d", names[i], control[i], phase, cycle);
        end
        unknown[i]++;
      end
    end
    if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
      if (unknown_data < REPORTED) begin
        $display("rpt_data is %h with rpt_valid in %s cycle %0d", rpt_data, phase, cycle);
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
    $display("before the first clock edge: %0d of %0d control outputs unknown", started, CONTROLS);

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
    $display("last reset cycle with an unknown control output: %0d", last_unknown);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample("run", cycle);
    end

    total = unknown_data;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%s: %0d unknown samples", names[i], unknown[i]);
      total += unknown[i];
    end
    $display("rpt_data: %0d unknown samples with rpt_valid", unknown_data);
    if (started == 0) begin
      $display("xprop rxe_tile %s: FAIL, no control output was unknown before reset", view);
      $fatal(1, "the state did not start unknown");
    end
    if (total != 0) begin
      $display("xprop rxe_tile %s: FAIL, %0d unknown samples in %0d cycles", view, total, samples);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("xprop rxe_tile %s: PASS, %0d control outputs known in %0d cycles (reset cycle %0d to run cycle %0d)", view, CONTROLS, samples, CHECK_FROM, RUN_CYCLES - 1);
    $finish;
  end

endmodule
