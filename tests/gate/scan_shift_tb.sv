// Scan shift of every chain of the layout netlist, from an unknown state.
`timescale 1ps / 100fs

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SCAN_PERIOD = 10000;
  localparam int REPORTED_MISMATCHES = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // Every chain is filled and then flushed with pattern alone, so each bit of the pattern
  // passes every flop, and the compared stretch is longer than the chain.
  localparam int SHIFTS = 2 * longest_chain() + 64;

  // PATTERN
  // Runs of 0011 catch a stuck or shorted bit. A single inverted marker bit, at a different
  // shift in each chain, catches a length error of a multiple of four flops, which the runs
  // alone would not see. The runs start at a different phase in neighbouring chains.
  function automatic int marker_shift(int chain);
    return 16 + 5 * chain;
  endfunction

  function automatic logic pattern(int chain, int shift);
    logic bit_value;
    bit_value = ((shift + chain) >> 1) & 1;
    if (shift == marker_shift(chain)) begin
      bit_value = ~bit_value;
    end
    return bit_value;
  endfunction

  // DESIGN
  logic        clk_scan = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [159:0] dci_data;
  logic [3:0]  ring_out;
  logic        clk_core_ack;
  logic        clk_rx_ack;
  logic        sym_ready;
  logic        dci_valid;
  logic        sleep_req;
  logic        sleep_wake;

  // The functional sources are parked low. The reset pins stay asserted, because test mode
  // holds the synchronized resets inactive.
  pdcch dut (
    .clk_core_a   (1'b0),
    .clk_core_b   (1'b0),
    .clk_rx_a     (1'b0),
    .clk_rx_b     (1'b0),
    .clk_ring     (1'b0),
    .clk_scan     (clk_scan),
    .clk_core_sel (1'b0),
    .clk_rx_sel   (1'b0),
    .clk_core_ack (clk_core_ack),
    .clk_rx_ack   (clk_rx_ack),
    .rst_core_n   (1'b0),
    .rst_rx_n     (1'b0),
    .rst_ring_n   (1'b0),
    .ring_in      (4'h0),
    .ring_out     (ring_out),
    .sym_data     ('0),
    .sym_valid    (1'b0),
    .sym_first    (1'b0),
    .sym_last     (1'b0),
    .sym_ready    (sym_ready),
    .dci_data     (dci_data),
    .dci_valid    (dci_valid),
    .dci_ready    (1'b0),
    .sleep_req    (sleep_req),
    .sleep_wake   (sleep_wake),
    .slot_toggle  (1'b0),
    .slot_number  (5'd0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT AND COMPARE
  // scan_out is sampled in the low phase of clk_scan, before scan_in takes the next bit. The
  // bit driven before rising edge n is expected there before rising edge n + length, inverted
  // when the length is odd.
  int first_known [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  initial begin
    int failed_chains;
    logic expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    #(2 * SCAN_PERIOD);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = pattern(chain, shift - CHAIN_LENGTH[chain]) ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("MISMATCH chain %0d shift %0d scan_out %b expected %b", chain, shift,
                       scan_out[chain], expected);
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern(chain, shift);
        end
      end
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d first_known %0d compared %0d mismatches %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain][0], first_known[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || first_known[chain] != CHAIN_LENGTH[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("FAIL scan_shift chains %0d failed %0d shifts %0d", CHAIN_COUNT, failed_chains, SHIFTS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan_shift chains %0d shifts %0d", CHAIN_COUNT, SHIFTS);
    $finish;
  end

endmodule
