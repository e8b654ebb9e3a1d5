// rst_n pulses during memory BIST, with a monitor on every macro's BIST_EN, MEN and BIST_MEN pins
`timescale 1ns / 1ps

module bist_reset_tb;
  localparam int PERIOD_PS = 6668;
  localparam int RESET_CYCLES = 16;
  localparam int LEAVE_CYCLES = 32;
  localparam int HOLD_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int STORE_MACROS = 16;
  localparam int RING_MACROS = 8;
  localparam int MACROS = STORE_MACROS + RING_MACROS;

  // Run length from bist_mode, as the memory BIST section gives it
  localparam int OPERATIONS = 2 * 10 * 256 + 256;
  localparam int DONE_MARGIN = 32;

  // rst_n falls this many clk cycles after bist_mode rises, 1 ps after that edge or, for the second
  // list, half a period later
  int after_edge [] = '{700, 1200, 2000, 2700, 701, 1999, 4095};
  int mid_cycle [] = '{1201, 2701, 3333};

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic bist_mode = 1'b0;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Clocks
  // Pins and outputs are sampled 1 ps before every clk edge, and lite_clk turns on every clk rise.
  longint cycle = 0;
  event sample_point;
  logic seen_bist_done;
  logic seen_bist_fail;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2 - 1) * 1ps);
      seen_bist_done = bist_done;
      seen_bist_fail = bist_fail;
      -> sample_point;
      #1ps;
      cycle++;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #((PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  task automatic clk_edge();
    @(posedge clk);
    #1ps;
  endtask

  task automatic lite_edge();
    @(posedge lite_clk);
    #1ps;
  endtask

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BIST RESET FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Macro pin monitor
  // At a clk edge where a BIST_EN pin differs from its value at the edge before, no MEN or BIST_MEN
  // pin of that macro may be high at either edge. BIST_EN unknown before its first value is no change.
  bit monitor_on = 0;
  int violations = 0;
  int run_violations = 0;
  int macro_violations [MACROS];
  logic [MACROS-1:0] macro_access;
  logic [MACROS-1:0] macro_enable;

  task automatic note_violation(input int macro, input string name, input string pin, input logic enable_before,
                                input logic enable_now, input logic access_before, input logic access_now);
    violations++;
    run_violations++;
    macro_violations[macro]++;
    if (run_violations <= 2)
      $display("monitor: %s.%s went %b to %b at cycle %0d, MEN or BIST_MEN high at the edge before %b, at this edge %b",
        name, pin, enable_before, enable_now, cycle, access_before, access_now);
  endtask

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store
    wire enable = dut.u_vis_store.g_macro[m].u_sram.u_macro.A_BIST_EN;
    wire access = dut.u_vis_store.g_macro[m].u_sram.u_macro.A_MEN | dut.u_vis_store.g_macro[m].u_sram.u_macro.A_BIST_MEN;
    logic enable_before = 1'bx;
    logic access_before = 1'b0;
    string name;

    initial name = $sformatf("u_vis_store.g_macro[%0d].u_sram.u_macro", m);

    always @(sample_point) begin
      macro_access[m] = access;
      macro_enable[m] = enable;
      if (monitor_on && !$isunknown(enable_before) && enable !== enable_before && (access !== 1'b0 || access_before !== 1'b0))
        note_violation(m, name, "A_BIST_EN", enable_before, enable, access_before, access);
      enable_before = enable;
      access_before = access;
    end
  end

  for (genvar k = 0; k < RING_MACROS; k++) begin : g_ring
    wire enable_a = dut.u_ring_buffer.g_macro[k].u_sram.u_macro.A_BIST_EN;
    wire enable_b = dut.u_ring_buffer.g_macro[k].u_sram.u_macro.B_BIST_EN;
    wire access = dut.u_ring_buffer.g_macro[k].u_sram.u_macro.A_MEN | dut.u_ring_buffer.g_macro[k].u_sram.u_macro.B_MEN
      | dut.u_ring_buffer.g_macro[k].u_sram.u_macro.A_BIST_MEN | dut.u_ring_buffer.g_macro[k].u_sram.u_macro.B_BIST_MEN;
    logic enable_a_before = 1'bx;
    logic enable_b_before = 1'bx;
    logic access_before = 1'b0;
    string name;

    initial name = $sformatf("u_ring_buffer.g_macro[%0d].u_sram.u_macro", k);

    always @(sample_point) begin
      macro_access[STORE_MACROS + k] = access;
      macro_enable[STORE_MACROS + k] = enable_a;
      if (monitor_on && !$isunknown(enable_a_before) && enable_a !== enable_a_before && (access !== 1'b0 || access_before !== 1'b0))
        note_violation(STORE_MACROS + k, name, "A_BIST_EN", enable_a_before, enable_a, access_before, access);
      if (monitor_on && !$isunknown(enable_b_before) && enable_b !== enable_b_before && (access !== 1'b0 || access_before !== 1'b0))
        note_violation(STORE_MACROS + k, name, "B_BIST_EN", enable_b_before, enable_b, access_before, access);
      enable_a_before = enable_a;
      enable_b_before = enable_b;
      access_before = access;
    end
  end

  // bist_done and bist_fail in a run
  // done_cycle is the edge at which bist_done rose, the one before the edge that samples it high.
  longint done_cycle;
  longint fail_cycle;

  initial begin
    forever begin
      clk_edge();
      if (done_cycle < 0 && seen_bist_done === 1'b1) done_cycle = cycle - 1;
      if (fail_cycle < 0 && seen_bist_fail !== 1'b0) fail_cycle = cycle;
    end
  end

  // Access record of the clean run, by clk cycle from bist_mode
  bit any_access [TIMEOUT_CYCLES];
  bit all_enabled [TIMEOUT_CYCLES];
  int record_length;

  // One BIST run. bist_mode rises after a lite_clk edge. With pulse_at >= 0, rst_n falls pulse_at cycles
  // later, after that edge or half a period after it, and rises RESET_CYCLES later. With pulse_at < 0
  // and from_reset set, rst_n is already low when bist_mode rises and rises RESET_CYCLES later. The
  // result is the count of clk cycles from bist_mode, or from the rise of rst_n, to bist_done.
  task automatic run_bist(input string name, input int pulse_at, input bit mid, input bit from_reset, input bit record,
                          output int from_mode, output int from_release);
    longint start;
    longint release_cycle;
    bit done_early;
    lite_edge();
    run_violations = 0;
    done_cycle = -1;
    fail_cycle = -1;
    release_cycle = -1;
    done_early = 0;
    if (from_reset) rst_n <= 1'b0;
    bist_mode <= 1'b1;
    start = cycle;
    if (from_reset) begin
      repeat (RESET_CYCLES) clk_edge();
      rst_n <= 1'b1;
      release_cycle = cycle;
    end
    while (done_cycle < 0 && cycle - start < TIMEOUT_CYCLES) begin
      if (record && cycle - start < TIMEOUT_CYCLES) begin
        any_access[cycle - start] = |macro_access;
        all_enabled[cycle - start] = &macro_enable;
        record_length = int'(cycle - start) + 1;
      end
      if (pulse_at >= 0 && cycle - start == pulse_at) begin
        if (mid) begin
          @(negedge clk);
          #1ps;
        end
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) begin
          clk_edge();
          if (done_cycle >= 0) done_early = 1;
        end
        rst_n <= 1'b1;
        release_cycle = cycle;
        continue;
      end
      clk_edge();
    end

    from_mode = done_cycle < 0 ? -1 : int'(done_cycle - start);
    from_release = done_cycle < 0 || release_cycle < 0 ? -1 : int'(done_cycle - release_cycle);
    if (done_cycle < 0) fail($sformatf("%s: bist_done did not rise within %0d cycles", name, TIMEOUT_CYCLES));
    if (done_early) fail($sformatf("%s: bist_done rose while rst_n was low", name));
    if (release_cycle >= 0 && done_cycle >= 0 && done_cycle <= release_cycle)
      fail($sformatf("%s: bist_done rose before rst_n rose", name));

    // both outputs hold while bist_mode stays high
    repeat (HOLD_CYCLES) begin
      clk_edge();
      if (seen_bist_done !== 1'b1) begin
        fail($sformatf("%s: bist_done fell while bist_mode was high", name));
        break;
      end
    end
    if (fail_cycle >= 0) fail($sformatf("%s: bist_fail rose at cycle %0d of the run", name, fail_cycle - start));

    bist_mode <= 1'b0;
    repeat (LEAVE_CYCLES) clk_edge();
    if (seen_bist_done !== 1'b0 || seen_bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b and bist_fail %b after bist_mode fell", name, seen_bist_done, seen_bist_fail));
  endtask

  int runs = 0;

  task automatic interrupted_run(input string name, input int pulse_at, input bit mid, input int reference);
    int from_mode;
    int from_release;
    int violations_before;
    violations_before = violations;
    run_bist(name, pulse_at, mid, 0, 0, from_mode, from_release);
    runs++;
    $display("%s: rst_n low %0d cycles after bist_mode%s, bist_done %0d cycles after rst_n rose, %0d after bist_mode, %0d monitor faults",
      name, pulse_at, mid ? " plus half a period" : "", from_release, from_mode, violations - violations_before);
    if (from_release >= 0 && from_release != reference)
      fail($sformatf("%s: bist_done %0d cycles after rst_n rose, an uninterrupted run from reset takes %0d", name,
        from_release, reference));
  endtask

  initial begin
    int clean_from_mode;
    int from_mode;
    int reference;
    int enable_rise;
    int enable_fall;
    int first_access;
    int last_access;
    int idle_after_rise;
    int idle_inside;
    $timeformat(-9, 3, " ns", 0);
    foreach (macro_violations[m]) macro_violations[m] = 0;

    // power-on reset
    // Registers without a reset are unknown until the first cleared cycles, so the design's
    // assertions wait for the release.
    $assertoff(0, dut);
    repeat (3) lite_edge();
    rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    repeat (RESET_CYCLES) clk_edge();
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    $asserton(0, dut);
    repeat (RESET_CYCLES) clk_edge();
    monitor_on = 1;

    // clean run from an idle block, recorded
    run_bist("clean", -1, 0, 0, 1, clean_from_mode, from_mode);
    runs++;
    $display("clean: bist_done %0d cycles after bist_mode", clean_from_mode);
    if (clean_from_mode >= 0 && (clean_from_mode < OPERATIONS || clean_from_mode > OPERATIONS + DONE_MARGIN))
      fail($sformatf("clean: bist_done %0d cycles after bist_mode, expected %0d to %0d", clean_from_mode, OPERATIONS,
        OPERATIONS + DONE_MARGIN));

    // BIST_EN and the accesses of the clean run
    enable_rise = -1;
    enable_fall = -1;
    first_access = -1;
    last_access = -1;
    idle_after_rise = -1;
    idle_inside = -1;
    for (int offset = 1; offset < record_length; offset++) begin
      if (enable_rise < 0 && all_enabled[offset]) enable_rise = offset;
      if (enable_rise >= 0 && enable_fall < 0 && !all_enabled[offset]) enable_fall = offset;
      if (any_access[offset] && first_access < 0) first_access = offset;
      if (any_access[offset] && enable_fall < 0) last_access = offset;
      if (enable_rise >= 0 && enable_fall < 0 && !any_access[offset]) begin
        if (idle_after_rise < 0) idle_after_rise = offset;
        else if (idle_inside < 0 && first_access >= 0 && offset > first_access && offset < record_length - 64)
          idle_inside = offset;
      end
    end
    $display("clean: BIST_EN high from cycle %0d to %0d, accesses from %0d to %0d, first idle cycle with BIST_EN high %0d%s",
      enable_rise, enable_fall, first_access, last_access, idle_after_rise,
      idle_inside >= 0 ? $sformatf(", idle cycle inside the March %0d", idle_inside) : ", none inside the March");
    if (enable_rise < 0 || enable_fall < 0 || first_access < 0 || idle_after_rise < 0)
      fail("the clean run shows no BIST_EN window with accesses, so the pulses cannot be placed");

    // uninterrupted run from reset release
    run_bist("from reset", -1, 0, 1, 0, from_mode, reference);
    runs++;
    $display("from reset: bist_done %0d cycles after rst_n rose", reference);

    // rst_n in the March
    foreach (after_edge[index])
      interrupted_run($sformatf("pulse %0d", index + 1), after_edge[index], 0, reference);
    foreach (mid_cycle[index])
      interrupted_run($sformatf("pulse %0d", after_edge.size() + index + 1), mid_cycle[index], 1, reference);

    // rst_n in the cycle right after an access, and in an idle cycle with BIST_EN high
    if (first_access >= 0) begin
      interrupted_run("after the first access", first_access, 0, reference);
      interrupted_run("after the last access", last_access, 0, reference);
    end
    if (idle_after_rise >= 0) interrupted_run("in the idle cycle after BIST_EN rose", idle_after_rise, 0, reference);
    if (idle_inside >= 0) interrupted_run("in an idle cycle inside the March", idle_inside, 0, reference);

    // summary
    for (int m = 0; m < MACROS; m++)
      if (macro_violations[m] != 0)
        $display("monitor: %0d faults at %s macro %0d", macro_violations[m], m < STORE_MACROS ? "store" : "ring",
          m < STORE_MACROS ? m : m - STORE_MACROS);
    $display("runs %0d, monitor faults %0d, cycles %0d", runs, violations, cycle);
    if (violations != 0) fail($sformatf("BIST_EN changed next to an access %0d times", violations));
    if (errors != 0) begin
      $error("BIST RESET FAIL (%0d errors)", errors);
      $finish;
    end
    $display("BIST RESET PASS");
    $finish;
  end
endmodule
