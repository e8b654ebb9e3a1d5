// Control and status registers behind the AXI4-Lite slave, in the lite_clk domain.
// Timing strobes from the pin and from STROBE writes become flips of strobe_toggle, and event
// toggles from the core are sampled, counted and collected into IRQ_STATUS. Registers that the
// core reads have no asynchronous reset and are cleared through their D input, so a reset never
// changes them between clock edges, and both ends of every event crossing clear together.

module csr
  import xcorr_pkg::*;
(
  input  logic                              lite_clk,
  input  logic                              lite_rst_n,
  input  logic                              core_alive,
  input  logic                              lite_alive,
  input  logic                              bist_mode,

  // AXI4-Lite slave; address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                       s_axil_awaddr,
  input  logic                              s_axil_awvalid,
  output logic                              s_axil_awready,
  input  logic [31:0]                       s_axil_wdata,
  input  logic [3:0]                        s_axil_wstrb,
  input  logic                              s_axil_wvalid,
  output logic                              s_axil_wready,
  output logic [1:0]                        s_axil_bresp,
  output logic                              s_axil_bvalid,
  input  logic                              s_axil_bready,
  input  logic [11:0]                       s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              s_axil_arvalid,
  output logic                              s_axil_arready,
  output logic [31:0]                       s_axil_rdata,
  output logic [1:0]                        s_axil_rresp,
  output logic                              s_axil_rvalid,
  input  logic                              s_axil_rready,

  // timing controller and interrupt
  input  logic                              tc_integ,
  input  logic                              tc_cal,
  output logic                              irq,

  // strobes to the batch sequencer
  output logic                              strobe_toggle,
  output logic                              strobe_cal,

  // event toggles from the core
  input  logic                              frame_toggle,
  input  logic                              overrun_toggle,
  input  logic [1:0]                        framing_toggle,
  input  logic                              tracker_toggle,
  input  logic                              truncated_toggle,

  // configuration and status shared with the core
  output logic [CHANNELS-1:0][31:0]         beacon,
  output logic [4:0]                        loop_gain,
  output logic                              track_enable,
  input  logic [SITES-1:0][ANGLE_W-1:0]     site_phase
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int EVENTS = 5;
  localparam int IRQ_FRAME = 0;
  localparam int IRQ_OVERRUN = 1;
  localparam int IRQ_FRAMING = 2;
  localparam int IRQ_TRACKER = 3;
  localparam int IRQ_TRUNCATED = 4;

  // register word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_STROBE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h007;
  localparam logic [9:0] ADDR_FRAMES = 10'h008;
  localparam logic [9:0] ADDR_OVERRUNS = 10'h009;
  localparam logic [9:0] ADDR_FRAMING_ERRORS = 10'h00A;
  localparam logic [9:0] ADDR_TRACKER_UPDATES = 10'h00B;
  localparam logic [9:0] ADDR_SITE_PHASE = 10'h010;
  localparam logic [9:0] ADDR_BEACON = 10'h040;

  localparam logic [31:0] ID_VALUE = 32'h5843_5231;
  localparam logic [31:0] BEACON_RESET = 32'h0000_4000;
  localparam logic [4:0] LOOP_GAIN_RESET = 5'd8;

  // both sides running: event crossings are live
  logic crossing_live;

  assign crossing_live = core_alive & lite_alive;

  // slave enable, low through reset so that no channel is ready
  logic running;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // write address and data channels
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        do_write;

  assign s_axil_awready = running & ~aw_full & ~s_axil_bvalid;
  assign s_axil_wready = running & ~w_full & ~s_axil_bvalid;
  assign do_write = aw_full & w_full;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      aw_full <= 1'b0;
      aw_word <= '0;
    end else if (do_write) begin
      aw_full <= 1'b0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      aw_full <= 1'b1;
      aw_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      w_full <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
    end else if (do_write) begin
      w_full <= 1'b0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      w_full <= 1'b1;
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // address decode
  function automatic logic is_mapped(input logic [9:0] word);
    logic mapped;
    mapped = (word <= ADDR_TRACKER_UPDATES);
    mapped = mapped | ((word >= ADDR_SITE_PHASE) && (word < ADDR_SITE_PHASE + 10'(SITES)));
    mapped = mapped | ((word >= ADDR_BEACON) && (word < ADDR_BEACON + 10'(CHANNELS)));
    return mapped;
  endfunction

  logic write_ctrl;
  logic write_strobe;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_loop_gain;
  logic [CHANNELS-1:0] write_beacon;

  assign write_ctrl = do_write && (aw_word == ADDR_CTRL) && w_strb[0];
  assign write_strobe = do_write && (aw_word == ADDR_STROBE) && w_strb[0];
  assign write_irq_status = do_write && (aw_word == ADDR_IRQ_STATUS) && w_strb[0];
  assign write_irq_enable = do_write && (aw_word == ADDR_IRQ_ENABLE) && w_strb[0];
  assign write_loop_gain = do_write && (aw_word == ADDR_LOOP_GAIN) && w_strb[0];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_beacon[c] = do_write && (aw_word == ADDR_BEACON + 10'(c));
    end
  end

  // write response
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (do_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= is_mapped(aw_word) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // configuration read by the core, cleared only through D
  always_ff @(posedge lite_clk) begin
    if (!lite_alive) begin
      track_enable <= 1'b1;
      loop_gain <= LOOP_GAIN_RESET;
    end else begin
      if (write_ctrl) begin
        track_enable <= w_data[0];
      end
      if (write_loop_gain) begin
        loop_gain <= w_data[4:0];
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (!lite_alive) begin
          beacon[c][8*b +: 8] <= BEACON_RESET[8*b +: 8];
        end else if (write_beacon[c] && w_strb[b]) begin
          beacon[c][8*b +: 8] <= w_data[8*b +: 8];
        end
      end
    end
  end

  // timing strobe pin, rising edge at this clock edge
  logic integ_last;
  logic pin_strobe;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      integ_last <= 1'b1;
    end else begin
      integ_last <= tc_integ;
    end
  end

  assign pin_strobe = running & tc_integ & ~integ_last;

  // A pin strobe and a STROBE write at the same edge make one strobe. The toggle is the source
  // of a crossing, so it is cleared synchronously whenever either side is down, and a strobe
  // that arrives meanwhile is dropped.
  logic register_strobe;
  logic any_strobe;
  logic any_cal;

  assign register_strobe = write_strobe & w_data[0];
  assign any_strobe = pin_strobe | register_strobe;
  assign any_cal = (pin_strobe & tc_cal) | (register_strobe & w_data[1]);

  always_ff @(posedge lite_clk) begin
    if (!crossing_live) begin
      strobe_toggle <= 1'b0;
      strobe_cal <= 1'b0;
    end else if (any_strobe) begin
      strobe_toggle <= ~strobe_toggle;
      strobe_cal <= any_cal;
    end
  end

  // Event samplers. An event is a toggle that differs from its sampled copy, so the counters
  // and IRQ_STATUS see it at the first lite_clk edge. Both are masked while either side is
  // down, because the core clears its toggles then and a clear is never an event.
  logic [EVENTS-1:0] event_toggle;
  logic [EVENTS-1:0] event_sampled;
  logic [EVENTS-1:0] event_seen;

  assign event_toggle[IRQ_FRAME] = frame_toggle;
  assign event_toggle[IRQ_OVERRUN] = overrun_toggle;
  assign event_toggle[IRQ_FRAMING] = framing_toggle[0];
  assign event_toggle[IRQ_TRACKER] = tracker_toggle;
  assign event_toggle[IRQ_TRUNCATED] = truncated_toggle;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      event_sampled <= '0;
    end else if (!crossing_live) begin
      event_sampled <= '0;
    end else begin
      event_sampled <= event_toggle;
    end
  end

  assign event_seen = crossing_live ? (event_toggle ^ event_sampled) : '0;

  // second framing toggle
  // Framing errors can come one a clk cycle, two in a lite_clk period, so each toggle carries every
  // other one and the counter can add two at an edge.
  logic framing_second_sampled;
  logic framing_second_seen;
  logic [EVENTS-1:0] event_hit;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      framing_second_sampled <= 1'b0;
    end else if (!crossing_live) begin
      framing_second_sampled <= 1'b0;
    end else begin
      framing_second_sampled <= framing_toggle[1];
    end
  end

  assign framing_second_seen = crossing_live & (framing_toggle[1] ^ framing_second_sampled);
  assign event_hit = event_seen | (EVENTS'(framing_second_seen) << IRQ_FRAMING);

  // event counters
  logic [15:0] frames;
  logic [15:0] overruns;
  logic [15:0] framing_errors;
  logic [15:0] tracker_updates;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      frames <= '0;
      overruns <= '0;
      framing_errors <= '0;
      tracker_updates <= '0;
    end else if (!core_alive) begin
      frames <= '0;
      overruns <= '0;
      framing_errors <= '0;
      tracker_updates <= '0;
    end else begin
      frames <= frames + 16'(event_seen[IRQ_FRAME]);
      overruns <= overruns + 16'(event_seen[IRQ_OVERRUN]);
      framing_errors <= framing_errors + 16'(event_seen[IRQ_FRAMING]) + 16'(framing_second_seen);
      tracker_updates <= tracker_updates + 16'(event_seen[IRQ_TRACKER]);
    end
  end

  // interrupt status and enable; an event beats a clear at the same edge
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_cleared;

  assign irq_cleared = write_irq_status ? w_data[EVENTS-1:0] : '0;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | event_hit;
      if (write_irq_enable) begin
        irq_enable <= w_data[EVENTS-1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read channel
  logic [9:0]  ar_word;
  logic [31:0] read_value;

  assign ar_word = s_axil_araddr[11:2];
  assign s_axil_arready = running & ~s_axil_rvalid;

  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {8'd0, 8'(SLOTS), 8'(GROUPS), 8'(LANES)};
      ADDR_CTRL: read_value = {31'd0, track_enable};
      ADDR_STATUS: read_value = {30'd0, bist_mode, ~core_alive};
      ADDR_IRQ_STATUS: read_value = 32'(irq_status);
      ADDR_IRQ_ENABLE: read_value = 32'(irq_enable);
      ADDR_LOOP_GAIN: read_value = 32'(loop_gain);
      ADDR_FRAMES: read_value = 32'(frames);
      ADDR_OVERRUNS: read_value = 32'(overruns);
      ADDR_FRAMING_ERRORS: read_value = 32'(framing_errors);
      ADDR_TRACKER_UPDATES: read_value = 32'(tracker_updates);
      default: read_value = '0;
    endcase
    for (int s = 0; s < SITES; s++) begin
      if ((ar_word == ADDR_SITE_PHASE + 10'(s)) && core_alive) begin
        read_value = 32'(site_phase[s]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (ar_word == ADDR_BEACON + 10'(c)) begin
        read_value = beacon[c];
      end
    end
  end

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= is_mapped(ar_word) ? read_value : '0;
      s_axil_rresp <= is_mapped(ar_word) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
