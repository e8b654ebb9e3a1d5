// LOOP_GAIN changes during a calibration drain and tracker update, by register write and by lite_rst_n
`timescale 1ns / 1ps

module loop_gain_update_tb;
  import xcorr_pkg::*;

  localparam int PERIOD_PS = 6668;
  localparam int RESET_LITE_CYCLES = 8;
  localparam int LITE_TIMEOUT = 64;
  localparam int ALIVE_TIMEOUT = 200;
  localparam int FRAME_TIMEOUT = 20000;
  localparam int UPDATE_TIMEOUT = 4000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h018;
  localparam logic [11:0] LOOP_GAIN_ADDRESS = 12'h01C;
  localparam logic [11:0] TRACKER_UPDATES_ADDRESS = 12'h02C;
  localparam logic [11:0] SITE_PHASE_ADDRESS = 12'h040;
  localparam logic [11:0] BEACON_ADDRESS = 12'h100;
  localparam int IRQ_TRACKER = 3;
  localparam logic [1:0] OKAY = 2'b00;

  // Gains
  // The switched runs go from GAIN_OLD to GAIN_NEW by a write, or from GAIN_OLD to the reset value
  // by lite_rst_n.
  localparam logic [4:0] GAIN_OLD = 5'd16;
  localparam logic [4:0] GAIN_NEW = 5'd3;
  localparam logic [4:0] GAIN_RESET = 5'd8;

  // One calibration integration of batch 0: the dropped first set, 15 history sets and the 96 sets
  // of the batch, with a calibration strobe at stamp 15 and a closing strobe at stamp 111.
  localparam int CASE_SETS = HISTORY_SETS + BATCH_SETS;
  localparam int LAST_LAG0_WORD = 1809;

  // Sweep, in clk cycles from the header's handshake
  // Writes start before the header, so that the drain start lies inside the sweep, and lite_rst_n
  // starts with the header, after the beacon copy. Both run to past the update's count. From a
  // little before the last cross-site lag-0 word to the end, writes are offered at every lite_clk
  // edge and lite_rst_n falls in every clk cycle. The rest goes at SPARSE_STEP. The trials are
  // dealt out to +shares=N runs by +share=K.
  localparam int WRITE_FIRST = -40;
  localparam int RESET_FIRST = 0;
  localparam int DENSE_BEFORE_LAG0 = 40;
  localparam int END_MARGIN = 16;
  localparam int SPARSE_STEP = 31;
  int share = 0;
  int shares = 1;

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
      seen_m_tvalid = m_axis_tvalid;
      seen_m_tlast = m_axis_tlast;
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
    if (errors <= 20) $display("LOOP GAIN UPDATE FAIL at cycle %0d: %s", cycle, message);
  endtask

  // AXI4-Lite master
  // The write is offered after the current edge. Its first lite_clk edge and its response edge are
  // returned.
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output longint offered,
                            output longint answered);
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
    offered = -1;
    answered = -1;
    while (!(address_done && data_done)) begin
      lite_edge();
      if (offered < 0) offered = cycle;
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
    answered = cycle;
    if (seen_bresp !== OKAY) fail($sformatf("write to %03h: response %b", address, seen_bresp));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    longint offered;
    longint answered;
    lite_write(address, data, offered, answered);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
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

  // Case data
  // Beacon table and sets of the tracker case, whose beacon tone drifts differently at every site.
  logic [255:0] sets [CASE_SETS + 1];
  logic [31:0] beacon [CHANNELS];
  string case_dir;

  task automatic load_case();
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/tracker";
    for (int index = 0; index <= CASE_SETS; index++) sets[index] = 'x;
    for (int channel = 0; channel < CHANNELS; channel++) beacon[channel] = 'x;
    $readmemh({case_dir, "/sets.hex"}, sets, 0, CASE_SETS - 1);
    $readmemh({case_dir, "/beacon.hex"}, beacon);
    for (int index = 0; index < CASE_SETS; index++)
      if ($isunknown(sets[index])) $fatal(1, "set %0d of %s/sets.hex is missing", index, case_dir);
    for (int channel = 0; channel < CHANNELS; channel++)
      if ($isunknown(beacon[channel])) $fatal(1, "phasor %0d of %s/beacon.hex is missing", channel, case_dir);
  endtask

  // Both resets at the minimum length, the core alive, then the registers.
  task automatic reset_and_program(input logic [4:0] gain);
    logic [31:0] status;
    longint limit;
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
    for (int channel = 0; channel < CHANNELS; channel++)
      write_register(BEACON_ADDRESS + 12'(4 * channel), beacon[channel]);
    write_register(LOOP_GAIN_ADDRESS, 32'(gain));
    write_register(CTRL_ADDRESS, 32'd1);
    write_register(IRQ_ENABLE_ADDRESS, 32'(1) << IRQ_TRACKER);
    while (lite_clk !== 1'b1) clk_edge();
  endtask

  // West source
  logic [31:0] data_state;

  task automatic send_beat(input logic [31:0] data, input logic last);
    int waited;
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    waited = 0;
    do begin
      clk_edge();
      if (++waited > ALIVE_TIMEOUT) begin
        fail("s_axis_tready stayed low");
        break;
      end
    end while (seen_s_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic send_set(input logic [255:0] words);
    for (int beat = 0; beat < 8; beat++) send_beat(words[32 * beat +: 32], beat == 7);
  endtask

  task automatic pin_strobe(input logic calibration);
    lite_edge();
    tc_integ <= 1'b1;
    tc_cal <= calibration;
    lite_edge();
    tc_integ <= 1'b0;
    tc_cal <= 1'b0;
    clk_edge();
  endtask

  task automatic drive_source();
    data_state = 32'h2468_ACE1;
    send_set({8{data_state}});
    for (int index = 0; index < CASE_SETS; index++) begin
      if (index == HISTORY_SETS) pin_strobe(1'b1);
      send_set(sets[index]);
    end
    pin_strobe(1'b0);
  endtask

  // East side
  // Cycles from the trial's start of the header, of the last cross-site lag-0 word and of the last word.
  longint trial_start;
  longint header_at;
  longint lag0_at;
  longint last_at;
  longint irq_at;
  longint source_done_at;
  int east_words;

  task automatic watch_frame(input bit watch_irq);
    east_words = 0;
    header_at = -1;
    lag0_at = -1;
    last_at = -1;
    irq_at = -1;
    while (last_at < 0 && cycle - trial_start < FRAME_TIMEOUT) begin
      clk_edge();
      if (irq_at < 0 && seen_irq === 1'b1) irq_at = cycle - trial_start;
      if (seen_m_tvalid === 1'b1) begin
        if (east_words == 0) header_at = cycle - trial_start;
        if (east_words == LAST_LAG0_WORD) lag0_at = cycle - trial_start;
        if (seen_m_tlast === 1'b1) last_at = cycle - trial_start;
        east_words++;
      end
    end
    if (last_at < 0) fail("no frame ended");
    else if (east_words != FRAME_WORDS) fail($sformatf("frame of %0d words", east_words));
    while (irq_at < 0 && watch_irq && cycle - trial_start < last_at + UPDATE_TIMEOUT) begin
      clk_edge();
      if (seen_irq === 1'b1) irq_at = cycle - trial_start;
    end
  endtask

  // Change of gain at cycle change_at of the trial: 0 none, 1 a write of GAIN_NEW, 2 a lite_rst_n pulse.
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_WRITE = 1;
  localparam int CHANGE_RESET = 2;
  longint change_offered;
  longint change_answered;

  task automatic make_change(input int kind, input longint change_at);
    change_offered = -1;
    change_answered = -1;
    if (kind == CHANGE_NONE) return;
    if (kind == CHANGE_WRITE) begin
      while (cycle - trial_start < change_at - 1 || lite_clk !== 1'b0) clk_edge();
      lite_write(LOOP_GAIN_ADDRESS, 32'(GAIN_NEW), change_offered, change_answered);
      change_offered -= trial_start;
      change_answered -= trial_start;
    end else begin
      while (cycle - trial_start < change_at) clk_edge();
      lite_rst_n <= 1'b0;
      change_offered = cycle - trial_start;
      repeat (RESET_LITE_CYCLES) lite_edge();
      lite_rst_n <= 1'b1;
      change_answered = cycle - trial_start;
    end
  endtask

  // One trial from reset. Its phases are read once the update has counted, or for a lite_rst_n
  // trial, which clears the count, once the frame and the pulse are well past. A second read must
  // give the same.
  typedef logic [SITES-1:0][15:0] phases_t;

  task automatic run_trial(input logic [4:0] gain, input int kind, input longint change_at, output phases_t phases);
    logic [31:0] data;
    logic [31:0] again;
    longint limit;
    reset_and_program(gain);
    trial_start = cycle;
    fork
      begin
        drive_source();
        source_done_at = cycle - trial_start;
      end
      watch_frame(kind != CHANGE_RESET);
      make_change(kind, change_at);
    join
    if (kind == CHANGE_RESET) begin
      repeat (1000) clk_edge();
    end else begin
      limit = cycle + UPDATE_TIMEOUT;
      do begin
        read_register(TRACKER_UPDATES_ADDRESS, data);
      end while (data !== 32'd1 && cycle < limit);
      if (data !== 32'd1) fail($sformatf("TRACKER_UPDATES reads %0d after the frame, expected 1", data));
    end
    for (int site = 0; site < SITES; site++) begin
      read_register(SITE_PHASE_ADDRESS + 12'(4 * site), data);
      phases[site] = data[15:0];
      if (data[31:16] !== 16'd0) fail($sformatf("SITE_PHASE[%0d] reads %h", site, data));
    end
    repeat (64) clk_edge();
    for (int site = 0; site < SITES; site++) begin
      read_register(SITE_PHASE_ADDRESS + 12'(4 * site), again);
      if (again[15:0] !== phases[site])
        fail($sformatf("SITE_PHASE[%0d] moved from %04h to %04h after the update", site, phases[site], again[15:0]));
    end
    if (kind == CHANGE_WRITE) begin
      read_register(LOOP_GAIN_ADDRESS, data);
      if (data !== 32'(GAIN_NEW)) fail($sformatf("LOOP_GAIN reads %0d after the write", data));
    end
  endtask

  function automatic string show(input phases_t phases);
    return $sformatf("%04h %04h %04h %04h", phases[0], phases[1], phases[2], phases[3]);
  endfunction

  // Reference timing of the constant runs, which every trial must repeat up to its change
  longint reference_header;
  longint reference_lag0;
  longint reference_last;
  longint reference_irq;

  task automatic check_timing(input string name);
    if (header_at != reference_header || lag0_at != reference_lag0 || last_at != reference_last)
      fail($sformatf("%s: frame at %0d, %0d, %0d, the reference at %0d, %0d, %0d, so the change is not where intended",
        name, header_at, lag0_at, last_at, reference_header, reference_lag0, reference_last));
  endtask

  // Verdict
  // A trial must give the phases of the whole update at one of the two gains. A write offered
  // before the drain can start must give the new gain, and a change after the update has counted
  // the old one.
  localparam int EITHER_GAIN = 0;
  localparam int OLD_GAIN_ONLY = 1;
  localparam int NEW_GAIN_ONLY = 2;
  phases_t with_old;
  phases_t with_new;
  phases_t with_reset;
  int trials = 0;
  int trials_old = 0;
  int trials_new = 0;
  int trials_mixed = 0;

  function automatic string change_text(input int kind);
    if (kind == CHANGE_RESET)
      return $sformatf("low after %+0d, high after %+0d", change_offered - reference_header, change_answered - reference_header);
    return $sformatf("offered at %+0d, answered at %+0d", change_offered - reference_header, change_answered - reference_header);
  endfunction

  task automatic judge(input string name, input int kind, input phases_t phases, input int allowed);
    phases_t other;
    bit is_old;
    bit is_other;
    string verdict;
    other = kind == CHANGE_RESET ? with_reset : with_new;
    is_old = phases == with_old;
    is_other = phases == other;
    trials++;
    if (is_old) trials_old++;
    if (is_other) trials_new++;
    verdict = is_old ? "old gain" : (is_other ? (kind == CHANGE_RESET ? "reset gain" : "new gain") : "neither");
    if (!is_old && !is_other) begin
      trials_mixed++;
      fail($sformatf("%s %s: SITE_PHASE %s, old gain gives %s, %s gives %s", name, change_text(kind), show(phases),
        show(with_old), kind == CHANGE_RESET ? "reset gain" : "new gain", show(other)));
    end else if (allowed == OLD_GAIN_ONLY && !is_old) begin
      fail($sformatf("%s %s, after the update counted: %s, expected the old gain", name, change_text(kind), verdict));
    end else if (allowed == NEW_GAIN_ONLY && !is_other) begin
      fail($sformatf("%s %s, before the drain: %s, expected the new gain", name, change_text(kind), verdict));
    end
    if (trials <= 3 || !is_old && !is_other)
      $display("%s %s cycles from the header: %s (%s)", name, change_text(kind), show(phases), verdict);
  endtask

  int sweep_kind [$];
  int sweep_offset [$];

  task automatic add_sweep(input int kind, input int first, input int last);
    int dense_from;
    int dense_step;
    dense_from = int'(reference_lag0 - reference_header) - DENSE_BEFORE_LAG0;
    dense_step = kind == CHANGE_WRITE ? 2 : 1;
    for (int offset = first; offset < dense_from; offset += SPARSE_STEP) begin
      sweep_kind.push_back(kind);
      sweep_offset.push_back(offset);
    end
    for (int offset = dense_from; offset <= last; offset += dense_step) begin
      sweep_kind.push_back(kind);
      sweep_offset.push_back(offset);
    end
    $display("%s sweep from %+0d to %+0d cycles, every %s from %+0d", kind == CHANGE_WRITE ? "write" : "lite_rst_n",
      first, last, kind == CHANGE_WRITE ? "lite_clk edge" : "clk cycle", dense_from);
  endtask

  task automatic run_sweep();
    phases_t phases;
    int after_count;
    string name;
    after_count = int'(reference_irq - reference_header);
    foreach (sweep_offset[index]) begin
      if (index % shares != share) continue;
      name = sweep_kind[index] == CHANGE_WRITE ? "write" : "lite_rst_n";
      run_trial(GAIN_OLD, sweep_kind[index], reference_header + sweep_offset[index], phases);
      check_timing(name);
      judge(name, sweep_kind[index], phases, sweep_offset[index] > after_count ? OLD_GAIN_ONLY : EITHER_GAIN);
    end
  endtask

  initial begin
    phases_t phases;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("share=%d", share));
    void'($value$plusargs("shares=%d", shares));
    if (shares < 1 || share < 0 || share >= shares) $fatal(1, "share %0d of %0d", share, shares);
    load_case();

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

    // constant gains
    run_trial(GAIN_OLD, CHANGE_NONE, 0, with_old);
    reference_header = header_at;
    reference_lag0 = lag0_at;
    reference_last = last_at;
    reference_irq = irq_at;
    $display("gain %0d: SITE_PHASE %s, header at %0d, word %0d at %0d, last word at %0d, irq at %0d cycles",
      GAIN_OLD, show(with_old), header_at, LAST_LAG0_WORD, lag0_at, last_at, irq_at);
    if (irq_at < 0) fail("the tracker_update interrupt did not rise");
    run_trial(GAIN_NEW, CHANGE_NONE, 0, with_new);
    check_timing($sformatf("gain %0d", GAIN_NEW));
    $display("gain %0d: SITE_PHASE %s", GAIN_NEW, show(with_new));
    run_trial(GAIN_RESET, CHANGE_NONE, 0, with_reset);
    check_timing($sformatf("gain %0d", GAIN_RESET));
    $display("gain %0d: SITE_PHASE %s", GAIN_RESET, show(with_reset));
    for (int site = 0; site < SITES; site++) begin
      if (with_old[site] == 16'd0) fail($sformatf("site %0d did not move at gain %0d", site, GAIN_OLD));
      if (with_old[site] == with_new[site] || with_old[site] == with_reset[site])
        fail($sformatf("site %0d moves alike at two gains, so the sweep cannot tell them apart", site));
    end

    if (reference_header < 0 || reference_lag0 < 0 || reference_irq < 0) begin
      fail("the reference run gave no frame or no update, so the sweep cannot be placed");
      $error("LOOP GAIN UPDATE FAIL (%0d errors)", errors);
      $finish;
    end

    // A write offered right after the last set is complete before the batch ends, so before the drain.
    if (share == 0) begin
      run_trial(GAIN_OLD, CHANGE_WRITE, source_done_at, phases);
      judge("write", CHANGE_WRITE, phases, NEW_GAIN_ONLY);
    end

    add_sweep(CHANGE_WRITE, WRITE_FIRST, int'(reference_irq - reference_header) + END_MARGIN);
    add_sweep(CHANGE_RESET, RESET_FIRST, int'(reference_irq - reference_header) + END_MARGIN);
    run_sweep();

    $display("share %0d of %0d: %0d trials of %0d, old gain %0d, other gain %0d, neither %0d, cycles %0d", share, shares,
      trials, sweep_offset.size() + 1, trials_old, trials_new, trials_mixed, cycle);
    if (errors != 0) begin
      $error("LOOP GAIN UPDATE FAIL (%0d errors)", errors);
      $finish;
    end
    $display("LOOP GAIN UPDATE PASS");
    $finish;
  end
endmodule
