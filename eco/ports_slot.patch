diff -ru a/rtl/dmrs_estimator.sv b/rtl/dmrs_estimator.sv
--- a/rtl/dmrs_estimator.sv
+++ b/rtl/dmrs_estimator.sv
@@ -10,6 +10,7 @@
   input  logic [8:0]   cfg_rb_offset,
   input  logic [4:0]   cfg_llr_shift,
   input  logic [4:0]   slot_number,
+  input  logic [4:0]   start_slot,       // slot in force when the first beat was counted
   input  logic [9:0]   beats_written,
   input  logic         rx_in_reset,
   input  logic         core_active,
@@ -141,7 +142,7 @@
             estimate_shift <= (start_bundle_size == 3'd2) ? 4'd8
                               : (start_bundle_size == 3'd3) ? 4'd9 : 4'd10;
             llr_shift <= cfg_llr_shift;
-            coreset_slot <= slot_number;
+            coreset_slot <= start_slot;
             reg_total <= cfg_two_symbols ? {start_rbs, 1'b0} : {1'b0, start_rbs};
             symbol_beats <= start_symbol_beats;
             coreset_beats <= cfg_two_symbols ? {start_symbol_beats, 1'b0}
@@ -193,7 +194,7 @@
     .start       (start),
     .n_id        (cfg_dmrs_n_id),
     .rb_offset   (cfg_rb_offset),
-    .slot_number (slot_number),
+    .slot_number (start_slot),
     .two_symbols (cfg_two_symbols),
     .ready       (gold_ready),
     .take        (gold_take),
diff -ru a/rtl/pdcch.sv b/rtl/pdcch.sv
--- a/rtl/pdcch.sv
+++ b/rtl/pdcch.sv
@@ -245,6 +245,21 @@
     .gated_clk   (clk_decoder)
   );
 
+  // CORESET SLOT
+  // The slot is taken on the ungated clock at the edge where the first beat makes the CORESET
+  // busy, which is also where the configuration set is frozen. The estimator starts one or two
+  // edges later, and a boundary seen in between would otherwise give it the old set with the
+  // new slot.
+  logic [4:0] start_slot;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_sync_n) begin
+      start_slot <= 5'd0;
+    end else if (!beats_pending) begin
+      start_slot <= slot_current;
+    end
+  end
+
   // DMRS ESTIMATOR AND LLR BUFFER
   logic        queue_room;
   logic        llr_wr_en;
@@ -268,6 +283,7 @@
     .cfg_rb_offset   (config_rb_offset),
     .cfg_llr_shift   (config_llr_shift),
     .slot_number     (slot_current),
+    .start_slot      (start_slot),
     .beats_written   (beats_written),
     .rx_in_reset     (rx_in_reset),
     .core_active     (core_active),
@@ -453,13 +469,14 @@
   );
 
   // PORT OUTPUTS
-  // Handshake and sleep outputs fall with the reset pin itself, so no transfer is
-  // completed after a reset is asserted, even with the clock stopped.
-  assign sym_ready = sym_ready_q && rst_rx_n;
-  assign dci_valid = dci_valid_q && rst_core_n;
-  assign ring_out = ring_out_q & {4{rst_ring_n}};
-  assign sleep_req = sleep_req_q && rst_core_n;
-  assign sleep_wake = sleep_wake_q && rst_core_n;
+  // Handshake and sleep outputs fall with the reset pin and stay low until the synchronized
+  // reset ends, even when no clock edge falls inside the pulse. The pin stays in the gate
+  // because test mode holds the synchronized reset inactive.
+  assign sym_ready = sym_ready_q && rst_rx_n && rst_rx_sync_n;
+  assign dci_valid = dci_valid_q && rst_core_n && rst_core_sync_n;
+  assign ring_out = ring_out_q & {4{rst_ring_n && rst_ring_sync_n}};
+  assign sleep_req = sleep_req_q && rst_core_n && rst_core_sync_n;
+  assign sleep_wake = sleep_wake_q && rst_core_n && rst_core_sync_n;
 
   // Chains are stitched after placement.
   assign scan_out = '0;
diff -ru a/tests/unit/frontend/tb_frontend.sv b/tests/unit/frontend/tb_frontend.sv
--- a/tests/unit/frontend/tb_frontend.sv
+++ b/tests/unit/frontend/tb_frontend.sv
@@ -226,6 +226,7 @@
     .cfg_rb_offset   (cfg_rb_offset),
     .cfg_llr_shift   (cfg_llr_shift),
     .slot_number     (slot_number),
+    .start_slot      (slot_number),
     .beats_written   (beats_written),
     .rx_in_reset     (rx_in_reset),
     .core_active     (core_active),
