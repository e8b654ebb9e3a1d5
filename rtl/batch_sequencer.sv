// Batch, slot and integration control of the front end.
//
// Each slot reads the 96 sets of the batch on port B, one a cycle, and during
// positions 80 to 94 prefetches the 15 history sets of the following slot on
// port A. The next batch is decided in the last read cycle of the current one,
// so batches run back to back. From idle, the decision cycle itself carries the
// swap. Slot s < 16 of a kept batch also selects channel s for its power sum.
// Each strobe from the lite_clk domain is queued with the first batch that
// starts at or after its stamp. At each batch start the queue head, the open
// integration and the bank states decide whether the batch opens, extends or
// closes an integration, is discarded, or holds.

module batch_sequencer
  import xcorr_pkg::*;
(
  input  logic                                    clk,
  // The assertions below are disabled in reset, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                    rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                    core_alive,
  input  logic                                    lite_alive,

  // set counts from ingress
  input  logic [15:0]                             sets_written,
  input  logic [15:0]                             boundary_batch,

  // batch ends to ingress
  output logic                                    batch_end,

  // ring reads
  output logic                                    stream_read,
  output logic [$clog2(RING_DEPTH)-1:0]           stream_addr,
  output logic                                    prefetch_read,
  output logic [$clog2(RING_DEPTH)-1:0]           prefetch_addr,

  // crossbar controls, in step with the ring words
  output logic                                    word_valid,
  output logic                                    word_first,
  output logic                                    word_last,
  output logic                                    word_swap,
  output logic                                    word_prefetch,
  output logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_i,
  output logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_j,
  output logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_prefetch,
  output logic [GROUPS-1:0]                       select_half,
  output logic                                    power_slot,
  output logic [$clog2(CHANNELS)-1:0]             select_power,

  // lane sums to the collector
  output logic                                    hand_valid,
  output logic [6:0]                              hand_slot,
  output logic                                    hand_bank,
  output logic                                    hand_first,
  output logic                                    hand_keep,

  // integrations
  output logic                                    close_valid,
  output logic                                    close_bank,
  output logic [8:0]                              close_batches,
  output logic                                    close_cal,
  output logic                                    close_truncated,
  output logic [15:0]                             close_first_batch,
  input  logic [1:0]                              bank_free,

  // strobes and events, lite_clk domain
  input  logic                                    strobe_toggle,
  input  logic                                    strobe_cal,
  output logic                                    overrun_toggle,
  output logic                                    truncated_toggle
);

  localparam int ADDR_W = $clog2(RING_DEPTH);
  localparam int CHANNEL_INDEX_W = $clog2(CHANNELS);
  localparam int POSITION_W = $clog2(BATCH_SETS);
  localparam int SLOT_W = 7;
  localparam int COUNT_W = 16;
  localparam int PREFETCH_FIRST = BATCH_SETS - HISTORY_SETS - 1;
  localparam int PREFETCH_LAST = BATCH_SETS - 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);

  // Cycles from a read decision to the ring word (read register, ring request
  // register, macro, wrapper capture), and on to the lane output registers
  // (crossbar pick and delivery, the group's input stage, product, accumulate, take).
  localparam int WORD_DELAY = 4;
  localparam int HAND_DELAY = WORD_DELAY + 6;

  typedef struct packed {
    logic [CHANNEL_INDEX_W-1:0] i;
    logic [CHANNEL_INDEX_W-1:0] j;
    logic                       half;
  } job_t;

  // job k of slot 0 is baseline k / 2, whose pair is (0, 1 + k / 2)
  function automatic job_t first_job(int k);
    job_t job;
    job.i = '0;
    job.j = CHANNEL_INDEX_W'(1 + k / 2);
    job.half = k[0];
    return job;
  endfunction

  function automatic job_t following_job(job_t job);
    job_t result;
    result = job;
    if (!job.half) begin
      result.half = 1'b1;
    end else if (job.j != '1) begin
      result.half = 1'b0;
      result.j = job.j + 1'b1;
    end else begin
      result.half = 1'b0;
      result.i = job.i + 1'b1;
      result.j = job.i + CHANNEL_INDEX_W'(2);
    end
    return result;
  endfunction

  function automatic job_t job_after_slot(job_t job);
    job_t result;
    result = job;
    for (int g = 0; g < GROUPS; g++) begin
      result = following_job(result);
    end
    return result;
  endfunction

  // slot walk
  logic                  running;
  logic [POSITION_W-1:0] position;
  logic [SLOT_W-1:0]     slot;
  logic [ADDR_W-1:0]     batch_addr;
  logic [COUNT_W-1:0]    next_set;
  logic [COUNT_W-1:0]    batch_number;
  logic                  primed;
  logic                  priming;
  logic [3:0]            prime_count;

  logic                  at_slot_end;
  logic                  last_slot;
  logic                  at_batch_end;
  logic                  decide;
  logic [COUNT_W-1:0]    written_ahead;
  logic                  data_ready;
  logic                  history_ready;
  logic                  boundary;
  logic                  new_bank;
  logic                  hold;
  logic                  start;
  logic                  new_slot;
  logic [SLOT_W-1:0]     slot_next;

  assign at_slot_end = running & (position == POSITION_W'(BATCH_SETS - 1));
  assign last_slot = (slot == SLOT_W'(SLOTS - 1));
  assign at_batch_end = at_slot_end & last_slot;
  assign decide = at_batch_end | ~running;
  assign written_ahead = sets_written - next_set;
  assign data_ready = ($signed(written_ahead) >= $signed(COUNT_W'(BATCH_SETS)));
  assign history_ready = ($signed(written_ahead) >= 0);
  assign start = decide & primed & data_ready & ~hold;
  assign new_slot = (at_slot_end & (~last_slot | start)) | (~running & start);
  assign slot_next = (running & ~last_slot) ? slot + 1'b1 : '0;

  // prefetch of the following slot's history
  logic              running_prefetch;
  logic              prefetch_now;
  logic              prefetch_first;
  logic              prefetch_done;
  logic              prime_begin;
  logic [ADDR_W-1:0] prefetch_base;
  logic [ADDR_W-1:0] prefetch_offset;

  assign running_prefetch = running & (position >= POSITION_W'(PREFETCH_FIRST)) & (position <= POSITION_W'(PREFETCH_LAST));
  assign prefetch_now = running_prefetch | priming;
  assign prefetch_first = (running & (position == POSITION_W'(PREFETCH_FIRST))) | (priming & (prime_count == '0));
  assign prefetch_done = (running & (position == POSITION_W'(PREFETCH_LAST))) | (priming & (prime_count == 4'(HISTORY_SETS - 1)));
  assign prime_begin = ~running & ~primed & ~priming & history_ready;
  assign prefetch_base = (priming | last_slot) ? next_set[ADDR_W-1:0] : batch_addr;
  assign prefetch_offset = priming ? ADDR_W'(prime_count) : ADDR_W'(position - POSITION_W'(PREFETCH_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
      slot <= '0;
      batch_addr <= '0;
      next_set <= COUNT_W'(HISTORY_SETS);
      batch_number <= '0;
      primed <= 1'b0;
      priming <= 1'b0;
      prime_count <= '0;
    end else begin
      if (new_slot) begin
        running <= 1'b1;
        position <= '0;
        slot <= slot_next;
      end else if (at_batch_end) begin
        running <= 1'b0;
        position <= '0;
      end else if (running) begin
        position <= position + 1'b1;
      end
      if (start) begin
        batch_addr <= next_set[ADDR_W-1:0];
        next_set <= next_set + COUNT_W'(BATCH_SETS);
        batch_number <= batch_number + 1'b1;
      end
      if (new_slot) begin
        primed <= 1'b0;
      end else if (prefetch_done) begin
        primed <= 1'b1;
      end
      if (prime_begin) begin
        priming <= 1'b1;
        prime_count <= '0;
      end else if (priming) begin
        priming <= (prime_count != 4'(HISTORY_SETS - 1));
        prime_count <= prime_count + 1'b1;
      end
    end
  end

  // jobs of the slot being read and of the one after it
  job_t [GROUPS-1:0] slot_job;
  job_t [GROUPS-1:0] next_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        slot_job[g] <= first_job(g);
        next_job[g] <= first_job(g);
      end
    end else if (new_slot) begin
      for (int g = 0; g < GROUPS; g++) begin
        slot_job[g] <= next_job[g];
        if (slot_next == SLOT_W'(SLOTS - 1)) begin
          next_job[g] <= first_job(g);
        end else begin
          next_job[g] <= job_after_slot(next_job[g]);
        end
      end
    end
  end

  // ring read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read <= 1'b0;
      stream_addr <= '0;
      prefetch_read <= 1'b0;
      prefetch_addr <= '0;
    end else begin
      stream_read <= running;
      stream_addr <= batch_addr + ADDR_W'(position);
      prefetch_read <= prefetch_now;
      prefetch_addr <= prefetch_base - ADDR_W'(HISTORY_SETS) + prefetch_offset;
    end
  end

  // tags travel beside the reads and meet the ring words
  logic [WORD_DELAY-1:0] line_valid;
  logic [WORD_DELAY-1:0] line_first;
  logic [WORD_DELAY-1:0] line_last;
  logic [WORD_DELAY-1:0] line_swap;
  logic [WORD_DELAY-1:0] line_prefetch;
  logic [WORD_DELAY-1:0] line_prefetch_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
      line_swap <= '0;
      line_prefetch <= '0;
      line_prefetch_first <= '0;
    end else begin
      line_valid <= {line_valid[WORD_DELAY-2:0], running};
      line_first <= {line_first[WORD_DELAY-2:0], running & (position == '0)};
      line_last <= {line_last[WORD_DELAY-2:0], at_slot_end};
      line_swap <= {line_swap[WORD_DELAY-2:0], at_slot_end | (~running & start)};
      line_prefetch <= {line_prefetch[WORD_DELAY-2:0], prefetch_now};
      line_prefetch_first <= {line_prefetch_first[WORD_DELAY-2:0], prefetch_first};
    end
  end

  assign word_valid = line_valid[WORD_DELAY-1];
  assign word_first = line_first[WORD_DELAY-1];
  assign word_last = line_last[WORD_DELAY-1];
  assign word_swap = line_swap[WORD_DELAY-1];
  assign word_prefetch = line_prefetch[WORD_DELAY-1];

  // channel selects change with the first word of their slot or prefetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i <= '0;
      select_j <= '0;
      select_half <= '0;
      select_prefetch <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (line_first[WORD_DELAY-2]) begin
          select_i[g] <= slot_job[g].i;
          select_j[g] <= slot_job[g].j;
          select_half[g] <= slot_job[g].half;
        end
        if (line_prefetch_first[WORD_DELAY-2]) begin
          select_prefetch[g] <= next_job[g].j;
        end
      end
    end
  end

  // strobe sampler, cleared while either side is down
  logic strobe_sample;
  logic strobe_previous;
  logic strobe_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_previous <= 1'b0;
    end else if (!core_alive || !lite_alive) begin
      strobe_sample <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_sample <= strobe_toggle;
      strobe_previous <= strobe_sample;
    end
  end

  assign strobe_event = strobe_sample ^ strobe_previous;

  // boundary queue
  logic [QUEUE_DEPTH-1:0][COUNT_W-1:0] queue_batch;
  logic [QUEUE_DEPTH-1:0]              queue_cal;
  logic [QUEUE_W-1:0]                  queue_head;
  logic [QUEUE_W-1:0]                  queue_tail;
  logic [QUEUE_W:0]                    queue_fill;
  logic [QUEUE_W-1:0]                  queue_newest;
  logic                                merge;
  logic                                enqueue;
  logic                                dequeue;

  assign queue_newest = queue_tail - 1'b1;
  assign merge = strobe_event & (queue_fill != '0) & (queue_batch[queue_newest] == boundary_batch);
  assign enqueue = strobe_event & ~merge;
  assign boundary = (queue_fill != '0) & (queue_batch[queue_head] == batch_number);
  assign dequeue = start & boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_batch <= '0;
      queue_cal <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (enqueue) begin
        queue_batch[queue_tail] <= boundary_batch;
        queue_cal[queue_tail] <= strobe_cal;
        queue_tail <= queue_tail + 1'b1;
      end else if (merge) begin
        queue_cal[queue_newest] <= queue_cal[queue_newest] | strobe_cal;
      end
      if (dequeue) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_fill <= queue_fill + (QUEUE_W + 1)'(enqueue) - (QUEUE_W + 1)'(dequeue);
    end
  end

  // integration decisions at a batch start
  logic                open;
  logic                open_bank;
  logic [COUNT_W-1:0]  open_first;
  logic [8:0]          open_count;
  logic                open_cal;
  logic                last_bank;
  logic                run_keep;
  logic                run_first;
  logic                run_bank;
  logic                start_keep;
  logic                start_bank;
  logic                close_now;
  logic                truncate_now;
  logic                holding;
  logic                stalled;

  assign new_bank = ~last_bank;
  assign hold = boundary & ~bank_free[new_bank];
  assign stalled = decide & primed & data_ready & hold;
  assign start_keep = boundary | (open & (open_count != 9'(MAX_BATCHES)));
  assign start_bank = boundary ? new_bank : open_bank;
  assign close_now = open & boundary & (~running | at_batch_end);
  assign truncate_now = start & ~boundary & open & (open_count == 9'(MAX_BATCHES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_bank <= 1'b0;
      open_first <= '0;
      open_count <= '0;
      open_cal <= 1'b0;
      last_bank <= 1'b1;
      run_keep <= 1'b0;
      run_first <= 1'b0;
      run_bank <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (start) begin
        run_keep <= start_keep;
        run_first <= boundary;
        run_bank <= start_bank;
      end
      if (start && boundary) begin
        open <= 1'b1;
        open_bank <= new_bank;
        open_first <= batch_number;
        open_count <= 9'd1;
        open_cal <= queue_cal[queue_head];
        last_bank <= new_bank;
      end else if (start && start_keep) begin
        open_count <= open_count + 1'b1;
      end else if (close_now || truncate_now) begin
        open <= 1'b0;
      end
      if (start) begin
        holding <= 1'b0;
      end else if (stalled) begin
        holding <= 1'b1;
      end
    end
  end

  // slot s < 16 of a kept batch carries the power of channel s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_slot <= 1'b0;
      select_power <= '0;
    end else if (line_first[WORD_DELAY-2]) begin
      power_slot <= run_keep & (slot < SLOT_W'(CHANNELS));
      select_power <= slot[CHANNEL_INDEX_W-1:0];
    end
  end

  // batch end to ingress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_end <= 1'b0;
    end else begin
      batch_end <= at_batch_end;
    end
  end

  // hand-off, timed to the lane output registers
  logic [HAND_DELAY-1:0] hand_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_line <= '0;
      hand_slot <= '0;
      hand_bank <= 1'b0;
      hand_first <= 1'b0;
      hand_keep <= 1'b0;
    end else begin
      hand_line <= {hand_line[HAND_DELAY-2:0], at_slot_end};
      if (at_slot_end) begin
        hand_slot <= slot;
        hand_bank <= run_bank;
        hand_first <= run_first;
        hand_keep <= run_keep;
      end
    end
  end

  assign hand_valid = hand_line[HAND_DELAY-1];

  // close, after the integration's last hand-off
  logic closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      close_valid <= 1'b0;
      close_bank <= 1'b0;
      close_batches <= '0;
      close_cal <= 1'b0;
      close_truncated <= 1'b0;
      close_first_batch <= '0;
    end else begin
      close_valid <= closing & (hand_line == '0);
      if (close_now || truncate_now) begin
        closing <= 1'b1;
        close_bank <= open_bank;
        close_batches <= open_count;
        close_cal <= open_cal;
        close_truncated <= truncate_now;
        close_first_batch <= open_first;
      end else if (hand_line == '0) begin
        closing <= 1'b0;
      end
    end
  end

  // Event toggles are read in the lite_clk domain, so they clear only through D.
  always_ff @(posedge clk) begin
    if (!core_alive || !lite_alive) begin
      overrun_toggle <= 1'b0;
      truncated_toggle <= 1'b0;
    end else begin
      if (stalled && !holding) begin
        overrun_toggle <= ~overrun_toggle;
      end
      if (truncate_now) begin
        truncated_toggle <= ~truncated_toggle;
      end
    end
  end

  // checks
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) enqueue |-> ((queue_fill != (QUEUE_W + 1)'(QUEUE_DEPTH)) || dequeue));
  boundary_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    strobe_event |-> (($signed(boundary_batch - batch_number) > 0) || (!start && (boundary_batch == batch_number))));
  head_not_passed: assert property (@(posedge clk) disable iff (!rst_n)
    (queue_fill != '0) |-> ($signed(queue_batch[queue_head] - batch_number) >= 0));
  one_close_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) (close_now || truncate_now) |-> !closing);
  shadow_ready_at_swap: assert property (@(posedge clk) disable iff (!rst_n) at_slot_end |-> primed);

endmodule
