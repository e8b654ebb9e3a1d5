// Lane sums and channel powers to the visibility store, one sum a cycle.
//
// In slot s < 16 of a kept batch, channel s of every set in the stream is
// squared and summed over the slot. The slot's hand-off walks the lanes and
// then sends this power as visibility 1920 + s, real part only. The power waits
// three idle cycles, so that its read follows the write of the last lane sum
// and no store macro sees two requests in one cycle.

module sum_collector
  import xcorr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // lane output registers and their tags
  input  logic [LANES-1:0][LANE_SUM_W-1:0]     lane_sum_re,
  input  logic [LANES-1:0][LANE_SUM_W-1:0]     lane_sum_im,
  input  logic                                 hand_valid,
  input  logic [6:0]                           hand_slot,
  input  logic                                 hand_bank,
  input  logic                                 hand_first,
  input  logic                                 hand_keep,

  // power channel from the crossbar
  input  logic [CHANNEL_W-1:0]                 power_sample,
  input  logic                                 power_valid,
  input  logic                                 power_first,
  input  logic                                 power_last,

  // sums to the store
  output logic                                 sum_valid,
  output logic [LANE_SUM_W-1:0]                sum_re,
  output logic [LANE_SUM_W-1:0]                sum_im,
  output logic [$clog2(VISIBILITIES)-1:0]      sum_index,
  output logic                                 sum_bank,
  output logic                                 sum_first,
  output logic                                 busy
);

  localparam int INDEX_W = $clog2(VISIBILITIES);
  localparam int LANE_INDEX_W = $clog2(LANES);
  localparam int CHANNEL_INDEX_W = $clog2(CHANNELS);
  localparam int POWER_STEP = LANES + 3;
  localparam int STEP_W = $clog2(POWER_STEP + 1);

  // squarer
  function automatic logic [CHANNEL_W-1:0] channel_power(logic [CHANNEL_W-1:0] sample);
    logic signed [CHANNEL_W-1:0] part_re;
    logic signed [CHANNEL_W-1:0] part_im;
    part_re = CHANNEL_W'($signed(sample[SAMPLE_W-1:0]));
    part_im = CHANNEL_W'($signed(sample[CHANNEL_W-1:SAMPLE_W]));
    return part_re * part_re + part_im * part_im;
  endfunction

  logic                     square_valid;
  logic                     square_first;
  logic                     square_last;
  logic [CHANNEL_W-1:0]     square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= power_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      square <= channel_power(power_sample);
      square_first <= power_first;
      square_last <= power_last;
    end
  end

  // power sum of the slot, held for the walk
  logic                     power_take;
  logic [BATCH_POWER_W-1:0] power_total;
  logic [BATCH_POWER_W-1:0] power_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_take <= 1'b0;
    end else begin
      power_take <= square_valid & square_last;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      if (square_first) begin
        power_total <= BATCH_POWER_W'(square);
      end else begin
        power_total <= power_total + BATCH_POWER_W'(square);
      end
    end
    if (power_take) begin
      power_sum <= power_total;
    end
  end

  // walk of a kept slot: its lanes, then the power of slots 0 to 15
  logic                       walking;
  logic [STEP_W-1:0]          step;
  logic [INDEX_W-1:0]         index;
  logic                       bank;
  logic                       first;
  logic                       with_power;
  logic [CHANNEL_INDEX_W-1:0] channel;
  logic [INDEX_W-1:0]         slot_base;
  logic                       lane_step;
  logic                       power_step;
  logic                       walk_end;

  // visibility index of lane 0 of the slot
  assign slot_base = INDEX_W'(hand_slot) * INDEX_W'(LANES);

  assign lane_step = (step < STEP_W'(LANES));
  assign power_step = with_power & (step == STEP_W'(POWER_STEP));
  assign walk_end = with_power ? (step == STEP_W'(POWER_STEP)) : (step == STEP_W'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      step <= '0;
      index <= '0;
      bank <= 1'b0;
      first <= 1'b0;
      with_power <= 1'b0;
      channel <= '0;
    end else if (hand_valid && hand_keep) begin
      walking <= 1'b1;
      step <= '0;
      index <= slot_base;
      bank <= hand_bank;
      first <= hand_first;
      with_power <= (hand_slot < 7'(CHANNELS));
      channel <= hand_slot[CHANNEL_INDEX_W-1:0];
    end else if (walking) begin
      walking <= ~walk_end;
      step <= step + 1'b1;
      index <= index + 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      sum_bank <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= walking & (lane_step | power_step);
      sum_index <= lane_step ? index : INDEX_W'(VISIBILITIES) + INDEX_W'(channel);
      sum_bank <= bank;
      sum_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (walking && lane_step) begin
      sum_re <= lane_sum_re[step[LANE_INDEX_W-1:0]];
      sum_im <= lane_sum_im[step[LANE_INDEX_W-1:0]];
    end else if (power_step) begin
      sum_re <= LANE_SUM_W'(power_sum);
      sum_im <= '0;
    end
  end

  assign busy = walking | sum_valid;

  // a slot is walked before the next hand-off, and the power sum holds during the walk
  hand_spacing: assert property (@(posedge clk) disable iff (!rst_n) hand_valid |-> !walking);
  power_held: assert property (@(posedge clk) disable iff (!rst_n) walking |-> !power_take);

endmodule
