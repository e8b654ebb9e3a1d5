// Eight lanes that share one job: a baseline and one half of the lag range.
//
// Channel j runs through a 16-tap delay line, and lane m takes tap m or m + 8.
// The 15 history sets of the next slot arrive through the prefetch into a
// shadow line, which replaces taps 1 to 15 at the swap, one cycle before the
// first set of the slot. A small tag pipeline runs beside the lanes and tells
// them when to accumulate, when to load and when to hand their sums to the
// output registers. The group's clock runs only while any of this has work.

module lane_group
  import xcorr_pkg::*;
(
  input  logic                                      clk,
  // The assertions below are disabled in reset, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                                      scan_en,

  // stream and prefetch from the crossbar
  input  logic [CHANNEL_W-1:0]                      stream_i,
  input  logic [CHANNEL_W-1:0]                      stream_j,
  input  logic                                      stream_valid,
  input  logic                                      stream_first,
  input  logic                                      stream_last,
  input  logic                                      stream_swap,
  input  logic                                      stream_half,
  input  logic [CHANNEL_W-1:0]                      prefetch_j,
  input  logic                                      prefetch_valid,

  // lane output registers
  output logic [LAGS_PER_GROUP-1:0][LANE_SUM_W-1:0] sum_re,
  output logic [LAGS_PER_GROUP-1:0][LANE_SUM_W-1:0] sum_im
);

  localparam int TAPS = LAGS;

  // input stage
  // The crossbar's words are registered again beside the lanes, so that the long wires from the crossbar and
  // the fan-out of channel i to eight multipliers fall in different cycles.
  logic [CHANNEL_W-1:0] local_i;
  logic [CHANNEL_W-1:0] local_j;
  logic [CHANNEL_W-1:0] local_prefetch_j;
  logic                 local_valid;
  logic                 local_first;
  logic                 local_last;
  logic                 local_swap;
  logic                 local_half;
  logic                 local_prefetch_valid;

  // tag pipeline beside the lane stages
  logic product_valid;
  logic product_first;
  logic product_last;
  logic take;

  // clock gate
  logic gate_enable;
  logic group_clk;

  assign gate_enable = stream_valid | stream_swap | prefetch_valid | local_valid | local_swap | local_prefetch_valid
                       | product_valid | take;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      local_first <= 1'b0;
      local_last <= 1'b0;
      local_swap <= 1'b0;
      local_prefetch_valid <= 1'b0;
    end else begin
      local_valid <= stream_valid;
      local_first <= stream_first;
      local_last <= stream_last;
      local_swap <= stream_swap;
      local_prefetch_valid <= prefetch_valid;
    end
  end

  always_ff @(posedge group_clk) begin
    local_i <= stream_i;
    local_j <= stream_j;
    local_half <= stream_half;
    local_prefetch_j <= prefetch_j;
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      take <= 1'b0;
    end else begin
      product_valid <= local_valid;
      product_first <= local_first;
      product_last <= local_last;
      take <= product_valid & product_last;
    end
  end

  // shadow line, newest history set in entry 0
  logic [TAPS-2:0][CHANNEL_W-1:0] shadow;

  always_ff @(posedge group_clk) begin
    if (local_prefetch_valid) begin
      shadow <= {shadow[TAPS-3:0], local_prefetch_j};
    end
  end

  // delay line, tap k holds X_j[t - k]
  // The line shifts on every edge of the group clock and has no hold. Between
  // runs of sets it shifts in stale words, but every run starts right after a
  // swap, which reloads taps 1 to 15 before any lane reads them.
  logic [TAPS-1:1][CHANNEL_W-1:0] delay;

  always_ff @(posedge group_clk) begin
    if (local_swap) begin
      delay <= shadow;
    end else begin
      delay <= {delay[TAPS-2:1], local_j};
    end
  end

  // lanes
  logic [TAPS-1:0][CHANNEL_W-1:0] taps;

  assign taps = {delay, local_j};

  for (genvar m = 0; m < LAGS_PER_GROUP; m++) begin : g_lane
    logic [CHANNEL_W-1:0] delayed_j;

    assign delayed_j = local_half ? taps[m + LAGS_PER_GROUP] : taps[m];

    cmac_lane u_lane (
      .clk        (group_clk),
      .sample_i   (local_i),
      .sample_j   (delayed_j),
      .accumulate (product_valid),
      .load       (product_first),
      .take       (take),
      .sum_re     (sum_re[m]),
      .sum_im     (sum_im[m])
    );
  end

  // the shadow must be complete before the swap
  swap_apart_from_prefetch: assert property (@(posedge clk) disable iff (!rst_n) local_swap |-> !local_prefetch_valid);

  // runs start after a swap
  run_after_swap: assert property (@(posedge clk) disable iff (!rst_n) $rose(local_valid) |-> $past(local_swap));

endmodule
