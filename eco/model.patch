# ------------------------------------------------------------------
# model.patch: error bit in the testbench's reference model
# ------------------------------------------------------------------

--- a/tb/acb_model.sv
+++ b/tb/acb_model.sv
@@ -57,26 +57,35 @@
     return w;
   endfunction
 
-  // Arrival (decrement) and byte count addition with the completion rule
+  // Arrival (decrement) and byte count addition with the completion and
+  // error rules
   function automatic logic [63:0] bar_update(logic [63:0] old, bit arrive, logic [31:0] add, output bit complete);
     logic [14:0] pending;
     logic [14:0] expected;
     logic [31:0] tx;
     bit          phase;
+    bit          error;
+    logic [63:0] w;
     pending  = old[BAR_PENDING_HI:BAR_PENDING_LO];
     expected = old[BAR_EXPECTED_HI:BAR_EXPECTED_LO];
     tx       = old[BAR_TX_HI:BAR_TX_LO];
     phase    = old[BAR_PHASE];
+    error    = old[BAR_RESERVED];
     if (arrive && pending != 0) begin
       pending = pending - 1;
     end
     tx = sat_add(tx, add);
-    complete = (pending == 0) && (tx == 0);
+    complete = (pending == 0) && (tx == 0) && !error;
+    if (pending == 0 && $signed(tx) < 0) begin
+      error = 1;
+    end
     if (complete) begin
       phase   = !phase;
       pending = expected;
     end
-    return bar_word(phase, int'(expected), int'(pending), tx);
+    w = bar_word(phase, int'(expected), int'(pending), tx);
+    w[BAR_RESERVED] = error;
+    return w;
   endfunction
 
   function automatic logic [63:0] merge_bytes(logic [63:0] old, logic [63:0] data, logic [7:0] mask);
