// Four-state reset of the layout netlist from an unknown state, checking the control outputs.
`timescale 1ps / 100fs

module reset_tb;

  localparam int CORE_A_PERIOD = 1000;
  localparam int CORE_B_PERIOD = 2000;
  localparam int RX_A_PERIOD = 4069;
  localparam int RX_B_PERIOD = 8138;
  localparam int RING_PERIOD = 20000;
  localparam int SAMPLE_STEP = 50;
  localparam int REPORTED_FAULTS = 8;
  localparam time ACK_TIMEOUT = 2us;
  localparam time RUN_LIMIT = 20us;

  // A reset pin stays low for ten cycles of the slowest source of its domain.
  localparam time CORE_RESET_HOLD = 10 * CORE_B_PERIOD * 1ps;
  localparam time RX_RESET_HOLD = 10 * RX_B_PERIOD * 1ps;
  localparam time RING_RESET_HOLD = 10 * RING_PERIOD * 1ps;

  // Register ring
  localparam logic [3:0] RING_WRITE = 4'h9;
  localparam logic [3:0] RING_READ = 4'hA;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_SLEEP = 8'h08;
  localparam logic [7:0] ADDRESS_STAT_SLOT = 8'h10;
  localparam logic [7:0] ADDRESS_STAT_VERDICT = 8'h12;
  localparam logic [31:0] CTRL_SLEEP_MU1 = 32'h0000_0006;    // sleep_enable, 0.5 ms slot
  localparam logic [31:0] WAKE_LEAD_NS = 32'd499_000;         // wake 1 us into the slot

  // SOURCES AND PINS
  int   phase_core_a;
  int   phase_core_b;
  int   phase_rx_a;
  int   phase_rx_b;
  int   phase_ring;
  logic clk_core_a;
  logic clk_core_b;
  logic clk_rx_a;
  logic clk_rx_b;
  logic clk_ring;

  source_clock #(.PERIOD(CORE_A_PERIOD)) u_core_a (.phase(phase_core_a), .clk(clk_core_a));
  source_clock #(.PERIOD(CORE_B_PERIOD)) u_core_b (.phase(phase_core_b), .clk(clk_core_b));
  source_clock #(.PERIOD(RX_A_PERIOD)) u_rx_a (.phase(phase_rx_a), .clk(clk_rx_a));
  source_clock #(.PERIOD(RX_B_PERIOD)) u_rx_b (.phase(phase_rx_b), .clk(clk_rx_b));
  source_clock #(.PERIOD(RING_PERIOD)) u_ring (.phase(phase_ring), .clk(clk_ring));

  logic         select;
  logic         rst_core_n = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [3:0]   ring_in = 4'h0;
  logic         slot_toggle = 1'b0;
  logic [4:0]   slot_number = 5'd0;
  logic         clk_core_ack;
  logic         clk_rx_ack;
  logic [3:0]   ring_out;
  logic         sym_ready;
  logic [159:0] dci_data;
  logic         dci_valid;
  logic         sleep_req;
  logic         sleep_wake;
  logic [15:0]  scan_out;

  pdcch dut (
    .clk_core_a   (clk_core_a),
    .clk_core_b   (clk_core_b),
    .clk_rx_a     (clk_rx_a),
    .clk_rx_b     (clk_rx_b),
    .clk_ring     (clk_ring),
    .clk_scan     (1'b0),
    .clk_core_sel (select),
    .clk_rx_sel   (select),
    .clk_core_ack (clk_core_ack),
    .clk_rx_ack   (clk_rx_ack),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .sym_data     ('0),
    .sym_valid    (1'b0),
    .sym_first    (1'b0),
    .sym_last     (1'b0),
    .sym_ready    (sym_ready),
    .dci_data     (dci_data),
    .dci_valid    (dci_valid),
    .dci_ready    (1'b1),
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

  // CONTROL OUTPUTS
  // Outputs that their domain's reset pin forces low carry the pin's name, the clock
  // acknowledges none. Each is checked at every sample once the power-up reset is complete.
  localparam int OUTPUT_COUNT = 10;
  localparam string OUTPUT_NAME [OUTPUT_COUNT] = '{
    "clk_core_ack", "clk_rx_ack", "sym_ready", "dci_valid", "sleep_req", "sleep_wake",
    "ring_out[0]", "ring_out[1]", "ring_out[2]", "ring_out[3]"
  };
  localparam string OUTPUT_RESET [OUTPUT_COUNT] = '{
    "", "", "rst_rx_n", "rst_core_n", "rst_core_n", "rst_core_n",
    "rst_ring_n", "rst_ring_n", "rst_ring_n", "rst_ring_n"
  };

  function automatic logic output_value(int index);
    case (index)
      0: return clk_core_ack;
      1: return clk_rx_ack;
      2: return sym_ready;
      3: return dci_valid;
      4: return sleep_req;
      5: return sleep_wake;
      default: return ring_out[index - 6];
    endcase
  endfunction

  function automatic logic reset_pin(string name);
    case (name)
      "rst_core_n": return rst_core_n;
      "rst_rx_n": return rst_rx_n;
      "rst_ring_n": return rst_ring_n;
      default: return 1'b1;
    endcase
  endfunction

  // CHECKER
  // Samples fall half a picosecond off the grid of the clock edges, so they always see
  // settled values.
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown_count [OUTPUT_COUNT];
  int   not_low_count [OUTPUT_COUNT];
  int   high_count [OUTPUT_COUNT];
  int   faults = 0;

  initial begin
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      unknown_count[index] = 0;
      not_low_count[index] = 0;
      high_count[index] = 0;
    end
    #0.5;
    forever begin
      #(SAMPLE_STEP);
      if (checking) begin
        samples++;
        for (int index = 0; index < OUTPUT_COUNT; index++) begin
          if ($isunknown(output_value(index))) begin
            unknown_count[index]++;
            faults++;
            if (faults <= REPORTED_FAULTS) begin
              $display("FAULT %t %s unknown", $realtime, OUTPUT_NAME[index]);
            end
          end else if (reset_pin(OUTPUT_RESET[index]) == 1'b0 && output_value(index) != 1'b0) begin
            not_low_count[index]++;
            faults++;
            if (faults <= REPORTED_FAULTS) begin
              $display("FAULT %t %s high with %s low", $realtime, OUTPUT_NAME[index],
                       OUTPUT_RESET[index]);
            end
          end else if (output_value(index) == 1'b1) begin
            high_count[index]++;
          end
        end
      end
    end
  end

  // RING AND SLOT STIMULUS
  task automatic ring_frame(input logic [3:0] command, input logic [7:0] address,
                            input logic [31:0] data);
    logic [3:0] nibbles [12];
    nibbles = '{command, 4'h0, address[7:4], address[3:0], data[31:28], data[27:24],
                data[23:20], data[19:16], data[15:12], data[11:8], data[7:4], data[3:0]};
    for (int index = 0; index < 12; index++) begin
      @(negedge clk_ring);
      ring_in = nibbles[index];
    end
    @(negedge clk_ring);
    ring_in = 4'h0;
  endtask

  // A read returns its frame two ring cycles later, with the register in nibbles 4 to 11.
  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    fork
      ring_frame(RING_READ, address, 32'h0);
      begin
        repeat (6) @(negedge clk_ring);
        for (int index = 0; index < 8; index++) begin
          @(negedge clk_ring);
          data = {data[27:0], ring_out};
        end
      end
    join
  endtask

  task automatic slot_boundary();
    slot_number = slot_number + 5'd1;
    slot_toggle = ~slot_toggle;
  endtask

  task automatic pulse_reset(string name, time hold);
    #($urandom % 5000 * 1ps);
    case (name)
      "rst_core_n": rst_core_n = 1'b0;
      "rst_rx_n": rst_rx_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(hold);
    case (name)
      "rst_core_n": rst_core_n = 1'b1;
      "rst_rx_n": rst_rx_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
    $display("RESET %s alone at %t", name, $realtime);
  endtask

  // The switched clocks may never start, and the run then waits on them forever.
  initial begin
    #(RUN_LIMIT);
    $display("FAIL reset run limit of %t reached", RUN_LIMIT);
    $fatal(1, "run limit");
  end

  // SEQUENCE
  initial begin
    int seed;
    string mode;
    logic [31:0] read_data;
    int failed;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mode=%s", mode) || !(mode inside {"a", "b"})) begin
      $fatal(1, "reset_tb needs +mode=a or +mode=b");
    end
    select = (mode == "b");
    phase_core_a = $urandom(seed) % CORE_A_PERIOD;
    phase_core_b = $urandom % CORE_B_PERIOD;
    phase_rx_a = $urandom % RX_A_PERIOD;
    phase_rx_b = $urandom % RX_B_PERIOD;
    phase_ring = $urandom % RING_PERIOD;
    for (int index = 0; index < SWITCH_FLOP_COUNT; index++) begin
      switch_start[index] = $urandom % 2;
    end

    #1;
    $display("INFO unknown at the start: dci_data %0d of 160 bits, scan_out %0d of 16",
             count_unknown(dci_data), count_unknown(scan_out));

    // Power-up: both sources of each switch run with the reset pins low, for at least ten
    // cycles of the slower source and until each acknowledge equals the select. All pins stay
    // low for ten ring cycles, which covers both switches.
    start_switches();
    fork
      wait (clk_core_ack === select && clk_rx_ack === select);
      begin
        #(ACK_TIMEOUT);
        $display("FAIL reset mode %s acknowledges %b %b after %t", mode, clk_core_ack,
                 clk_rx_ack, $realtime);
        $fatal(1, "switches did not settle");
      end
    join_any
    disable fork;
    $display("SWITCHES settled at %t", $realtime);
    if ($time < RING_RESET_HOLD) begin
      #(RING_RESET_HOLD - $time);
    end
    checking = 1'b1;

    // Release in three phases unrelated to any clock
    #($urandom % 20000 * 1ps);
    rst_ring_n = 1'b1;
    #($urandom % 20000 * 1ps);
    rst_rx_n = 1'b1;
    #($urandom % 20000 * 1ps);
    rst_core_n = 1'b1;
    $display("RELEASE at %t", $realtime);

    // Configure a sleep, then run three slot boundaries. The second raises sleep_req, and the
    // wake time 1 us into that slot raises sleep_wake.
    #100ns;
    ring_frame(RING_WRITE, ADDRESS_SLEEP, WAKE_LEAD_NS);
    ring_frame(RING_WRITE, ADDRESS_CTRL, CTRL_SLEEP_MU1);
    ring_read(ADDRESS_ID, read_data);
    $display("READ ID %h at %t", read_data, $realtime);
    #500ns;
    slot_boundary();
    #1500ns;
    slot_boundary();
    #1500ns;
    slot_boundary();
    #300ns;
    ring_read(ADDRESS_STAT_SLOT, read_data);
    $display("READ STAT_SLOT %h at %t", read_data, $realtime);
    ring_read(ADDRESS_STAT_VERDICT, read_data);
    $display("READ STAT_VERDICT %h at %t", read_data, $realtime);

    // Each reset alone, with the other domains running. The core reset comes while sleep_req
    // is high, so that its drop with the pin is seen.
    pulse_reset("rst_core_n", CORE_RESET_HOLD);
    #300ns;
    slot_boundary();
    #300ns;
    pulse_reset("rst_rx_n", RX_RESET_HOLD);
    #300ns;
    pulse_reset("rst_ring_n", RING_RESET_HOLD);
    #300ns;
    ring_read(ADDRESS_ID, read_data);
    $display("READ ID %h at %t", read_data, $realtime);
    #200ns;

    // RESULT
    checking = 1'b0;
    failed = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d high_in_reset %0d high %0d", OUTPUT_NAME[index],
               samples, unknown_count[index], not_low_count[index], high_count[index]);
      if (unknown_count[index] != 0 || not_low_count[index] != 0) begin
        failed++;
      end
    end
    $display("INFO unknown at the end: dci_data %0d of 160 bits, scan_out %0d of 16",
             count_unknown(dci_data), count_unknown(scan_out));
    if (failed != 0 || samples == 0) begin
      $display("FAIL reset mode %s outputs %0d failed %0d samples %0d", mode, OUTPUT_COUNT,
               failed, samples);
      $fatal(1, "control output check failed");
    end
    $display("PASS reset mode %s outputs %0d samples %0d", mode, OUTPUT_COUNT, samples);
    $finish;
  end

  function automatic int count_unknown(logic [159:0] value);
    int count = 0;
    for (int index = 0; index < 160; index++) begin
      count += $isunknown(value[index]);
    end
    return count;
  endfunction

endmodule
