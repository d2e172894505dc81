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
  bit       race_running = 1'b0;
  bit       pulse_core_watch = 1'b0;
  bit       pulse_rx_watch = 1'b0;
  bit       pulse_ring_watch = 1'b0;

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

      // A beat taken inside a short rx reset is noted and offered again, so that the CORESET
      // behind it still runs and the later pulses are still judged.
      if (sym_valid && sym_ready && pulse_rx_watch) begin
        pulse_miss("rx", $sformatf("beat with sym_first %b handed over", fft_beat[129]));
      end else if (sym_valid && sym_ready && spare_offered) begin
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
    if (pulse_core_watch) begin
      pulse_miss("core", $sformatf("DCI word %h taken", word));
      return;
    end
    if (race_running) begin
      fail($sformatf("DCI %h with slot field %0d from a CORESET of the slot boundary race",
                     word, word[151:147]));
    end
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

  // SOURCES AND BOUNDARIES AFTER A CASE
  // Tests that run after a case pick their own sources and drive slot_toggle themselves.
  int boundaries_made = 0;

  task automatic select_sources(bit core_select, bit rx_select);
    realtime start;
    if (clk_core_sel != core_select) begin
      wake_sources("core");
      core_select_time = $realtime;
      clk_core_sel = core_select;
    end
    if (clk_rx_sel != rx_select) begin
      wake_sources("rx");
      rx_select_time = $realtime;
      clk_rx_sel = rx_select;
    end
    start = $realtime;
    while (clk_core_ack != core_select || clk_rx_ack != rx_select) begin
      @(posedge clk_ring);
      if ($realtime - start > 2.0 * RX_ACK_LIMIT_NS) begin
        fail("clock switches did not reach the sources of the test");
      end
    end
    #(SWITCH_QUIET_NS);
    progress();
  endtask

  task automatic next_boundary(bit [4:0] number);
    slot_number = number;
    slot_toggle = ~slot_toggle;
    boundaries_made++;
    sleep_rises = 0;
    wake_rises = 0;
    fork
      check_slot_end();
    join_none
    progress();
  endtask

  task automatic settle_writes();
    realtime due;
    due = last_write_time + WRITE_TO_BOUNDARY_NS + 2.0 * ring_period;
    if ($realtime < due) begin
      #(due - $realtime);
    end
  endtask

  // SLOT BOUNDARY RACE
  // The first beat of a CORESET is handed over a few ns before slot_toggle changes, with a new
  // set pending. Both outcomes are legal: the CORESET is dropped when the core counted the beat
  // before the boundary, and decoded whole with the new set otherwise. The beats are random and
  // pass no CRC, so the candidate count in STAT_VERDICT names the set, and a drop leaves
  // STAT_VERDICT and sleep_req as they were. The CORESET after each trial must decode normally.
  localparam bit [31:0] RACE_CTRL = 32'h0000_0003;          // enable, sleep_enable, mu 0
  localparam bit [31:0] RACE_CORESET = 32'h0000_0064;       // 36 RBs, two symbols
  localparam bit [31:0] RACE_DMRS = 32'h200C_02B5;
  localparam bit [31:0] RACE_RNTI = 32'hFFF0_4601;
  localparam bit [31:0] RACE_SCRAMBLE = 32'h01F5_1D3C;
  localparam bit [31:0] RACE_CSS_OLD = 32'h0027_0011;       // A = 39, levels 1 and 2
  localparam bit [31:0] RACE_CSS_NEW = 32'h0027_0001;       // the level 1 candidate alone
  localparam bit [31:0] RACE_VERDICT_OLD = 32'h0000_0202;   // two decoded, none passed, sleep_req
  localparam bit [31:0] RACE_VERDICT_NEW = 32'h0000_0102;
  localparam int        RACE_BEATS = 432;
  localparam int        RACE_VERDICT_CYCLES = 2000;         // last beat to the old set's verdict
  localparam real       RACE_SET_LEAD_NS = 1000.0;          // new set written before the boundary
  localparam real       FOLLOW_NS = 100.0;                  // boundary to the next CORESET
  localparam real       STATUS_AGE_NS = 500.0;             // status figures lag the core by this

  bit [31:0] noise_state = 32'h1357_9BDF;
  bit [31:0] race_verdict;
  int        race_misses = 0;
  int        race_trials = 0;

  function automatic void queue_noise_coreset(int beats);
    bit [127:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      for (int word = 0; word < 4; word++) begin
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 17);
        noise_state = noise_state ^ (noise_state << 5);
        data[32 * word +: 32] = noise_state;
      end
      fft_queue.push_back({1'(beat == 0), 1'(beat == beats - 1), data});
    end
  endfunction

  // Returns once sleep_req has risen, or when the old set's verdict would have come.
  task automatic race_wait_verdict();
    wait_beats_handed();
    for (int cycle = 0; cycle < RACE_VERDICT_CYCLES && sleep_rises == 0; cycle++) begin
      @(posedge core_clk);
    end
    #(STATUS_AGE_NS);
  endtask

  // The CORESET after a trial, decoded with the old set while the new set is written again
  task automatic race_follow();
    next_boundary(5'((slot_number + 5'd1) % 5'd10));
    #(FOLLOW_NS);
    queue_noise_coreset(RACE_BEATS);
    fork
      ring_write(8'h06, RACE_CSS_NEW);
      race_wait_verdict();
    join
    ring_read(8'h12, race_verdict);
    if (sleep_rises != 1 || race_verdict != RACE_VERDICT_OLD) begin
      fail($sformatf("CORESET of slot %0d after the race: STAT_VERDICT %h, sleep_req rises %0d",
                     slot_number, race_verdict, sleep_rises));
    end
  endtask

  task automatic race_trial(string mode, int delay, inout int dropped, inout int decoded);
    bit [31:0] last_verdict;
    string     outcome;
    realtime   start;
    int        edges;

    // Port open and idle, new set pending long enough
    last_verdict = race_verdict;
    start = $realtime;
    while (!sym_ready || fft_queue.size() != 0) begin
      @(posedge rx_clk);
      if ($realtime - start > 100000.0) begin
        fail("the symbol port did not open for the slot boundary race");
      end
    end
    if ($realtime < last_write_time + RACE_SET_LEAD_NS) begin
      #(last_write_time + RACE_SET_LEAD_NS - $realtime);
    end

    // First beat, then the boundary
    @(posedge rx_clk);
    queue_noise_coreset(RACE_BEATS);
    edges = 0;
    do begin
      @(posedge rx_clk);
      edges++;
      if (edges > 4) begin
        fail("the first beat of the slot boundary race was not taken");
      end
    end while (!(sym_valid && sym_ready && sym_first));
    #(real'(delay));
    next_boundary(5'((slot_number + 5'd1) % 5'd10));

    // Outcome
    fork
      ring_write(8'h06, RACE_CSS_OLD);
      race_wait_verdict();
    join
    ring_read(8'h12, race_verdict);
    race_trials++;
    if (sleep_rises == 0 && race_verdict == last_verdict) begin
      dropped++;
    end else if (sleep_rises == 1 && race_verdict == RACE_VERDICT_NEW) begin
      decoded++;
    end else begin
      race_misses++;
      outcome = $sformatf("STAT_VERDICT %h, sleep_req rises %0d, expected %h and 0 or %h and 1",
                          race_verdict, sleep_rises, last_verdict, RACE_VERDICT_NEW);
      $display("MISS slot race %s, first beat %0d ns before the boundary to slot %0d: %s", mode,
               delay, slot_number, outcome);
    end

    race_follow();
  endtask

  task automatic race_sweep(string mode, bit core_select, bit rx_select, int first_ns, int last_ns);
    int dropped;
    int decoded;
    int misses;
    dropped = 0;
    decoded = 0;
    misses = race_misses;
    select_sources(core_select, rx_select);
    ring_write(8'h06, RACE_CSS_OLD);
    settle_writes();
    race_follow();
    for (int delay = first_ns; delay <= last_ns; delay++) begin
      race_trial(mode, delay, dropped, decoded);
    end
    $display("slot race %s: first beat %0d to %0d ns before the boundary, %s", mode, first_ns,
             last_ns, $sformatf("%0d dropped, %0d decoded with the new set, %0d neither", dropped,
                                decoded, race_misses - misses));
    if (dropped == 0 || decoded == 0) begin
      fail($sformatf("slot race %s: the delays did not reach both sides of the boundary", mode));
    end
  endtask

  task automatic slot_race();
    bit [31:0] slots;
    bit [31:0] words;
    bit [31:0] value;
    int        boundaries;

    race_running = 1'b1;
    fft_gap_percent = 0;
    ready_percent = 100;
    stall_until = 0.0;
    select_sources(1'b0, 1'b0);
    ring_read(8'h10, slots);
    ring_read(8'h11, words);
    boundaries = boundaries_made;

    ring_write(8'h01, RACE_CTRL);
    ring_write(8'h02, RACE_CORESET);
    ring_write(8'h03, RACE_DMRS);
    ring_write(8'h04, RACE_RNTI);
    ring_write(8'h05, RACE_SCRAMBLE);
    ring_write(8'h07, 32'h0);
    ring_write(8'h08, 32'h0);
    race_sweep("mode A", 1'b0, 1'b0, 3, 10);
    race_sweep("core B, rx A", 1'b1, 1'b0, 5, 12);
    race_sweep("mode B", 1'b1, 1'b1, 9, 17);

    // Every boundary counted, no DCI taken
    #(STATUS_AGE_NS);
    ring_read(8'h10, value);
    if (value != slots + 32'(boundaries_made - boundaries)) begin
      fail($sformatf("STAT_SLOT reads %h after the slot boundary race, expected %h", value,
                     slots + 32'(boundaries_made - boundaries)));
    end
    ring_read(8'h11, value);
    if (value != words) begin
      fail($sformatf("STAT_DCI reads %h after the slot boundary race, expected %h", value, words));
    end
    race_running = 1'b0;
    if (race_misses != 0) begin
      fail($sformatf("slot race: %0d of %0d CORESETs neither dropped nor decoded with the new set",
                     race_misses, race_trials));
    end
  endtask

  // RESET PULSES BETWEEN EDGES
  // Each reset pin is pulsed low between two rising edges of its domain's clock while its port
  // offers a transfer, and the port must stay closed until the second rising edge after the pin
  // rises. The pulses run in mode B, whose 2 ns core period leaves room for a 1 ns pulse. An early
  // output or transfer is reported and the run goes on, so that every pulse is judged.
  localparam real PULSE_WAKE_NS = 3000.0;                  // wake time of the disabled slots

  int         pulse_misses = 0;
  bit [31:0]  replay_config[9];
  bit [129:0] replay_beats[$];
  bit [159:0] replay_dcis[$];
  int         replay_dci_lines[$];
  bit [4:0]   replay_slot;
  int         replay_cycles;

  function automatic void pulse_miss(string domain, string what);
    pulse_misses++;
    $display("MISS %s reset pulse: %s at %0.3f ns, before the %s reset ended", domain, what,
             $realtime, domain);
  endfunction

  always @(posedge dci_valid or posedge sleep_req or posedge sleep_wake) begin
    if (pulse_core_watch) begin
      pulse_miss("core", $sformatf("dci_valid %b, sleep_req %b, sleep_wake %b", dci_valid,
                                   sleep_req, sleep_wake));
    end
  end

  always @(posedge sym_ready) begin
    if (pulse_rx_watch) begin
      pulse_miss("rx", "sym_ready high");
    end
  end

  always @(ring_out) begin
    if (pulse_ring_watch && ring_out != 4'h0) begin
      pulse_miss("ring", $sformatf("ring_out %h", ring_out));
    end
  end

  // The first slot of the case with a whole CORESET, DCIs and no directive, and the registers
  // written for it
  function automatic bit find_replay_slot();
    bit [31:0] registers[9];
    bit [31:0] reset_values[9];
    bit        plain;
    int        last;

    reset_values = '{32'h0, 32'h0, 32'h6, 32'h2000_0000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    registers = reset_values;
    for (int index = 0; index < lines.size(); index++) begin
      if (lines[index].word == "cfg" && lines[index].field[0] <= 8) begin
        registers[int'(lines[index].field[0])] = lines[index].field[1][31:0];
      end else if (lines[index].word == "reset" && lines[index].domain == "ring") begin
        registers = reset_values;
      end else if (lines[index].word == "slot") begin
        replay_beats.delete();
        replay_dcis.delete();
        replay_dci_lines.delete();
        replay_cycles = -1;
        plain = 1'b1;
        for (last = index + 1; last < lines.size(); last++) begin
          if (lines[last].word == "slot" || lines[last].word == "end") begin
            break;
          end
          case (lines[last].word)
            "beat": replay_beats.push_back({lines[last].field[0][0], lines[last].field[1][0],
                                            lines[last].field[2][127:0]});
            "dci": begin
              replay_dcis.push_back(lines[last].field[0]);
              replay_dci_lines.push_back(lines[last].number);
            end
            "cycles": replay_cycles = int'(lines[last].amount);
            "cfg", "reset", "switch", "stall", "window": plain = 1'b0;
            default: ;
          endcase
        end
        if (plain && replay_beats.size() != 0 && replay_beats[0][129]
            && replay_beats[replay_beats.size() - 1][128] && replay_dcis.size() != 0
            && replay_cycles >= 0) begin
          replay_config = registers;
          replay_slot = lines[index].field[1][4:0];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic write_replay_config(bit [31:0] control, bit [31:0] sleep);
    ring_write(8'h01, control);
    for (int address = 2; address <= 7; address++) begin
      ring_write(8'(address), replay_config[address]);
    end
    ring_write(8'h08, sleep);
  endtask

  // Core pin low from 15% to 65% of a core period after a rising edge, with dci_ready raised
  // inside the pulse so that a word shown after the pin rises would be taken.
  task automatic pulse_core(string outputs);
    realtime fall;
    @(posedge core_clk);
    #(0.15 * core_period_now());
    rst_core_n = 1'b0;
    fall = $realtime;
    pulse_core_watch = 1'b1;
    core_reset_start = $realtime;
    core_reset_end = 1.0e12;
    offered = 1'b0;
    spare_pending = 1'b1;
    stall_until = $realtime;
    #(0.5 * core_period_now());
    rst_core_n = 1'b1;
    core_reset_end = $realtime;
    repeat (2) @(posedge core_clk);
    pulse_core_watch = 1'b0;
    $display("core reset pulse with %s: pin low %0.3f to %0.3f ns, watched to %0.3f ns", outputs,
             fall, core_reset_end, $realtime);
    progress();
  endtask

  // Rx pin low for 2 ns ending 1 ns before an rx edge, with the first beat of a CORESET offered
  // from the falling edge before the pulse.
  task automatic pulse_rx();
    realtime fall;
    @(posedge rx_clk);
    foreach (replay_beats[beat]) begin
      fft_queue.push_back(replay_beats[beat]);
    end
    #(rx_period_now() - 3.0);
    if (!sym_valid || !sym_ready) begin
      fail("the symbol port does not offer a transfer before the rx reset pulse");
    end
    rst_rx_n = 1'b0;
    fall = $realtime;
    pulse_rx_watch = 1'b1;
    in_coreset = 1'b0;
    #(2.0);
    rst_rx_n = 1'b1;
    repeat (2) @(posedge rx_clk);
    pulse_rx_watch = 1'b0;
    $display("rx reset pulse with a beat offered: pin low %0.3f to %0.3f ns, watched to %0.3f ns",
             fall, fall + 2.0, $realtime);
    progress();
  endtask

  // Ring pin low for 4 ns in the first half of a ring cycle while a read frame passes the node.
  // The ring stays idle across the release, and a read of ID enters in the first ring cycle after
  // the node's reset has ended.
  task automatic pulse_ring();
    bit [47:0] frame;
    bit [31:0] value;
    realtime   fall;

    ring_take();
    frame = {4'hA, 4'h0, 8'h00, 32'h0};
    for (int nibble = 0; nibble < 9; nibble++) begin
      @(negedge clk_ring);
      ring_in = frame[47 - 4 * nibble -: 4];
    end
    @(posedge clk_ring);
    #(0.2 * ring_period);
    if (ring_out == 4'h0) begin
      fail("no frame nibble on ring_out before the ring reset pulse");
    end
    ring_in = 4'h0;
    rst_ring_n = 1'b0;
    fall = $realtime;
    pulse_ring_watch = 1'b1;
    ring_node_ready = 1'b0;
    #(4.0);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    pulse_ring_watch = 1'b0;
    $display("ring reset pulse during a frame: pin low %0.3f to %0.3f ns, watched to %0.3f ns",
             fall, fall + 4.0, $realtime);

    // The frame in the node is lost
    #(1.0);
    ring_count = 0;
    ring_returned.delete();
    ring_return_cycle.delete();
    ring_node_ready = 1'b1;
    ring_send({4'hA, 4'h0, 8'h00, 32'h0});
    ring_receive(frame);
    ring_busy = 1'b0;
    if (frame != {4'hB, 4'h0, 8'h00, 32'h5044_4343}) begin
      fail($sformatf("first read after the ring reset pulse returned %h", frame));
    end
    ring_read(8'h01, value);
    if (value != 32'h0) begin
      fail($sformatf("CTRL reads %h after the ring reset pulse", value));
    end
  endtask

  task automatic edgeless_resets();
    bit [31:0] control;
    bit [31:0] lead;
    bit [31:0] value;
    realtime   start;
    real       limit;

    if (!find_replay_slot()) begin
      fail("the case has no slot with a whole CORESET and DCIs to replay");
    end
    select_sources(1'b1, 1'b1);
    fft_gap_percent = 0;
    ready_percent = 100;
    control = replay_config[1];
    lead = 32'((control[2] ? 500000 : 1000000) - int'(PULSE_WAKE_NS));

    // DCI WAITING AND SLEEP_REQ
    // The replayed CORESET's words wait with dci_ready low. The block is then disabled with sleep
    // enabled, so sleep_req rises just after the next boundary while a word still waits.
    write_replay_config(control, 32'h0);
    settle_writes();
    stall_until = 1.0e15;
    next_boundary(replay_slot);
    #(FOLLOW_NS);
    foreach (replay_beats[beat]) begin
      fft_queue.push_back(replay_beats[beat]);
    end
    wait_beats_handed();
    repeat (replay_cycles + FRONT_LIMIT_CYCLES) @(posedge core_clk);
    ring_write(8'h01, (control & ~32'h1) | 32'h2);
    ring_write(8'h08, lead);
    settle_writes();
    next_boundary(5'((replay_slot + 5'd1) % 5'd10));
    for (int cycle = 0; cycle < 4 * int'(EMPTY_VERDICT_LAST) && !sleep_req; cycle++) begin
      @(posedge core_clk);
    end
    if (!dci_valid || dci_ready || !sleep_req) begin
      fail($sformatf("before the core reset pulse dci_valid is %b, dci_ready %b and sleep_req %b",
                     dci_valid, dci_ready, sleep_req));
    end
    pulse_core("dci_valid and sleep_req high");

    // The waiting words are lost and the status restarts
    #(1000.0);
    ring_read(8'h11, value);
    if (value != 32'h0) begin
      fail($sformatf("STAT_DCI reads %h after the core reset pulse", value));
    end
    ring_read(8'h10, value);
    if (value != 32'h0) begin
      fail($sformatf("STAT_SLOT reads %h after the core reset pulse", value));
    end

    // SLEEP_WAKE
    // The ring's set applies at the first boundary after the reset, and the wake time comes
    // before the set for the replay is written again.
    next_boundary(5'((slot_number + 5'd1) % 5'd10));
    start = $realtime;
    while (!sleep_wake) begin
      @(posedge core_clk);
      if ($realtime - start > PULSE_WAKE_NS + 1000.0) begin
        fail("sleep_wake did not rise in the first slot after the core reset pulse");
      end
    end
    ring_write(8'h01, control);
    ring_write(8'h08, 32'h0);
    pulse_core("sleep_wake high");

    // The symbol port takes the spare beat in its first open cycle
    start = $realtime;
    while (spare_pending) begin
      @(posedge rx_clk);
      if ($realtime - start > 10000.0) begin
        fail("the symbol port did not open after the core reset pulse");
      end
    end

    // RX PULSE
    // The replayed CORESET's first beat waits through the pulse, and its DCIs must all come back.
    #(1000.0);
    settle_writes();
    next_boundary(replay_slot);
    foreach (replay_dcis[word]) begin
      expected_dci.push_back(replay_dcis[word]);
      expected_line.push_back(replay_dci_lines[word]);
    end
    #(FOLLOW_NS);
    pulse_rx();
    wait_beats_handed();
    start = $realtime;
    limit = 2.0 * core_period_now() * real'(replay_cycles + FRONT_LIMIT_CYCLES);
    while (expected_dci.size() != 0) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%0d DCIs of the CORESET after the rx reset pulse never arrived",
                       expected_dci.size()));
      end
    end

    // RING PULSE
    pulse_ring();

    if (pulse_misses != 0) begin
      fail($sformatf("%0d outputs or transfers seen inside reset pulses without a clock edge",
                     pulse_misses));
    end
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
    if ($test$plusargs("slot_race")) begin
      slot_race();
    end
    if ($test$plusargs("edgeless_reset")) begin
      edgeless_resets();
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
