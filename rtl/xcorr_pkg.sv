package xcorr_pkg;

  // sizing parameter: lane count, 16 to 40 in steps of 8
  localparam int LANES = 32;
  localparam int LAGS_PER_GROUP = 8;
  localparam int GROUPS = LANES / LAGS_PER_GROUP;

  // array geometry
  localparam int CHANNELS = 16;
  localparam int SITES = 4;
  localparam int CHANNELS_PER_SITE = CHANNELS / SITES;
  localparam int LAGS = 16;
  localparam int BASELINES = CHANNELS * (CHANNELS - 1) / 2;
  localparam int JOBS = 2 * BASELINES;
  localparam int SLOTS = JOBS / GROUPS;
  localparam int VISIBILITIES = BASELINES * LAGS;

  // batches and ring
  localparam int BATCH_SETS = 96;
  localparam int HISTORY_SETS = LAGS - 1;
  localparam int RING_DEPTH = 256;
  localparam int RING_MACROS = 8;
  localparam int MAX_BATCHES = 256;

  // visibility store
  localparam int STORE_MACROS = 8;
  localparam int STORE_DEPTH = 256;

  // word widths
  localparam int SAMPLE_W = 8;
  localparam int CHANNEL_W = 2 * SAMPLE_W;
  localparam int SET_W = CHANNELS * CHANNEL_W;
  localparam int LANE_SUM_W = 25;
  localparam int VIS_W = 32;
  localparam int POWER_W = 32;
  localparam int BATCH_POWER_W = 22;
  localparam int PHASOR_W = 16;
  localparam int ANGLE_W = 16;
  localparam int FRAME_WORDS = 1 + VISIBILITIES + CHANNELS;

endpackage
