--- a/rtl/timc_adapt.sv
+++ b/rtl/timc_adapt.sv
@@ -117,6 +117,7 @@
     .adapt_en           (adapt_en),
     .freeze             (freeze),
     .generation         (generation),
+    .swap_fire          (swap_fire),
     .engine_reading     (engine_reading),
     .engine_bank        (engine_bank),
     .engine_release     (engine_release),
--- a/rtl/timc_capture.sv
+++ b/rtl/timc_capture.sv
@@ -11,6 +11,7 @@
   input  logic        adapt_en,
   input  logic        freeze,
   input  logic [7:0]  generation,
+  input  logic        swap_fire,
   input  logic        engine_reading,
   input  logic        engine_bank,
   input  logic        engine_release,
@@ -102,6 +103,7 @@
     logic begin_fill;
     logic end_fill;
     logic release_bank;
+    logic free_stale;
     logic        state_clk;
     logic        timer_run;
     logic        timer_clk;
@@ -113,9 +115,13 @@
     assign end_fill     = complete & (fill_bank == bank);
     assign release_bank = engine_release & (engine_bank == bank);
 
+    // A full bank is available only when its tag is stale, so the swap that
+    // follows the one that made it stale frees it before the tag can wrap
+    assign free_stale   = swap_fire & full & available[bank];
+
     timc_clock_gate u_state_gate (
       .clk         (clk),
-      .enable      (rst | begin_fill | end_fill | release_bank),
+      .enable      (rst | begin_fill | end_fill | release_bank | free_stale),
       .test_enable (scan_en),
       .gated_clk   (state_clk)
     );
