// Sample ingress: the west stream into the ring.
//
// Beats are framed at the port. A good set has tlast on beat 7 and nowhere
// else. After a core reset or a long set, beats are taken and dropped up to and
// including the next tlast. Accepted beats wait in a two-entry skid buffer for
// port A, which the prefetch may hold for 15 cycles a slot. A set is counted
// for the sequencer once its last beat is in the ring.

module ingress
  import xcorr_pkg::*;
(
  input  logic                                clk,
  // The assertions below are disabled in reset, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                core_alive,
  input  logic                                lite_alive,

  // samples, west
  input  logic [2*CHANNEL_W-1:0]              s_axis_tdata,
  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,
  input  logic                                s_axis_tlast,

  // ring writes on port A
  output logic                                write_valid,
  input  logic                                write_ready,
  output logic [$clog2(RING_MACROS)-1:0]      write_beat,
  output logic [$clog2(RING_DEPTH)-1:0]       write_addr,
  output logic [2*CHANNEL_W-1:0]              write_data,

  // set counts for the sequencer
  output logic [15:0]                         sets_written,
  output logic [15:0]                         boundary_batch,

  // batch ends from the sequencer
  input  logic                                batch_end,

  // event toggle, read in the lite_clk domain
  output logic [1:0]                          framing_toggle
);

  localparam int BEAT_W = 2 * CHANNEL_W;
  localparam int BEAT_INDEX_W = $clog2(RING_MACROS);
  localparam int ADDR_W = $clog2(RING_DEPTH);
  localparam int AHEAD_W = ADDR_W + 2;
  localparam int RING_BOUND = RING_DEPTH - HISTORY_SETS;
  localparam int FILL_W = $clog2(BATCH_SETS);

  // port framing
  logic                    accept;
  logic                    dropping;
  logic [BEAT_INDEX_W-1:0] beat;
  logic                    beat_last;
  logic                    set_good;
  logic                    set_short;
  logic                    set_long;
  logic                    push;
  logic                    dropping_next;
  logic [BEAT_INDEX_W-1:0] beat_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign beat_last = (beat == BEAT_INDEX_W'(RING_MACROS - 1));
  assign set_good = accept & ~dropping & s_axis_tlast & beat_last;
  assign set_short = accept & ~dropping & s_axis_tlast & ~beat_last;
  assign set_long = accept & ~dropping & ~s_axis_tlast & beat_last;
  assign push = accept & ~dropping & (s_axis_tlast == beat_last);

  always_comb begin
    dropping_next = dropping;
    beat_next = beat;
    if (accept) begin
      if (dropping) begin
        dropping_next = ~s_axis_tlast;
      end else if (s_axis_tlast) begin
        beat_next = '0;
      end else if (beat_last) begin
        dropping_next = 1'b1;
        beat_next = '0;
      end else begin
        beat_next = beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      beat <= '0;
    end else begin
      dropping <= dropping_next;
      beat <= beat_next;
    end
  end

  // set index, ring fill and the batch that a strobe now would start
  logic [ADDR_W-1:0]         set_addr;
  logic [FILL_W-1:0]         sets_to_boundary;
  logic signed [AHEAD_W-1:0] ahead;
  logic signed [AHEAD_W-1:0] ahead_base;

  assign ahead_base = batch_end ? ahead - AHEAD_W'(BATCH_SETS) : ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_addr <= '0;
      sets_to_boundary <= FILL_W'(HISTORY_SETS + 1);
      boundary_batch <= '0;
      ahead <= -AHEAD_W'(HISTORY_SETS);
    end else begin
      ahead <= ahead_base + AHEAD_W'(set_good);
      if (set_good) begin
        set_addr <= set_addr + 1'b1;
        if (sets_to_boundary == FILL_W'(1)) begin
          sets_to_boundary <= FILL_W'(BATCH_SETS);
          boundary_batch <= boundary_batch + 1'b1;
        end else begin
          sets_to_boundary <= sets_to_boundary - 1'b1;
        end
      end
    end
  end

  // skid buffer
  logic [1:0][BEAT_W-1:0]       skid_data;
  logic [1:0][BEAT_INDEX_W-1:0] skid_beat;
  logic [1:0][ADDR_W-1:0]       skid_addr;
  logic [1:0]                   skid_complete;
  logic                         skid_in;
  logic                         skid_out;
  logic [1:0]                   skid_fill;
  logic [1:0]                   skid_fill_next;
  logic                         pop;

  assign write_valid = (skid_fill != 2'd0);
  assign write_beat = skid_beat[skid_out];
  assign write_addr = skid_addr[skid_out];
  assign write_data = skid_data[skid_out];
  assign pop = write_valid & write_ready;
  assign skid_fill_next = skid_fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_in] <= s_axis_tdata;
      skid_beat[skid_in] <= beat;
      skid_addr[skid_in] <= set_addr;
      skid_complete[skid_in] <= set_good;
    end
  end

  // Ready for the next cycle. The ring bound applies to beat 0 of a set. Both
  // outcomes of this cycle's tlast are prepared from registers, so the port
  // inputs only select between them.
  logic bound_after_set;
  logic bound_without_set;
  logic bound_ok;
  logic tready_next;

  assign bound_after_set = (ahead_base < AHEAD_W'(RING_BOUND - 1));
  assign bound_without_set = (ahead_base < AHEAD_W'(RING_BOUND));
  assign bound_ok = set_good ? bound_after_set : bound_without_set;
  assign tready_next = (skid_fill_next != 2'd2) & (dropping_next | (beat_next != '0) | bound_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_in <= 1'b0;
      skid_out <= 1'b0;
      skid_fill <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (push) begin
        skid_in <= ~skid_in;
      end
      if (pop) begin
        skid_out <= ~skid_out;
      end
      skid_fill <= skid_fill_next;
      s_axis_tready <= tready_next;
    end
  end

  // framing errors leave on two toggles, flipped in turn
  // A lite_clk period holds two clk cycles, each of which can end a bad set, so a single toggle
  // would lose every second error of a burst. Taking the toggles in turn gives each error its own.
  logic framing_error;
  logic framing_turn;

  assign framing_error = set_short | set_long;

  // Read in the lite_clk domain, so cleared only through D.
  always_ff @(posedge clk) begin
    if (!core_alive || !lite_alive) begin
      framing_toggle <= '0;
      framing_turn <= 1'b0;
    end else if (framing_error) begin
      framing_toggle[framing_turn] <= ~framing_toggle[framing_turn];
      framing_turn <= ~framing_turn;
    end
  end

  // set count, two cycles after the last beat leaves, when port A has written it
  logic [1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      sets_written <= '0;
    end else begin
      written <= {written[0], pop & skid_complete[skid_out]};
      if (written[1]) begin
        sets_written <= sets_written + 1'b1;
      end
    end
  end

  // checks
  ring_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (accept && !dropping && (beat == '0)) |-> (ahead < AHEAD_W'(RING_BOUND)));

endmodule
