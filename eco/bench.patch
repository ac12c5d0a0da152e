# ------------------------------------------------------------------
# bench.patch: error-bit cases in the barriers run
# ------------------------------------------------------------------

--- a/tb/acb_tb.sv
+++ b/tb/acb_tb.sv
@@ -4211,6 +4211,283 @@
     ticks(30);
   endtask
 
+  // ==========================================================================
+  // Run: barriers, error bit
+  // ==========================================================================
+
+  // Two requests of one lane, issued in consecutive cycles, so that the
+  // second reaches the bank in the cycle after the first is performed
+  task automatic back_to_back(int lane, lreq_t first, lreq_t second);
+    int issued_before;
+    int first_tick;
+    int n;
+
+    wait_lanes(200);
+    issued_before = issued_count[lane];
+    first_tick = -1;
+    push(lane, first);
+    push(lane, second);
+    n = 0;
+    while (issued_count[lane] < issued_before + 2) begin
+      @(posedge clk);
+      if (first_tick < 0 && issued_count[lane] > issued_before) begin
+        first_tick = cycle;
+      end
+      n++;
+      if (n > 200) begin
+        fail($sformatf("lane %0d did not issue its two requests to 0x%04h", lane, first.addr));
+      end
+    end
+    if (first_tick < 0 || cycle != first_tick + 1) begin
+      fail($sformatf("lane %0d issued its requests to 0x%04h at cycles %0d and %0d, not back to back",
+                     lane, first.addr, first_tick, cycle));
+    end
+  endtask
+
+  // The warp stays registered and is not woken
+  task automatic expect_asleep(int w, logic [12:0] a);
+    ticks(30);
+    if (wake_count[w] != 0 || wstate[w] != WS_REG) begin
+      fail($sformatf("warp %0d on 0x%04h woken %0d times (state %0d) while the error bit is set",
+                     w, a, wake_count[w], wstate[w]));
+    end
+  endtask
+
+  // Re-initialised, the barrier completes again and wakes the warp, which
+  // waits on parity 0
+  task automatic reinit_and_wake(int lane, int w, logic [12:0] a);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd0, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+    wait_warp(w, 200);
+    if (wake_count[w] != 1) begin
+      fail($sformatf("warp %0d woken %0d times by the completion of 0x%04h after BAR_INIT, expected once",
+                     w, wake_count[w], a));
+    end
+  endtask
+
+  task automatic wait_on(int lane, int w, logic [12:0] a);
+    push(lane, mk_exact(OP_BAR_WAIT, w, a, 64'd0, 64'd0));
+    wait_registered(w, 200);
+    wake_count[w] = 0;
+  endtask
+
+  // A negative count with arrivals still pending is no error, and the
+  // completion that follows flips the phase and wakes the warp as before
+  task automatic error_free(int g, int lane, int w);
+    logic [12:0] a;
+
+    a = word_addr(210, g, (3 * g + 1) % BANKS);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd2, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, -64'd24, 8'hFF));
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd8, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+    wait_on(lane, w, a);
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd16, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+    wait_warp(w, 200);
+  endtask
+
+  // The last arrival finds the count negative. A later update that brings
+  // the count to 0 neither completes nor wakes, and a store of byte 7 that
+  // clears the error bit lets the next update complete the phase.
+  task automatic error_by_last_arrival(int g, int lane, int w, int other);
+    logic [12:0] a;
+
+    a = word_addr(211, g, (3 * g + 2) % BANKS);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd2, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, -64'd24, 8'hFF));
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd0, 8'hFF));
+    wait_lanes(200);
+    wait_on(lane, w, a);
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd8, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd16, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk_exact(OP_BAR_WAIT, other, a, 64'd1, 64'd1));
+    wait_lanes(200);
+    expect_asleep(w, a);
+
+    push(lane, mk(OP_STORE, 0, a, 64'h0, 8'h80));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd0, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+    wait_warp(w, 200);
+    if (wake_count[w] != 1) begin
+      fail($sformatf("warp %0d woken %0d times after the error bit of 0x%04h was cleared, expected once",
+                     w, wake_count[w], a));
+    end
+  endtask
+
+  // With every arrival in, one arrival carries a negative count, and
+  // BAR_INIT clears the error bit
+  task automatic error_by_late_arrival(int g, int lane, int w);
+    logic [12:0] a;
+
+    a = word_addr(212, g, (3 * g + 3) % BANKS);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd8, 8'hFF));
+    wait_lanes(200);
+    wait_on(lane, w, a);
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, -64'd16, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd8, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+    expect_asleep(w, a);
+    reinit_and_wake(lane, w, a);
+  endtask
+
+  // A barrier of expected 0, whose count is taken to the negative limit and
+  // back to 0 through the error bit
+  task automatic error_at_limit(int g, int lane);
+    logic [12:0] a;
+
+    a = word_addr(213, g, (3 * g + 4) % BANKS);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd0, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'h8000_0000, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'h8000_0000, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'h7FFF_FFFF, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd1, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd0, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd8, 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, -64'd8, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+  endtask
+
+  // A store that sets bit 62 is data like any other, and the updates that
+  // follow keep it
+  task automatic error_by_store(int g, int lane);
+    logic [12:0] a;
+
+    a = word_addr(214, g, (3 * g + 5) % BANKS);
+    push(lane, mk(OP_STORE, 0, a, bar_word(1'b1, 1, 0, 32'd8) | (64'd1 << BAR_RESERVED), 8'hFF));
+    push(lane, mk(OP_BAR_EXPECT_TX, 0, a, -64'd8, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    push(lane, mk(OP_BAR_ARRIVE, lane, a, 64'd0, 8'hFF));
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    wait_lanes(200);
+  endtask
+
+  // An arrival sets the error bit, and a load, an arrival, a wait on each
+  // parity or a count follows it in the next cycle
+  task automatic error_then_next(int g, int lane, int w, int kind);
+    logic [12:0] a;
+    lreq_t       second;
+
+    a = word_addr(215 + kind, g, (g + 2 * kind) % BANKS);
+    push(lane, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
+    wait_lanes(200);
+    case (kind)
+      0:       second = mk(OP_LOAD, 0, a, '0, 8'h00);
+      1:       second = mk(OP_BAR_ARRIVE, lane, a, 64'd8, 8'hFF);
+      2:       second = mk_exact(OP_BAR_WAIT, w, a, 64'd0, 64'd0);
+      3:       second = mk_exact(OP_BAR_WAIT, w, a, 64'd1, 64'd1);
+      default: second = mk(OP_BAR_EXPECT_TX, 0, a, 64'd8, 8'hFF);
+    endcase
+    wake_count[w] = 0;
+    back_to_back(lane, mk(OP_BAR_ARRIVE, lane, a, -64'd8, 8'hFF), second);
+    push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    if (kind != 1 && kind != 4) begin
+      push(lane, mk(OP_BAR_EXPECT_TX, 0, a, 64'd8, 8'hFF));
+      push(lane, mk(OP_LOAD, 0, a, '0, 8'h00));
+    end
+    wait_lanes(200);
+    if (kind == 2) begin
+      expect_asleep(w, a);
+      reinit_and_wake(lane, w, a);
+    end
+  endtask
+
+  // A copy's byte count folds into a barrier whose arrivals are all in.
+  // Variant 0 takes the count from 128 to -128, variant 1 from 256 to 0 on
+  // a word whose error bit an arrival has already set. The update leaves
+  // a few cycles after the last sector, so the word is read once the
+  // sectors are in and the update has had time to land.
+  task automatic error_by_fold(int g, int w, int variant);
+    logic [12:0] bar;
+    cmd_t        c;
+    copy_rec     rec;
+    bit          complete;
+    int          n;
+    int          lane;
+
+    bar  = word_addr(BAR_ROW0 + 20 + variant, g, (g + 5) % BANKS);
+    lane = (g + 3) % LANES;
+    put_desc(42'h5A_0001, 48'h0020_0000_0000, 512, 0, 8, 4, 1);
+    c = mk_cmd(42'h5A_0001, 0, 0, 0, (COPY_ROW0 + 2 * g + variant) * 32, int'(bar));
+    push(lane, mk(OP_BAR_INIT, 0, bar, 64'd1, 8'hFF));
+    if (variant == 0) begin
+      push(lane, mk(OP_BAR_ARRIVE, lane, bar, 64'd128, 8'hFF));
+    end else begin
+      push(lane, mk(OP_BAR_ARRIVE, lane, bar, -64'd8, 8'hFF));
+      push(lane, mk(OP_BAR_EXPECT_TX, 0, bar, 64'd264, 8'hFF));
+    end
+    push(lane, mk(OP_LOAD, 0, bar, '0, 8'h00));
+    wait_lanes(200);
+    wait_on(lane, w, bar);
+
+    n = copies.size();
+    cmd_q.push_back(c);
+    while (copies.size() <= n || copies[n].rsp_left != 0) begin
+      ticks(1);
+      if (cycle > watchdog_limit - 100) begin
+        fail($sformatf("copy to barrier 0x%04h not written", bar));
+      end
+    end
+    ticks(40);
+    rec      = copies[n];
+    rec.done = 1;
+    model.copy_land(rec);
+    model.copy_update(bar, rec.bytes, complete);
+    if (complete) begin
+      fail($sformatf("bench: the copy completes 0x%04h in the model", bar));
+    end
+    push(lane, mk(OP_LOAD, 0, bar, '0, 8'h00));
+    foreach (rec.dst_words[k]) begin
+      push(k % LANES, mk(OP_LOAD, 0, rec.dst_words[k], '0, 8'h00));
+    end
+    wait_lanes(500);
+    expect_asleep(w, bar);
+    reinit_and_wake(lane, w, bar);
+  endtask
+
+  // The copy completes the phase as before
+  task automatic fold_completes(int g, int w);
+    cmd_t c;
+    int   lane;
+
+    lane = (g + 5) % LANES;
+    c = mk_cmd(42'h5A_0001, 0, 0, 0, (COPY_ROW0 + 8 + g) * 32, int'(word_addr(BAR_ROW0 + 22, g, (g + 6) % BANKS)));
+    copy_with_waiter(c, cmd_bytes(c), w, lane);
+    wait_warp(w, 2000);
+    wait_copies(1000);
+    wait_lanes(500);
+  endtask
+
+  task automatic error_bit();
+    for (int g = 0; g < GROUPS; g++) begin
+      error_free(g, (g + 1) % LANES, 8 + g);
+      error_by_last_arrival(g, (g + 2) % LANES, 12 + g, 16 + g);
+      error_by_late_arrival(g, (g + 3) % LANES, 20 + g);
+      error_at_limit(g, (g + 4) % LANES);
+      error_by_store(g, (g + 5) % LANES);
+      for (int kind = 0; kind < 5; kind++) begin
+        error_then_next(g, (g + kind) % LANES, 24 + g, kind);
+      end
+      error_by_fold(g, 40 + g, g % 2);
+      fold_completes(g, 44 + g);
+    end
+  endtask
+
   task automatic test_barriers();
     fill_memory(11, 0, 0);
     barrier_ops();
@@ -4233,6 +4510,7 @@
     end
     pair_completions();
     warp_named_completions();
+    error_bit();
     drain(2000);
   endtask
 
