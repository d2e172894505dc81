// Clock switches in mid-stream on the layout netlist with annotated delays.
`timescale 1ns / 100fs

module switch_tb;

  import pdcch_tb_pkg::*;

  // SOURCES
  localparam real CORE_A_PERIOD = 1.0;
  localparam real CORE_B_PERIOD = 2.0;
  localparam real RX_A_PERIOD = 4.069;
  localparam real RX_B_PERIOD = 8.138;
  localparam real RING_PERIOD = 20.0;
  localparam int  WINDOW = 8;                  // W, cycles of the new clock
  localparam int  NEIGHBOR_STAGES = 2;         // as in the top-level testbench

  // PHASE BOUND
  // The bench's sources have exactly 50% duty cycle. The delay tolerance is the widest spread
  // between rise and fall delay from each source port to the gate output, from the SDF.
  localparam real DUTY_TOLERANCE_PS = 0.0;

  `include "gate_tolerance.svh"

  localparam real CORE_HALF_PS = 1000.0 * CORE_A_PERIOD / 2.0;
  localparam real RX_HALF_PS = 1000.0 * RX_A_PERIOD / 2.0;
  localparam real CORE_DELAY_TOLERANCE_PS =
    CORE_A_DISTORTION_PS > CORE_B_DISTORTION_PS ? CORE_A_DISTORTION_PS : CORE_B_DISTORTION_PS;
  localparam real RX_DELAY_TOLERANCE_PS =
    RX_A_DISTORTION_PS > RX_B_DISTORTION_PS ? RX_A_DISTORTION_PS : RX_B_DISTORTION_PS;
  localparam real CORE_BOUND_PS = CORE_HALF_PS - DUTY_TOLERANCE_PS - CORE_DELAY_TOLERANCE_PS;
  localparam real RX_BOUND_PS = RX_HALF_PS - DUTY_TOLERANCE_PS - RX_DELAY_TOLERANCE_PS;

  // LIMITS OF THE BENCH
  localparam real SETTLE_NS = 200.0;           // ten ring cycles, more than ten rx B cycles
  localparam real CORE_ACK_LIMIT_NS = 40.0;
  localparam real RX_ACK_LIMIT_NS = 150.0;
  localparam real DECODE_LIMIT_NS = 40000.0;
  localparam real RUN_LIMIT_NS = 120000.0;
  localparam int  RING_RETURN_LIMIT = 64;
  localparam int  REPORTED_FAULTS = 20;

  // SWITCHES
  // Each switch starts once the given share of the second CORESET has been handed over, with
  // a DCI of the first CORESET waiting on the DCI port. A DCI released at a switch's ack crosses
  // at the first edge after the windows.
  localparam int SWITCH_COUNT = 4;
  localparam int MUX_CORE = 0;
  localparam int MUX_RX = 1;
  localparam int SWITCH_MUX [SWITCH_COUNT] = '{MUX_CORE, MUX_RX, MUX_CORE, MUX_RX};
  localparam bit SWITCH_TO [SWITCH_COUNT] = '{1'b1, 1'b1, 1'b0, 1'b0};
  localparam bit SWITCH_RELEASE [SWITCH_COUNT] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam string MUX_NAME [2] = '{"core", "rx"};

  // PINS
  logic         clk_core_a = 1'b0;
  logic         clk_core_b = 1'b0;
  logic         clk_rx_a = 1'b0;
  logic         clk_rx_b = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_core_sel = 1'b0;
  logic         clk_rx_sel = 1'b0;
  logic         clk_core_ack;
  logic         clk_rx_ack;
  logic         rst_core_n = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [3:0]   ring_in = 4'h0;
  logic [3:0]   ring_out;
  logic [127:0] sym_data;
  logic         sym_valid;
  logic         sym_first;
  logic         sym_last;
  logic         sym_ready;
  logic [159:0] dci_data;
  logic         dci_valid;
  logic         dci_ready;
  logic         sleep_req;
  logic         sleep_wake;
  logic         slot_toggle = 1'b0;
  logic [4:0]   slot_number = 5'd0;
  logic [15:0]  scan_out;

  pdcch dut (
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .clk_rx_a     (clk_rx_a),
    .clk_rx_b     (clk_rx_b),
    .clk_ring     (clk_ring),
    .clk_scan     (1'b0),
    .clk_core_sel (clk_core_sel),
    .clk_rx_sel   (clk_rx_sel),
    .clk_core_ack (clk_core_ack),
    .clk_rx_ack   (clk_rx_ack),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_ready    (sym_ready),
    .dci_data     (dci_data),
    .dci_valid    (dci_valid),
    .dci_ready    (dci_ready),
    .sleep_req    (sleep_req),
    .sleep_wake   (sleep_wake),
    .slot_toggle  (slot_toggle),
    .slot_number  (slot_number),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  `include "switch_start.svh"

  // RUN STATE
  string corner;
  int    seed;
  int    faults = 0;
  bit    armed = 1'b0;
  bit    ports_checked = 1'b0;

  realtime switch_select [SWITCH_COUNT];
  realtime switch_ack [SWITCH_COUNT];
  realtime switch_end [SWITCH_COUNT];
  int      switch_first_beat [SWITCH_COUNT];

  task automatic fault(string message);
    faults++;
    if (faults <= REPORTED_FAULTS) begin
      $display("FAULT %0.3f ns %s", $realtime, message);
    end
  endtask

  // The run ends here on a stop that the bench can't recover from, which is always reported.
  task automatic abort(string message);
    faults++;
    $display("FAULT %0.3f ns %s", $realtime, message);
    finish_run();
  endtask

  // CLOCK SOURCES
  real phase [5];

  initial begin
    #0.01;
    #(phase[0]);
    forever begin
      clk_core_a = 1'b1;
      #(CORE_A_PERIOD / 2.0);
      clk_core_a = 1'b0;
      #(CORE_A_PERIOD / 2.0);
    end
  end

  initial begin
    #0.01;
    #(phase[1]);
    forever begin
      clk_core_b = 1'b1;
      #(CORE_B_PERIOD / 2.0);
      clk_core_b = 1'b0;
      #(CORE_B_PERIOD / 2.0);
    end
  end

  initial begin
    #0.01;
    #(phase[2]);
    forever begin
      clk_rx_a = 1'b1;
      #(RX_A_PERIOD / 2.0);
      clk_rx_a = 1'b0;
      #(RX_A_PERIOD / 2.0);
    end
  end

  initial begin
    #0.01;
    #(phase[3]);
    forever begin
      clk_rx_b = 1'b1;
      #(RX_B_PERIOD / 2.0);
      clk_rx_b = 1'b0;
      #(RX_B_PERIOD / 2.0);
    end
  end

  initial begin
    #0.01;
    #(phase[4]);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // NEIGHBOR CLOCK SWITCHES
  // The FFT and the DCI sink run from their own switches, which keep the same window.
  logic rx_clk;
  logic rx_hold;
  logic rx_on_b;
  logic core_clk;
  logic core_hold;
  logic core_on_b;

  pdcch_tb_switch rx_neighbor (
    .clk_a  (clk_rx_a),
    .clk_b  (clk_rx_b),
    .select (clk_rx_sel),
    .window (WINDOW),
    .stages (NEIGHBOR_STAGES),
    .clk    (rx_clk),
    .hold   (rx_hold),
    .on_b   (rx_on_b)
  );

  pdcch_tb_switch core_neighbor (
    .clk_a  (clk_core_a),
    .clk_b  (clk_core_b),
    .select (clk_core_sel),
    .window (WINDOW),
    .stages (NEIGHBOR_STAGES),
    .clk    (core_clk),
    .hold   (core_hold),
    .on_b   (core_on_b)
  );

  // GATE MONITOR
  // Every phase of each switch output is measured from the first edge after power-up has
  // settled to the last edge of the run. A phase that ends while a switch is under way counts
  // for that switch.
  wire core_gate = dut.\u_clock_reset.u_core_switch.u_gate.u_cell .Y;
  wire rx_gate = dut.\u_clock_reset.u_rx_switch.u_gate.u_cell .Y;
  wire core_gate_a = dut.\u_clock_reset.u_core_switch.u_gate.u_cell .A1;
  wire core_gate_b = dut.\u_clock_reset.u_core_switch.u_gate.u_cell .B1;
  wire core_enable_a = dut.\u_clock_reset.u_core_switch.u_gate.u_cell .A2;
  wire core_enable_b = dut.\u_clock_reset.u_core_switch.u_gate.u_cell .B2;
  wire rx_gate_a = dut.\u_clock_reset.u_rx_switch.u_gate.u_cell .A1;
  wire rx_gate_b = dut.\u_clock_reset.u_rx_switch.u_gate.u_cell .B1;
  wire rx_enable_a = dut.\u_clock_reset.u_rx_switch.u_gate.u_cell .A2;
  wire rx_enable_b = dut.\u_clock_reset.u_rx_switch.u_gate.u_cell .B2;

  real     bound_ps [2];
  realtime last_edge [2] = '{-1.0, -1.0};
  realtime first_edge [2];
  int      edges [2] = '{0, 0};
  real     shortest_high [2] = '{1.0e9, 1.0e9};
  real     shortest_low [2] = '{1.0e9, 1.0e9};
  int      short_phases [2] = '{0, 0};
  int      active_switch [2] = '{-1, -1};
  real     switch_high [SWITCH_COUNT];
  real     switch_low [SWITCH_COUNT];
  int      switch_phases [SWITCH_COUNT];
  int      enable_faults [2] = '{0, 0};

  task automatic gate_edge(int mux, logic value);
    realtime now;
    real     width;
    int      index;
    if (!armed) begin
      return;
    end
    now = $realtime;
    if ($isunknown(value)) begin
      fault($sformatf("%s gate output unknown", MUX_NAME[mux]));
      return;
    end
    if (edges[mux] == 0) begin
      first_edge[mux] = now;
    end else begin
      width = 1000.0 * (now - last_edge[mux]);
      if (value == 1'b0 && width < shortest_high[mux]) begin
        shortest_high[mux] = width;
      end
      if (value == 1'b1 && width < shortest_low[mux]) begin
        shortest_low[mux] = width;
      end
      index = active_switch[mux];
      if (index >= 0) begin
        switch_phases[index]++;
        if (value == 1'b0 && width < switch_high[index]) begin
          switch_high[index] = width;
        end
        if (value == 1'b1 && width < switch_low[index]) begin
          switch_low[index] = width;
        end
      end
      if (width < bound_ps[mux]) begin
        short_phases[mux]++;
        fault($sformatf("%s gate %s phase of %0.1f ps, bound %0.1f ps", MUX_NAME[mux],
                        value ? "low" : "high", width, bound_ps[mux]));
      end
    end
    edges[mux]++;
    last_edge[mux] = now;
  endtask

  always @(core_gate) gate_edge(MUX_CORE, core_gate);
  always @(rx_gate) gate_edge(MUX_RX, rx_gate);

  // An enable may change at the gate only while its own source is low there, and the two
  // enables are never high together. This names the cause of a short phase, and sees a runt
  // narrower than the gate's own delay, which the gate would swallow.
  task automatic enable_edge(int mux, string name, logic enable, logic source, logic other);
    if (!armed) begin
      return;
    end
    if ($isunknown(enable)) begin
      enable_faults[mux]++;
      fault($sformatf("%s enable %s unknown at the gate", MUX_NAME[mux], name));
    end else if (source !== 1'b0) begin
      enable_faults[mux]++;
      fault($sformatf("%s enable %s changed to %b with its source %b at the gate", MUX_NAME[mux],
                      name, enable, source));
    end
    if (enable === 1'b1 && other === 1'b1) begin
      enable_faults[mux]++;
      fault($sformatf("%s enables A and B high together", MUX_NAME[mux]));
    end
  endtask

  always @(core_enable_a) enable_edge(MUX_CORE, "A", core_enable_a, core_gate_a, core_enable_b);
  always @(core_enable_b) enable_edge(MUX_CORE, "B", core_enable_b, core_gate_b, core_enable_a);
  always @(rx_enable_a) enable_edge(MUX_RX, "A", rx_enable_a, rx_gate_a, rx_enable_b);
  always @(rx_enable_b) enable_edge(MUX_RX, "B", rx_enable_b, rx_gate_b, rx_enable_a);

  // FFT SOURCE
  // Beats are driven at the neighbor's falling edge and handed over at a rising edge where the
  // port shows valid and ready. The stream has no gaps of its own.
  localparam int MAX_CORESETS = 2;
  localparam int MAX_BEATS = 512;

  bit [129:0]   fft_queue[$];
  logic         fft_valid = 1'b0;
  logic [129:0] fft_beat = '0;
  int           coreset = -1;
  bit           in_coreset = 1'b0;
  int           beat_index = 0;
  realtime      last_handover = -1.0;
  bit [127:0]   sent_word [MAX_CORESETS][MAX_BEATS];
  realtime      sent_time [MAX_CORESETS][MAX_BEATS];
  int           sent_count [MAX_CORESETS] = '{0, 0};
  int           stored [MAX_CORESETS][MAX_BEATS][2];

  assign sym_valid = fft_valid & ~rx_hold;
  assign sym_first = fft_beat[129];
  assign sym_last = fft_beat[128];
  assign sym_data = fft_beat[127:0];

  initial begin
    forever begin
      @(posedge rx_clk);
      if (ports_checked && $isunknown(sym_ready)) begin
        fault("sym_ready unknown");
      end
      if (sym_valid && sym_ready === 1'b1) begin
        if (fft_beat[129] && !in_coreset) begin
          in_coreset = 1'b1;
          coreset++;
          beat_index = 0;
        end
        if (in_coreset && coreset < MAX_CORESETS && beat_index < MAX_BEATS) begin
          sent_word[coreset][beat_index] = fft_beat[127:0];
          sent_time[coreset][beat_index] = $realtime;
          beat_index++;
          sent_count[coreset] = beat_index;
        end else begin
          fault("beat handed over outside a CORESET the bench can follow");
        end
        if (fft_beat[128]) begin
          in_coreset = 1'b0;
        end
        last_handover = $realtime;
        void'(fft_queue.pop_front());
      end

      @(negedge rx_clk);
      if (fft_queue.size() != 0) begin
        fft_valid = 1'b1;
        fft_beat = fft_queue[0];
      end else begin
        fft_valid = 1'b0;
      end
    end
  end

  // SYMBOL BUFFER WRITES
  // Beat b of a CORESET is written at address b of the four banks of 128 words, antenna 0
  // from bits 63:0 and antenna 1 from bits 127:64, at the macros' write pins.
  task automatic buffer_write(int bank, int antenna, logic enable, logic [6:0] address,
                              logic [63:0] data, logic [63:0] mask);
    int index;
    if (!ports_checked) begin
      return;
    end
    if ($isunknown(enable)) begin
      fault($sformatf("write enable of bank %0d antenna %0d unknown", bank, antenna));
      return;
    end
    if (!enable) begin
      return;
    end
    index = 128 * bank + int'(address);
    if ($isunknown(address) || $isunknown(data) || mask !== '1) begin
      fault($sformatf("bank %0d antenna %0d write with address %h mask %h", bank, antenna,
                      address, mask));
    end else if (coreset < 0 || coreset >= MAX_CORESETS || index >= sent_count[coreset]) begin
      fault($sformatf("bank %0d antenna %0d wrote word %0d, which was not handed over", bank,
                      antenna, index));
    end else begin
      stored[coreset][index][antenna]++;
      if (data != sent_word[coreset][index][64 * antenna +: 64]) begin
        fault($sformatf("CORESET %0d word %0d antenna %0d stored as %h, sent %h", coreset, index,
                        antenna, data, sent_word[coreset][index][64 * antenna +: 64]));
        stored[coreset][index][antenna] += 1000;
      end else if (stored[coreset][index][antenna] > 1) begin
        fault($sformatf("CORESET %0d word %0d antenna %0d stored again", coreset, index,
                        antenna));
      end
    end
  endtask

  always @(posedge dut.\u_symbol_buffer.g_bank[0].u_antenna0.u_macro .wclk)
    buffer_write(0, 0, dut.\u_symbol_buffer.g_bank[0].u_antenna0.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna0.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna0.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna0.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[0].u_antenna1.u_macro .wclk)
    buffer_write(0, 1, dut.\u_symbol_buffer.g_bank[0].u_antenna1.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna1.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna1.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[0].u_antenna1.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[1].u_antenna0.u_macro .wclk)
    buffer_write(1, 0, dut.\u_symbol_buffer.g_bank[1].u_antenna0.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna0.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna0.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna0.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[1].u_antenna1.u_macro .wclk)
    buffer_write(1, 1, dut.\u_symbol_buffer.g_bank[1].u_antenna1.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna1.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna1.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[1].u_antenna1.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[2].u_antenna0.u_macro .wclk)
    buffer_write(2, 0, dut.\u_symbol_buffer.g_bank[2].u_antenna0.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna0.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna0.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna0.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[2].u_antenna1.u_macro .wclk)
    buffer_write(2, 1, dut.\u_symbol_buffer.g_bank[2].u_antenna1.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna1.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna1.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[2].u_antenna1.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[3].u_antenna0.u_macro .wclk)
    buffer_write(3, 0, dut.\u_symbol_buffer.g_bank[3].u_antenna0.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna0.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna0.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna0.u_macro .wmask_in);
  always @(posedge dut.\u_symbol_buffer.g_bank[3].u_antenna1.u_macro .wclk)
    buffer_write(3, 1, dut.\u_symbol_buffer.g_bank[3].u_antenna1.u_macro .wen_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna1.u_macro .waddr_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna1.u_macro .wdata_in,
                 dut.\u_symbol_buffer.g_bank[3].u_antenna1.u_macro .wmask_in);

  // DCI SINK
  // The sink takes words while its budget lasts: -1 takes every word, 0 stalls the port.
  bit [159:0] expected_dci[$];
  int         dcis_expected = 0;
  int         dcis_received = 0;
  int         take_budget = 0;
  logic       sink_ready = 1'b0;
  bit         waiting = 1'b0;
  bit [159:0] waiting_word;
  bit [159:0] pending_word [SWITCH_COUNT];
  int         crossings [SWITCH_COUNT];

  assign dci_ready = sink_ready & ~core_hold;

  initial begin
    forever begin
      @(posedge core_clk);
      if (ports_checked && $isunknown(dci_valid)) begin
        fault("dci_valid unknown");
      end
      if (dci_valid === 1'b1 && waiting && dci_data !== waiting_word) begin
        fault($sformatf("dci_data changed from %h to %h before it was taken", waiting_word,
                        dci_data));
      end
      if (dci_valid === 1'b1 && dci_ready) begin
        receive_dci(dci_data);
        waiting = 1'b0;
      end else if (dci_valid === 1'b1 && !waiting) begin
        waiting = 1'b1;
        waiting_word = dci_data;
      end

      @(negedge core_clk);
      sink_ready = take_budget != 0;
    end
  end

  task automatic receive_dci(bit [159:0] word);
    dcis_received++;
    if (take_budget > 0) begin
      take_budget--;
    end
    $display("DCI %0d at %0.3f ns: %h", dcis_received, $realtime, word);
    for (int index = 0; index < SWITCH_COUNT; index++) begin
      if (switch_select[index] > 0.0 && word == pending_word[index]) begin
        crossings[index]++;
      end
    end
    if (expected_dci.size() == 0) begin
      fault($sformatf("DCI %h not expected", word));
    end else if (word != expected_dci[0]) begin
      fault($sformatf("DCI %h, expected %h", word, expected_dci[0]));
    end else begin
      void'(expected_dci.pop_front());
    end
  endtask

  // RING MASTER
  // One node: a frame returns two ring cycles after it enters, as the node's answer.
  task automatic ring_transfer(bit [47:0] frame, output bit [47:0] answer);
    int cycles;
    fork
      for (int nibble = 0; nibble < 13; nibble++) begin
        @(negedge clk_ring);
        ring_in = nibble < 12 ? frame[47 - 4 * nibble -: 4] : 4'h0;
      end
      begin
        cycles = 0;
        do begin
          @(posedge clk_ring);
          cycles++;
        end while (ring_out === 4'h0 && cycles < RING_RETURN_LIMIT);
        answer[47:44] = ring_out;
        for (int nibble = 1; nibble < 12; nibble++) begin
          @(posedge clk_ring);
          answer[47 - 4 * nibble -: 4] = ring_out;
        end
      end
    join
    repeat (2) @(posedge clk_ring);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [47:0] answer;
    ring_transfer({4'h9, 4'h0, address, data}, answer);
    if (answer !== {4'hD, 4'h0, address, data}) begin
      abort($sformatf("ring write of %h to %h answered %h", data, address, answer));
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    bit [47:0] answer;
    ring_transfer({4'hA, 4'h0, address, 32'h0}, answer);
    if (answer[47:32] !== {4'hB, 4'h0, address}) begin
      abort($sformatf("ring read of %h answered %h", address, answer));
    end
    data = answer[31:0];
  endtask

  // CASE
  // The configuration and the first two slots of a case file: their beats and expected DCIs.
  // The case's own switches, stalls and waits are left out, because this bench places its own.
  case_line   lines[$];
  bit [7:0]   config_address[$];
  bit [31:0]  config_data[$];
  bit [129:0] slot_beats [MAX_CORESETS][$];
  bit [159:0] slot_dcis [MAX_CORESETS][$];
  int         slot_numbers [MAX_CORESETS];

  task automatic load_case(string path);
    string error;
    int    slot;
    error = read_case_file(path, lines);
    if (error != "") begin
      abort(error);
    end
    slot = -1;
    foreach (lines[index]) begin
      case (lines[index].word)
        "cfg": begin
          if (slot < 0) begin
            config_address.push_back(lines[index].field[0][7:0]);
            config_data.push_back(lines[index].field[1][31:0]);
          end
        end
        "slot": begin
          slot++;
          if (slot < MAX_CORESETS) begin
            slot_numbers[slot] = int'(lines[index].field[1][4:0]);
          end
        end
        "beat": begin
          if (slot >= 0 && slot < MAX_CORESETS) begin
            slot_beats[slot].push_back({lines[index].field[0][0], lines[index].field[1][0],
                                        lines[index].field[2][127:0]});
          end
        end
        "dci": begin
          if (slot >= 0 && slot < MAX_CORESETS) begin
            slot_dcis[slot].push_back(lines[index].field[0]);
          end
        end
        default: ;
      endcase
    end
    if (slot + 1 < MAX_CORESETS || config_address.size() == 0) begin
      abort($sformatf("case %s has no configuration or fewer than %0d slots", path,
                      MAX_CORESETS));
    end
    for (int index = 0; index < MAX_CORESETS; index++) begin
      if (slot_beats[index].size() == 0 || slot_dcis[index].size() < 2) begin
        abort($sformatf("slot %0d of case %s needs beats and at least two DCIs", index, path));
      end
    end
    $display("CASE %s: %0d settings, slots of %0d and %0d beats, %0d and %0d DCIs", path,
             config_address.size(), slot_beats[0].size(), slot_beats[1].size(),
             slot_dcis[0].size(), slot_dcis[1].size());
  endtask

  task automatic open_slot(int slot);
    slot_number = 5'(slot_numbers[slot]);
    slot_toggle = ~slot_toggle;
    for (int index = 0; index < slot_dcis[slot].size(); index++) begin
      expected_dci.push_back(slot_dcis[slot][index]);
      dcis_expected++;
    end
    for (int index = 0; index < slot_beats[slot].size(); index++) begin
      fft_queue.push_back(slot_beats[slot][index]);
    end
  endtask

  // SWITCH SEQUENCE
  function automatic real source_period(int mux, bit source);
    if (mux == MUX_CORE) begin
      return source ? CORE_B_PERIOD : CORE_A_PERIOD;
    end
    return source ? RX_B_PERIOD : RX_A_PERIOD;
  endfunction

  task automatic run_switch(int index);
    int      mux;
    bit      target;
    real     old_period;
    real     limit;
    realtime start;
    mux = SWITCH_MUX[index];
    target = SWITCH_TO[index];
    old_period = source_period(mux, !target);
    limit = mux == MUX_CORE ? CORE_ACK_LIMIT_NS : RX_ACK_LIMIT_NS;

    // Mid-stream with a DCI waiting
    if (dci_valid !== 1'b1 || take_budget != 0) begin
      fault($sformatf("switch %0d: no DCI waiting on the DCI port", index));
    end
    if (fft_queue.size() == 0 || $realtime - last_handover > 3.0 * RX_B_PERIOD) begin
      fault($sformatf("switch %0d: the symbol stream is not running", index));
    end
    pending_word[index] = dci_data;
    switch_first_beat[index] = beat_index;

    // The select changes at a drawn point of the old source's cycle.
    #($urandom_range(999) / 1000.0 * old_period);
    active_switch[mux] = index;
    switch_select[index] = $realtime;
    if (mux == MUX_CORE) begin
      clk_core_sel = target;
    end else begin
      clk_rx_sel = target;
    end
    start = $realtime;
    while ((mux == MUX_CORE ? clk_core_ack : clk_rx_ack) !== target) begin
      #(0.05);
      if ($realtime - start > limit) begin
        abort($sformatf("switch %0d: %s ack not %b %0.1f ns after the select", index,
                        MUX_NAME[mux], target, limit));
      end
    end
    switch_ack[index] = $realtime;
    if (SWITCH_RELEASE[index]) begin
      take_budget = 1;
    end

    // The window ends W - 2 new edges after the ack. Two more close the measured span.
    repeat (WINDOW) begin
      if (mux == MUX_CORE && target) @(posedge clk_core_b);
      else if (mux == MUX_CORE) @(posedge clk_core_a);
      else if (target) @(posedge clk_rx_b);
      else @(posedge clk_rx_a);
    end
    switch_end[index] = $realtime;
    active_switch[mux] = -1;
    $display("SWITCH %0d %s %s select %0.3f ns ack %0.3f ns span end %0.3f ns beat %0d DCI %h",
             index, MUX_NAME[mux], target ? "A->B" : "B->A", switch_select[index],
             switch_ack[index], switch_end[index], switch_first_beat[index],
             pending_word[index]);
  endtask

  // POWER-UP
  // Both sources of each switch run from time 0 with every reset pin low, until both acks
  // equal the select and the longest settling time has passed. Short pulses before that are
  // allowed, so the monitors start only then.
  task automatic power_up();
    realtime start;
    start_switches();
    start = $realtime;
    while (clk_core_ack !== 1'b0 || clk_rx_ack !== 1'b0 || $realtime < SETTLE_NS) begin
      #(1.0);
      if ($realtime - start > 20.0 * RX_ACK_LIMIT_NS) begin
        abort("switches did not reach source A after power-up");
      end
    end
    armed = 1'b1;
    $display("SETTLED at %0.3f ns", $realtime);

    @(posedge clk_ring);
    #(0.37 * RING_PERIOD);
    rst_ring_n = 1'b1;
    @(posedge rx_clk);
    #(0.45 * RX_A_PERIOD);
    rst_rx_n = 1'b1;
    @(posedge core_clk);
    #(0.55 * CORE_A_PERIOD);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ports_checked = 1'b1;
  endtask

  // The decode of a slot is done once STAT_VERDICT shows its passed candidates.
  task automatic wait_verdict(int passed);
    bit [31:0] value;
    realtime   start;
    start = $realtime;
    do begin
      #(500.0);
      ring_read(8'h12, value);
      if ($realtime - start > DECODE_LIMIT_NS) begin
        abort($sformatf("STAT_VERDICT %h after %0.0f ns, %0d passed candidates expected", value,
                        DECODE_LIMIT_NS, passed));
      end
    end while (int'(value[23:16]) != passed);
    $display("VERDICT %h at %0.3f ns", value, $realtime);
  endtask

  // MAIN
  initial begin
    string     case_path;
    bit [31:0] value;
    realtime   start;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "unnamed";
    end
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/windows.txt";
    end
    phase[0] = $urandom(seed) % 1000 / 1000.0 * CORE_A_PERIOD;
    phase[1] = $urandom % 1000 / 1000.0 * CORE_B_PERIOD;
    phase[2] = $urandom % 1000 / 1000.0 * RX_A_PERIOD;
    phase[3] = $urandom % 1000 / 1000.0 * RX_B_PERIOD;
    phase[4] = $urandom % 1000 / 1000.0 * RING_PERIOD;
    for (int index = 0; index < SWITCH_FLOP_COUNT; index++) begin
      switch_start[index] = $urandom % 2;
    end
    for (int index = 0; index < SWITCH_COUNT; index++) begin
      switch_select[index] = -1.0;
      switch_high[index] = 1.0e9;
      switch_low[index] = 1.0e9;
      switch_phases[index] = 0;
      crossings[index] = 0;
    end
    bound_ps[MUX_CORE] = CORE_BOUND_PS;
    bound_ps[MUX_RX] = RX_BOUND_PS;
    $display("RUN corner %s seed %0d", corner, seed);
    $display("BOUND core half_period %0.1f ps duty_tolerance %0.1f ps delay_tolerance %0.1f ps bound %0.1f ps",
             CORE_HALF_PS, DUTY_TOLERANCE_PS, CORE_DELAY_TOLERANCE_PS, CORE_BOUND_PS);
    $display("BOUND rx half_period %0.1f ps duty_tolerance %0.1f ps delay_tolerance %0.1f ps bound %0.1f ps",
             RX_HALF_PS, DUTY_TOLERANCE_PS, RX_DELAY_TOLERANCE_PS, RX_BOUND_PS);
    load_case(case_path);

    power_up();
    foreach (config_address[index]) begin
      ring_write(config_address[index], config_data[index]);
    end
    ring_read(8'h00, value);
    if (value != 32'h5044_4343) begin
      abort($sformatf("ID reads %h", value));
    end
    #(1000.0);

    // First CORESET, decoded with the DCI port stalled
    open_slot(0);
    wait_verdict(slot_dcis[0].size());
    if (dci_valid !== 1'b1) begin
      abort("no DCI waiting after the first CORESET");
    end

    // Second CORESET, with the switches in its stream
    open_slot(1);
    for (int index = 0; index < SWITCH_COUNT; index++) begin
      while (coreset != 1 || beat_index < slot_beats[1].size() * (index + 1) / (SWITCH_COUNT + 1)) begin
        @(posedge rx_clk);
      end
      run_switch(index);
    end
    while (fft_queue.size() != 0) begin
      @(posedge rx_clk);
    end
    $display("STREAM ended at %0.3f ns", $realtime);

    // Every DCI of both slots, then the block's own count of words taken
    take_budget = -1;
    start = $realtime;
    while (expected_dci.size() != 0) begin
      @(posedge core_clk);
      if ($realtime - start > DECODE_LIMIT_NS) begin
        abort($sformatf("%0d DCIs missing %0.0f ns after the stream", expected_dci.size(),
                        DECODE_LIMIT_NS));
      end
    end
    #(500.0);
    ring_read(8'h11, value);
    $display("STAT_DCI %0d", value);
    if (value != dcis_received) begin
      fault($sformatf("STAT_DCI reads %0d, the sink took %0d", value, dcis_received));
    end
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    abort($sformatf("run limit of %0.0f ns reached", RUN_LIMIT_NS));
  end

  // RESULT
  function automatic int stored_once(int set, int first, int last);
    int count = 0;
    for (int index = first; index < last; index++) begin
      count += stored[set][index][0] == 1 && stored[set][index][1] == 1;
    end
    return count;
  endfunction

  task automatic finish_run();
    int words_sent;
    int words_stored;
    int last;
    int mux;
    for (int set = 0; set < MAX_CORESETS; set++) begin
      $display("WORDS coreset %0d sent %0d stored_once %0d", set, sent_count[set],
               stored_once(set, 0, sent_count[set]));
      if (sent_count[set] != 0 && stored_once(set, 0, sent_count[set]) != sent_count[set]) begin
        fault($sformatf("CORESET %0d: %0d of %0d words stored exactly once", set,
                        stored_once(set, 0, sent_count[set]), sent_count[set]));
      end
    end
    for (int index = 0; index < SWITCH_COUNT; index++) begin
      if (switch_select[index] < 0.0) begin
        continue;
      end
      mux = SWITCH_MUX[index];
      last = index + 1 < SWITCH_COUNT && switch_select[index + 1] >= 0.0
             ? switch_first_beat[index + 1] : sent_count[1];
      words_sent = last - switch_first_beat[index];
      words_stored = stored_once(1, switch_first_beat[index], last);
      $display("RESULT %s %s high %0.1f ps low %0.1f ps bound %0.1f ps phases %0d words %0d stored %0d dci %h crossings %0d",
               MUX_NAME[mux], SWITCH_TO[index] ? "A->B" : "B->A", switch_high[index],
               switch_low[index], bound_ps[mux], switch_phases[index], words_sent, words_stored,
               pending_word[index], crossings[index]);
      if (crossings[index] != 1) begin
        fault($sformatf("DCI %h waiting at switch %0d crossed %0d times", pending_word[index],
                        index, crossings[index]));
      end
    end
    for (mux = 0; mux < 2; mux++) begin
      $display("GATE %s edges %0d from %0.3f ns to %0.3f ns shortest high %0.1f ps low %0.1f ps bound %0.1f ps short %0d enable_faults %0d",
               MUX_NAME[mux], edges[mux], first_edge[mux], last_edge[mux], shortest_high[mux],
               shortest_low[mux], bound_ps[mux], short_phases[mux], enable_faults[mux]);
    end
    if (expected_dci.size() != 0) begin
      fault($sformatf("%0d expected DCIs never arrived", expected_dci.size()));
    end
    $display("TOTAL words %0d stored %0d dcis_expected %0d dcis_received %0d faults %0d",
             sent_count[0] + sent_count[1], stored_once(0, 0, sent_count[0])
             + stored_once(1, 0, sent_count[1]), dcis_expected, dcis_received, faults);
    if (faults != 0) begin
      $display("FAIL switch_sim corner %s faults %0d", corner, faults);
      $fatal(1, "switch simulation failed");
    end
    $display("PASS switch_sim corner %s", corner);
    $finish;
  endtask

endmodule
