// Memory BIST controller for the 24 macros, driving their BIST ports over one shared bus.
// It runs March C- through port A of every macro at once, with solid and then checkerboard
// data backgrounds, and then reads the ring macros once more through port B. The wrappers
// compare read data and keep sticky fail flags. BIST_EN switches only between quiet cycles,
// as the macro datasheet asks, and bist_active holds the rest of the core in reset until it
// has fallen again.

module mbist
  import xcorr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_mode,

  // shared BIST bus
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic                      bist_port_b,
  output logic                      bist_check,
  output logic                      bist_clear,
  output logic [7:0]                bist_addr,
  output logic [1:0]                bist_code,

  input  logic [RING_MACROS-1:0]    ring_fail,
  input  logic [2*STORE_MACROS-1:0] store_fail,

  output logic                      bist_active,
  output logic                      bist_done,
  output logic                      bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    ABORT,
    DRAIN,
    DONE
  } state_t;

  localparam logic [7:0] LAST_ADDRESS = 8'(RING_DEPTH - 1);
  localparam int LAST_ELEMENT = 5;
  localparam int PORT_B_ELEMENT = 6;

  // compare results settle three cycles after the last read request
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  state_t     state;
  logic       bist_en_state;
  logic       bist_en_late;
  logic [1:0] wait_count;
  logic       background;
  logic [2:0] element;
  logic       phase;
  logic [7:0] index;

  // BIST_EN falls one edge after the rest of the bus
  // The asynchronous reset clears the bus at once, which may be the cycle after an access, so the
  // late copy holds BIST_EN high for one more edge. It rises with the state flop.
  always_ff @(posedge clk) begin
    bist_en_late <= bist_en_state;
  end

  assign bist_en = bist_en_state | bist_en_late;

  // current March operation
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0, and
  // 6 up r0 through port B. Data 0 and 1 are codes 0 and 1, then 2 and 3 in the second pass.
  logic       descending;
  logic       two_ops;
  logic       op_read;
  logic       op_value;
  logic       last_op;
  logic [1:0] op_code;

  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    two_ops = (element >= 3'd1) && (element <= 3'd4);
    op_read = (element != 3'd0) && !(two_ops && phase);
    if (op_read) begin
      op_value = (element == 3'd2) || (element == 3'd4);
    end else begin
      op_value = (element == 3'd1) || (element == 3'd3);
    end
    op_code = {background, op_value};
    last_op = (element == 3'(PORT_B_ELEMENT)) && (index == LAST_ADDRESS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      index <= '0;
      bist_en_state <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_port_b <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b1;
      bist_addr <= '0;
      bist_code <= '0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          bist_en_state <= 1'b0;
          bist_clear <= 1'b1;
          bist_done <= 1'b0;
          bist_fail <= 1'b0;
          if (bist_mode) begin
            state <= SETTLE;
            wait_count <= 2'd1;
            bist_active <= 1'b1;
          end
        end

        // two quiet cycles before BIST_EN rises
        SETTLE: begin
          if (!bist_mode) begin
            state <= IDLE;
            bist_active <= 1'b0;
          end else if (wait_count == 2'd0) begin
            state <= ENTER;
            bist_en_state <= 1'b1;
            bist_clear <= 1'b0;
            background <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            index <= '0;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        ENTER: begin
          if (!bist_mode) begin
            state <= IDLE;
            bist_en_state <= 1'b0;
            bist_active <= 1'b0;
          end else begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!bist_mode) begin
            state <= ABORT;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_check <= 1'b0;
          end else begin
            bist_men <= 1'b1;
            bist_wen <= !op_read;
            bist_ren <= op_read;
            bist_check <= op_read;
            bist_port_b <= (element == 3'(PORT_B_ELEMENT));
            bist_addr <= descending ? LAST_ADDRESS - index : index;
            bist_code <= op_code;

            // advance to the next operation
            if (two_ops && !phase) begin
              phase <= 1'b1;
            end else begin
              phase <= 1'b0;
              index <= index + 8'd1;
              if (index == LAST_ADDRESS) begin
                if (element == 3'(LAST_ELEMENT) && !background) begin
                  background <= 1'b1;
                  element <= '0;
                end else begin
                  element <= element + 3'd1;
                end
              end
            end
            if (last_op) begin
              state <= LEAVE;
            end
          end
        end

        // one quiet cycle before BIST_EN falls
        LEAVE: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          bist_check <= 1'b0;
          bist_port_b <= 1'b0;
          wait_count <= DRAIN_CYCLES;
          if (bist_mode) begin
            state <= DRAIN;
          end else begin
            state <= ABORT;
          end
        end

        ABORT: begin
          bist_en_state <= 1'b0;
          bist_active <= 1'b0;
          state <= IDLE;
        end

        DRAIN: begin
          bist_en_state <= 1'b0;
          if (!bist_mode) begin
            state <= IDLE;
            bist_active <= 1'b0;
          end else if (wait_count == 2'd0) begin
            state <= DONE;
            bist_done <= 1'b1;
            bist_fail <= |{ring_fail, store_fail};
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        DONE: begin
          if (!bist_mode) begin
            state <= IDLE;
            bist_active <= 1'b0;
            bist_clear <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          bist_active <= 1'b0;
        end
      endcase
    end
  end

endmodule
