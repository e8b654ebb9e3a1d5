// The visibility store holds two banks of eight single-port macros, the
// accumulate pipeline and the drain reader. A lane sum is read in cycle c,
// returned by the wrapper in c+2 and written back with the sum added in c+3,
// and the first batch of an integration writes without reading. The channel
// powers take the same path as words 1920 to 1935 of the bank. A closed bank
// is offered for draining once no write to it is left in the collector or the
// pipeline, and all 1936 words are read in index order into a four-word buffer.

module vis_store
  import xcorr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // lane sums
  input  logic                                   sum_valid,
  input  logic [LANE_SUM_W-1:0]                  sum_re,
  input  logic [LANE_SUM_W-1:0]                  sum_im,
  input  logic [$clog2(VISIBILITIES)-1:0]        sum_index,
  input  logic                                   sum_bank,
  input  logic                                   sum_first,
  input  logic                                   collector_busy,

  // integration close
  input  logic                                   close_valid,
  input  logic                                   close_bank,
  input  logic [8:0]                             close_batches,
  input  logic                                   close_cal,
  input  logic                                   close_truncated,
  input  logic [15:0]                            close_first_batch,
  output logic [1:0]                             bank_free,

  // drain
  output logic                                   drain_pending,
  output logic [8:0]                             drain_batches,
  output logic                                   drain_cal,
  output logic                                   drain_truncated,
  output logic [15:0]                            drain_first_batch,
  input  logic                                   drain_start,
  output logic                                   drain_valid,
  output logic [2*VIS_W-1:0]                     drain_data,
  output logic [$clog2(VISIBILITIES)-1:0]        drain_index,
  input  logic                                   drain_ready,
  input  logic                                   drain_done,
  output logic                                   snoop_valid,

  // memory BIST bus
  input  logic                                   bist_en,
  input  logic                                   bist_men,
  input  logic                                   bist_wen,
  input  logic                                   bist_ren,
  input  logic                                   bist_check,
  input  logic                                   bist_clear,
  input  logic [7:0]                             bist_addr,
  input  logic [1:0]                             bist_code,
  output logic [2*STORE_MACROS-1:0]              bist_fail
);

  localparam int MACROS = 2 * STORE_MACROS;
  localparam int MACRO_W = $clog2(MACROS);
  localparam int LAG_W = $clog2(STORE_MACROS);
  localparam int INDEX_W = $clog2(VISIBILITIES);
  localparam int DRAIN_WORDS = VISIBILITIES + CHANNELS;
  localparam int ADDR_W = $clog2(STORE_DEPTH);
  localparam int WORD_W = 2 * VIS_W;
  localparam int BUFFER_DEPTH = 4;
  localparam int BUFFER_W = $clog2(BUFFER_DEPTH);

  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_ACTIVE,
    BANK_CLOSED,
    BANK_DRAINING
  } bank_state_t;

  // macro request flip-flops
  logic [MACROS-1:0]             macro_men;
  logic [MACROS-1:0]             macro_wen;
  logic [MACROS-1:0]             macro_ren;
  logic [MACROS-1:0][ADDR_W-1:0] macro_addr;
  logic [WORD_W-1:0]             macro_din;
  logic [MACROS-1:0][WORD_W-1:0] macro_dout;

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1p_256x64 u_sram (
      .clk        (clk),
      .men        (macro_men[m]),
      .wen        (macro_wen[m]),
      .ren        (macro_ren[m]),
      .addr       (macro_addr[m]),
      .din        (macro_din),
      .dout       (macro_dout[m]),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_addr  (bist_addr),
      .bist_code  (bist_code),
      .bist_fail  (bist_fail[m])
    );
  end

  // accumulate pipeline, cycles c to c+2
  logic [2:0]                 rmw_valid;
  logic [2:0]                 rmw_first;
  logic [2:0][MACRO_W-1:0]    rmw_macro;
  logic [2:0][ADDR_W-1:0]     rmw_word;
  logic [2:0][LANE_SUM_W-1:0] rmw_re;
  logic [2:0][LANE_SUM_W-1:0] rmw_im;
  logic [MACRO_W-1:0]         sum_macro;

  assign sum_macro = {sum_bank, sum_index[LAG_W-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= '0;
    end else begin
      rmw_valid <= {rmw_valid[1:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    rmw_first <= {rmw_first[1:0], sum_first};
    rmw_macro <= {rmw_macro[1:0], sum_macro};
    rmw_word <= {rmw_word[1:0], sum_index[INDEX_W-1:LAG_W]};
    rmw_re <= {rmw_re[1:0], sum_re};
    rmw_im <= {rmw_im[1:0], sum_im};
  end

  // add the lane sum to the word read back
  logic [WORD_W-1:0] stored;
  logic [VIS_W-1:0]  stored_re;
  logic [VIS_W-1:0]  stored_im;
  logic [VIS_W-1:0]  updated_re;
  logic [VIS_W-1:0]  updated_im;

  assign stored = macro_dout[rmw_macro[2]];
  assign stored_re = rmw_first[2] ? '0 : stored[VIS_W-1:0];
  assign stored_im = rmw_first[2] ? '0 : stored[WORD_W-1:VIS_W];
  assign updated_re = stored_re + VIS_W'($signed(rmw_re[2]));
  assign updated_im = stored_im + VIS_W'($signed(rmw_im[2]));

  // drain read issue
  logic                  draining;
  logic                  read_bank;
  logic [INDEX_W-1:0]    read_index;
  logic                  reads_left;
  logic [BUFFER_W:0]     outstanding;
  logic                  drain_issue;
  logic                  drain_pop;
  logic [MACRO_W-1:0]    drain_macro;

  assign reads_left = (read_index != INDEX_W'(DRAIN_WORDS));
  assign drain_pop = drain_valid & drain_ready;
  assign drain_issue = draining & reads_left & ((outstanding != (BUFFER_W + 1)'(BUFFER_DEPTH)) | drain_pop);
  assign drain_macro = {read_bank, read_index[LAG_W-1:0]};

  // requests of this cycle, one kind per macro
  logic [MACROS-1:0] rmw_read;
  logic [MACROS-1:0] rmw_write;
  logic [MACROS-1:0] drain_read;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      rmw_read[m] = sum_valid & ~sum_first & (sum_macro == MACRO_W'(m));
      rmw_write[m] = rmw_valid[2] & (rmw_macro[2] == MACRO_W'(m));
      drain_read[m] = drain_issue & (drain_macro == MACRO_W'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= '0;
      macro_wen <= '0;
      macro_ren <= '0;
    end else begin
      macro_men <= rmw_read | rmw_write | drain_read;
      macro_wen <= rmw_write;
      macro_ren <= rmw_read | drain_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (rmw_write[m]) begin
        macro_addr[m] <= rmw_word[2];
      end else if (rmw_read[m]) begin
        macro_addr[m] <= sum_index[INDEX_W-1:LAG_W];
      end else if (drain_read[m]) begin
        macro_addr[m] <= read_index[INDEX_W-1:LAG_W];
      end
    end
    if (rmw_valid[2]) begin
      macro_din <= {updated_im, updated_re};
    end
  end

  // drain reader
  logic [2:0]              read_valid;
  logic [2:0][MACRO_W-1:0] read_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_index <= '0;
      outstanding <= '0;
    end else begin
      read_valid <= {read_valid[1:0], drain_issue};
      if (drain_start) begin
        read_index <= '0;
      end else if (drain_issue) begin
        read_index <= read_index + 1'b1;
      end
      outstanding <= outstanding + (BUFFER_W + 1)'(drain_issue) - (BUFFER_W + 1)'(drain_pop);
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= {read_macro[1:0], drain_macro};
  end

  // drain buffer
  logic [BUFFER_DEPTH-1:0][WORD_W-1:0] buffer;
  logic [BUFFER_W-1:0]                 write_pointer;
  logic [BUFFER_W-1:0]                 read_pointer;
  logic [BUFFER_W:0]                   buffered;

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      buffer[write_pointer] <= macro_dout[read_macro[2]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffered <= '0;
      drain_index <= '0;
    end else begin
      if (read_valid[2]) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (drain_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      buffered <= buffered + (BUFFER_W + 1)'(read_valid[2]) - (BUFFER_W + 1)'(drain_pop);
      if (drain_start) begin
        drain_index <= '0;
      end else if (drain_pop) begin
        drain_index <= drain_index + 1'b1;
      end
    end
  end

  assign drain_valid = (buffered != '0);
  assign drain_data = buffer[read_pointer];

  // Power words are hidden from the tracker, since word 1920 would look like lag 0 of a baseline 120.
  assign snoop_valid = drain_valid & (drain_index < INDEX_W'(VISIBILITIES));

  // bank states
  bank_state_t [1:0] bank_state;
  logic              drain_turn;
  logic              close_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= {BANK_IDLE, BANK_IDLE};
      drain_turn <= 1'b0;
      close_turn <= 1'b0;
      draining <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (close_valid && (close_bank == b[0])) begin
          bank_state[b] <= BANK_CLOSED;
        end else if (drain_start && (drain_turn == b[0])) begin
          bank_state[b] <= BANK_DRAINING;
        end else if (drain_done && (read_bank == b[0]) && (bank_state[b] == BANK_DRAINING)) begin
          bank_state[b] <= BANK_IDLE;
        end else if (sum_valid && sum_first && (sum_bank == b[0]) && (bank_state[b] == BANK_IDLE)) begin
          bank_state[b] <= BANK_ACTIVE;
        end
      end
      if (close_valid) begin
        close_turn <= ~close_bank;
      end
      if (drain_start) begin
        drain_turn <= ~drain_turn;
        draining <= 1'b1;
        read_bank <= drain_turn;
      end else if (drain_pop && (drain_index == INDEX_W'(DRAIN_WORDS - 1))) begin
        draining <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = (bank_state[b] == BANK_IDLE);
    end
  end

  // integration of each closed bank
  logic [1:0][8:0]  info_batches;
  logic [1:0]       info_cal;
  logic [1:0]       info_truncated;
  logic [1:0][15:0] info_first_batch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_batches <= '0;
      info_cal <= '0;
      info_truncated <= '0;
      info_first_batch <= '0;
    end else if (close_valid) begin
      info_batches[close_bank] <= close_batches;
      info_cal[close_bank] <= close_cal;
      info_truncated[close_bank] <= close_truncated;
      info_first_batch[close_bank] <= close_first_batch;
    end
  end

  // a bank drains after its last tagged write has left the pipeline
  assign drain_pending = (bank_state[drain_turn] == BANK_CLOSED) & ~draining & ~collector_busy & (rmw_valid == '0);
  assign drain_batches = info_batches[drain_turn];
  assign drain_cal = info_cal[drain_turn];
  assign drain_truncated = info_truncated[drain_turn];
  assign drain_first_batch = info_first_batch[drain_turn];

  // checks
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    one_access: assert property (@(posedge clk)
      (rmw_read[m] || rmw_write[m] || drain_read[m]) |-> $onehot({rmw_read[m], rmw_write[m], drain_read[m]}));
    no_drain_beside_write: assert property (@(posedge clk)
      drain_read[m] |-> !rmw_write[m]);
  end

  drain_when_offered: assert property (@(posedge clk) drain_start |-> drain_pending);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      banks_alternate: assert (close_bank == close_turn);
    end
  end
  buffer_room: assert property (@(posedge clk) (read_valid[2] && !drain_pop) |-> (buffered < (BUFFER_W + 1)'(BUFFER_DEPTH)));

endmodule
