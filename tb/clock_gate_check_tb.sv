// Clock gates of the RTL in reset, in idle functional mode and in scan mode
`timescale 1ns / 10fs

module clock_gate_check_tb;
  import xcorr_pkg::*;

  localparam real CLK_PERIOD = 6.6665;
  localparam int RESET_CYCLES = 16;
  localparam int ALIVE_CYCLES = 8;
  localparam int IDLE_CYCLES = 1000;
  localparam int SCAN_CYCLES = 64;

  // The alive synchronizers have no reset, so the tracker gate's enable is unknown for the first edges.
  localparam int UNKNOWN_CYCLES = 3;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [15:0] scan_out;
  wire bist_done;
  wire bist_fail;

  xcorr dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .tc_integ(1'b0),
    .tc_cal(1'b0),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Clocks
  // Both are made in one process, so that every second clk edge and the lite_clk edge fall in one time step.
  initial forever begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    lite_clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
    #(CLK_PERIOD / 2) clk = 1'b1;
    lite_clk = 1'b0;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  // Gated clocks
  // Every clock_gate instance in the RTL is probed here, and all of them run from clk.
  localparam int GATES = GROUPS + 2;
  localparam int TRACK_GATE = GROUPS + 1;

  wire [GATES-1:0] gated_clk;
  string gate_name[GATES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane_gate
    assign gated_clk[g] = dut.g_group[g].u_lane_group.u_gate.gated_clk;
    initial gate_name[g] = $sformatf("g_group[%0d].u_lane_group.u_gate", g);
  end

  assign gated_clk[GROUPS] = dut.u_correction.u_pipe_gate.gated_clk;
  assign gated_clk[TRACK_GATE] = dut.u_fringe_tracker.u_track_gate.gated_clk;

  initial begin
    gate_name[GROUPS] = "u_correction.u_pipe_gate";
    gate_name[TRACK_GATE] = "u_fringe_tracker.u_track_gate";
  end

  // Edge counts
  // A change from 0 to X or from X to 1 counts as a rising edge, so an unknown gate fails a closed window.
  int clk_edges = 0;
  int gate_edges[GATES] = '{default: 0};
  int window_start[GATES];
  int clk_window_start;

  always @(posedge clk) clk_edges++;

  for (genvar k = 0; k < GATES; k++) begin : g_count
    always @(posedge gated_clk[k]) gate_edges[k]++;
  end

  // Scan mode, cycle by cycle
  // Every gated clock must rise exactly once between two falling edges of clk.
  bit scan_window = 1'b0;
  int scan_misses[GATES] = '{default: 0};
  int scan_before[GATES];

  always @(negedge clk) begin
    for (int k = 0; k < GATES; k++) begin
      if (scan_window && gate_edges[k] != scan_before[k] + 1) begin
        if (scan_misses[k] == 0)
          $display("cycle %0d: %s rose %0d times in one scan cycle", clk_edges, gate_name[k], gate_edges[k] - scan_before[k]);
        scan_misses[k]++;
      end
      scan_before[k] = gate_edges[k];
    end
  end

  // Windows
  int errors = 0;

  task automatic open_window();
    clk_window_start = clk_edges;
    foreach (window_start[k]) window_start[k] = gate_edges[k];
  endtask

  // Each gate must rise on every clk edge of the window (must_run) or on none.
  task automatic close_window(input string window, input bit must_run[GATES]);
    int clocks;
    int edges;
    bit good;

    clocks = clk_edges - clk_window_start;
    foreach (gate_edges[k]) begin
      edges = gate_edges[k] - window_start[k];
      good = must_run[k] ? edges == clocks : edges == 0;
      if (!good) errors++;
      $display("%s, %s: %0d of %0d clk edges, %s", window, gate_name[k], edges, clocks,
               good ? "ok" : must_run[k] ? "FAIL, must run" : "FAIL, must stop");
    end
  endtask

  initial begin
    bit must_run[GATES];

    // Reset
    // While the core is not alive the tracker gate stays open, so that the tracker's synchronous clears
    // take effect. Every other unit is idle in reset.
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    open_window();
    repeat (RESET_CYCLES - UNKNOWN_CYCLES) @(negedge clk);
    foreach (must_run[k]) must_run[k] = k == TRACK_GATE;
    close_window("reset", must_run);

    // Functional mode, idle
    // No samples, no strobes and no register access: no lane group has a job, no power arrives, no
    // frame drains and the tracker is not busy.
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (ALIVE_CYCLES) @(negedge clk);
    if (dut.core_alive !== 1'b1 || dut.lite_alive !== 1'b1 || dut.u_fringe_tracker.busy !== 1'b0) begin
      $display("core_alive %b, lite_alive %b and tracker busy %b %0d cycles after reset, expected 1, 1 and 0",
               dut.core_alive, dut.lite_alive, dut.u_fringe_tracker.busy, ALIVE_CYCLES);
      errors++;
    end
    open_window();
    repeat (IDLE_CYCLES) @(negedge clk);
    foreach (must_run[k]) must_run[k] = 1'b0;
    close_window("idle", must_run);

    // Scan mode
    // scan_en is every gate's test enable, so every gate runs, with the resets released and held.
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk);
    foreach (must_run[k]) must_run[k] = 1'b1;
    open_window();
    scan_window = 1'b1;
    repeat (SCAN_CYCLES) @(negedge clk);
    close_window("scan", must_run);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    @(negedge clk);
    open_window();
    repeat (SCAN_CYCLES) @(negedge clk);
    close_window("scan, reset", must_run);
    scan_window = 1'b0;
    foreach (scan_misses[k]) begin
      if (scan_misses[k] != 0) begin
        $display("%s missed or doubled an edge in %0d scan cycles", gate_name[k], scan_misses[k]);
        errors++;
      end
    end

    if (errors != 0) begin
      $display("GATE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("GATE PASS: %0d gates", GATES);
    $finish;
  end
endmodule
