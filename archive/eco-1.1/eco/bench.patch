--- a/tb/timc_model.sv
+++ b/tb/timc_model.sv
@@ -258,11 +258,11 @@
   // ===========================================================================
 
   // Full bit of a bank tagged `tag` that neither the capture unit nor the
-  // engine touches, at a generation. Such a bank stays full until a capture
-  // overwrites it, however stale it is.
+  // engine touches, at a generation. Such a bank goes stale at the first swap
+  // after its capture began and is freed at the second.
   function automatic bit kept_bank_full(int generation, int tag);
     /*verilator no_inline_task*/
-    return 1'b1;
+    return ((generation - tag + 256) % 256) < 2;
   endfunction
 
   // ===========================================================================
--- a/tb/timc_tb_rare.svh
+++ b/tb/timc_tb_rare.svh
@@ -3,15 +3,60 @@
 // -----------------------------------------------------------------------------
 
   // ===========================================================================
-  // Engine on u_snap1
+  // Kept bank and its release
   // ===========================================================================
 
-  // The engine takes u_snap0 whenever both banks hold a block of the current
-  // generation, and each update moves the generation on, so the block that
-  // u_snap1 takes during the passes is one generation old by the time the
-  // engine waits again. u_snap1 is read by the engine only once the 8-bit
-  // generation has come round to its tag, 256 swaps after it was filled.
-  static task automatic engine_on_second_bank();
+  // A BANK_STATUS read while the engine and the capture unit leave both banks
+  // alone. The checker judges the full bit of u_snap1 against the generation.
+  static task automatic observe_kept_bank(input int tag, input string what, output bit full);
+    int bank_status;
+    reg_observe(ADDR_BANK_STATUS, OBSERVE_KEPT_BANK, 256 * BUFFER_SNAP1 + tag, {what, ", full bit of u_snap1"},
+                bank_status);
+    full = (bank_status >> 8) & 1;
+    if ((bank_status & 'h0607) != 0 || ((bank_status >> 24) & 'hFF) != tag) begin
+      fail($sformatf("%s: BANK_STATUS %h, expected u_snap0 empty and u_snap1 idle with tag %0d", what, bank_status,
+                     tag));
+    end
+  endtask
+
+  // Commits once and reads BANK_STATUS back to back across the swap, which
+  // must free u_snap1 at the edge at which the generation moves on
+  static task automatic commit_and_release(int tag, string what);
+    int start;
+    int reads;
+    bit full;
+
+    change_one_master();
+    wait_mid_block();
+    commit(what);
+    start = clk_edges;
+    reads = 0;
+    do begin
+      observe_kept_bank(tag, what, full);
+      if (full) begin
+        reads++;
+      end
+      if (clk_edges - start > 2 * BLOCK_LEN) begin
+        fail($sformatf("%s: u_snap1 still full %0d cycles after the commit", what, clk_edges - start));
+        return;
+      end
+    end while (full);
+    if (reads == 0) begin
+      fail($sformatf("%s: u_snap1 was free in the first read after the commit", what));
+    end
+    note($sformatf("%s: u_snap1 freed %0d cycles after the commit, %0d reads saw it full", what,
+                   clk_edges - start, reads));
+  endtask
+
+  // ===========================================================================
+  // Stale bank at the generation wrap
+  // ===========================================================================
+
+  // The block that u_snap1 takes during the passes on u_snap0 goes stale at
+  // the update's swap. Were it kept, the start step after 254 commits would
+  // bring the 8-bit generation round to its tag and the engine would update
+  // from a block of taps 256 generations old.
+  static task automatic stale_bank_at_wrap();
     update_context first;
     update_context second;
     tap_set_t      masters;
@@ -19,6 +64,8 @@
     int            generation;
     int            commits;
     int            step;
+    int            start;
+    bit            full;
 
     step = 12;
     calibrated_masters(masters);
@@ -37,19 +84,28 @@
     if (first.other_block == null) begin
       fatal("no block recorded in u_snap1");
     end
