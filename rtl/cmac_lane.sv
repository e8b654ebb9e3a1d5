// One lag of a lane group: X_i times conj(X_j), accumulated over a slot.
//
// The complex product is formed in a single stage, and the accumulate is a
// one-cycle loop of a 25-bit add and the hold mux. The first set of a slot
// loads the product instead of adding it, and the group's tag pipeline drives
// accumulate, load and take in step with the data. Channel i is the same in all
// eight lanes, so synthesis recodes it into radix-4 digits once for the group.

module cmac_lane
  import xcorr_pkg::*;
(
  input  logic                  clk,
  input  logic [CHANNEL_W-1:0]  sample_i,
  input  logic [CHANNEL_W-1:0]  sample_j,
  input  logic                  accumulate,
  input  logic                  load,
  input  logic                  take,
  output logic [LANE_SUM_W-1:0] sum_re,
  output logic [LANE_SUM_W-1:0] sum_im
);

  localparam int PRODUCT_W = 2 * SAMPLE_W + 1;

  // operands
  logic signed [SAMPLE_W-1:0] i_re;
  logic signed [SAMPLE_W-1:0] i_im;
  logic signed [SAMPLE_W-1:0] j_re;
  logic signed [SAMPLE_W-1:0] j_im;

  assign i_re = sample_i[SAMPLE_W-1:0];
  assign i_im = sample_i[CHANNEL_W-1:SAMPLE_W];
  assign j_re = sample_j[SAMPLE_W-1:0];
  assign j_im = sample_j[CHANNEL_W-1:SAMPLE_W];

  // products
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= PRODUCT_W'(i_re) * PRODUCT_W'(j_re) + PRODUCT_W'(i_im) * PRODUCT_W'(j_im);
    product_im <= PRODUCT_W'(i_im) * PRODUCT_W'(j_re) - PRODUCT_W'(i_re) * PRODUCT_W'(j_im);
  end

  // accumulate loop
  logic signed [LANE_SUM_W-1:0] acc_re;
  logic signed [LANE_SUM_W-1:0] acc_im;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (load) begin
        acc_re <= LANE_SUM_W'(product_re);
        acc_im <= LANE_SUM_W'(product_im);
      end else begin
        acc_re <= acc_re + LANE_SUM_W'(product_re);
        acc_im <= acc_im + LANE_SUM_W'(product_im);
      end
    end
  end

  // output register, held for the collector
  always_ff @(posedge clk) begin
    if (take) begin
      sum_re <= acc_re;
      sum_im <= acc_im;
    end
  end

endmodule
