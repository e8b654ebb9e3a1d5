// Fringe tracker. During a calibration drain it rotates the lag-0 visibility
// of every cross-site baseline by the site phasors and the expected beacon
// phase, and sums it per site pair, with one complex multiplier that takes a
// 10-bit digit of its second operand each cycle. Only three pair sums are open
// at a time, so the CORDIC turns each into its angle as soon as the last
// baseline of the pair is in. After the drain the loop moves the site phases,
// and the same CORDIC turns them into the new phasors.

module fringe_tracker
  import xcorr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   core_alive,
  input  logic                                   lite_alive,
  input  logic                                   scan_en,

  // configuration
  input  logic [CHANNELS-1:0][2*PHASOR_W-1:0]    beacon,
  input  logic [4:0]                             loop_gain,
  input  logic                                   track_enable,

  // drain stream
  input  logic                                   drain_start,
  input  logic                                   drain_cal,
  input  logic                                   drain_valid,
  input  logic                                   drain_ready,
  input  logic [2*VIS_W-1:0]                     drain_data,
  input  logic [$clog2(VISIBILITIES)-1:0]        drain_index,

  // results
  output logic [SITES-1:0][2*PHASOR_W-1:0]       site_phasor,
  output logic [SITES-1:0][ANGLE_W-1:0]          site_phase,
  output logic                                   tracker_busy,
  output logic                                   tracker_toggle
);

  localparam int INDEX_W = $clog2(VISIBILITIES);
  localparam int BASELINE_W = $clog2(BASELINES);
  localparam int LAST_I = CHANNELS - CHANNELS_PER_SITE - 1;
  localparam int OPEN_SUMS = 3;

  // datapath widths
  // They hold every value that the number ranges allow, for any beacon table.
  // Parts of V stay below 2^30, of E and C below 2^18, a step of a product
  // below 2^27, and pair sums and CORDIC values below 2^38, so the wraps of
  // the reference model never act.
  localparam int HALF_W = 16;
  localparam int PART_W = HALF_W + 1;
  localparam int Y_W = 19;
  localparam int DIGIT_W = 10;
  localparam int D_W = DIGIT_W + 1;
  localparam int PRODUCT_W = 28;
  localparam int ACC_W = 39;
  localparam int RESULT_W = ACC_W - 4;
  localparam int SUM_W = 40;
  localparam int CORDIC_W = 40;
  localparam int Z_W = 17;
  localparam int ERROR_W = 18;
  localparam logic signed [PHASOR_W-1:0] ONE = 16'sd16384;
  localparam logic signed [CORDIC_W-1:0] ROTATE_START = 40'sd39797;

  typedef enum logic [3:0] {
    TRACK_IDLE,
    TRACK_START,
    TRACK_WALK,
    TRACK_LOAD_I,
    TRACK_LOAD_E,
    TRACK_LOAD_W,
    TRACK_WAIT_W,
    TRACK_WAIT_C,
    TRACK_READY,
    TRACK_FLUSH,
    TRACK_LOOP,
    TRACK_ROTATE_LOAD,
    TRACK_ROTATE,
    TRACK_DONE
  } track_state_t;

  typedef enum logic [1:0] {
    OP_E,
    OP_W,
    OP_C,
    OP_R
  } op_kind_t;

  function automatic logic signed [Z_W-1:0] atan(input logic [3:0] k);
    case (k)
      4'd0:    return 17'sd8192;
      4'd1:    return 17'sd4836;
      4'd2:    return 17'sd2555;
      4'd3:    return 17'sd1297;
      4'd4:    return 17'sd651;
      4'd5:    return 17'sd326;
      4'd6:    return 17'sd163;
      4'd7:    return 17'sd81;
      4'd8:    return 17'sd41;
      4'd9:    return 17'sd20;
      4'd10:   return 17'sd10;
      4'd11:   return 17'sd5;
      4'd12:   return 17'sd3;
      default: return 17'sd1;
    endcase
  endfunction

  // Pairs p and p + 3 share an open sum. In drain order pairs 0 to 2 are
  // closed before the first baseline of pair 3 arrives.
  function automatic logic [1:0] slot_of(input logic [2:0] pair);
    return (pair >= 3'(OPEN_SUMS)) ? 2'(pair - 3'(OPEN_SUMS)) : 2'(pair);
  endfunction

  // tracker clock, open from a calibration drain to the end of the update
  logic track_clk;
  logic start;
  logic busy;

  assign start = drain_start & drain_cal & track_enable;

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (start | busy | ~core_alive),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  assign tracker_busy = busy;

  // state
  track_state_t          state;
  logic [3:0]            channel_i;
  logic [3:0]            channel_j;
  logic [BASELINE_W-1:0] baseline;
  logic [INDEX_W-1:0]    target_index;
  logic [2:0]            unit;
  logic                  cross_site;
  logic                  last_baseline;
  logic                  opening;
  logic                  closing;
  logic [1:0]            site_a;
  logic [1:0]            site_b;
  logic [2:0]            pair;
  logic                  arrival;

  assign site_a = channel_i[3:2];
  assign site_b = channel_j[3:2];
  assign cross_site = (site_a != site_b);
  assign last_baseline = (channel_i == 4'(LAST_I)) && (channel_j == 4'(CHANNELS - 1));
  assign opening = (channel_i[1:0] == 2'd0) && (channel_j[1:0] == 2'd0);
  assign closing = (channel_i[1:0] == 2'd3) && (channel_j[1:0] == 2'd3);
  assign target_index = INDEX_W'(baseline) << $clog2(LAGS);
  assign arrival = drain_valid & drain_ready & (drain_index == target_index);

  always_comb begin
    case (site_a)
      2'd0:    pair = 3'(site_b) - 3'd1;
      2'd1:    pair = 3'(site_b) + 3'd1;
      default: pair = 3'd5;
    endcase
  end

  // complex multiplier: control
  // E = B_i conj(B_j), W = P_b conj(P_a), C = W conj(E), R = V C
  logic       load;
  op_kind_t   load_kind;
  logic       mul_valid;
  op_kind_t   mul_kind;
  logic [1:0] mul_step;
  logic       mul_last;
  logic       mul_free;
  logic       x_high_busy;

  // R takes four steps (both halves of V by both digits of C), the others two
  assign mul_last = (mul_step == ((mul_kind == OP_R) ? 2'd3 : 2'd1));
  assign mul_free = !mul_valid || mul_last;
  assign x_high_busy = mul_valid && (mul_kind == OP_R) && (mul_step == 2'd0);

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else if (load) begin
      mul_valid <= 1'b1;
    end else if (mul_last) begin
      mul_valid <= 1'b0;
    end
  end

  always_ff @(posedge track_clk) begin
    if (load) begin
      mul_kind <= load_kind;
      mul_step <= 2'd0;
    end else if (mul_valid) begin
      mul_step <= mul_step + 2'd1;
    end
  end

  // beacon copy, one read port
  logic [CHANNELS-1:0][2*PHASOR_W-1:0] beacon_copy;
  logic [3:0]                          beacon_channel;
  logic [2*PHASOR_W-1:0]               beacon_pick;

  always_ff @(posedge track_clk) begin
    if (state == TRACK_START) begin
      beacon_copy <= beacon;
    end
  end

  assign beacon_channel = (state == TRACK_LOAD_I) ? channel_i : channel_j;
  assign beacon_pick = beacon_copy[beacon_channel];

  // complex multiplier: digits of the second operand
  // Between operations the digit register follows the first digit of the
  // operation that the sequence waits to start. A load of R depends on the
  // drain handshake, and this keeps the handshake out of the digit path.
  logic signed [Y_W-1:0] y_re;
  logic signed [Y_W-1:0] y_im;
  op_kind_t              digit_kind;
  logic [1:0]            digit_step;
  logic signed [Y_W-1:0] operand_re;
  logic signed [Y_W-1:0] operand_im;
  logic signed [D_W-1:0] next_digit_re;
  logic signed [D_W-1:0] next_digit_im;
  logic signed [D_W-1:0] digit_re;
  logic signed [D_W-1:0] digit_im;

  assign digit_kind = (mul_valid && !mul_last) ? mul_kind : load_kind;
  assign digit_step = (mul_valid && !mul_last) ? (mul_step + 2'd1) : 2'd0;

  always_comb begin
    case (digit_kind)
      OP_E: begin
        operand_re = Y_W'($signed(beacon_pick[PHASOR_W-1:0]));
        operand_im = Y_W'($signed(beacon_pick[2*PHASOR_W-1:PHASOR_W]));
      end
      OP_W: begin
        operand_re = Y_W'($signed(site_phasor[site_a][PHASOR_W-1:0]));
        operand_im = Y_W'($signed(site_phasor[site_a][2*PHASOR_W-1:PHASOR_W]));
      end
      default: begin
        operand_re = y_re;
        operand_im = y_im;
      end
    endcase
  end

  // low digit unsigned, high digit signed, imaginary digit negated for a conjugate
  always_comb begin
    if (digit_step[0]) begin
      next_digit_re = D_W'($signed(operand_re[Y_W-1:DIGIT_W]));
      next_digit_im = D_W'($signed(operand_im[Y_W-1:DIGIT_W]));
    end else begin
      next_digit_re = D_W'({1'b0, operand_re[DIGIT_W-1:0]});
      next_digit_im = D_W'({1'b0, operand_im[DIGIT_W-1:0]});
    end
    if (digit_kind != OP_R) begin
      next_digit_im = -next_digit_im;
    end
  end

  always_ff @(posedge track_clk) begin
    digit_re <= next_digit_re;
    digit_im <= next_digit_im;
  end

  // complex multiplier: first operand
  // X is the multiplicand and X high the upper half of V. After the two steps
  // on its low half, V moves down. B_i then waits in X high, so that the
  // beacon copy needs one read port only.
  logic [HALF_W-1:0]        x_re;
  logic [HALF_W-1:0]        x_im;
  logic [HALF_W-1:0]        x_high_re;
  logic [HALF_W-1:0]        x_high_im;
  logic                     x_unsigned;
  logic signed [PART_W-1:0] part_re;
  logic signed [PART_W-1:0] part_im;
  logic signed [RESULT_W-1:0] acc_re;
  logic signed [RESULT_W-1:0] acc_im;
  logic                     result_valid;
  op_kind_t                 result_kind;

  always_ff @(posedge track_clk) begin
    if (load && (load_kind == OP_R)) begin
      x_re <= drain_data[HALF_W-1:0];
      x_im <= drain_data[VIS_W+HALF_W-1:VIS_W];
    end else if ((load && (load_kind == OP_E)) || (mul_valid && (mul_kind == OP_R) && (mul_step == 2'd1))) begin
      x_re <= x_high_re;
      x_im <= x_high_im;
    end else if (load && (load_kind == OP_W)) begin
      x_re <= site_phasor[site_b][PHASOR_W-1:0];
      x_im <= site_phasor[site_b][2*PHASOR_W-1:PHASOR_W];
    end else if (result_valid && (result_kind == OP_W)) begin
      x_re <= acc_re[HALF_W-1:0];
      x_im <= acc_im[HALF_W-1:0];
    end
  end

  always_ff @(posedge track_clk) begin
    if (load && (load_kind == OP_R)) begin
      x_high_re <= drain_data[VIS_W-1:HALF_W];
      x_high_im <= drain_data[2*VIS_W-1:VIS_W+HALF_W];
    end else if ((state == TRACK_LOAD_I) && !x_high_busy) begin
      x_high_re <= beacon_pick[PHASOR_W-1:0];
      x_high_im <= beacon_pick[2*PHASOR_W-1:PHASOR_W];
    end
  end

  // low half of V unsigned, any other operand signed
  assign x_unsigned = (mul_kind == OP_R) && !mul_step[1];
  assign part_re = {~x_unsigned & x_re[HALF_W-1], x_re};
  assign part_im = {~x_unsigned & x_im[HALF_W-1], x_im};

  // complex multiplier: one step a cycle
  logic                        product_valid;
  op_kind_t                    product_kind;
  logic [1:0]                  product_step;
  logic                        product_last;
  logic signed [PRODUCT_W-1:0] rr;
  logic signed [PRODUCT_W-1:0] ii;
  logic signed [PRODUCT_W-1:0] ri;
  logic signed [PRODUCT_W-1:0] ir;
  logic signed [PRODUCT_W-1:0] product_re;
  logic signed [PRODUCT_W-1:0] product_im;

  assign rr = part_re * digit_re;
  assign ii = part_im * digit_im;
  assign ri = part_re * digit_im;
  assign ir = part_im * digit_re;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid;
    end
  end

  always_ff @(posedge track_clk) begin
    if (mul_valid) begin
      product_re <= rr - ii;
      product_im <= ir + ri;
      product_kind <= mul_kind;
      product_step <= mul_step;
      product_last <= mul_last;
    end
  end

  // complex multiplier: sum of the steps and rounding
  // Step 0 takes the rounding constant 8192, and step 1 drops the 10 bits
  // below its own weight, which leaves floor((total + 8192) / 2^10) exactly.
  // Steps 2 and 3 have weights 2^16 and 2^26. The register keeps the sum from
  // bit 4 up, which after the last step is the rounded result.
  logic signed [ACC_W-1:0] addend_re;
  logic signed [ACC_W-1:0] addend_im;
  logic signed [ACC_W-1:0] acc_base_re;
  logic signed [ACC_W-1:0] acc_base_im;
  logic signed [ACC_W-1:0] acc_sum_re;
  logic signed [ACC_W-1:0] acc_sum_im;

  always_comb begin
    addend_re = ACC_W'(product_re);
    addend_im = ACC_W'(product_im);
    acc_base_re = {acc_re, 4'd0};
    acc_base_im = {acc_im, 4'd0};
    case (product_step)
      2'd0: begin
        acc_base_re = ACC_W'(8192);
        acc_base_im = ACC_W'(8192);
      end
      2'd1: begin
        acc_base_re = ACC_W'(acc_re >>> (DIGIT_W - 4));
        acc_base_im = ACC_W'(acc_im >>> (DIGIT_W - 4));
      end
      2'd2: begin
        addend_re = ACC_W'(product_re) <<< (HALF_W - DIGIT_W);
        addend_im = ACC_W'(product_im) <<< (HALF_W - DIGIT_W);
      end
      default: begin
        addend_re = ACC_W'(product_re) <<< HALF_W;
        addend_im = ACC_W'(product_im) <<< HALF_W;
      end
    endcase
  end

  assign acc_sum_re = acc_base_re + addend_re;
  assign acc_sum_im = acc_base_im + addend_im;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge track_clk) begin
    if (product_valid) begin
      acc_re <= acc_sum_re[ACC_W-1:4];
      acc_im <= acc_sum_im[ACC_W-1:4];
    end
    if (product_valid && product_last) begin
      result_kind <= product_kind;
    end
  end

  // results: E and C to Y, W to X (above), R to its pair sum
  logic [2:0] op_pair;
  logic       op_opening;
  logic       op_closing;

  always_ff @(posedge track_clk) begin
    if (result_valid && ((result_kind == OP_E) || (result_kind == OP_C))) begin
      y_re <= Y_W'(acc_re);
      y_im <= Y_W'(acc_im);
    end
    if (load && (load_kind == OP_R)) begin
      op_pair <= pair;
      op_opening <= opening;
      op_closing <= closing;
    end
  end

  // open pair sums
  logic [OPEN_SUMS-1:0][SUM_W-1:0] sum_pair_re;
  logic [OPEN_SUMS-1:0][SUM_W-1:0] sum_pair_im;
  logic [1:0]                      op_slot;
  logic [1:0]                      unit_slot;
  logic                            sum_write;
  logic [SUM_W-1:0]                next_sum_re;
  logic [SUM_W-1:0]                next_sum_im;
  logic [SUM_W-1:0]                unit_sum_re;
  logic [SUM_W-1:0]                unit_sum_im;

  assign op_slot = slot_of(op_pair);
  assign unit_slot = slot_of(unit);
  assign sum_write = result_valid && (result_kind == OP_R);

  // The slot index is two bits wide for three sums, so the selects cover only the sums that exist.
  // The first baseline of a pair overwrites its sum, so a sum needs no clear.
  always_comb begin
    next_sum_re = '0;
    next_sum_im = '0;
    unit_sum_re = '0;
    unit_sum_im = '0;
    for (int slot = 0; slot < OPEN_SUMS; slot++) begin
      if (op_slot == 2'(slot)) begin
        next_sum_re = sum_pair_re[slot];
        next_sum_im = sum_pair_im[slot];
      end
      if (unit_slot == 2'(slot)) begin
        unit_sum_re = sum_pair_re[slot];
        unit_sum_im = sum_pair_im[slot];
      end
    end
    if (op_opening) begin
      next_sum_re = '0;
      next_sum_im = '0;
    end
    next_sum_re = next_sum_re + SUM_W'(acc_re);
    next_sum_im = next_sum_im + SUM_W'(acc_im);
  end

  always_ff @(posedge track_clk) begin
    for (int slot = 0; slot < OPEN_SUMS; slot++) begin
      if (sum_write && (op_slot == 2'(slot))) begin
        sum_pair_re[slot] <= next_sum_re;
        sum_pair_im[slot] <= next_sum_im;
      end
    end
  end

  // CORDIC, one iteration a cycle
  logic                       vector_request;
  logic                       vector_load;
  logic                       rotate_load;
  logic                       cordic_busy;
  logic                       cordic_done;
  logic                       vectoring;
  logic                       turning;
  logic [3:0]                 step;
  logic signed [CORDIC_W-1:0] cordic_x;
  logic signed [CORDIC_W-1:0] cordic_y;
  logic signed [Z_W-1:0]      cordic_z;
  logic signed [CORDIC_W-1:0] kept_x;
  logic signed [CORDIC_W-1:0] kept_y;
  logic signed [CORDIC_W-1:0] x_shifted;
  logic signed [CORDIC_W-1:0] y_shifted;
  logic signed [Z_W-1:0]      z_step;
  logic                       turn_up;
  logic                       negate;
  logic signed [Z_W-1:0]      angle;
  logic signed [Z_W-1:0]      folded;
  logic                       fold;
  logic signed [CORDIC_W-1:0] cosine;
  logic signed [CORDIC_W-1:0] sine;

  assign vector_load = vector_request;
  assign rotate_load = (state == TRACK_ROTATE_LOAD);

  // rotation start, folded into the right half plane
  always_comb begin
    angle = Z_W'($signed(site_phase[unit[1:0]]));
    fold = 1'b0;
    folded = angle;
    if (angle > 17'sd16384) begin
      fold = 1'b1;
      folded = angle - 17'sd32768;
    end else if (angle < -17'sd16384) begin
      fold = 1'b1;
      folded = angle + 17'sd32768;
    end
  end

  // A pair sum in the left half plane is first turned by 90 degrees. The
  // iteration adder does this at step 0 with its own terms masked, which
  // gives (y, -x) or (-y, x) without separate negators.
  assign kept_x = turning ? '0 : cordic_x;
  assign kept_y = turning ? '0 : cordic_y;
  assign x_shifted = cordic_x >>> step;
  assign y_shifted = cordic_y >>> step;
  assign z_step = turning ? 17'sd16384 : atan(step);
  assign turn_up = vectoring ? ~cordic_y[CORDIC_W-1] : cordic_z[Z_W-1];
  assign cosine = (cordic_x + CORDIC_W'(2)) >>> 2;
  assign sine = (cordic_y + CORDIC_W'(2)) >>> 2;

  always_ff @(posedge track_clk) begin
    if (vector_load) begin
      cordic_x <= CORDIC_W'($signed(unit_sum_re));
      cordic_y <= CORDIC_W'($signed(unit_sum_im));
      cordic_z <= '0;
    end else if (rotate_load) begin
      cordic_x <= ROTATE_START;
      cordic_y <= '0;
      cordic_z <= folded;
      negate <= fold;
    end else if (cordic_busy && (!turning || cordic_x[CORDIC_W-1])) begin
      if (turn_up) begin
        cordic_x <= kept_x + y_shifted;
        cordic_y <= kept_y - x_shifted;
        cordic_z <= cordic_z + z_step;
      end else begin
        cordic_x <= kept_x - y_shifted;
        cordic_y <= kept_y + x_shifted;
        cordic_z <= cordic_z - z_step;
      end
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_request <= 1'b0;
      cordic_busy <= 1'b0;
      cordic_done <= 1'b0;
      vectoring <= 1'b0;
      turning <= 1'b0;
      step <= '0;
    end else begin
      vector_request <= sum_write && op_closing;
      cordic_done <= 1'b0;
      if (vector_load || rotate_load) begin
        cordic_busy <= 1'b1;
        vectoring <= vector_load;
        turning <= vector_load;
        step <= '0;
      end else if (turning) begin
        turning <= 1'b0;
      end else if (cordic_busy) begin
        step <= step + 1'b1;
        if (step == 4'd14) begin
          cordic_busy <= 1'b0;
          cordic_done <= 1'b1;
        end
      end
    end
  end

  // site errors, summed as the pair angles come out of the CORDIC
  // Pair (a, b) adds its angle to the error of site a and takes it from site b.
  logic [SITES-1:0][ERROR_W-1:0] error_sum;
  logic [1:0]                    first_site;
  logic [1:0]                    second_site;
  logic signed [ERROR_W-1:0]     residual;
  logic [ERROR_W-1:0]            first_error;
  logic [ERROR_W-1:0]            second_error;
  logic [ERROR_W-1:0]            unit_error;
  logic signed [ANGLE_W-1:0]     site_error;
  logic [4:0]                    gain;
  logic signed [ANGLE_W+5:0]     scaled_error;

  always_comb begin
    case (unit)
      3'd0, 3'd1, 3'd2: begin
        first_site = 2'd0;
        second_site = 2'(unit + 3'd1);
      end
      3'd3, 3'd4: begin
        first_site = 2'd1;
        second_site = 2'(unit - 3'd1);
      end
      default: begin
        first_site = 2'd2;
        second_site = 2'd3;
      end
    endcase
  end

  assign residual = ERROR_W'($signed(cordic_z[ANGLE_W-1:0]));
  assign first_error = error_sum[first_site] + residual;
  assign second_error = error_sum[second_site] - residual;

  always_ff @(posedge track_clk) begin
    for (int site = 0; site < SITES; site++) begin
      if (state == TRACK_START) begin
        error_sum[site] <= '0;
      end else if (cordic_done && vectoring && (first_site == 2'(site))) begin
        error_sum[site] <= first_error;
      end else if (cordic_done && vectoring && (second_site == 2'(site))) begin
        error_sum[site] <= second_error;
      end
    end
  end

  assign unit_error = error_sum[unit[1:0]];
  assign site_error = ANGLE_W'($signed(unit_error) >>> 2);

  // one gain for the whole update, taken with the beacon
  always_ff @(posedge track_clk) begin
    if (state == TRACK_START) begin
      gain <= (loop_gain > 5'd16) ? 5'd16 : loop_gain;
    end
  end

  assign scaled_error = site_error * $signed({1'b0, gain});

  // site phases, read in the lite domain: synchronous clear only
  always_ff @(posedge track_clk) begin
    if (!core_alive) begin
      site_phase <= '0;
    end else if (state == TRACK_LOOP) begin
      site_phase[unit[1:0]] <= site_phase[unit[1:0]] + ANGLE_W'(scaled_error >>> 4);
    end
  end

  // site phasors
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      site_phasor <= {SITES{PHASOR_W'(0), ONE}};
    end else if (cordic_done && !vectoring) begin
      site_phasor[unit[1:0]] <= negate ? {PHASOR_W'(-sine), PHASOR_W'(-cosine)} : {PHASOR_W'(sine), PHASOR_W'(cosine)};
    end
  end

  // operations started by the sequence
  always_comb begin
    load = 1'b0;
    load_kind = OP_R;
    case (state)
      TRACK_LOAD_E: begin
        load = mul_free;
        load_kind = OP_E;
      end
      TRACK_LOAD_W: begin
        load = mul_free;
        load_kind = OP_W;
      end
      TRACK_WAIT_W: begin
        load = result_valid && (result_kind == OP_W);
        load_kind = OP_C;
      end
      TRACK_READY: begin
        load = arrival;
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRACK_IDLE;
      busy <= 1'b0;
      channel_i <= '0;
      channel_j <= '0;
      baseline <= '0;
      unit <= '0;
    end else begin
      case (state)
        TRACK_IDLE: begin
          if (start) begin
            state <= TRACK_START;
            busy <= 1'b1;
          end
        end
        TRACK_START: begin
          state <= TRACK_WALK;
          channel_i <= 4'd0;
          channel_j <= 4'd1;
          baseline <= '0;
        end
        TRACK_WALK: begin
          if (cross_site) begin
            state <= TRACK_LOAD_I;
          end else begin
            baseline <= baseline + 1'b1;
            if (channel_j == 4'd15) begin
              channel_i <= channel_i + 1'b1;
              channel_j <= channel_i + 4'd2;
            end else begin
              channel_j <= channel_j + 1'b1;
            end
          end
        end
        TRACK_LOAD_I: begin
          if (!x_high_busy) begin
            state <= TRACK_LOAD_E;
          end
        end
        TRACK_LOAD_E: begin
          if (load) begin
            state <= TRACK_LOAD_W;
          end
        end
        TRACK_LOAD_W: begin
          if (load) begin
            state <= TRACK_WAIT_W;
          end
        end
        TRACK_WAIT_W: begin
          if (load) begin
            state <= TRACK_WAIT_C;
          end
        end
        TRACK_WAIT_C: begin
          if (result_valid && (result_kind == OP_C)) begin
            state <= TRACK_READY;
          end
        end
        TRACK_READY: begin
          if (arrival) begin
            if (last_baseline) begin
              state <= TRACK_FLUSH;
            end else begin
              state <= TRACK_WALK;
              baseline <= baseline + 1'b1;
              if (channel_j == 4'd15) begin
                channel_i <= channel_i + 1'b1;
                channel_j <= channel_i + 4'd2;
              end else begin
                channel_j <= channel_j + 1'b1;
              end
            end
          end
        end
        TRACK_FLUSH: begin
          if (!mul_valid && !product_valid && !result_valid && !vector_request && !cordic_busy && !cordic_done) begin
            state <= TRACK_LOOP;
            unit <= '0;
          end
        end
        TRACK_LOOP: begin
          unit <= unit + 1'b1;
          if (unit == 3'(SITES - 1)) begin
            state <= TRACK_ROTATE_LOAD;
            unit <= '0;
          end
        end
        TRACK_ROTATE_LOAD: begin
          state <= TRACK_ROTATE;
        end
        TRACK_ROTATE: begin
          if (cordic_done) begin
            unit <= unit + 1'b1;
            state <= (unit == 3'(SITES - 1)) ? TRACK_DONE : TRACK_ROTATE_LOAD;
          end
        end
        TRACK_DONE: begin
          state <= TRACK_IDLE;
          busy <= 1'b0;
        end
        default: begin
          state <= TRACK_IDLE;
          busy <= 1'b0;
        end
      endcase

      // the pair whose sum has just closed, for its angle
      if (sum_write && op_closing) begin
        unit <= op_pair;
      end
    end
  end

  // update event toggle, read in the lite domain: synchronous clear only
  logic busy_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_alive || !lite_alive) begin
      tracker_toggle <= 1'b0;
    end else if (busy_before && !busy) begin
      tracker_toggle <= ~tracker_toggle;
    end
  end

  // checks
  logic preparing;

  assign preparing = (state inside {TRACK_LOAD_I, TRACK_LOAD_E, TRACK_LOAD_W, TRACK_WAIT_W, TRACK_WAIT_C})
                     || ((state == TRACK_WALK) && cross_site);

  word_after_preparation: assert property (@(posedge clk)
    (busy && drain_valid && drain_ready && (drain_index == target_index)) |-> !preparing);
  start_when_idle: assert property (@(posedge clk) start |-> (state == TRACK_IDLE));
  step_when_free: assert property (@(posedge clk) load |-> mul_free);
  closed_sum_to_idle_cordic: assert property (@(posedge clk) vector_request |-> (!cordic_busy && !rotate_load));
  visibility_in_range: assert property (@(posedge clk)
    (load && (load_kind == OP_R)) |-> ((drain_data[VIS_W-1] == drain_data[VIS_W-2]) && (drain_data[2*VIS_W-1] == drain_data[2*VIS_W-2])));

endmodule
