// Channel selection from the ring words for every lane group and the power sum
//
// The pick stage sits at the east face of the ring column. The delivery stage
// is one register per group, placed at its group, so the 2 mm run from the
// crossbar to the farthest group has a whole cycle. The power channel goes
// from the pick stage straight to the collector's squarer, whose register can
// sit anywhere along the run.

module crossbar
  import xcorr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ring words and their tags from the sequencer
  input  logic [SET_W-1:0]                      stream_word,
  input  logic [SET_W-1:0]                      prefetch_word,
  input  logic                                  word_valid,
  input  logic                                  word_first,
  input  logic                                  word_last,
  input  logic                                  word_swap,
  input  logic                                  word_prefetch,
  input  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_i,
  input  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_j,
  input  logic [GROUPS-1:0][$clog2(CHANNELS)-1:0] select_prefetch,
  input  logic [GROUPS-1:0]                     select_half,
  input  logic                                  power_slot,
  input  logic [$clog2(CHANNELS)-1:0]           select_power,

  // per group
  output logic [GROUPS-1:0][CHANNEL_W-1:0]      group_i,
  output logic [GROUPS-1:0][CHANNEL_W-1:0]      group_j,
  output logic [GROUPS-1:0][CHANNEL_W-1:0]      group_prefetch,
  output logic [GROUPS-1:0]                     group_valid,
  output logic [GROUPS-1:0]                     group_first,
  output logic [GROUPS-1:0]                     group_last,
  output logic [GROUPS-1:0]                     group_swap,
  output logic [GROUPS-1:0]                     group_half,
  output logic [GROUPS-1:0]                     group_prefetch_valid,

  // power channel
  output logic [CHANNEL_W-1:0]                  power_sample,
  output logic                                  power_valid,
  output logic                                  power_first,
  output logic                                  power_last
);

  logic [CHANNELS-1:0][CHANNEL_W-1:0] stream_channel;
  logic [CHANNELS-1:0][CHANNEL_W-1:0] prefetch_channel;

  assign stream_channel = stream_word;
  assign prefetch_channel = prefetch_word;

  // pick stage
  logic [GROUPS-1:0][CHANNEL_W-1:0] pick_i;
  logic [GROUPS-1:0][CHANNEL_W-1:0] pick_j;
  logic [GROUPS-1:0][CHANNEL_W-1:0] pick_prefetch;
  logic [GROUPS-1:0]                pick_half;
  logic                             pick_valid;
  logic                             pick_first;
  logic                             pick_last;
  logic                             pick_swap;
  logic                             pick_prefetch_valid;
  logic [CHANNEL_W-1:0]             pick_power;
  logic                             pick_power_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
      pick_swap <= 1'b0;
      pick_prefetch_valid <= 1'b0;
      pick_half <= '0;
      pick_power_valid <= 1'b0;
    end else begin
      pick_valid <= word_valid;
      pick_first <= word_first;
      pick_last <= word_last;
      pick_swap <= word_swap;
      pick_prefetch_valid <= word_prefetch;
      pick_half <= select_half;
      pick_power_valid <= word_valid & power_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (word_valid) begin
        pick_i[g] <= stream_channel[select_i[g]];
        pick_j[g] <= stream_channel[select_j[g]];
      end
      if (word_prefetch) begin
        pick_prefetch[g] <= prefetch_channel[select_prefetch[g]];
      end
    end
    if (word_valid && power_slot) begin
      pick_power <= stream_channel[select_power];
    end
  end

  assign power_sample = pick_power;
  assign power_valid = pick_power_valid;
  assign power_first = pick_first;
  assign power_last = pick_last;

  // delivery stage, one register set per group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_first <= '0;
      group_last <= '0;
      group_swap <= '0;
      group_prefetch_valid <= '0;
      group_half <= '0;
    end else begin
      group_valid <= {GROUPS{pick_valid}};
      group_first <= {GROUPS{pick_first}};
      group_last <= {GROUPS{pick_last}};
      group_swap <= {GROUPS{pick_swap}};
      group_prefetch_valid <= {GROUPS{pick_prefetch_valid}};
      group_half <= pick_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (pick_valid) begin
        group_i[g] <= pick_i[g];
        group_j[g] <= pick_j[g];
      end
      if (pick_prefetch_valid) begin
        group_prefetch[g] <= pick_prefetch[g];
      end
    end
  end

endmodule
