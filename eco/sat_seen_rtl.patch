--- a/rtl/fjc_formation.sv
+++ b/rtl/fjc_formation.sv
@@ -5,7 +5,6 @@
   input  logic                              clk,
   input  logic                              reset_n,
   input  logic [TABLE_MACROS*WORD_BITS-1:0] delay_words,    // one copy per table macro
-  input  logic                              word_seen,
   input  logic [SAMPLES*WORD_BITS-1:0]      jitter,
   output logic [SAMPLES*DELAY_BITS-1:0]     delays,
   output logic                              saturation
@@ -43,9 +42,8 @@
 
   // SATURATION FLAG
   // The flag is gathered over two cycles to keep the wide OR off the adders'
-  // path. Delays formed from the reset value of the word are not flagged.
+  // path.
   logic [TABLE_MACROS-1:0] group_saturated;
-  logic                    group_word_seen;
 
   for (genvar group = 0; group < TABLE_MACROS; group++) begin : saturation_group
     always_ff @(posedge clk) begin
@@ -59,11 +57,9 @@
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      group_word_seen <= 1'b0;
       saturation <= 1'b0;
     end else begin
-      group_word_seen <= word_seen;
-      saturation <= group_word_seen & (|group_saturated);
+      saturation <= |group_saturated;
     end
   end
 
--- a/rtl/fjc_top.sv
+++ b/rtl/fjc_top.sv
@@ -50,19 +50,14 @@
   // WEST AND SOUTH EDGE CAPTURE
   logic block_valid;
   logic strobe;
-  logic word_seen;
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       block_valid <= 1'b0;
       strobe <= 1'b0;
-      word_seen <= 1'b0;
     end else begin
       block_valid <= adc_valid;
       strobe <= dly_sync;
-      if (dly_valid) begin
-        word_seen <= 1'b1;
-      end
     end
   end
 
@@ -173,7 +168,6 @@
     .clk         (clk),
     .reset_n     (core_reset_n),
     .delay_words (delay_words),
-    .word_seen   (word_seen),
     .jitter      (jitter),
     .delays      (delays),
     .saturation  (saturation)
