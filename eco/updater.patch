# ------------------------------------------------------------------
# updater.patch: error bit in the bank group's barrier updater
# ------------------------------------------------------------------

--- a/rtl/acb_bg_updater.sv
+++ b/rtl/acb_bg_updater.sv
@@ -23,6 +23,7 @@
   logic [COUNT_W-1:0] pending;
   logic [COUNT_W-1:0] expected;
   logic               phase;
+  logic               error;
 
   assign tx_count = old_word[BAR_TX_HI:BAR_TX_LO];
   assign addend   = operand[TX_W-1:0];
@@ -30,6 +31,10 @@
   assign expected = old_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO];
   assign phase    = old_word[BAR_PHASE];
 
+  // The error bit keeps the package's name for bit 62, so that no other
+  // partition's sources change with the ECO
+  assign error    = old_word[BAR_RESERVED];
+
   // --------------------------------------------------------------------------
   // Saturating byte count
   // --------------------------------------------------------------------------
@@ -79,17 +84,29 @@
   assign pending_zero = arrive ? pending <= COUNT_W'(1) : pending == '0;
 
   // --------------------------------------------------------------------------
+  // Error bit
+  // --------------------------------------------------------------------------
+
+  // The sum's top bit is the sign of the saturated count as well. A set bit
+  // stays set through every update and holds the phase.
+  logic tx_negative;
+  logic error_next;
+
+  assign tx_negative = sum[TX_W];
+  assign error_next  = error || (pending_zero && tx_negative);
+
+  // --------------------------------------------------------------------------
   // New word
   // --------------------------------------------------------------------------
 
   logic [WORD_W-1:0] barrier_word;
   logic [WORD_W-1:0] merged_word;
 
-  assign complete = update && pending_zero && tx_zero;
+  assign complete = update && pending_zero && tx_zero && !error;
 
   always_comb begin
     barrier_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO] = expected;
-    barrier_word[BAR_RESERVED]                    = 1'b0;
+    barrier_word[BAR_RESERVED]                    = error_next;
     if (complete) begin
       barrier_word[BAR_TX_HI:BAR_TX_LO]           = '0;
       barrier_word[BAR_PENDING_HI:BAR_PENDING_LO] = expected;
