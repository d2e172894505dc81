`timescale 1ns/1ps

module pdcch_tb;

  import pdcch_tb_pkg::*;

  // FIGURES OF THE INTERFACE
  localparam int      SWITCH_WINDOW = 8;           // W, cycles of the new clock
  localparam real     WAKE_EARLIEST_NS = 4.0;      // after the wake time
  localparam real     WAKE_LATEST_NS = 13.0;
  localparam real     WAKE_SWITCH_NS = 12.0;       // extra per core switch in the slot
  localparam int      BOUNDARY_CYCLES = 4;         // toggle change to outputs ending the slot
  localparam real     EMPTY_VERDICT_FIRST = 5.0;   // toggle change to sleep_req, block disabled
  localparam real     EMPTY_VERDICT_LAST = 7.0;
  localparam int      VERDICT_LIMIT_CYCLES = 32000;
  localparam int      SLEEP_LATENCY_CYCLES = 2;    // last CRC result to sleep_req
  localparam int      RING_DELAY = 2;              // ring cycles through the node
  localparam real     WRITE_TO_BOUNDARY_NS = 200.0;
  localparam int      CORE_RESET_READY_CYCLES = 64;
  localparam int      RELEASE_READY_CYCLES = 6;    // sym_ready low after the buffer release

  // LIMITS OF THE TESTBENCH
  localparam real     CORE_ACK_LIMIT_NS = 40.0;    // about twice the slowest switch
  localparam real     RX_ACK_LIMIT_NS = 150.0;
  localparam real     SWITCH_QUIET_NS = 300.0;     // a port may pause this long after a select change
  localparam int      RING_RETURN_LIMIT = 64;
  localparam int      FRONT_LIMIT_CYCLES = 1000;   // last beat to the first candidate's decode
  localparam realtime STALL_LIMIT_NS = 400000.0;

  // CLOCK PERIODS
  real core_a_period = 1.0;
  real core_b_period = 2.0;
  real rx_a_period = 4.069;
  real rx_b_period = 8.138;
  real ring_period = 20.0;
  real scan_period = 10.0;

  // PORTS
  logic         clk_core_a = 1'b0;
  logic         clk_core_b = 1'b0;
  logic         clk_rx_a = 1'b0;
  logic         clk_rx_b = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_scan = 1'b0;
  logic         clk_core_sel = 1'b0;
  logic         clk_rx_sel = 1'b0;
  logic         clk_core_ack;
  logic         clk_rx_ack;
  logic         rst_core_n = 1'b1;
  logic         rst_rx_n = 1'b1;
  logic         rst_ring_n = 1'b1;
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  pdcch dut (
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .clk_rx_a     (clk_rx_a),
    .clk_rx_b     (clk_rx_b),
    .clk_ring     (clk_ring),
    .clk_scan     (clk_scan),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string    test_name;
  string    case_path;
  case_line lines[$];
  bit       failed = 1'b0;
  realtime  progress_time = 0.0;
  realtime  stall_limit = STALL_LIMIT_NS;
  bit       checks_core = 1'b0;
  bit       checks_rx = 1'b0;
  bit       checks_ring = 1'b0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns (test %s)", message, $realtime, test_name);
      $finish;
    end

    // The calling process must not run on to a later check or to the pass line.
    forever begin
      #(1000.0);
    end
  endtask

  function automatic void progress();
    progress_time = $realtime;
  endfunction

  // CLOCK SOURCES
  // Each source keeps its own period and phase, and stays low while its run flag is clear.
  bit core_a_run = 1'b1;
  bit core_b_run = 1'b1;
  bit rx_a_run = 1'b1;
  bit rx_b_run = 1'b1;
  bit ring_run = 1'b1;
  bit scan_run = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_a_period = period;
    end
  end

  initial begin
    #0.1;
    forever begin
      #(core_a_period / 2.0);
      clk_core_a = core_a_run ? ~clk_core_a : 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(core_b_period / 2.0);
      clk_core_b = core_b_run ? ~clk_core_b : 1'b0;
    end
  end

  initial begin
    #1.13;
    forever begin
      #(rx_a_period / 2.0);
      clk_rx_a = rx_a_run ? ~clk_rx_a : 1'b0;
    end
  end

  initial begin
    #2.71;
    forever begin
      #(rx_b_period / 2.0);
      clk_rx_b = rx_b_run ? ~clk_rx_b : 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0);
      clk_ring = ring_run ? ~clk_ring : 1'b0;
    end
  end

  initial begin
    #0.9;
    forever begin
      #(scan_period / 2.0);
      clk_scan = scan_run ? ~clk_scan : 1'b0;
    end
  end

  // NEIGHBOR CLOCK SWITCHES
  // A window offset moves the neighbor's whole window by changing its select synchronizer depth,
  // which is three stages as in the block.
  localparam int NEIGHBOR_STAGES = 2;

  int   rx_stages = NEIGHBOR_STAGES;
  int   core_stages = NEIGHBOR_STAGES;
  logic rx_clk;
  logic rx_hold;
  logic rx_on_b;
  logic core_clk;
  logic core_hold;
  logic core_on_b;

  pdcch_tb_switch rx_neighbor (
    .clk_a        (clk_rx_a),
    .clk_b        (clk_rx_b),
    .select       (clk_rx_sel),
    .window       (SWITCH_WINDOW),
    .stages       (rx_stages),
    .clk          (rx_clk),
    .hold         (rx_hold),
    .on_b         (rx_on_b)
  );

  pdcch_tb_switch core_neighbor (
    .clk_a        (clk_core_a),
    .clk_b        (clk_core_b),
    .select       (clk_core_sel),
    .window       (SWITCH_WINDOW),
    .stages       (core_stages),
    .clk          (core_clk),
    .hold         (core_hold),
    .on_b         (core_on_b)
  );

  function automatic real rx_period_now();
    return rx_on_b ? rx_b_period : rx_a_period;
  endfunction

  function automatic real core_period_now();
    return core_on_b ? core_b_period : core_a_period;
  endfunction

  // SELECT CHANGES
  realtime core_select_time = -1.0e9;
  realtime rx_select_time = -1.0e9;
  int      core_switches_in_slot = 0;

  always @(clk_core_sel) begin
    core_select_time = $realtime;
    core_switches_in_slot++;
  end

  always @(clk_rx_sel) rx_select_time = $realtime;

  // RESTING SOURCES
  // The source that a switch does not use rests once the ack has settled, as the clock rules
  // allow, which saves simulation time. A switch directive wakes it first.
  bit rest_allowed = 1'b0;
  bit rx_stopped = 1'b0;
  bit core_stopped = 1'b0;

  initial begin
    forever begin
      #(500.0);
      if (rest_allowed && clk_core_ack == clk_core_sel && $realtime - core_select_time > 500.0) begin
        core_a_run = ~clk_core_sel;
        core_b_run = clk_core_sel;
      end
      if (rest_allowed && !rx_stopped && clk_rx_ack == clk_rx_sel
          && $realtime - rx_select_time > 500.0) begin
        rx_a_run = ~clk_rx_sel;
        rx_b_run = clk_rx_sel;
      end
    end
  end

  task automatic wake_sources(string domain);
    if (domain == "core" && !(core_a_run && core_b_run)) begin
      core_select_time = $realtime;
      core_a_run = 1'b1;
      core_b_run = 1'b1;
      #(20.0 * core_b_period);
    end
    if (domain == "rx" && !(rx_a_run && rx_b_run)) begin
      rx_select_time = $realtime;
      rx_a_run = 1'b1;
      rx_b_run = 1'b1;
      #(10.0 * rx_b_period);
    end
  endtask

  // FFT SOURCE
  // Beats are driven on the neighbor's falling edge, and a beat is handed over at a rising edge
  // where the port shows valid and ready. After a reset with no CORESET beat to follow, a spare
  // beat without sym_first is offered, which the block must take and discard as soon as the port
  // opens.
  localparam bit [129:0] SPARE_BEAT = {2'b00, {16{8'hA5}}};

  bit [129:0]   fft_queue[$];
  logic         fft_valid = 1'b0;
  logic [129:0] fft_beat = '0;
  bit           spare_pending = 1'b0;
  bit           spare_offered = 1'b0;
  int           fft_gap_percent = 0;
  int           beats_handed = 0;
  int           coreset_beats = 0;
  bit           in_coreset = 1'b0;
  realtime      last_beat_time = -1.0;
  int           closed_edges = 0;
  realtime      core_reset_start = 1.0e12;
  realtime      core_reset_end = -1.0e12;

  assign sym_valid = fft_valid & ~rx_hold;
  assign sym_first = fft_beat[129];
  assign sym_last = fft_beat[128];
  assign sym_data = fft_beat[127:0];

  initial begin
    forever begin
      @(posedge rx_clk);

      // The symbol port stays closed while the core is in reset as seen from rx, and for 64 core
      // cycles after it.
      if (checks_rx && sym_ready && $realtime > core_reset_start + 4.0 * rx_period_now()
          && $realtime < core_reset_end + CORE_RESET_READY_CYCLES * core_period_now()) begin
        fail("sym_ready high around a core reset");
      end

      // The beat with sym_last closes the CORESET, and the buffer is released no earlier.
      if (closed_edges > 0) begin
        if (sym_ready) begin
          fail("sym_ready high just after the beat with sym_last");
        end
        closed_edges--;
      end

      if (sym_valid && sym_ready && !checks_rx) begin
        fail("beat handed over before the rx reset had acted");
      end
      if (sym_valid && sym_ready && spare_offered) begin
        spare_offered = 1'b0;
        spare_pending = 1'b0;
        progress();
      end else if (sym_valid && sym_ready) begin
        if (fft_beat[129] && !in_coreset) begin
          in_coreset = 1'b1;
          coreset_beats = 0;
        end
        coreset_beats++;
        beats_handed++;
        if (fft_beat[128] && in_coreset) begin
          in_coreset = 1'b0;
          last_beat_time = $realtime;
          closed_edges = RELEASE_READY_CYCLES;
        end
        void'(fft_queue.pop_front());
        progress();
      end

      @(negedge rx_clk);
      if (spare_offered) begin
        fft_valid = 1'b1;
      end else if (fft_queue.size() != 0 && $urandom_range(99) >= fft_gap_percent) begin
        fft_valid = 1'b1;
        fft_beat = fft_queue[0];
      end else if (fft_queue.size() == 0 && spare_pending && !in_coreset) begin
        spare_offered = 1'b1;
        fft_valid = 1'b1;
        fft_beat = SPARE_BEAT;
      end else begin
        fft_valid = 1'b0;
      end
    end
  end

  task automatic wait_beats_handed();
    while (fft_queue.size() != 0) begin
      @(posedge rx_clk);
    end
  endtask

  // DCI SINK
  bit [159:0] expected_dci[$];
  int         expected_line[$];
  int         dcis_received = 0;
  logic       sink_ready = 1'b0;
  realtime    stall_until = 0.0;
  int         ready_percent = 100;
  bit         offered = 1'b0;
  bit [159:0] offered_data;
  realtime    offered_time;
  realtime    core_reset_time = -1.0e9;

  assign dci_ready = sink_ready & ~core_hold;

  initial begin
    forever begin
      @(posedge core_clk);
      if (checks_core && rst_core_n) begin

        // Offered word
        // Once raised, a word stays until taken, except in a switch window or a core reset.
        if (offered && !dci_valid && core_reset_time < offered_time
            && $realtime - core_select_time > SWITCH_QUIET_NS) begin
          fail($sformatf("dci_valid fell without the word %h being taken", offered_data));
        end
        if (offered && dci_valid && core_reset_time < offered_time
            && dci_data != offered_data) begin
          fail($sformatf("dci_data changed before it was taken: %h then %h", offered_data,
                         dci_data));
        end

        if (dci_valid && dci_ready) begin
          receive_dci(dci_data);
          offered = 1'b0;
        end else if (dci_valid && !offered) begin
          offered = 1'b1;
          offered_data = dci_data;
          offered_time = $realtime;
        end
      end

      @(negedge core_clk);
      sink_ready = checks_core && $realtime >= stall_until && $urandom_range(99) < ready_percent;
    end
  end

  task automatic receive_dci(bit [159:0] word);
    dcis_received++;
    progress();
    if (expected_dci.size() == 0) begin
      fail($sformatf("DCI %0d not expected: %h", dcis_received, word));
    end else if (word != expected_dci[0]) begin
      fail($sformatf("DCI %0d is %h, expected %h (case line %0d)", dcis_received, word,
                     expected_dci[0], expected_line[0]));
    end else begin
      void'(expected_dci.pop_front());
      void'(expected_line.pop_front());
    end
  endtask

  // RING MASTER
  // A one-node ring: every frame sent comes back after the node's delay.
  bit [47:0] ring_returned[$];
  int        ring_return_cycle[$];
  bit [47:0] ring_collect;
  int        ring_count = 0;
  int        ring_cycle = 0;
  int        ring_sent_cycle;
  realtime   last_write_time = -1.0e9;
  bit        ring_busy = 1'b0;
  bit        ring_node_ready = 1'b0;

  initial begin
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      if (!checks_ring || !rst_ring_n) begin
        ring_count = 0;
      end else if (ring_count == 0) begin
        if (ring_out != 4'h0) begin
          ring_collect = {ring_out, 44'h0};
          ring_count = 1;
          ring_return_cycle.push_back(ring_cycle);
        end
      end else begin
        ring_collect[47 - 4 * ring_count -: 4] = ring_out;
        ring_count++;
        if (ring_count == 12) begin
          ring_returned.push_back(ring_collect);
          ring_count = 0;
        end
      end
    end
  end

  // The ring stays idle while the node is in reset and until its own reset has ended.
  task automatic ring_send(bit [47:0] frame);
    while (!ring_node_ready) begin
      @(posedge clk_ring);
    end
    for (int nibble = 0; nibble < 12; nibble++) begin
      @(negedge clk_ring);
      ring_in = frame[47 - 4 * nibble -: 4];
      if (nibble == 0) begin
        ring_sent_cycle = ring_cycle;
      end
    end
    if (frame[47:44] == 4'h9) begin
      last_write_time = $realtime;
    end
    @(negedge clk_ring);
    ring_in = 4'h0;
  endtask

  // The command nibble is driven in one cycle, sampled by the node at the next rising edge, and
  // seen by the master the node's delay after that edge.
  task automatic ring_receive(output bit [47:0] frame);
    int cycles;
    int delay;
    cycles = 0;
    while (ring_returned.size() == 0) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > RING_RETURN_LIMIT) begin
        fail($sformatf("ring frame sent in ring cycle %0d did not return", ring_sent_cycle));
      end
    end
    frame = ring_returned.pop_front();
    delay = ring_return_cycle.pop_front() - ring_sent_cycle - 1;
    if (delay != RING_DELAY) begin
      fail($sformatf("ring frame %h returned after %0d ring cycles", frame, delay));
    end
    progress();
  endtask

  task automatic ring_take();
    while (ring_busy) begin
      @(posedge clk_ring);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [47:0] frame;
    ring_take();
    ring_send({4'h9, 4'h0, address, data});
    ring_receive(frame);
    if (frame != {4'hD, 4'h0, address, data}) begin
      fail($sformatf("ring write of %h to %h returned frame %h", data, address, frame));
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] data);
    bit [47:0] frame;
    ring_take();
    ring_send({4'hA, 4'h0, address, 32'h0});
    ring_receive(frame);
    if (frame[47:32] != {4'hB, 4'h0, address}) begin
      fail($sformatf("ring read of %h returned frame %h", address, frame));
    end
    data = frame[31:0];
    ring_busy = 1'b0;
  endtask

  task automatic ring_exchange(bit [47:0] sent, output bit [47:0] returned);
    ring_take();
    ring_send(sent);
    ring_receive(returned);
    ring_busy = 1'b0;
  endtask

  // Framing rules that need no case line, checked once after power-up with the registers at their
  // reset values.
  task automatic ring_probe();
    bit [47:0] frame;
    bit [31:0] value;

    // Identity and undefined addresses
    ring_read(8'h00, value);
    if (value != 32'h5044_4343) begin
      fail($sformatf("ID reads %h", value));
    end
    ring_write(8'h00, 32'h1234_5678);
    ring_write(8'h3F, 32'hA5A5_5A5A);
    ring_read(8'h3F, value);
    if (value != 32'h0) begin
      fail($sformatf("undefined address 3F reads %h", value));
    end
    ring_read(8'h00, value);
    if (value != 32'h5044_4343) begin
      fail($sformatf("ID reads %h after a write", value));
    end

    // A frame for the next node is forwarded with its hop count one less
    ring_exchange({4'h9, 4'h1, 8'h08, 32'h0001_2345}, frame);
    if (frame != {4'h9, 4'h0, 8'h08, 32'h0001_2345}) begin
      fail($sformatf("write frame with hop count 1 returned as %h", frame));
    end
    ring_read(8'h08, value);
    if (value != 32'h0) begin
      fail($sformatf("SLEEP reads %h after a write meant for the next node", value));
    end

    // Other commands pass unchanged
    ring_exchange({4'hD, 4'h0, 8'h01, 32'hFFFF_FFFF}, frame);
    if (frame != {4'hD, 4'h0, 8'h01, 32'hFFFF_FFFF}) begin
      fail($sformatf("frame with command D returned as %h", frame));
    end

    // Undefined bits read as 0
    ring_write(8'h08, 32'hFFFF_FFFF);
    ring_read(8'h08, value);
    if (value != 32'h000F_FFFF) begin
      fail($sformatf("SLEEP reads %h after writing all ones", value));
    end
    ring_write(8'h08, 32'h0);
  endtask

  // PORT RULES IN RESET
  // Handshake and sleep outputs fall with the reset pin, so they are checked just after each
  // assertion and at every edge while the pin is low.
  always @(negedge rst_rx_n) begin
    #0.01;
    if (checks_rx && sym_ready) begin
      fail("sym_ready high with rst_rx_n asserted");
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    #0.01;
    if (checks_core && (dci_valid || sleep_req || sleep_wake)) begin
      fail("dci_valid, sleep_req or sleep_wake high with rst_core_n asserted");
    end
  end

  always @(negedge rst_ring_n) begin
    #0.01;
    if (checks_ring && ring_out != 4'h0) begin
      fail("ring_out not idle with rst_ring_n asserted");
    end
  end

  always @(posedge clk_rx_a or posedge clk_rx_b) begin
    if (checks_rx && !rst_rx_n && sym_ready) begin
      fail("sym_ready high at an rx edge with rst_rx_n asserted");
    end
  end

  always @(posedge clk_core_a or posedge clk_core_b) begin
    if (checks_core && !rst_core_n && (dci_valid || sleep_req || sleep_wake)) begin
      fail("core outputs active at a core edge with rst_core_n asserted");
    end
  end

  always @(posedge clk_ring) begin
    if (checks_ring && !rst_ring_n && ring_out != 4'h0) begin
      fail("ring_out active at a ring edge with rst_ring_n asserted");
    end
  end

  // SWITCH ACKNOWLEDGES
  always @(posedge clk_core_a or posedge clk_core_b) begin
    if (checks_core && !core_stopped && clk_core_ack != clk_core_sel
        && $realtime - core_select_time > CORE_ACK_LIMIT_NS) begin
      fail($sformatf("clk_core_ack is %b %0.1f ns after clk_core_sel became %b", clk_core_ack,
                     $realtime - core_select_time, clk_core_sel));
    end
  end

  always @(posedge clk_rx_a or posedge clk_rx_b) begin
    if (checks_rx && !rx_stopped && clk_rx_ack != clk_rx_sel
        && $realtime - rx_select_time > RX_ACK_LIMIT_NS) begin
      fail($sformatf("clk_rx_ack is %b %0.1f ns after clk_rx_sel became %b", clk_rx_ack,
                     $realtime - rx_select_time, clk_rx_sel));
    end
  end

  // SWITCH DURATION
  // From a settled switch the token passes through both chains before the new source runs, so
  // the ack moves no sooner than 4 old and 3.5 new periods after the select. A chain that starts
  // its source before it holds the token acknowledges early.
  localparam real SETTLED_SWITCH_NS = 150.0;

  bit      core_switch_settled = 1'b0;
  bit      rx_switch_settled = 1'b0;
  realtime core_select_change = -1.0e9;
  realtime rx_select_change = -1.0e9;

  function automatic real earliest_ack_ns(real old_period, real new_period);
    return 4.0 * old_period + 3.5 * new_period - 0.01;
  endfunction

  always @(clk_core_sel) begin
    core_switch_settled = clk_core_ack === !clk_core_sel
                          && $realtime - core_select_change > SETTLED_SWITCH_NS;
    core_select_change = $realtime;
  end

  always @(clk_rx_sel) begin
    rx_switch_settled = clk_rx_ack === !clk_rx_sel
                        && $realtime - rx_select_change > SETTLED_SWITCH_NS;
    rx_select_change = $realtime;
  end

  always @(clk_core_ack) begin
    if (checks_core && core_switch_settled && clk_core_ack == clk_core_sel
        && $realtime - core_select_change
           < (clk_core_sel ? earliest_ack_ns(core_a_period, core_b_period)
                           : earliest_ack_ns(core_b_period, core_a_period))) begin
      fail($sformatf("clk_core_ack became %b only %0.2f ns after clk_core_sel", clk_core_ack,
                     $realtime - core_select_change));
    end
  end

  always @(clk_rx_ack) begin
    if (checks_rx && rx_switch_settled && clk_rx_ack == clk_rx_sel
        && $realtime - rx_select_change
           < (clk_rx_sel ? earliest_ack_ns(rx_a_period, rx_b_period)
                         : earliest_ack_ns(rx_b_period, rx_a_period))) begin
      fail($sformatf("clk_rx_ack became %b only %0.2f ns after clk_rx_sel", clk_rx_ack,
                     $realtime - rx_select_change));
    end
  end

  // SWITCH WINDOWS
  // The ack changes at the second rising edge of the new source, and the first W edges see the
  // window, so the ports stay closed for W - 2 more edges.
  localparam int WINDOW_AFTER_ACK = SWITCH_WINDOW - 2;

  always @(clk_rx_ack) begin
    if (checks_rx && clk_rx_ack == clk_rx_sel) begin
      for (int edge_count = 0; edge_count < WINDOW_AFTER_ACK; edge_count++) begin
        if (clk_rx_ack) begin
          @(posedge clk_rx_b);
        end else begin
          @(posedge clk_rx_a);
        end
        if (sym_ready) begin
          fail($sformatf("sym_ready high %0d rx cycles after clk_rx_ack changed", edge_count + 1));
        end
      end
    end
  end

  always @(clk_core_ack) begin
    if (checks_core && clk_core_ack == clk_core_sel) begin
      for (int edge_count = 0; edge_count < WINDOW_AFTER_ACK; edge_count++) begin
        if (clk_core_ack) begin
          @(posedge clk_core_b);
        end else begin
          @(posedge clk_core_a);
        end
        if (dci_valid) begin
          fail($sformatf("dci_valid high %0d core cycles after clk_core_ack changed",
                         edge_count + 1));
        end
      end
    end
  end

  // SLEEP MONITOR
  int      sleep_rises = 0;
  int      wake_rises = 0;
  realtime sleep_time = 0.0;
  realtime sleep_fall_time = 0.0;
  realtime wake_time = 0.0;

  always @(posedge sleep_req) begin
    if (checks_core) begin
      sleep_rises++;
      sleep_time = $realtime;
      progress();
    end
  end

  always @(negedge sleep_req) sleep_fall_time = $realtime;

  always @(posedge sleep_wake) begin
    if (checks_core) begin
      wake_rises++;
      wake_time = $realtime;
      progress();
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #(10000.0);
      if ($realtime - progress_time > stall_limit) begin
        fail($sformatf("watchdog, no progress for %0.0f ns", $realtime - progress_time));
      end
    end
  end

  // SLOT STATE
  bit      slot_open = 1'b0;
  int      slot_index;
  int      slot_line;
  realtime slot_start;
  longint  slot_length;
  int      slot_verdict;
  longint  slot_wake;
  longint  slot_cycles;
  int      worst_verdict_cycles = -1;
  int      worst_decode512_cycles = 0;
  int      slots_checked = 0;

  // Checks the slot that has just ended, at the next boundary or at the end of the run.
  task automatic close_slot();
    real    cycles;
    real    earliest;
    real    latest;
    real    wake_ns;

    if (!slot_open) begin
      return;
    end
    slot_open = 1'b0;
    slots_checked++;

    // Verdict
    // A slot without a CORESET has its verdict a few cycles after the boundary, which happens
    // when the block is not enabled.
    if (slot_verdict == 1 && last_beat_time < slot_start) begin
      if (sleep_rises != 1) begin
        fail($sformatf("slot %0d: sleep_req rose %0d times, expected once", slot_index,
                       sleep_rises));
      end
      cycles = (sleep_time - slot_start) / core_period_now();
      if (core_switches_in_slot == 0 && (cycles < EMPTY_VERDICT_FIRST - 1.0
                                         || cycles > EMPTY_VERDICT_LAST + 1.0)) begin
        fail($sformatf("slot %0d: sleep_req %0.1f core cycles after the boundary, no CORESET",
                       slot_index, cycles));
      end
    end else if (slot_verdict == 1) begin
      if (sleep_rises != 1) begin
        fail($sformatf("slot %0d: sleep_req rose %0d times, expected once", slot_index,
                       sleep_rises));
      end
      if (sleep_time < last_beat_time) begin
        fail($sformatf("slot %0d: sleep_req before the CORESET's last beat", slot_index));
      end
      // A core switch in the slot mixes the two periods, and the slower one bounds the count.
      cycles = (sleep_time - last_beat_time) / core_period_now() - SLEEP_LATENCY_CYCLES;
      if (core_switches_in_slot != 0) begin
        cycles = (sleep_time - last_beat_time) / core_b_period - SLEEP_LATENCY_CYCLES;
      end
      if (cycles > VERDICT_LIMIT_CYCLES) begin
        fail($sformatf("slot %0d: verdict %0.1f core cycles after the last beat", slot_index,
                       cycles));
      end
      if (core_switches_in_slot == 0) begin
        $display("slot %0d: verdict %0.0f core cycles after the last beat, model decode %0d",
                 slot_index, cycles, slot_cycles);
      end

      // Candidates run back to back, so the verdict is the model's decode cycles of the slot
      // after a short start, which ties the schedule at the ports to the model's counts.
      if (test_name == "workload" && slot_cycles >= 0 && core_switches_in_slot == 0
          && (cycles < real'(slot_cycles) || cycles > real'(slot_cycles + FRONT_LIMIT_CYCLES))) begin
        fail($sformatf("slot %0d: verdict %0.0f cycles against %0d decode cycles in the model",
                       slot_index, cycles, slot_cycles));
      end
      if (core_switches_in_slot == 0 && int'(cycles) > worst_verdict_cycles) begin
        worst_verdict_cycles = int'(cycles);
      end
    end else if (slot_verdict == 0) begin
      if (sleep_rises != 0) begin
        fail($sformatf("slot %0d: scheduled, but sleep_req rose", slot_index));
      end
    end else begin
      fail($sformatf("slot %0d (case line %0d) has no verdict line", slot_index, slot_line));
    end

    // Wake
    // The slot timer counts core_a cycles as nanoseconds, so a core_a period other than 1 ns
    // widens the window by the difference.
    if (slot_wake >= 0) begin
      wake_ns = real'(slot_wake);
      earliest = wake_ns + WAKE_EARLIEST_NS;
      latest = wake_ns + WAKE_LATEST_NS + WAKE_SWITCH_NS * core_switches_in_slot;
      if (core_a_period < 1.0) begin
        earliest = earliest - wake_ns * (1.0 - core_a_period);
      end else begin
        latest = latest + wake_ns * (core_a_period - 1.0);
      end
      if (wake_rises != 1) begin
        fail($sformatf("slot %0d: sleep_wake rose %0d times, expected once", slot_index,
                       wake_rises));
      end
      if (wake_time - slot_start < earliest || wake_time - slot_start > latest) begin
        fail($sformatf("slot %0d: sleep_wake at %0.2f ns, expected %0.0f to %0.0f ns after the boundary",
                       slot_index, wake_time - slot_start, earliest, latest));
      end
      if (sleep_rises == 1 && sleep_fall_time != wake_time) begin
        fail($sformatf("slot %0d: sleep_req fell at %0.2f ns, sleep_wake rose at %0.2f ns",
                       slot_index, sleep_fall_time - slot_start, wake_time - slot_start));
      end
    end else if (wake_rises != 0) begin
      fail($sformatf("slot %0d: sleep_wake rose, none expected", slot_index));
    end
  endtask

  // Both requests end with the slot, a few core cycles after the toggle's change.
  task automatic check_slot_end();
    realtime change;
    change = $realtime;
    #(BOUNDARY_CYCLES * core_period_now() + 0.5);
    if (checks_core && clk_core_ack == clk_core_sel && (sleep_req || sleep_wake)
        && change - core_select_time > SWITCH_QUIET_NS
        && $realtime - core_select_time > SWITCH_QUIET_NS) begin
      fail($sformatf("sleep_req or sleep_wake still high %0.1f ns after the boundary",
                     $realtime - change));
    end
  endtask

  // The expected lines of the slot are taken at its boundary, because the case may hold the
  // stream in a directive after the last beat while the slot's DCIs already leave.
  task automatic open_slot(case_line line, int next);
    realtime due;
    if (slot_open) begin
      due = slot_start + real'(slot_length);
      if ($realtime < due) begin
        #(due - $realtime);
      end
      close_slot();
    end

    // A set written just before the boundary must not straddle it.
    due = last_write_time + WRITE_TO_BOUNDARY_NS + 2.0 * ring_period;
    if ($realtime < due) begin
      #(due - $realtime);
    end

    slot_number = line.field[1][4:0];
    slot_toggle = ~slot_toggle;
    slot_start = $realtime;
    slot_open = 1'b1;
    slot_index = int'(line.field[0]);
    slot_line = line.number;
    slot_length = line.amount;
    slot_verdict = -1;
    slot_wake = -1;
    slot_cycles = -1;
    sleep_rises = 0;
    wake_rises = 0;
    core_switches_in_slot = 0;
    for (int index = next; index < lines.size(); index++) begin
      if (lines[index].word == "slot" || lines[index].word == "end") begin
        break;
      end
      case (lines[index].word)
        "dci": begin
          expected_dci.push_back(lines[index].field[0]);
          expected_line.push_back(lines[index].number);
        end
        "verdict": slot_verdict = int'(lines[index].field[0]);
        "wake": slot_wake = lines[index].amount;
        "cycles": slot_cycles = lines[index].amount;
        "cycles512": begin
          if (lines[index].amount > worst_decode512_cycles) begin
            worst_decode512_cycles = lines[index].amount;
          end
        end
        default: ;
      endcase
    end
    if (real'(slot_length) + 100000.0 > stall_limit) begin
      stall_limit = real'(slot_length) + 100000.0;
    end
    fork
      check_slot_end();
    join_none
    progress();
  endtask

  // RESETS
  // A reset line asserts the pin between edges and releases it in the background while the case
  // goes on. The port behind it is used again in its first open cycle: the next beat, or a spare
  // beat, waits on the symbol port from before the release, and the ring is read as soon as the
  // node's own reset has ended.
  bit rx_stop_in_reset = 1'b0;

  task automatic apply_reset(string domain, longint length_ns);
    realtime   release_time;
    bit        old_a;
    bit        old_b;
    bit [31:0] value;
    bit [47:0] frame;

    if (domain == "rx") begin
      spare_pending = 1'b1;

      // With the rx clocks stopped, sym_ready must fall without an edge.
      if (rx_stop_in_reset && clk_rx_ack == clk_rx_sel) begin
        #(0.1 * rx_period_now());
        rx_stopped = 1'b1;
        old_a = rx_a_run;
        old_b = rx_b_run;
        rx_a_run = 1'b0;
        rx_b_run = 1'b0;
        #(rx_b_period);
        release_time = $realtime + real'(length_ns);
        rst_rx_n = 1'b0;
        in_coreset = 1'b0;
        #(2.0 * rx_b_period);
        rx_a_run = old_a;
        rx_b_run = old_b;
        rx_stopped = 1'b0;
      end else begin
        #(0.4 * rx_period_now());
        release_time = $realtime + real'(length_ns);
        rst_rx_n = 1'b0;
        in_coreset = 1'b0;
      end
      if ($realtime < release_time) begin
        #(release_time - $realtime);
      end
      @(posedge rx_clk);
      #(0.3 * rx_period_now());
      rst_rx_n = 1'b1;
    end

    else if (domain == "core") begin
      spare_pending = 1'b1;
      @(posedge core_clk);
      #(0.4 * core_period_now());
      release_time = $realtime + real'(length_ns);
      rst_core_n = 1'b0;
      core_reset_start = $realtime;
      core_reset_end = 1.0e12;
      offered = 1'b0;

      // Status reads 0 while the core is in reset
      if (length_ns >= 1000) begin
        #(500.0);
        ring_read(8'h10, value);
        if (value != 32'h0) begin
          fail($sformatf("STAT_SLOT reads %h during a core reset", value));
        end
      end
      if ($realtime < release_time) begin
        #(release_time - $realtime);
      end
      @(posedge core_clk);
      #(0.3 * core_period_now());
      rst_core_n = 1'b1;
      core_reset_end = $realtime;
    end

    else begin
      ring_take();
      @(posedge clk_ring);
      #(0.4 * ring_period);
      rst_ring_n = 1'b0;
      ring_node_ready = 1'b0;
      ring_returned.delete();
      ring_return_cycle.delete();
      #(real'(length_ns));
      @(posedge clk_ring);
      #(0.3 * ring_period);
      rst_ring_n = 1'b1;

      // The node's reset ends two edges after the pin, and the next cycle takes a command.
      repeat (2) @(posedge clk_ring);
      ring_node_ready = 1'b1;
      ring_send({4'hA, 4'h0, 8'h00, 32'h0});
      ring_receive(frame);
      ring_busy = 1'b0;
      if (frame != {4'hB, 4'h0, 8'h00, 32'h5044_4343}) begin
        fail($sformatf("first read after a ring reset returned %h", frame));
      end
      ring_read(8'h01, value);
      if (value != 32'h0) begin
        fail($sformatf("CTRL reads %h after a ring reset", value));
      end
    end
    progress();
  endtask

  // STATUS AFTER A CORE STOP
  // A switch to a parked source stops the core clock five ring cycles after a slot boundary, and
  // STAT_SLOT is read while the core stays stopped. The node confirms each capture for four ring
  // cycles before it acknowledges the next offer, so one status round trip takes five ring
  // cycles, and the core makes one offer with the new count before it stops. An offer
  // acknowledged during a confirmation is never captured, and the ring then keeps the old count.
  // The switches alternate in direction, and every second trial moves the boundary by one ring
  // cycle, so each direction meets six phases of the round trip.
  localparam int STATUS_STOP_TRIALS = 12;
  localparam int STATUS_STOP_CYCLES = 5;
  localparam real STATUS_TOGGLE_NS = 5.0;          // after a ring edge
  localparam real STATUS_SELECT_NS = 10.0;
  localparam real STATUS_STOP_READ_NS = 450.0;

  task automatic status_after_stop();
    bit [31:0] slots;
    bit [31:0] value;
    bit        parked;
    realtime   restart;

    ring_read(8'h10, slots);
    for (int trial = 0; trial < STATUS_STOP_TRIALS; trial++) begin

      // Park the idle source
      parked = !clk_core_sel;
      core_stopped = 1'b1;
      if (parked) begin
        core_b_run = 1'b0;
      end else begin
        core_a_run = 1'b0;
      end

      // Boundary, then the stop
      repeat (10 + trial / 2) @(posedge clk_ring);
      #(STATUS_TOGGLE_NS);
      slot_number = 5'((slot_number + 5'd1) % 5'd10);
      slot_toggle = ~slot_toggle;
      slots++;
      repeat (STATUS_STOP_CYCLES) @(posedge clk_ring);
      #(STATUS_SELECT_NS);
      clk_core_sel = parked;
      #(STATUS_STOP_READ_NS);
      ring_read(8'h10, value);
      if (value != slots) begin
        fail($sformatf("STAT_SLOT reads %h with the core clock stopped, expected %h", value,
                       slots));
      end

      // Restart
      @(posedge clk_ring);
      #(1.0);
      restart = $realtime;
      if (parked) begin
        core_b_run = 1'b1;
      end else begin
        core_a_run = 1'b1;
      end
      while (clk_core_ack != clk_core_sel) begin
        @(posedge clk_ring);
        if ($realtime - restart > CORE_ACK_LIMIT_NS + ring_period) begin
          fail("clk_core_ack did not follow the select after the parked source restarted");
        end
      end
      core_stopped = 1'b0;
      progress();
    end
  endtask

  // POWER-UP
  // All resets are held until both switches show the selected source, and no output is judged
  // before each reset has acted on a running clock.
  // The pins fall just after time 0, before the first clock edge, so that the asynchronous
  // assertion acts on whatever state the flops power up in.
  task automatic power_up(bit core_select, bit rx_select);
    clk_core_sel = core_select;
    clk_rx_sel = rx_select;
    #0.05;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_ring_n = 1'b0;

    // Scan shift start
    // The functional resets are applied after a shift of random data with the resets held off.
    if ($test$plusargs("scan_start")) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_run = 1'b1;
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(negedge clk_scan);
        scan_in = 16'($urandom);
      end
      scan_en = 1'b0;
      repeat (4) @(negedge clk_scan);
      test_mode = 1'b0;
      scan_run = 1'b0;
    end

    fork
      begin
        while (clk_core_ack !== core_select || clk_rx_ack !== rx_select) begin
          #(rx_b_period);
        end
      end
      begin
        #(50.0 * RX_ACK_LIMIT_NS);
        fail("clock switches did not reach the selected sources after power-up");
      end
    join_any
    disable fork;

    repeat (8) @(posedge clk_ring);
    checks_core = 1'b1;
    checks_rx = 1'b1;
    checks_ring = 1'b1;
    #(0.37 * ring_period);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_node_ready = 1'b1;
    @(posedge rx_clk);
    #(0.45 * rx_period_now());
    rst_rx_n = 1'b1;
    @(posedge core_clk);
    #(0.55 * core_period_now());
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_probe();
    rest_allowed = 1'b1;
    progress();
  endtask

  // CASE INTERPRETER
  task automatic run_case();
    int        index;
    bit [31:0] value;
    case_line  line;

    if (lines.size() == 0 || lines[0].word != "clocks") begin
      fail("the case file does not begin with a clocks line");
    end
    power_up(lines[0].field[0][0], lines[0].field[1][0]);

    index = 1;
    while (index < lines.size()) begin
      line = lines[index];
      index++;
      progress();
      case (line.word)
        "clocks": fail($sformatf("case line %0d: a second clocks line", line.number));
        "cfg": begin
          wait_beats_handed();
          ring_write(line.field[0][7:0], line.field[1][31:0]);
        end
        "read": begin
          wait_beats_handed();
          ring_read(line.field[0][7:0], value);
          if (value != line.field[1][31:0]) begin
            fail($sformatf("case line %0d: register %h reads %h, expected %h", line.number,
                           line.field[0][7:0], value, line.field[1][31:0]));
          end
        end
        "slot": begin
          wait_beats_handed();
          open_slot(line, index);
        end
        "beat": fft_queue.push_back({line.field[0][0], line.field[1][0], line.field[2][127:0]});
        "dci", "verdict", "wake", "cycles", "cycles512": begin
          if (!slot_open) begin
            fail($sformatf("case line %0d: %s outside a slot", line.number, line.word));
          end
        end
        "switch": begin
          wait_beats_handed();
          wake_sources(line.domain);
          if (line.domain == "core") begin
            core_select_time = $realtime;
            clk_core_sel = line.field[0][0];
          end else begin
            rx_select_time = $realtime;
            clk_rx_sel = line.field[0][0];
          end
        end
        "window": begin
          if (line.amount < -2 || line.amount > 2) begin
            fail($sformatf("case line %0d: window offset out of range", line.number));
          end
          rx_stages = NEIGHBOR_STAGES + int'(line.amount);
          core_stages = NEIGHBOR_STAGES + int'(line.amount);
        end
        "reset": begin
          wait_beats_handed();
          @(posedge rx_clk);
          fork
            automatic string  domain = line.domain;
            automatic longint amount = line.amount;
            apply_reset(domain, amount);
          join_none
        end
        "stall": begin
          wait_beats_handed();
          stall_until = $realtime + real'(line.amount);
        end
        "wait": begin
          wait_beats_handed();
          #(real'(line.amount));
        end
        "end": begin
          wait_beats_handed();
          finish_run();
          return;
        end
        default: fail($sformatf("case line %0d: unknown word %s", line.number, line.word));
      endcase
    end
  endtask

  task automatic finish_run();
    realtime due;
    if (slot_open) begin
      due = slot_start + real'(slot_length);
      if ($realtime < due) begin
        #(due - $realtime);
      end
      close_slot();
    end

    // Remaining DCIs
    while (expected_dci.size() != 0) begin
      @(posedge core_clk);
      if ($realtime - progress_time > 100000.0) begin
        fail($sformatf("%0d expected DCIs never arrived, next from case line %0d",
                       expected_dci.size(), expected_line[0]));
      end
    end
    #(1000.0);
    if (test_name == "ring_midslot") begin
      status_after_stop();
    end

    // Figures
    // The verdict shows at the ports only through sleep_req, which rises a fixed 2 core cycles
    // after the last CRC result, so the workload needs slots without a DCI. Neither the sleep
    // latency nor a single decode shows at the ports. The decode figure is the model's count for
    // the slots run, and the sleep latency the interface's, printed only once every verdict has
    // agreed with the model's decode count for its slot.
    if (test_name == "workload") begin
      if (worst_verdict_cycles < 0) begin
        fail("the workload has no slot whose verdict shows at sleep_req");
      end
      $display("FIGURE verdict_cycles %0d", worst_verdict_cycles);
      $display("FIGURE decode512_cycles %0d", worst_decode512_cycles);
      $display("FIGURE sleep_latency_cycles %0d", SLEEP_LATENCY_CYCLES);
    end

    $display("run %s: %0d slots, %0d beats, %0d DCIs, %0.0f ns", test_name, slots_checked,
             beats_handed, dcis_received, $realtime);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    string error;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = {"tests/cases/", test_name, ".txt"};
    end
    if (!$value$plusargs("gap_percent=%d", fft_gap_percent)) begin
      fft_gap_percent = 0;
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    rx_stop_in_reset = $test$plusargs("rx_stop_reset");
    error = read_case_file(case_path, lines);
    if (error != "") begin
      fail(error);
    end
    run_case();
  end

endmodule
