// Overrun allowance: holds at the bank swap against the spare sets of the ring
`timescale 1ns / 1ps

module overrun_allowance_tb;
  localparam int PERIOD_PS = 6668;
  localparam int RESET_LITE_CYCLES = 8;
  localparam logic [11:0] OVERRUNS_ADDRESS = 12'h024;
  localparam logic [11:0] FRAMING_ERRORS_ADDRESS = 12'h028;

  // Ring use at exactly the processing rate, from the ring depth table
  localparam int SET_CYCLES = 60;
  localparam int BATCH_SETS = 96;
  localparam int HISTORY_SETS = 15;
  localparam int RING_BOUND = 241;
  localparam int SPARE_SETS = RING_BOUND - 2 * BATCH_SETS;
  localparam int ALLOWANCE = SPARE_SETS * SET_CYCLES;

  // The sample stream section gives up to 13 low cycles a slot for the prefetch. We allow 20,
  // because ready is registered and the held beats are written after the prefetch, and that is
  // still far below the 60 cycles of one set time, so any stop at the ring bound shows.
  localparam int PREFETCH_LOW_LIMIT = 20;

  // Scenario
  // Three holds of about 1,200 cycles: the first two stay inside the allowance, the third
  // takes the total well past it. Holds are made on the drains of frames 1, 3 and 5.
  localparam int HOLD_COUNT = 3;
  localparam int HOLDS_INSIDE = 2;
  localparam int CHECKED_BATCH_ENDS = 2;
  localparam int CLEAR_MARGIN = 5 * SET_CYCLES;

  // A drain needs 1,937 ready cycles in the 5,707 between its start and the batch that
  // reuses its bank, so ready low for 4,978 cycles holds that batch for about 1,200.
  int east_stall = 4978;
  int hold_frames [HOLD_COUNT] = '{1, 3, 5};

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
  logic m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic tc_integ = 1'b0;
  logic tc_cal = 1'b0;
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
    .m_axis_tready(m_axis_tready),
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
    .tc_integ(tc_integ),
    .tc_cal(tc_cal),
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
  logic seen_m_tvalid;
  logic seen_m_tlast;
  logic seen_m_tready;
  logic seen_batch_end;
  logic seen_start;
  logic seen_stalled;
  int seen_ahead;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2 - 1) * 1ps);
      seen_s_tready = s_axis_tready;
      seen_m_tvalid = m_axis_tvalid;
      seen_m_tlast = m_axis_tlast;
      seen_m_tready = m_axis_tready;
      seen_batch_end = dut.u_batch_sequencer.at_batch_end;
      seen_start = dut.u_batch_sequencer.start;
      seen_stalled = dut.u_batch_sequencer.stalled;
      seen_ahead = int'(dut.u_ingress.ahead);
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

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
  endtask

  // AXI4-Lite read
  task automatic lite_read(logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    lite_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    wait_cycles = 0;
    while (s_axil_arvalid) begin
      @(posedge lite_clk);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      #1ps;
      if (++wait_cycles > 64) begin
        fail($sformatf("read of %03h not taken", address));
        s_axil_arvalid = 1'b0;
      end
    end
    wait_cycles = 0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < 64) begin
      lite_edge();
      wait_cycles++;
    end
    data = s_axil_rdata;
    if (s_axil_rvalid !== 1'b1) fail($sformatf("no read data for %03h", address));
    lite_edge();
    s_axil_rready = 1'b0;
  endtask

  // West source
  // Set k is due at cycle west_start + 60 k. A set held back by the ring goes as soon as
  // ready returns, and the later sets follow back to back until the source is on time again.
  // The first set after reset is dropped by ingress and is not counted.
  bit west_on = 1'b0;
  longint west_start;
  int sets_accepted = 0;
  int set_lateness = 0;
  int beat_wait = 0;
  logic [31:0] data_state = 32'h1234_5678;

  task automatic send_beat(logic [31:0] data, logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    beat_wait = 0;
    clk_edge();
    while (seen_s_tready !== 1'b1) begin
      beat_wait++;
      clk_edge();
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic send_set(output longint first_beat);
    for (int beat = 0; beat < 8; beat++) begin
      data_state = {data_state[30:0], data_state[31] ^ data_state[21] ^ data_state[1] ^ data_state[0]};
      send_beat(data_state, beat == 7);
      if (beat == 0) first_beat = cycle;
    end
  endtask

  initial begin
    longint first_beat;
    wait (west_on);
    clk_edge();
    send_set(first_beat);
    west_start = cycle;
    forever begin
      while (cycle < west_start + longint'(SET_CYCLES) * sets_accepted) clk_edge();
      send_set(first_beat);
      set_lateness = int'(first_beat - 1 - west_start - longint'(SET_CYCLES) * sets_accepted);
      sets_accepted++;
    end
  end

  // Strobes
  // One-batch integrations: a strobe in the middle of each batch's sets maps to the next
  // boundary, and one before set 15 to boundary 0.
  int strobes = 0;

  initial begin
    wait (west_on);
    forever begin
      while (sets_accepted < (strobes == 0 ? 5 : HISTORY_SETS + BATCH_SETS * (strobes - 1) + BATCH_SETS / 2))
        clk_edge();
      lite_edge();
      tc_integ <= 1'b1;
      lite_edge();
      tc_integ <= 1'b0;
      strobes++;
    end
  end

  // East side
  // Ready stays high except for east_stall cycles from the first word of each chosen frame.
  int frames = 0;
  int words = 0;
  bit frame_open = 1'b0;

  initial begin
    forever begin
      clk_edge();
      if (seen_m_tvalid === 1'b1 && seen_m_tready === 1'b1) begin
        words++;
        if (seen_m_tlast === 1'b1) begin
          frames++;
          frame_open = 1'b0;
          continue;
        end
      end
      if (seen_m_tvalid === 1'b1 && !frame_open) begin
        frame_open = 1'b1;
        foreach (hold_frames[index])
          if (hold_frames[index] == frames) begin
            m_axis_tready <= 1'b0;
            repeat (east_stall) clk_edge();
            m_axis_tready <= 1'b1;
          end
      end
    end
  end

  // Holds, batch ends and ready as the design shows them
  int holds = 0;
  int hold_length [HOLD_COUNT + 4];
  longint hold_begin [HOLD_COUNT + 4];
  int hold_total = 0;
  bit in_hold = 1'b0;
  bit beyond = 1'b0;
  int batch_ends = 0;
  int ends_after = 0;
  int low_run = 0;
  int longest_inside = 0;
  int late_inside = 0;
  int wait_inside = 0;
  int longest_after [CHECKED_BATCH_ENDS];
  int late_after [CHECKED_BATCH_ENDS];
  int total_at_end [CHECKED_BATCH_ENDS];
  bit watching = 1'b0;
  int ahead_start_low = 1000;
  int ahead_start_high = -1000;
  int ahead_end_low = 1000;
  int ahead_end_high = -1000;
  int ahead_high = -1000;

  initial begin
    foreach (longest_after[index]) begin
      longest_after[index] = 0;
      late_after[index] = 0;
    end
    wait (watching);
    forever begin
      clk_edge();

      // holds
      if (seen_stalled === 1'b1) begin
        if (!in_hold) begin
          in_hold = 1'b1;
          if (holds < HOLD_COUNT + 4) begin
            hold_begin[holds] = cycle;
            hold_length[holds] = 0;
          end
          holds++;
          if (holds > HOLDS_INSIDE) beyond = 1'b1;
        end
        if (holds <= HOLD_COUNT + 4) hold_length[holds - 1]++;
        hold_total++;
      end else if (in_hold && seen_start === 1'b1) begin
        in_hold = 1'b0;
      end

      // Ingress sets ahead of base, at batch starts and ends before the first hold
      if (seen_ahead > ahead_high) ahead_high = seen_ahead;
      if (holds == 0 && seen_start === 1'b1 && batch_ends > 0) begin
        if (seen_ahead < ahead_start_low) ahead_start_low = seen_ahead;
        if (seen_ahead > ahead_start_high) ahead_start_high = seen_ahead;
      end
      if (holds == 0 && seen_batch_end === 1'b1 && batch_ends > 0) begin
        if (seen_ahead < ahead_end_low) ahead_end_low = seen_ahead;
        if (seen_ahead > ahead_end_high) ahead_end_high = seen_ahead;
      end

      // ready low stretches and source lateness
      if (seen_s_tready === 1'b0) begin
        low_run++;
      end else begin
        if (!beyond && low_run > longest_inside) longest_inside = low_run;
        if (beyond && ends_after < CHECKED_BATCH_ENDS && low_run > longest_after[ends_after])
          longest_after[ends_after] = low_run;
        low_run = 0;
      end
      if (!beyond && set_lateness > late_inside) late_inside = set_lateness;
      if (!beyond && beat_wait > wait_inside) wait_inside = beat_wait;
      if (beyond && ends_after < CHECKED_BATCH_ENDS && !in_hold && holds == HOLD_COUNT
          && set_lateness > late_after[ends_after])
        late_after[ends_after] = set_lateness;

      // batch ends, with a few cycles for the stretch that ends there to close
      if (seen_batch_end === 1'b1) begin
        batch_ends++;
        if (beyond && !in_hold && holds == HOLD_COUNT && ends_after < CHECKED_BATCH_ENDS) begin
          fork
            begin
              automatic int index = ends_after;
              total_at_end[index] = hold_total;
              repeat (SET_CYCLES / 2) clk_edge();
              ends_after = index + 1;
            end
          join_none
        end
      end
    end
  end

  // Sequence
  initial begin
    logic [31:0] overruns;
    logic [31:0] framing_errors;
    int allowance_seen;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("east_stall=%d", east_stall));
    $assertoff(0, dut);
    repeat (3) @(posedge lite_clk);
    #1ps;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (RESET_LITE_CYCLES) @(posedge lite_clk);
    #1ps;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    $asserton(0, dut);
    repeat (16) clk_edge();
    watching = 1'b1;
    west_on = 1'b1;

    while (ends_after < CHECKED_BATCH_ENDS && cycle < 200_000) clk_edge();
    lite_read(OVERRUNS_ADDRESS, overruns);
    lite_read(FRAMING_ERRORS_ADDRESS, framing_errors);

    // summary
    $display("allowance %0d cycles (%0d spare sets of %0d cycles)", ALLOWANCE, SPARE_SETS, SET_CYCLES);
    for (int index = 0; index < holds && index < HOLD_COUNT + 4; index++)
      $display("hold %0d: %0d cycles from cycle %0d", index + 1, hold_length[index], hold_begin[index]);
    $display("holds %0d, total %0d cycles, OVERRUNS %0d, framing errors %0d, frames %0d, batch ends %0d, cycles %0d",
      holds, hold_total, overruns, framing_errors, frames, batch_ends, cycle);
    $display("sets ahead of base before the first hold: %0d to %0d at batch starts, %0d to %0d at batch ends, at most %0d in the run",
      ahead_start_low, ahead_start_high, ahead_end_low, ahead_end_high, ahead_high);
    $display("inside the allowance: longest tready low %0d cycles, longest beat wait %0d, longest source delay %0d",
      longest_inside, wait_inside, late_inside);
    for (int index = 0; index < CHECKED_BATCH_ENDS; index++) begin
      allowance_seen = total_at_end[index] - late_after[index];
      $display("batch end %0d beyond it: longest tready low %0d cycles, source delay %0d, holds less delay %0d cycles",
        index + 1, longest_after[index], late_after[index], allowance_seen);
    end

    // verdict
    if (ends_after < CHECKED_BATCH_ENDS) fail("the run stopped before the batch ends after the last hold");
    if (holds != HOLD_COUNT) fail($sformatf("%0d holds, expected %0d", holds, HOLD_COUNT));
    if (overruns != 32'(holds)) fail($sformatf("OVERRUNS reads %0d after %0d holds", overruns, holds));
    if (framing_errors != 0) fail($sformatf("FRAMING_ERRORS reads %0d", framing_errors));
    if (holds >= HOLD_COUNT) begin
      if (hold_length[0] + hold_length[1] > ALLOWANCE - CLEAR_MARGIN)
        fail("the first two holds are not clearly inside the allowance");
      if (hold_total < ALLOWANCE + CLEAR_MARGIN)
        fail("the three holds are not clearly beyond the allowance");
    end
    if (longest_inside > PREFETCH_LOW_LIMIT)
      fail($sformatf("tready low for %0d cycles inside the allowance, limit %0d", longest_inside, PREFETCH_LOW_LIMIT));

    // Beyond the allowance the source is held back by the ring bound before every batch end.
    // The holds less that delay give the allowance, which is 49 set times plus the part of one
    // set time between the last set of a batch and its end.
    for (int index = 0; index < CHECKED_BATCH_ENDS; index++) begin
      allowance_seen = total_at_end[index] - late_after[index];
      if (longest_after[index] < 10 * PREFETCH_LOW_LIMIT)
        fail($sformatf("tready low for only %0d cycles before batch end %0d beyond the allowance", longest_after[index], index + 1));
      if (allowance_seen < ALLOWANCE || allowance_seen > ALLOWANCE + SET_CYCLES)
        fail($sformatf("allowance seen at batch end %0d is %0d cycles, expected %0d to %0d",
          index + 1, allowance_seen, ALLOWANCE, ALLOWANCE + SET_CYCLES));
    end

    if (errors == 0) $display("OVERRUN ALLOWANCE PASS");
    else $display("OVERRUN ALLOWANCE FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
