// FRAMES counter of csr through a whole wrap and each reset, read over AXI4-Lite
`timescale 1ns / 1ps

module frames_count_tb;
  import xcorr_pkg::*;

  localparam int PERIOD_PS = 6668;
  localparam int RESET_LITE_CYCLES = 8;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] FRAMES_ADDRESS = 12'h020;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam longint COUNTER_MODULUS = 65536;
  localparam int READ_TIMEOUT = 64;
  localparam longint CYCLE_LIMIT = 1_500_000;

  // An exact read waits this many lite_clk cycles after the last frame, because the count may follow
  // a frame by a few cycles. The same margin keeps frames away from a reset's release, where a frame
  // may or may not count.
  localparam int SETTLE_LITE_CYCLES = 16;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire irq;
  wire strobe_toggle;
  wire strobe_cal;
  wire [CHANNELS-1:0][31:0] beacon;
  wire [4:0] loop_gain;
  wire track_enable;

  // Clocks
  // lite_clk turns on every clk rise, so it rises with every second clk edge.
  longint cycle = 0;
  longint lite_cycle = 0;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      cycle++;
      clk = 1'b1;
      lite_clk = ~lite_clk;
      if (lite_clk) lite_cycle++;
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

  // Resets and alive flags
  // Built as in xcorr, with test_mode and bist_mode low.
  logic lite_domain_rst_n;
  logic core_alive;
  logic lite_alive;
  logic lite_core_alive_sync;
  logic lite_core_alive;
  logic lite_lite_alive;

  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (1'b0),
    .rst_out_n (lite_domain_rst_n)
  );

  sync_2ff u_core_alive (
    .clk (clk),
    .d   (rst_n),
    .q   (core_alive)
  );

  sync_2ff u_lite_alive (
    .clk (clk),
    .d   (lite_rst_n),
    .q   (lite_alive)
  );

  sync_2ff u_lite_core_alive (
    .clk (lite_clk),
    .d   (rst_n),
    .q   (lite_core_alive_sync)
  );

  sync_2ff u_lite_lite_alive (
    .clk (lite_clk),
    .d   (lite_rst_n),
    .q   (lite_lite_alive)
  );

  assign lite_core_alive = lite_core_alive_sync & core_alive;

  // Frame event
  // The core flips its toggle at every frame sent and clears it while either side is down.
  logic frame_sent = 1'b0;
  logic frame_toggle;

  always_ff @(posedge clk) begin
    if (!core_alive || !lite_alive) begin
      frame_toggle <= 1'b0;
    end else if (frame_sent) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  csr dut (
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_domain_rst_n),
    .core_alive       (lite_core_alive),
    .lite_alive       (lite_lite_alive),
    .bist_mode        (1'b0),
    .s_axil_awaddr    (12'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .tc_integ         (1'b0),
    .tc_cal           (1'b0),
    .irq              (irq),
    .strobe_toggle    (strobe_toggle),
    .strobe_cal       (strobe_cal),
    .frame_toggle     (frame_toggle),
    .overrun_toggle   (1'b0),
    .framing_toggle   (2'b00),
    .tracker_toggle   (1'b0),
    .truncated_toggle (1'b0),
    .beacon           (beacon),
    .loop_gain        (loop_gain),
    .track_enable     (track_enable),
    .site_phase       ('0)
  );

  int errors = 0;
  string first_error = "";

  task automatic fail(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
  endtask

  // AXI4-Lite read
  // Ready is sampled one picosecond after an edge, which is the value that the next edge sees.
  task automatic lite_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_cycles;
    logic ready;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    wait_cycles = 0;
    do begin
      ready = s_axil_arready;
      lite_edge();
      wait_cycles++;
    end while (ready !== 1'b1 && wait_cycles < READ_TIMEOUT);
    s_axil_arvalid = 1'b0;
    if (ready !== 1'b1) fail($sformatf("read of %03h not taken", address));
    wait_cycles = 0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < READ_TIMEOUT) begin
      lite_edge();
      wait_cycles++;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (s_axil_rvalid !== 1'b1) fail($sformatf("no read data for %03h", address));
    lite_edge();
    s_axil_rready = 1'b0;
  endtask

  // Frame source
  // Frames come 2 to 5 clk cycles apart, far closer than the east port can send them (1,940
  // cycles). The counter only needs each toggle to hold for one lite_clk period, and the whole
  // wrap then takes a fraction of a second.
  longint frames_driven = 0;
  longint frames_total = 0;

  task automatic send_frame(bit counted);
    repeat ($urandom_range(1, 4)) clk_edge();
    frame_sent = 1'b1;
    clk_edge();
    frame_sent = 1'b0;
    frames_total++;
    if (counted) frames_driven++;
  endtask

  // Background frames
  // Used around the resets, where the count is cleared and these frames are never expected.
  bit stream_on = 1'b0;
  bit stream_busy = 1'b0;

  initial begin
    forever begin
      wait (stream_on);
      stream_busy = 1'b1;
      while (stream_on) send_frame(1'b0);
      stream_busy = 1'b0;
    end
  end

  task automatic stop_stream();
    stream_on = 1'b0;
    wait (!stream_busy);
  endtask

  // Reads in mid-stream
  // A count read while frames arrive must lie between the last value read and the frames sent
  // by the time the data returns. It is unwrapped against the last value read, so a count that
  // falls shows as a jump past the frames sent.
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;
  longint last_read = 0;
  int stream_reads = 0;
  int stream_failures = 0;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    longint step;
    longint unwrapped;
    forever begin
      wait (reader_on);
      reader_busy = 1'b1;
      while (reader_on) begin
        lite_read(FRAMES_ADDRESS, data, response);
        step = (longint'(data[15:0]) - (last_read % COUNTER_MODULUS) + COUNTER_MODULUS) % COUNTER_MODULUS;
        unwrapped = last_read + step;
        stream_reads++;
        // After a failing read the next one starts again from the value read, taken below the
        // frames sent, so that one fault is counted once.
        if (response !== RESP_OKAY || data[31:16] !== 16'd0 || unwrapped > frames_driven) begin
          fail($sformatf("FRAMES reads %0d (response %0d) in mid-stream after %0d frames, last read %0d",
            data, response, frames_driven, last_read % COUNTER_MODULUS));
          stream_failures++;
          step = (frames_driven - longint'(data[15:0])) % COUNTER_MODULUS;
          unwrapped = frames_driven - step;
        end
        last_read = unwrapped;
        repeat ($urandom_range(0, 3)) lite_edge();
      end
      reader_busy = 1'b0;
    end
  end

  task automatic stop_reader();
    reader_on = 1'b0;
    wait (!reader_busy);
  endtask

  // Exact read after the frames have settled
  int exact_reads = 0;
  int exact_failures = 0;

  task automatic check_frames(string label);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    repeat (SETTLE_LITE_CYCLES) lite_edge();
    lite_read(FRAMES_ADDRESS, data, response);
    expected = 32'(frames_driven % COUNTER_MODULUS);
    exact_reads++;
    $display("%s: %0d frames, FRAMES reads %0d", label, frames_driven, data);
    if (data !== expected || response !== RESP_OKAY) begin
      fail($sformatf("%s: FRAMES reads %0d (response %0d), expected %0d", label, data, response, expected));
      exact_failures++;
    end
    last_read = frames_driven;
  endtask

  // Counted frames up to a total, with the reader running
  string phase = "";

  task automatic count_to(longint target);
    reader_on = 1'b1;
    while (frames_driven < target) send_frame(1'b1);
    stop_reader();
    check_frames($sformatf("%scount %0d", phase, target));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    logic [1:0] response;
    lite_read(address, data, response);
    $display("%s: reads %0d", label, data);
    if (data !== expected || response !== RESP_OKAY)
      fail($sformatf("%s: reads %0d (response %0d), expected %0d", label, data, response, expected));
  endtask

  // STATUS bit 0 (core_reset) until it reads the given value
  task automatic wait_core_reset(logic value, string label);
    logic [31:0] data;
    logic [1:0] response;
    int tries = 0;
    do begin
      lite_read(STATUS_ADDRESS, data, response);
      tries++;
    end while (data[0] !== value && tries < READ_TIMEOUT);
    if (data[0] !== value) fail($sformatf("%s: STATUS.core_reset never reads %0d", label, value));
  endtask

  // Resets
  // Each is held for exactly the minimum of eight lite_clk periods, from a lite_clk edge.
  longint reset_start;

  task automatic assert_resets(bit core, bit lite);
    lite_edge();
    if (core) rst_n = 1'b0;
    if (lite) lite_rst_n = 1'b0;
    reset_start = lite_cycle;
  endtask

  function automatic longint reset_length();
    return lite_cycle - reset_start;
  endfunction

  task automatic hold_resets();
    while (lite_cycle < reset_start + RESET_LITE_CYCLES) lite_edge();
  endtask

  // The release is followed at once by a read of FRAMES, offered in the first cycle after it.
  task automatic release_resets(string label);
    hold_resets();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    read_expect(FRAMES_ADDRESS, 32'd0,
      $sformatf("%s, held %0d lite_clk periods, first cycle after release", label, reset_length()));
    wait_core_reset(1'b0, label);
    frames_driven = 0;
    last_read = 0;
    check_frames({label, ", settled"});
  endtask

  task automatic count_past_1024();
    for (longint total = 1023; total <= 1025; total++) count_to(total);
  endtask

  initial begin
    #(longint'(CYCLE_LIMIT) * PERIOD_PS * 1ps);
    fail($sformatf("no verdict after %0d cycles", CYCLE_LIMIT));
    $display("FRAMES COUNT FAIL (%0d errors)", errors);
    $finish;
  end

  // Sequence
  initial begin
    longint value;

    // both resets from time 0
    reset_start = 0;
    release_resets("power-on reset");

    // Every power of two and its neighbours up to one past the wrap, so that each bit rises and
    // falls, with a random total after each from 2^10 on.
    for (int bit_index = 0; bit_index <= 16; bit_index++) begin
      value = longint'(1) << bit_index;
      for (longint total = value - 1; total <= value + 1; total++)
        if (total > frames_driven) count_to(total);
      if (bit_index >= 10 && bit_index < 16) count_to(value + longint'($urandom_range(2, 1000)));
    end

    // lite_clk domain reset alone in mid-stream
    // The core goes on sending through the reset, and those frames are not counted. The stream
    // stops before the release, and counted frames start again only after the settled read.
    count_to(frames_driven + 300);
    stream_on = 1'b1;
    repeat ($urandom_range(1, 40)) clk_edge();
    assert_resets(1'b0, 1'b1);
    repeat (RESET_LITE_CYCLES - 4) lite_edge();
    stop_stream();
    release_resets("lite_rst_n alone");
    phase = "after lite_rst_n, ";
    count_past_1024();

    // core reset alone in mid-stream
    // The core sends nothing in reset. FRAMES must read 0 once STATUS shows the core not alive.
    count_to(frames_driven + 300);
    stream_on = 1'b1;
    repeat ($urandom_range(1, 40)) clk_edge();
    assert_resets(1'b1, 1'b0);
    stop_stream();
    wait_core_reset(1'b1, "rst_n alone");
    read_expect(FRAMES_ADDRESS, 32'd0, "rst_n alone, core not alive");
    release_resets("rst_n alone");
    phase = "after rst_n, ";
    count_past_1024();

    // both resets together in mid-stream
    count_to(frames_driven + 300);
    stream_on = 1'b1;
    repeat ($urandom_range(1, 40)) clk_edge();
    assert_resets(1'b1, 1'b1);
    stop_stream();
    release_resets("both resets");
    phase = "after both resets, ";
    count_past_1024();

    // verdict
    $display("frames sent %0d, exact reads %0d (%0d failed), reads in mid-stream %0d (%0d failed), cycles %0d",
      frames_total, exact_reads, exact_failures, stream_reads, stream_failures, cycle);
    if (errors != 0) $display("first error at %s", first_error);
    if (errors == 0) $display("FRAMES COUNT PASS");
    else $display("FRAMES COUNT FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
