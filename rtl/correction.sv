// Correction unit and frame builder. A frame is a header, the drained
// visibilities rotated by conj(P_a) * P_b of their two sites, and the 16
// channel powers, which the drain reads after the visibilities. The header and
// the powers pass through the same multiply pipeline with both phasors forced
// to 1.0, which leaves them unchanged. The whole pipeline stalls while the
// skid register of the east slice is full.

module correction
  import xcorr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   core_alive,
  input  logic                                   lite_alive,
  input  logic                                   scan_en,

  // drain of a closed bank
  input  logic                                   drain_pending,
  input  logic [8:0]                             drain_batches,
  input  logic                                   drain_cal,
  input  logic                                   drain_truncated,
  input  logic [15:0]                            drain_first_batch,
  output logic                                   drain_start,
  input  logic                                   drain_valid,
  input  logic [2*VIS_W-1:0]                     drain_data,
  input  logic [$clog2(VISIBILITIES)-1:0]        drain_index,
  output logic                                   drain_ready,
  output logic                                   drain_done,

  // site phasors, {im, re} each
  input  logic [SITES-1:0][2*PHASOR_W-1:0]       site_phasor,
  input  logic                                   tracker_busy,

  // east stream
  output logic [2*VIS_W-1:0]                     m_axis_tdata,
  output logic                                   m_axis_tvalid,
  input  logic                                   m_axis_tready,
  output logic                                   m_axis_tlast,

  output logic                                   frame_toggle
);

  localparam int INDEX_W = $clog2(VISIBILITIES);
  localparam int DRAIN_WORDS = VISIBILITIES + CHANNELS;
  localparam int WORD_W = 2 * VIS_W;
  localparam int PRODUCT_W = 2 * PHASOR_W;
  localparam int FACTOR_W = PHASOR_W + 3;
  localparam int LOW_W = 9;
  localparam int HIGH_W = FACTOR_W - LOW_W;
  localparam int LOW_SUM_W = VIS_W + LOW_W + 1;
  localparam int HIGH_SUM_W = VIS_W + HIGH_W + 1;
  localparam int SUM_W = VIS_W + FACTOR_W + 2;
  localparam logic signed [PHASOR_W-1:0] ONE = 16'sd16384;
  localparam logic [15:0] FRAME_MARK = 16'h5843;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_HEADER,
    FRAME_VISIBILITIES,
    FRAME_POWERS,
    FRAME_TAIL
  } frame_state_t;

  // east register slice
  logic              slice_valid;
  logic [WORD_W-1:0] slice_data;
  logic              slice_last;
  logic              skid_valid;
  logic [WORD_W-1:0] skid_data;
  logic              skid_last;
  logic              advance;
  logic              slice_accept;
  logic              out_valid;
  logic [WORD_W-1:0] out_data;
  logic              out_last;
  logic              ready_valid;
  logic [WORD_W-1:0] ready_data;
  logic              ready_last;
  logic              hold_valid;
  logic [WORD_W-1:0] hold_data;
  logic              hold_last;

  assign advance = ~skid_valid;
  assign slice_accept = out_valid & advance;

  // both outcomes are formed from flip-flops, so the ready input meets a single multiplexer
  assign ready_valid = skid_valid | slice_accept;
  assign ready_data = skid_valid ? skid_data : (slice_accept ? out_data : slice_data);
  assign ready_last = skid_valid ? skid_last : (slice_accept ? out_last : slice_last);
  assign hold_valid = slice_valid | slice_accept;
  assign hold_data = (slice_valid | ~slice_accept) ? slice_data : out_data;
  assign hold_last = (slice_valid | ~slice_accept) ? slice_last : out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_data <= '0;
      slice_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      slice_valid <= m_axis_tready ? ready_valid : hold_valid;
      slice_data <= m_axis_tready ? ready_data : hold_data;
      slice_last <= m_axis_tready ? ready_last : hold_last;
      skid_valid <= m_axis_tready ? 1'b0 : (skid_valid | (slice_valid & slice_accept));
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= out_data;
      skid_last <= out_last;
    end
  end

  assign m_axis_tdata = slice_data;
  assign m_axis_tvalid = slice_valid;
  assign m_axis_tlast = slice_last;

  // last word of a frame taken by the sink
  logic frame_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= m_axis_tready & slice_valid & slice_last;
    end
  end

  // frame builder
  frame_state_t      frame_state;
  logic [15:0]       frame_number;
  logic [26:0]       header_fields;
  logic [WORD_W-1:0] header;
  logic [3:0]        channel_i;
  logic [3:0]        channel_j;
  logic [3:0]        lag;
  logic              offer;
  logic              offer_pass;
  logic              offer_last;
  logic [WORD_W-1:0] offer_data;
  logic              push;

  assign header = {FRAME_MARK, header_fields[26:11], 5'd0, header_fields[10:0], frame_number};

  always_comb begin
    offer = 1'b0;
    offer_pass = 1'b1;
    offer_last = 1'b0;
    offer_data = header;
    case (frame_state)
      FRAME_HEADER: begin
        offer = 1'b1;
      end
      FRAME_VISIBILITIES: begin
        offer = drain_valid;
        offer_pass = 1'b0;
        offer_data = drain_data;
      end
      FRAME_POWERS: begin
        offer = drain_valid;
        offer_last = (drain_index == INDEX_W'(DRAIN_WORDS - 1));
        offer_data = {{(WORD_W - POWER_W){1'b0}}, drain_data[POWER_W-1:0]};
      end
      default: begin
      end
    endcase
  end

  assign push = offer & advance;
  assign drain_ready = ((frame_state == FRAME_VISIBILITIES) | (frame_state == FRAME_POWERS)) & advance;
  assign drain_start = (frame_state == FRAME_IDLE) & drain_pending & ~tracker_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      frame_number <= '0;
      header_fields <= '0;
      channel_i <= '0;
      channel_j <= '0;
      lag <= '0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      case (frame_state)
        FRAME_IDLE: begin
          if (drain_start) begin
            frame_state <= FRAME_HEADER;
            header_fields <= {drain_first_batch, drain_truncated, drain_cal, drain_batches};
            channel_i <= 4'd0;
            channel_j <= 4'd1;
            lag <= '0;
          end
        end
        FRAME_HEADER: begin
          if (push) begin
            frame_state <= FRAME_VISIBILITIES;
            frame_number <= frame_number + 1'b1;
          end
        end
        FRAME_VISIBILITIES: begin
          if (push) begin
            lag <= lag + 1'b1;
            if (lag == 4'd15) begin
              if (channel_j == 4'd15) begin
                channel_i <= channel_i + 1'b1;
                channel_j <= channel_i + 4'd2;
              end else begin
                channel_j <= channel_j + 1'b1;
              end
            end
            if (drain_index == INDEX_W'(VISIBILITIES - 1)) begin
              frame_state <= FRAME_POWERS;
            end
          end
        end
        FRAME_POWERS: begin
          if (push) begin
            lag <= lag + 1'b1;
            if (offer_last) begin
              frame_state <= FRAME_TAIL;
              drain_done <= 1'b1;
            end
          end
        end
        FRAME_TAIL: begin
          if (frame_sent) begin
            frame_state <= FRAME_IDLE;
          end
        end
        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // frame event toggle, read in the lite domain: synchronous clear only
  always_ff @(posedge clk) begin
    if (!core_alive || !lite_alive) begin
      frame_toggle <= 1'b0;
    end else if (frame_sent) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // phasors of the frame, taken when its drain starts
  logic [SITES-1:0][2*PHASOR_W-1:0] phasor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor <= {SITES{PHASOR_W'(0), ONE}};
    end else if (drain_start) begin
      phasor <= site_phasor;
    end
  end

  // pipeline clock, open while a frame is in flight and the slice has room
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance & (frame_state != FRAME_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // stage 0: input word, phasors of the two sites
  logic                       s0_valid;
  logic                       s0_last;
  logic [WORD_W-1:0]          s0_data;
  logic signed [PHASOR_W-1:0] pa_re;
  logic signed [PHASOR_W-1:0] pa_im;
  logic signed [PHASOR_W-1:0] pb_re;
  logic signed [PHASOR_W-1:0] pb_im;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_last <= 1'b0;
    end else begin
      s0_valid <= offer;
      s0_last <= offer_last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s0_data <= offer_data;
    if (offer_pass) begin
      pa_re <= ONE;
      pa_im <= '0;
      pb_re <= ONE;
      pb_im <= '0;
    end else begin
      pa_re <= phasor[channel_i[3:2]][PHASOR_W-1:0];
      pa_im <= phasor[channel_i[3:2]][2*PHASOR_W-1:PHASOR_W];
      pb_re <= phasor[channel_j[3:2]][PHASOR_W-1:0];
      pb_im <= phasor[channel_j[3:2]][2*PHASOR_W-1:PHASOR_W];
    end
  end

  // stage 1: W = conj(P_a) * P_b, rounded
  logic                        s1_valid;
  logic                        s1_last;
  logic [WORD_W-1:0]           s1_data;
  logic signed [PRODUCT_W+1:0] w_re_full;
  logic signed [PRODUCT_W+1:0] w_im_full;
  logic signed [FACTOR_W-1:0]  w_re;
  logic signed [FACTOR_W-1:0]  w_im;

  assign w_re_full = (PRODUCT_W + 2)'(pa_re * pb_re) + (PRODUCT_W + 2)'(pa_im * pb_im) + (PRODUCT_W + 2)'(8192);
  assign w_im_full = (PRODUCT_W + 2)'(pa_re * pb_im) - (PRODUCT_W + 2)'(pa_im * pb_re) + (PRODUCT_W + 2)'(8192);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_last <= s0_last;
    end
  end

  // W takes 19 bits so that any pair of 16-bit phasors is exact, not only the unit ones
  always_ff @(posedge pipe_clk) begin
    s1_data <= s0_data;
    w_re <= FACTOR_W'(w_re_full >>> 14);
    w_im <= FACTOR_W'(w_im_full >>> 14);
  end

  // stage 2: products, W split into a signed high part and an unsigned low part
  logic                         s2_valid;
  logic                         s2_last;
  logic signed [VIS_W-1:0]      v_re;
  logic signed [VIS_W-1:0]      v_im;
  logic signed [LOW_W:0]        w_re_low;
  logic signed [LOW_W:0]        w_im_low;
  logic signed [HIGH_W-1:0]     w_re_high;
  logic signed [HIGH_W-1:0]     w_im_high;
  logic signed [LOW_SUM_W-1:0]  re_low;
  logic signed [HIGH_SUM_W-1:0] re_high;
  logic signed [LOW_SUM_W-1:0]  im_low;
  logic signed [HIGH_SUM_W-1:0] im_high;

  assign v_re = s1_data[VIS_W-1:0];
  assign v_im = s1_data[WORD_W-1:VIS_W];
  assign w_re_low = {1'b0, w_re[LOW_W-1:0]};
  assign w_im_low = {1'b0, w_im[LOW_W-1:0]};
  assign w_re_high = w_re[FACTOR_W-1:LOW_W];
  assign w_im_high = w_im[FACTOR_W-1:LOW_W];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last <= s1_last;
    end
  end

  // Each part's two products are added before the register, which halves the registers of this stage.
  // This is the longest path of the unit, so keep W and the visibility straight from flip-flops.
  always_ff @(posedge pipe_clk) begin
    re_low <= LOW_SUM_W'(v_re * w_re_low) - LOW_SUM_W'(v_im * w_im_low);
    re_high <= HIGH_SUM_W'(v_re * w_re_high) - HIGH_SUM_W'(v_im * w_im_high);
    im_low <= LOW_SUM_W'(v_re * w_im_low) + LOW_SUM_W'(v_im * w_re_low);
    im_high <= HIGH_SUM_W'(v_re * w_im_high) + HIGH_SUM_W'(v_im * w_re_high);
  end

  // stage 3: sums, rounding, saturation to 32 bits
  logic signed [SUM_W-1:0] re_sum;
  logic signed [SUM_W-1:0] im_sum;
  logic [VIS_W-1:0]        re_out;
  logic [VIS_W-1:0]        im_out;

  assign re_sum = (SUM_W'(re_high) <<< LOW_W) + SUM_W'(re_low) + SUM_W'(8192);
  assign im_sum = (SUM_W'(im_high) <<< LOW_W) + SUM_W'(im_low) + SUM_W'(8192);

  function automatic logic [VIS_W-1:0] saturate(input logic signed [SUM_W-1:0] sum);
    logic [SUM_W-VIS_W-14:0] upper;
    upper = sum[SUM_W-1:VIS_W+13];
    if ((upper == '0) || (upper == '1)) begin
      return sum[VIS_W+13:14];
    end
    return sum[SUM_W-1] ? {1'b1, {(VIS_W - 1){1'b0}}} : {1'b0, {(VIS_W - 1){1'b1}}};
  endfunction

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= s2_valid;
      out_last <= s2_last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    re_out <= saturate(re_sum);
    im_out <= saturate(im_sum);
  end

  assign out_data = {im_out, re_out};

  // checks
  empty_between_frames: assert property (@(posedge clk)
    (frame_state == FRAME_IDLE) |-> !(s0_valid | s1_valid | s2_valid | out_valid));
  drain_in_order: assert property (@(posedge clk)
    (drain_valid && drain_ready) |-> (drain_index[3:0] == lag));

endmodule
