// Framing errors in bursts of short and long sets, counted over AXI4-Lite
`timescale 1ns / 1ps

module framing_burst_tb;
  localparam int PERIOD_PS = 6668;
  localparam int RESET_LITE_CYCLES = 8;
  localparam int LITE_TIMEOUT = 64;
  localparam int ALIVE_TIMEOUT = 200;
  localparam int IDLE_CYCLES = 400;
  localparam int MAX_BEATS = 4096;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h018;
  localparam logic [11:0] FRAMING_ERRORS_ADDRESS = 12'h028;
  localparam int IRQ_FRAMING = 2;
  localparam logic [1:0] OKAY = 2'b00;

  // An event sets its IRQ_STATUS bit and counts within two lite_clk cycles (four clk cycles) of
  // its cause. A read takes the value before its address edge, so the timed read is taken at the
  // first lite_clk edge after that limit. irq is registered one lite_clk cycle behind IRQ_STATUS.
  localparam int EVENT_LIMIT = 4;
  localparam int IRQ_LIMIT = EVENT_LIMIT + 3;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  wire irq;
  wire [15:0] scan_out;
  wire bist_done;
  wire bist_fail;

  xcorr dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .tc_integ(1'b0),
    .tc_cal(1'b0),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Clocks
  // Outputs are sampled 1 ps before every clk edge, and lite_clk turns on every clk rise.
  longint cycle = 0;
  logic seen_s_tready;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  logic seen_irq;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2 - 1) * 1ps);
      seen_s_tready = s_axis_tready;
      seen_awready = s_axil_awready;
      seen_wready = s_axil_wready;
      seen_bvalid = s_axil_bvalid;
      seen_bresp = s_axil_bresp;
      seen_arready = s_axil_arready;
      seen_rvalid = s_axil_rvalid;
      seen_rdata = s_axil_rdata;
      seen_rresp = s_axil_rresp;
      seen_irq = irq;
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
    $display("FRAMING BURST FAIL at cycle %0d: %s", cycle, message);
  endtask

  // AXI4-Lite master
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      lite_edge();
      if (!address_done && seen_awready === 1'b1) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (!data_done && seen_wready === 1'b1) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("write to %03h was not taken", address));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
    end
    waited = 0;
    while (seen_bvalid !== 1'b1) begin
      lite_edge();
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("write to %03h got no response", address));
        return;
      end
    end
    if (seen_bresp !== OKAY) fail($sformatf("write to %03h: response %b", address, seen_bresp));
  endtask

  // The read's address is offered after the current edge and taken at a later lite_clk edge.
  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output longint taken);
    int waited;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    waited = 0;
    do begin
      lite_edge();
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("read of %03h was not taken", address));
        s_axil_arvalid <= 1'b0;
        data = 'x;
        return;
      end
    end while (seen_arready !== 1'b1);
    taken = cycle;
    s_axil_arvalid <= 1'b0;
    waited = 0;
    do begin
      lite_edge();
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("read of %03h returned no data", address));
        data = 'x;
        return;
      end
    end while (seen_rvalid !== 1'b1);
    data = seen_rdata;
    if (seen_rresp !== OKAY) fail($sformatf("read of %03h: response %b", address, seen_rresp));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    longint taken;
    lite_read(address, data, taken);
  endtask

  // Both resets at the minimum length, then the core must come alive.
  task automatic reset_block();
    logic [31:0] status;
    longint limit;
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    lite_edge();
    rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    repeat (RESET_LITE_CYCLES) lite_edge();
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    limit = cycle + ALIVE_TIMEOUT;
    do begin
      repeat (8) clk_edge();
      read_register(STATUS_ADDRESS, status);
    end while (status[0] !== 1'b0 && cycle < limit);
    if (status[0] !== 1'b0) fail("STATUS.core_reset still set after the reset");
    while (seen_s_tready !== 1'b1 && cycle < limit) clk_edge();
    if (seen_s_tready !== 1'b1) fail("s_axis_tready still low after the reset");
  endtask

  // Beats of a burst
  // Each entry is the tlast of one beat. Units: a short set of k beats (k < 8), a good set of eight,
  // and a long set of eight or more beats without tlast closed by one beat with tlast.
  bit beat_last [MAX_BEATS];
  int beat_count;
  logic [31:0] data_state = 32'h1234_5678;

  task automatic clear_beats();
    beat_count = 0;
  endtask

  task automatic add_beat(input bit last);
    if (beat_count >= MAX_BEATS) begin
      fail("burst longer than the bench holds");
      return;
    end
    beat_last[beat_count] = last;
    beat_count++;
  endtask

  task automatic add_short(input int beats);
    for (int beat = 0; beat < beats; beat++) add_beat(beat == beats - 1);
  endtask

  task automatic add_good();
    for (int beat = 0; beat < 8; beat++) add_beat(beat == 7);
  endtask

  task automatic add_long(input int extra);
    for (int beat = 0; beat < 8 + extra; beat++) add_beat(1'b0);
    add_beat(1'b1);
  endtask

  // Expected count, by the sample stream section, from the beats that follow the dropped first set:
  // tlast on beat k < 7 is one error and ends the set, no tlast on beat 7 is one error and drops
  // beats up to and including the next tlast.
  function automatic int expected_errors();
    int count;
    int position;
    bit dropping;
    count = 0;
    position = 0;
    dropping = 0;
    for (int index = 0; index < beat_count; index++) begin
      if (dropping) begin
        if (beat_last[index]) dropping = 0;
      end else if (beat_last[index]) begin
        if (position < 7) count++;
        position = 0;
      end else if (position == 7) begin
        count++;
        dropping = 1;
        position = 0;
      end else begin
        position++;
      end
    end
    return count;
  endfunction

  // Source
  // tvalid stays high from the first beat to the last, and a beat moves on at each handshake.
  longint first_handshake;
  longint last_handshake;
  int longest_ready_low;

  task automatic send_burst();
    int index;
    int low_run;
    index = 0;
    low_run = 0;
    longest_ready_low = 0;
    while (index < beat_count) begin
      data_state = {data_state[30:0], data_state[31] ^ data_state[21] ^ data_state[1] ^ data_state[0]};
      s_axis_tdata <= data_state;
      s_axis_tlast <= beat_last[index];
      s_axis_tvalid <= 1'b1;
      clk_edge();
      if (seen_s_tready === 1'b1) begin
        if (index == 0) first_handshake = cycle;
        last_handshake = cycle;
        index++;
        low_run = 0;
      end else begin
        low_run++;
        if (low_run > longest_ready_low) longest_ready_low = low_run;
        if (low_run > ALIVE_TIMEOUT) begin
          fail("s_axis_tready stayed low in the burst");
          break;
        end
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic send_first_set();
    clear_beats();
    add_good();
    send_burst();
  endtask

  // irq, which the framing enable drives, within its limit of the first error's cause
  bit irq_watch = 0;
  bit irq_late;
  longint irq_cycle;

  initial begin
    forever begin
      clk_edge();
      if (irq_watch && irq_cycle < 0 && seen_irq === 1'b1) irq_cycle = cycle;
    end
  end

  // One case: reset, drop the first set, the burst, then the timed read, the settled read and
  // IRQ_STATUS.
  int cases = 0;
  int failed_cases = 0;

  task automatic run_case(input string name);
    logic [31:0] count_before;
    logic [31:0] status_before;
    logic [31:0] timed_value;
    logic [31:0] settled_value;
    logic [31:0] status_after;
    longint timed_taken;
    int expected;
    int errors_before;
    int beats;
    bit burst_beats [MAX_BEATS];

    errors_before = errors;
    cases++;
    expected = expected_errors();
    beats = beat_count;
    for (int index = 0; index < beats; index++) burst_beats[index] = beat_last[index];

    reset_block();
    lite_write(IRQ_ENABLE_ADDRESS, 32'(1) << IRQ_FRAMING);
    send_first_set();
    repeat (IDLE_CYCLES) clk_edge();
    read_register(FRAMING_ERRORS_ADDRESS, count_before);
    read_register(IRQ_STATUS_ADDRESS, status_before);
    if (count_before !== 32'd0) fail($sformatf("%s: FRAMING_ERRORS reads %0d after the dropped first set, expected 0", name, count_before));
    if (status_before !== 32'd0) fail($sformatf("%s: IRQ_STATUS reads %h after the dropped first set, expected 0", name, status_before));
    if (seen_irq !== 1'b0) fail($sformatf("%s: irq high before the burst", name));

    beat_count = beats;
    for (int index = 0; index < beats; index++) beat_last[index] = burst_beats[index];
    irq_cycle = -1;
    irq_watch = 1;
    send_burst();

    // timed read at the first lite_clk edge after the limit
    while (!(cycle >= last_handshake + EVENT_LIMIT && lite_clk == 1'b0)) clk_edge();
    lite_read(FRAMING_ERRORS_ADDRESS, timed_value, timed_taken);

    repeat (IDLE_CYCLES) clk_edge();
    irq_watch = 0;
    read_register(FRAMING_ERRORS_ADDRESS, settled_value);
    read_register(IRQ_STATUS_ADDRESS, status_after);

    irq_late = irq_cycle < 0 || irq_cycle > first_handshake + IRQ_LIMIT;
    $display("%s: %0d beats, %0d errors expected, FRAMING_ERRORS %0d after %0d idle cycles, %0d at the read taken %0d cycles after the last beat, IRQ_STATUS %02h, irq %s, longest tready low %0d",
      name, beats, expected, settled_value, IDLE_CYCLES, timed_value, timed_taken - last_handshake, status_after,
      irq_cycle < 0 ? "never rose" : $sformatf("rose %0d cycles after the first beat", irq_cycle - first_handshake),
      longest_ready_low);

    if (settled_value !== 32'(expected))
      fail($sformatf("%s: FRAMING_ERRORS reads %0d after %0d idle cycles, expected %0d", name, settled_value, IDLE_CYCLES, expected));
    if (timed_value !== 32'(expected))
      fail($sformatf("%s: FRAMING_ERRORS reads %0d at the read taken %0d cycles after the last short set, expected %0d within %0d cycles",
        name, timed_value, timed_taken - last_handshake, expected, EVENT_LIMIT));
    if (timed_taken > last_handshake + EVENT_LIMIT + 2)
      fail($sformatf("%s: the timed read was taken %0d cycles after the last beat, too late to decide", name, timed_taken - last_handshake));
    if (status_after[IRQ_FRAMING] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS.framing_error not set (IRQ_STATUS %h)", name, status_after));
    if (expected > 0 && irq_late)
      fail($sformatf("%s: irq not high within %0d cycles of the first short set", name, IRQ_LIMIT));
    if (errors != errors_before) failed_cases++;
  endtask

  // Cases
  int one_beat_bursts [] = '{1, 10, 16, 20, 31, 40, 100, 300};

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-on reset
    // Registers without a reset are unknown until the first cleared cycles, so the design's
    // assertions wait for the release.
    $assertoff(0, dut);
    repeat (3) lite_edge();
    rst_n <= 1'b0;
    lite_rst_n <= 1'b0;
    repeat (RESET_LITE_CYCLES) lite_edge();
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    $asserton(0, dut);
    repeat (16) clk_edge();

    foreach (one_beat_bursts[index]) begin
      clear_beats();
      for (int set = 0; set < one_beat_bursts[index]; set++) add_short(1);
      if (expected_errors() != one_beat_bursts[index]) fail("the count of one-beat sets disagrees with the bench's own rule");
      run_case($sformatf("%0d one-beat sets", one_beat_bursts[index]));
    end

    // Short sets of every length, good sets and long sets back to back, ending in one-beat sets
    // so that the last beat is the last error's cause.
    clear_beats();
    for (int round = 0; round < 8; round++) begin
      add_short(1);
      add_long(round % 3);
      add_short(1);
      add_short(1 + round % 7);
      add_good();
      add_short(1);
      add_long(0);
      add_short(7);
      add_short(2);
    end
    for (int set = 0; set < 20; set++) add_short(1);
    run_case("mixed short, long and good sets");

    // two errors in every three beats, faster than one every second cycle
    clear_beats();
    for (int pair = 0; pair < 200; pair++) begin
      add_short(1);
      add_short(2);
    end
    run_case("alternating one- and two-beat sets");

    $display("cases %0d, failing %0d, cycles %0d", cases, failed_cases, cycle);
    if (errors != 0) begin
      $error("FRAMING BURST FAIL (%0d errors)", errors);
      $finish;
    end
    $display("FRAMING BURST PASS");
    $finish;
  end
endmodule
