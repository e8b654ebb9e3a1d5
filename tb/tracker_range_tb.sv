// Fringe tracker alone over the full BEACON and lag-0 visibility ranges, against the reference model
`timescale 1ns / 10fs

module tracker_range_tb;
  import xcorr_pkg::*;

  localparam real CLK_PERIOD = 6.6665;
  localparam int INDEX_W = $clog2(VISIBILITIES);
  localparam int MAX_UPDATES = 64;
  localparam int CASE_WORDS = 2 + CHANNELS + VISIBILITIES;
  localparam int RESULT_WORDS = 2 * SITES;

  // The store's first word follows drain_start by a few cycles, and the tracker must be idle again well
  // before a next drain could start.
  localparam int FIRST_WORD_DELAY = 4;
  localparam int DONE_TIMEOUT = 2000;

  // Every update starts from the phases of the one before, so after one wrong update all later ones
  // differ too. Only the first failing updates are printed in full.
  localparam int PRINTED_UPDATES = 2;

  // drain styles of the vector file
  localparam int FULL_RATE = 0;
  localparam int GAPS = 1;
  localparam int STALLS = 2;
  localparam int GAP_PERIOD = 7;
  localparam int GAP_CYCLES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_alive = 1'b0;
  logic [CHANNELS-1:0][2*PHASOR_W-1:0] beacon = '0;
  logic [4:0] loop_gain = 5'd8;
  logic drain_start = 1'b0;
  logic drain_valid = 1'b0;
  logic drain_ready = 1'b0;
  logic [2*VIS_W-1:0] drain_data = '0;
  logic [INDEX_W-1:0] drain_index = '0;
  wire [SITES-1:0][2*PHASOR_W-1:0] site_phasor;
  wire [SITES-1:0][ANGLE_W-1:0] site_phase;
  wire tracker_busy;
  wire tracker_toggle;

  always #(CLK_PERIOD / 2) clk = ~clk;

  fringe_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_alive     (core_alive),
    .lite_alive     (1'b1),
    .scan_en        (1'b0),
    .beacon         (beacon),
    .loop_gain      (loop_gain),
    .track_enable   (1'b1),
    .drain_start    (drain_start),
    .drain_cal      (1'b1),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_index    (drain_index),
    .site_phasor    (site_phasor),
    .site_phase     (site_phase),
    .tracker_busy   (tracker_busy),
    .tracker_toggle (tracker_toggle)
  );

  // vectors
  logic [2*VIS_W-1:0] cases [1 + MAX_UPDATES * CASE_WORDS];
  logic [31:0] expected [1 + MAX_UPDATES * RESULT_WORDS];
  string vector_dir;
  int updates;
  int errors = 0;
  int failing_updates = 0;
  int first_failing = -1;
  int longest = 0;

  function automatic void require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "no vector file %s", name);
    end
    $fclose(handle);
  endfunction

  // One update: the beacon and gain are set before the drain starts and held until the tracker is done.
  task automatic run_update(input int number, output int cycles, output bit toggled);
    int base;
    int style;
    int word;
    bit toggle_before;

    base = 1 + number * CASE_WORDS;
    loop_gain <= cases[base][4:0];
    style = int'(cases[base + 1]);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      beacon[channel] <= cases[base + 2 + channel][2*PHASOR_W-1:0];
    end
    toggle_before = tracker_toggle;
    @(negedge clk);
    drain_start <= 1'b1;
    @(negedge clk);
    drain_start <= 1'b0;
    repeat (FIRST_WORD_DELAY - 1) @(negedge clk);

    // drain of all 1,920 visibility words
    word = 0;
    while (word < VISIBILITIES) begin
      drain_valid <= 1'b1;
      drain_ready <= 1'b1;
      drain_data <= cases[base + 2 + CHANNELS + word];
      drain_index <= INDEX_W'(word);
      if ((style == GAPS) && (word % GAP_PERIOD == 3)) begin
        drain_valid <= 1'b0;
        repeat (GAP_CYCLES) @(negedge clk);
        drain_valid <= 1'b1;
      end else if ((style == STALLS) && (word % GAP_PERIOD == 3)) begin
        drain_ready <= 1'b0;
        repeat (GAP_CYCLES) @(negedge clk);
        drain_ready <= 1'b1;
      end
      @(negedge clk);
      word++;
    end
    drain_valid <= 1'b0;
    drain_ready <= 1'b0;
    drain_data <= '0;

    // update done
    cycles = 0;
    while (tracker_busy && (cycles < DONE_TIMEOUT)) begin
      @(negedge clk);
      cycles++;
    end
    if (tracker_busy) begin
      $fatal(1, "update %0d: tracker still busy %0d cycles after the drain", number, DONE_TIMEOUT);
    end
    repeat (2) @(negedge clk);
    toggled = (tracker_toggle != toggle_before);
  endtask

  function automatic void report(input int number, input string text);
    if (failing_updates < PRINTED_UPDATES) begin
      $display("update %0d: %s", number, text);
    end
    errors++;
  endfunction

  task automatic compare_update(input int number, input bit toggled);
    int base;
    int errors_before;
    logic [31:0] want;
    logic [31:0] got;

    errors_before = errors;
    if (!toggled) begin
      report(number, "tracker_toggle did not change");
    end
    base = 1 + number * RESULT_WORDS;
    for (int site = 0; site < SITES; site++) begin
      want = expected[base + site];
      got = 32'(site_phase[site]);
      if ((^want === 1'bx) || (got !== want)) begin
        report(number, $sformatf("site_phase[%0d] %04h, expected %04h", site, got[15:0], want[15:0]));
      end
      want = expected[base + SITES + site];
      got = site_phasor[site];
      if ((^want === 1'bx) || (got !== want)) begin
        report(number, $sformatf("site_phasor[%0d] %08h, expected %08h", site, got, want));
      end
    end
    if (errors != errors_before) begin
      if (first_failing < 0) begin
        first_failing = number;
      end
      failing_updates++;
    end
  endtask

  initial begin
    int cycles;
    bit toggled;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors= folder");
    end
    require_file({vector_dir, "/cases.hex"});
    require_file({vector_dir, "/expected.hex"});
    $readmemh({vector_dir, "/cases.hex"}, cases);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    updates = int'(cases[0]);
    if ((^cases[0] === 1'bx) || (updates < 1) || (updates > MAX_UPDATES) || (expected[0] !== 32'(updates))) begin
      $fatal(1, "vector files disagree on the update count");
    end
    if ((^cases[updates * CASE_WORDS] === 1'bx) || (^expected[updates * RESULT_WORDS] === 1'bx)) begin
      $fatal(1, "vector files end before update %0d", updates - 1);
    end

    // reset, then the core comes alive
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    core_alive <= 1'b1;
    repeat (3) @(negedge clk);

    for (int number = 0; number < updates; number++) begin
      run_update(number, cycles, toggled);
      compare_update(number, toggled);
      if (cycles > longest) begin
        longest = cycles;
      end
      repeat (5) @(negedge clk);
    end

    $display("updates %0d, failing updates %0d, mismatches %0d, longest wait after the last word %0d cycles",
             updates, failing_updates, errors, longest);
    if (first_failing >= 0) begin
      $display("first failing update %0d", first_failing);
    end
    if (errors != 0) begin
      $fatal(1, "TRACKER RANGE FAIL");
    end
    $display("TRACKER RANGE PASS");
    $finish;
  end

endmodule
