// Mezereon-XCORR top level: unit wiring, resets and test modes

module xcorr
  import xcorr_pkg::*;
(
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  // samples, west
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // corrected visibilities, east
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // control, south
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        tc_integ,
  input  logic        tc_cal,
  output logic        irq,

  // test; scan chains are stitched in the layout
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int RING_ADDR_W = $clog2(RING_DEPTH);
  localparam int INDEX_W = $clog2(VISIBILITIES);

  assign scan_out = '0;

  // BIST hold
  // The core stays in reset until mbist has dropped BIST_EN, so that no functional access
  // reaches a macro next to a BIST_EN edge. The flop is masked in test mode, where the
  // tester owns the resets.
  logic bist_request;
  logic bist_active;
  logic bist_hold;

  sync_2ff u_bist_mode_sync (
    .clk (clk),
    .d   (bist_mode),
    .q   (bist_request)
  );

  assign bist_hold = bist_mode | (bist_active & ~test_mode);

  // resets
  // Each raw reset also feeds the alive flags as data, through their own synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_raw_n;
  logic lite_reset_raw_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_rst_n;
  logic lite_domain_rst_n;
  logic bist_rst_n;

  assign core_reset_raw_n = rst_n & ~bist_hold;
  assign lite_reset_raw_n = lite_rst_n & ~bist_hold;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_reset_raw_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_in_n  (lite_reset_raw_n),
    .test_mode (test_mode),
    .rst_out_n (lite_domain_rst_n)
  );

  reset_sync u_bist_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (bist_rst_n)
  );

  // alive flags in clk
  logic core_alive_sync;
  logic lite_alive_sync;
  logic core_alive;
  logic lite_alive;

  sync_2ff u_core_alive (
    .clk (clk),
    .d   (core_reset_raw_n),
    .q   (core_alive_sync)
  );

  sync_2ff u_lite_alive (
    .clk (clk),
    .d   (lite_reset_raw_n),
    .q   (lite_alive_sync)
  );

  assign core_alive = test_mode ? core_reset_raw_n : core_alive_sync;
  assign lite_alive = test_mode ? lite_reset_raw_n : lite_alive_sync;

  // alive flags in lite_clk
  // The lite_clk copy of the core flag also takes the clk copy, which falls first. The csr
  // event samplers then stop before any core toggle is cleared, so a core reset cannot show
  // up as an event in IRQ_STATUS.
  logic lite_core_alive_sync;
  logic lite_lite_alive_sync;
  logic lite_core_alive;
  logic lite_lite_alive;

  sync_2ff u_lite_core_alive (
    .clk (lite_clk),
    .d   (core_reset_raw_n),
    .q   (lite_core_alive_sync)
  );

  sync_2ff u_lite_lite_alive (
    .clk (lite_clk),
    .d   (lite_reset_raw_n),
    .q   (lite_lite_alive_sync)
  );

  assign lite_core_alive = (test_mode ? core_reset_raw_n : lite_core_alive_sync) & core_alive;
  assign lite_lite_alive = test_mode ? lite_reset_raw_n : lite_lite_alive_sync;

  // BIST bus
  logic                        bist_en;
  logic                        bist_men;
  logic                        bist_wen;
  logic                        bist_ren;
  logic                        bist_port_b;
  logic                        bist_check;
  logic                        bist_clear;
  logic [7:0]                  bist_addr;
  logic [1:0]                  bist_code;
  logic [RING_MACROS-1:0]      ring_fail;
  logic [2*STORE_MACROS-1:0]   store_fail;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (bist_rst_n),
    .bist_mode   (bist_request),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port_b (bist_port_b),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .bist_code   (bist_code),
    .ring_fail   (ring_fail),
    .store_fail  (store_fail),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // control and status registers
  logic                             strobe_toggle;
  logic                             strobe_cal;
  logic                             frame_toggle;
  logic                             overrun_toggle;
  logic [1:0]                       framing_toggle;
  logic                             tracker_toggle;
  logic                             truncated_toggle;
  logic [CHANNELS-1:0][31:0]        beacon;
  logic [4:0]                       loop_gain;
  logic                             track_enable;
  logic [SITES-1:0][ANGLE_W-1:0]    site_phase;

  csr u_csr (
    .lite_clk         (lite_clk),
    .lite_rst_n       (lite_domain_rst_n),
    .core_alive       (lite_core_alive),
    .lite_alive       (lite_lite_alive),
    .bist_mode        (bist_request),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .tc_integ         (tc_integ),
    .tc_cal           (tc_cal),
    .irq              (irq),
    .strobe_toggle    (strobe_toggle),
    .strobe_cal       (strobe_cal),
    .frame_toggle     (frame_toggle),
    .overrun_toggle   (overrun_toggle),
    .framing_toggle   (framing_toggle),
    .tracker_toggle   (tracker_toggle),
    .truncated_toggle (truncated_toggle),
    .beacon           (beacon),
    .loop_gain        (loop_gain),
    .track_enable     (track_enable),
    .site_phase       (site_phase)
  );

  // sample ingress
  logic                          write_valid;
  logic                          write_ready;
  logic [$clog2(RING_MACROS)-1:0] write_beat;
  logic [RING_ADDR_W-1:0]        write_addr;
  logic [2*CHANNEL_W-1:0]        write_data;
  logic [15:0]                   sets_written;
  logic [15:0]                   boundary_batch;
  logic                          batch_end;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_alive     (core_alive),
    .lite_alive     (lite_alive),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_beat     (write_beat),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .sets_written   (sets_written),
    .boundary_batch (boundary_batch),
    .batch_end      (batch_end),
    .framing_toggle (framing_toggle)
  );

  // ring buffer
  logic                   stream_read;
  logic [RING_ADDR_W-1:0] stream_addr;
  logic [SET_W-1:0]       stream_word;
  logic                   prefetch_read;
  logic [RING_ADDR_W-1:0] prefetch_addr;
  logic [SET_W-1:0]       prefetch_word;

  ring_buffer u_ring_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_beat    (write_beat),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .prefetch_read (prefetch_read),
    .prefetch_addr (prefetch_addr),
    .prefetch_word (prefetch_word),
    .stream_read   (stream_read),
    .stream_addr   (stream_addr),
    .stream_word   (stream_word),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_port_b   (bist_port_b),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_fail     (ring_fail)
  );

  // batch sequencer
  logic                                    word_valid;
  logic                                    word_first;
  logic                                    word_last;
  logic                                    word_swap;
  logic                                    word_prefetch;
  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_i;
  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_j;
  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_prefetch;
  logic [GROUPS-1:0]                       select_half;
  logic                                    power_slot;
  logic [$clog2(CHANNELS)-1:0]             select_power;
  logic                                    hand_valid;
  logic [6:0]                              hand_slot;
  logic                                    hand_bank;
  logic                                    hand_first;
  logic                                    hand_keep;
  logic                                    close_valid;
  logic                                    close_bank;
  logic [8:0]                              close_batches;
  logic                                    close_cal;
  logic                                    close_truncated;
  logic [15:0]                             close_first_batch;
  logic [1:0]                              bank_free;

  batch_sequencer u_batch_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_alive        (core_alive),
    .lite_alive        (lite_alive),
    .sets_written      (sets_written),
    .boundary_batch    (boundary_batch),
    .batch_end         (batch_end),
    .stream_read       (stream_read),
    .stream_addr       (stream_addr),
    .prefetch_read     (prefetch_read),
    .prefetch_addr     (prefetch_addr),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_swap         (word_swap),
    .word_prefetch     (word_prefetch),
    .select_i          (select_i),
    .select_j          (select_j),
    .select_prefetch   (select_prefetch),
    .select_half       (select_half),
    .power_slot        (power_slot),
    .select_power      (select_power),
    .hand_valid        (hand_valid),
    .hand_slot         (hand_slot),
    .hand_bank         (hand_bank),
    .hand_first        (hand_first),
    .hand_keep         (hand_keep),
    .close_valid       (close_valid),
    .close_bank        (close_bank),
    .close_batches     (close_batches),
    .close_cal         (close_cal),
    .close_truncated   (close_truncated),
    .close_first_batch (close_first_batch),
    .bank_free         (bank_free),
    .strobe_toggle     (strobe_toggle),
    .strobe_cal        (strobe_cal),
    .overrun_toggle    (overrun_toggle),
    .truncated_toggle  (truncated_toggle)
  );

  // crossbar
  logic [GROUPS-1:0][CHANNEL_W-1:0] group_i;
  logic [GROUPS-1:0][CHANNEL_W-1:0] group_j;
  logic [GROUPS-1:0][CHANNEL_W-1:0] group_prefetch;
  logic [GROUPS-1:0]                group_valid;
  logic [GROUPS-1:0]                group_first;
  logic [GROUPS-1:0]                group_last;
  logic [GROUPS-1:0]                group_swap;
  logic [GROUPS-1:0]                group_half;
  logic [GROUPS-1:0]                group_prefetch_valid;
  logic [CHANNEL_W-1:0]             power_sample;
  logic                             power_valid;
  logic                             power_first;
  logic                             power_last;

  crossbar u_crossbar (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .stream_word          (stream_word),
    .prefetch_word        (prefetch_word),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_swap            (word_swap),
    .word_prefetch        (word_prefetch),
    .select_i             (select_i),
    .select_j             (select_j),
    .select_prefetch      (select_prefetch),
    .select_half          (select_half),
    .power_slot           (power_slot),
    .select_power         (select_power),
    .group_i              (group_i),
    .group_j              (group_j),
    .group_prefetch       (group_prefetch),
    .group_valid          (group_valid),
    .group_first          (group_first),
    .group_last           (group_last),
    .group_swap           (group_swap),
    .group_half           (group_half),
    .group_prefetch_valid (group_prefetch_valid),
    .power_sample         (power_sample),
    .power_valid          (power_valid),
    .power_first          (power_first),
    .power_last           (power_last)
  );

  // lane groups; lane g*8 + m is lane m of group g
  logic [LANES-1:0][LANE_SUM_W-1:0] lane_sum_re;
  logic [LANES-1:0][LANE_SUM_W-1:0] lane_sum_im;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    lane_group u_lane_group (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .stream_i       (group_i[g]),
      .stream_j       (group_j[g]),
      .stream_valid   (group_valid[g]),
      .stream_first   (group_first[g]),
      .stream_last    (group_last[g]),
      .stream_swap    (group_swap[g]),
      .stream_half    (group_half[g]),
      .prefetch_j     (group_prefetch[g]),
      .prefetch_valid (group_prefetch_valid[g]),
      .sum_re         (lane_sum_re[g*LAGS_PER_GROUP +: LAGS_PER_GROUP]),
      .sum_im         (lane_sum_im[g*LAGS_PER_GROUP +: LAGS_PER_GROUP])
    );
  end

  // sum collector, lane sums and channel powers
  logic                  sum_valid;
  logic [LANE_SUM_W-1:0] sum_re;
  logic [LANE_SUM_W-1:0] sum_im;
  logic [INDEX_W-1:0]    sum_index;
  logic                  sum_bank;
  logic                  sum_first;
  logic                  collector_busy;

  sum_collector u_sum_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_sum_re  (lane_sum_re),
    .lane_sum_im  (lane_sum_im),
    .hand_valid   (hand_valid),
    .hand_slot    (hand_slot),
    .hand_bank    (hand_bank),
    .hand_first   (hand_first),
    .hand_keep    (hand_keep),
    .power_sample (power_sample),
    .power_valid  (power_valid),
    .power_first  (power_first),
    .power_last   (power_last),
    .sum_valid    (sum_valid),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .sum_index    (sum_index),
    .sum_bank     (sum_bank),
    .sum_first    (sum_first),
    .busy         (collector_busy)
  );

  // visibility store
  logic                 drain_pending;
  logic [8:0]           drain_batches;
  logic                 drain_cal;
  logic                 drain_truncated;
  logic [15:0]          drain_first_batch;
  logic                 drain_start;
  logic                 drain_valid;
  logic [2*VIS_W-1:0]   drain_data;
  logic [INDEX_W-1:0]   drain_index;
  logic                 drain_ready;
  logic                 drain_done;
  logic                 snoop_valid;

  vis_store u_vis_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sum_valid         (sum_valid),
    .sum_re            (sum_re),
    .sum_im            (sum_im),
    .sum_index         (sum_index),
    .sum_bank          (sum_bank),
    .sum_first         (sum_first),
    .collector_busy    (collector_busy),
    .close_valid       (close_valid),
    .close_bank        (close_bank),
    .close_batches     (close_batches),
    .close_cal         (close_cal),
    .close_truncated   (close_truncated),
    .close_first_batch (close_first_batch),
    .bank_free         (bank_free),
    .drain_pending     (drain_pending),
    .drain_batches     (drain_batches),
    .drain_cal         (drain_cal),
    .drain_truncated   (drain_truncated),
    .drain_first_batch (drain_first_batch),
    .drain_start       (drain_start),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_index       (drain_index),
    .drain_ready       (drain_ready),
    .drain_done        (drain_done),
    .snoop_valid       (snoop_valid),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_check        (bist_check),
    .bist_clear        (bist_clear),
    .bist_addr         (bist_addr),
    .bist_code         (bist_code),
    .bist_fail         (store_fail)
  );

  // fringe tracker
  logic [SITES-1:0][2*PHASOR_W-1:0] site_phasor;
  logic                             tracker_busy;

  fringe_tracker u_fringe_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_alive     (core_alive),
    .lite_alive     (lite_alive),
    .scan_en        (scan_en),
    .beacon         (beacon),
    .loop_gain      (loop_gain),
    .track_enable   (track_enable),
    .drain_start    (drain_start),
    .drain_cal      (drain_cal),
    .drain_valid    (snoop_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_index    (drain_index),
    .site_phasor    (site_phasor),
    .site_phase     (site_phase),
    .tracker_busy   (tracker_busy),
    .tracker_toggle (tracker_toggle)
  );

  // correction and east stream
  correction u_correction (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_alive        (core_alive),
    .lite_alive        (lite_alive),
    .scan_en           (scan_en),
    .drain_pending     (drain_pending),
    .drain_batches     (drain_batches),
    .drain_cal         (drain_cal),
    .drain_truncated   (drain_truncated),
    .drain_first_batch (drain_first_batch),
    .drain_start       (drain_start),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_index       (drain_index),
    .drain_ready       (drain_ready),
    .drain_done        (drain_done),
    .site_phasor       (site_phasor),
    .tracker_busy      (tracker_busy),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .frame_toggle      (frame_toggle)
  );

endmodule