-    reg_read(ADDR_BANK_STATUS, bank_status);
-    if (((bank_status >> 8) & 7) != 1 || ((bank_status >> 24) & 'hFF) != first.tag) begin
-      fatal($sformatf("BANK_STATUS %h, expected u_snap1 full with tag %0d", bank_status, first.tag));
+
+    // Stale after the update's swap, and still full
+    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the update", generation);
+    generation = generation & 'hFF;
+    if (generation != ((first.tag + 1) & 'hFF)) begin
+      fatal($sformatf("GENERATION %0d after the update on tag %0d", generation, first.tag));
+    end
+    observe_kept_bank(first.tag, "u_snap1 after the update's swap", full);
+    if (!full) begin
+      fail("u_snap1 freed by the update's swap");
     end
 
     // One commit a block until the start step's swap brings the generation to the tag
-    reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION before the commits", generation);
-    generation = generation & 'hFF;
-    commits    = 0;
+    commits = 0;
     while (((generation + 1) & 'hFF) != first.tag) begin
-      change_one_master();
-      wait_mid_block();
-      commit("commit towards the generation wrap");
+      if (commits == 0) begin
+        commit_and_release(first.tag, "first commit after the update");
+      end else begin
+        change_one_master();
+        wait_mid_block();
+        commit("commit towards the generation wrap");
+      end
       wait_input_index(0);
       generation = (generation + 1) & 'hFF;
       commits++;
@@ -58,19 +114,107 @@
     reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the commits", generation);
     reg_read(ADDR_BANK_STATUS, bank_status);
     note($sformatf("%0d commits, GENERATION %0d, BANK_STATUS %h", commits, generation & 'hFF, bank_status));
+    if ((bank_status & 'h0707) != 0 || ((bank_status >> 24) & 'hFF) != first.tag) begin
+      fail($sformatf("BANK_STATUS %h after the commits, expected both banks free and tag %0d in u_snap1",
+                     bank_status, first.tag));
+    end
 
-    // The engine must take u_snap1 and update from the block kept in it
+    // The engine must wait for a fresh block in u_snap0
+    start = clk_edges;
     adapt_start(step, CTRL_ADAPT_EN);
-    update_begin(16, 0, second, first.other_block);
-    if (second.bank != BUFFER_SNAP1) begin
-      fail($sformatf("the engine read %s after the generation wrap, not u_snap1", buffer_name(second.bank)));
-    end
-    note($sformatf("engine reads u_snap1 with tag %0d, block from edge %0d, %0d edges old", second.tag,
-                   second.block.first_slot, second.seen_edge - second.block.first_slot));
-    check_buffers(second, 8, "buffers of the update on u_snap1");
+    do begin
+      reg_read(ADDR_BANK_STATUS, bank_status);
+      if (clk_edges - start > 40000) begin
+        fatal($sformatf("the engine took no snapshot after the generation wrap (BANK_STATUS %h)", bank_status));
+      end
+    end while ((bank_status & 'h404) == 0);
+    if ((bank_status & 'h400) != 0) begin
+      fatal($sformatf("the engine read u_snap1 after the generation wrap, a block from edge %0d (BANK_STATUS %h)",
+                      first.other_block.first_slot, bank_status));
+    end
+    update_begin(16, 0, second);
+    if (second.block.first_slot <= start) begin
+      fail($sformatf("the update after the generation wrap used a block from edge %0d, before the start step at %0d",
+                     second.block.first_slot, start));
+    end
+    note($sformatf("engine reads u_snap0 with tag %0d after the generation wrap, block from edge %0d", second.tag,
+                   second.block.first_slot));
+    check_buffers(second, 8, "buffers of the update after the generation wrap");
     update_end(second, 0, 32, 0, 0);
     adapt_stop();
-    check_mean("after the update on u_snap1");
+    check_mean("after the update that follows the generation wrap");
+  endtask
+
+  // ===========================================================================
+  // Bank kept under FREEZE
+  // ===========================================================================
+
+  // FREEZE is set during the passes on u_snap0 while u_snap1 holds the next
+  // block. u_snap1 must keep its block, tag and full bit across the update's
+  // swap and while adaptation stops, until the next swap frees it.
+  static task automatic kept_bank_under_freeze();
+    update_context result;
+    int            bank_status;
+    int            generation;
+    int            start;
+    int            words [$];
+    bit            full;
+
+    // FREEZE during the passes
+    adapt_start(12, CTRL_ADAPT_EN);
+    update_begin(4, 0, result);
+    if (result.bank != BUFFER_SNAP0) begin
+      fatal($sformatf("the update before FREEZE read %s, not u_snap0", buffer_name(result.bank)));
+    end
+    check_buffers(result, 2, "buffers of the update before FREEZE");
+    check_other_bank(result, "block kept in u_snap1");
+    if (result.other_block == null) begin
+      fatal("no block recorded in u_snap1");
+    end
+    reg_write(ADDR_CTRL, CTRL_ADAPT_EN | CTRL_FREEZE);
+    reg_read(ADDR_BANK_STATUS, bank_status);
+    if ((bank_status & 'h0104) != 'h0104) begin
+      fatal($sformatf("BANK_STATUS %h when FREEZE was set, expected u_snap0 read and u_snap1 full", bank_status));
+    end
+    update_end(result, -1, 0, 0, 0);
+    check_mean("after the update under FREEZE");
+
+    // Across the update's swap
+    start = clk_edges;
+    do begin
+      reg_observe(ADDR_GENERATION, OBSERVE_GENERATION, 0, "GENERATION after the update under FREEZE", generation);
+      if (clk_edges - start > 2 * BLOCK_LEN) begin
+        fatal($sformatf("GENERATION %0d long after the update on tag %0d", generation & 'hFF, result.tag));
+      end
+    end while ((generation & 'hFF) != ((result.tag + 1) & 'hFF));
+    observe_kept_bank(result.tag, "u_snap1 under FREEZE after the update's swap", full);
+    if (!full) begin
+      fail("u_snap1 under FREEZE freed by the update's swap");
+    end
+    pick_words(8, words);
+    foreach (words[i]) begin
+      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1 under FREEZE");
+    end
+
+    // Adaptation stopped with FREEZE kept
+    adapt_stop(CTRL_FREEZE);
+    reg_expect(ADDR_CTRL, CTRL_FREEZE, "CTRL with adaptation stopped under FREEZE");
+    observe_kept_bank(result.tag, "u_snap1 with adaptation stopped under FREEZE", full);
+    if (!full) begin
+      fail("u_snap1 freed when adaptation stopped under FREEZE");
+    end
+    pick_words(4, words);
+    foreach (words[i]) begin
+      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1, adaptation stopped");
+    end
+
+    // The next swap frees it, and its words stay
+    commit_and_release(result.tag, "commit with u_snap1 kept under FREEZE");
+    pick_words(4, words);
+    foreach (words[i]) begin
+      check_word(BUFFER_SNAP1, words[i], result.other_block.words[words[i]], "u_snap1 after it was freed");
+    end
+    reg_write(ADDR_CTRL, 0);
   endtask
 
   // ===========================================================================
@@ -511,7 +655,8 @@
     bench_reset();
     read_taps();
     reg_write(ADDR_IRQ_MASK, STATUS_BLOCK_DONE);
-    engine_on_second_bank();
+    stale_bank_at_wrap();
+    kept_bank_under_freeze();
     snap0_kept_at_completion();
     snap0_stale_as_it_fills();
     snap0_read_back_under_freeze();
--- a/tb/timc_tb_tests.svh
+++ b/tb/timc_tb_tests.svh
@@ -1018,7 +1018,7 @@
         test_engine();
       end
       "rare": begin
-        watchdog_ns = 120000.0;
+        watchdog_ns = 150000.0;
         test_rare();
       end
       default: begin
