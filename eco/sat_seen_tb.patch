--- a/tb/fjc_tb.sv
+++ b/tb/fjc_tb.sv
@@ -113,7 +113,6 @@
   bit           log_valid [LOG];      // block taken at this edge
   byte          log_alive [LOG];      // 0 not due, 1 due at the output, 2 either
   int           log_word [LOG];       // delay word in force after this edge
-  bit           log_seen [LOG];       // a word was taken since the core reset
   bit           log_reset [LOG];
   bit           log_test [LOG];
   int           log_idle [LOG];       // empty slots just before this block
@@ -161,7 +160,6 @@
   int reset_snap = 0;
   bit sync_q = 1'b0;
   int word_q = 0;
-  bit word_seen = 1'b0;
   int idle_run = 0;
 
   // TABLE MODEL
@@ -354,9 +352,12 @@
   function automatic void add_event(int flag, real start, real stop, bit certain);
     event_t item;
     int last;
+    real cut;
     last = flag_events[flag].size() - 1;
+    // Events that go on through a clear start a new run once the core has taken it.
+    cut = flag_clears[flag].size() > 0 ? flag_clears[flag][$].effect_end : LONG_AGO;
     if (flag_run_open[flag] && last >= 0 && flag_events[flag][last].certain == certain
-        && start <= flag_events[flag][last].stop + 2.0) begin
+        && start <= flag_events[flag][last].stop + 2.0 && !(flag_events[flag][last].start <= cut && start > cut)) begin
       item = flag_events[flag][last];
       if (stop > item.stop)
         item.stop = stop;
@@ -886,8 +887,6 @@
     bit  some;
     bit  repeated;
 
-    if (!log_seen[(c - DLY_LEAD) & (LOG - 1)])
-      return;
     word = log_word[(c - DLY_LEAD) & (LOG - 1)];
     read_time = log_time[(c - SYNC_LEAD + 2) & (LOG - 1)];
     all_certain = hyp_count > 0;
@@ -958,7 +957,6 @@
       core_judging = 1'b1;
     sync_q = 1'b0;
     word_q = 0;
-    word_seen = 1'b0;
     hyp_count = 1;
     hyp_ptr[0] = 0;
     hyp_rows[0] = 0;
@@ -1014,13 +1012,10 @@
       sync_q = dly_sync === 1'b1;
       if (sync_q)
         add_event(0, log_time[slot], log_time[slot] + 2.0 * clk_period, 1'b1);
-      if (dly_valid === 1'b1) begin
+      if (dly_valid === 1'b1)
         word_q = word_value(dly_word);
-        word_seen = 1'b1;
-      end
     end
     log_word[slot] = word_q;
-    log_seen[slot] = word_seen;
     if (!reset_now)
       saturation_events(c);
   endfunction
@@ -2180,20 +2175,21 @@
     configure(1'b1, 0);
     core_cycles(100);
 
-    // entries alone saturate, but no delay word has arrived since the reset
+    // entries alone saturate before any delay word, and again after a word of 0
     baseline = errors;
     passes = 0;
     pclk_cycles(6);
-    expect_flag(1, 1'b0, "SAT_SEEN before any delay word", passes);
+    expect_flag(1, 1'b1, "SAT_SEEN before any delay word", passes);
+    apb_write(ADDR_STATUS, 32'h4);
     cycle = plain_cycle(1'b1);
     cycle.word_mode = 1;
     cycle.word = 0;
     script.push_back(cycle);
     run_script();
     pclk_cycles(8);
-    expect_flag(1, 1'b1, "SAT_SEEN after a delay word", passes);
-    named_check("DR-10 no saturation flag before a delay word", passes == 2 && errors == baseline,
-                "table entries saturate from the start");
+    expect_flag(1, 1'b1, "SAT_SEEN after a delay word of 0", passes);
+    named_check("DR-10 saturation flag from the entries alone before a delay word", passes == 2 && errors == baseline,
+                "W is 0 until the first word, and the table entries saturate from the start");
 
     // delays at and beyond both limits
     baseline = errors;
@@ -2283,6 +2279,80 @@
     named_check("full-scale data", errors == baseline, "samples of -128, -127, 126 and 127");
   endtask
 
+  // No delay word is given after the reset, so W stays 0 and only the entries
+  // saturate. They saturate in every slot, so the flag is set again in the core
+  // cycle that takes a clear, and shows once the clear has finished.
+  task automatic run_sat_before_word();
+    int baseline;
+    int passes;
+    bit seen;
+    real strobe_ns;
+    real clear_ns;
+    real deadline;
+    real setup_ns;
+    logic [31:0] status;
+
+    bring_up(50.0);
+    valid_percent = 100;
+    word_percent = 0;
+    load_rows(0, 1, 2);
+
+    // entries loaded, table off
+    baseline = errors;
+    passes = 0;
+    pclk_cycles(6);
+    expect_flag(1, 1'b0, "SAT_SEEN with JITTER_EN at 0", passes);
+    named_check("no saturation flag while the table is off", passes == 1 && errors == baseline,
+                "saturating entries, JITTER_EN 0, no delay word");
+
+    // table on and a strobe, then no word
+    baseline = errors;
+    apb_write(ADDR_CTRL, 32'd1);
+    wait_config();
+    strobe();
+    strobe_ns = $realtime;
+    deadline = strobe_ns + SYNC_LEAD * clk_period + FLAG_SHOW_NS;
+    seen = 1'b0;
+    do begin
+      read_status(status);
+      setup_ns = $realtime - PCLK_NS;
+      seen = status[2] === 1'b1;
+    end while (!seen && setup_ns < deadline);
+    named_check("SAT_SEEN from the entries alone before a delay word", seen && errors == baseline,
+                $sformatf("%0s in a read whose setup phase ended %0.1f ns after the strobe, bound %0.1f ns",
+                          seen ? "read 1" : "still 0", setup_ns - strobe_ns, deadline - strobe_ns));
+
+    // clear while every slot still saturates
+    baseline = errors;
+    passes = 0;
+    apb_write(ADDR_STATUS, 32'h4);
+    clear_ns = $realtime;
+    expect_flag(1, 1'b0, "SAT_SEEN in the transfer after its clear", passes);
+    deadline = clear_ns + CLEAR_DONE_NS;
+    seen = 1'b0;
+    do begin
+      read_status(status);
+      setup_ns = $realtime - PCLK_NS;
+      seen = status[2] === 1'b1;
+    end while (!seen && setup_ns < deadline);
+    named_check("SAT_SEEN set again after a clear by the entries alone", passes == 1 && seen && errors == baseline,
+                $sformatf("%0s after the clear, then %0s in a read whose setup phase ended %0.1f ns after it, bound %0.1f ns",
+                          passes == 1 ? "read 0" : "read 1", seen ? "read 1" : "still 0", setup_ns - clear_ns, CLEAR_DONE_NS));
+
+    // table off, then a clear that holds
+    apb_write(ADDR_CTRL, 32'd0);
+    wait_config();
+    pclk_cycles(2);
+    baseline = errors;
+    passes = 0;
+    apb_write(ADDR_STATUS, 32'h4);
+    pclk_cycles(10);
+    expect_flag(1, 1'b0, "SAT_SEEN after its clear with the table off", passes);
+    named_check("SAT_SEEN stays clear once the table is off", passes == 1 && errors == baseline,
+                "no delay word in the whole run");
+    core_cycles(40);
+  endtask
+
   task automatic run_apb();
     int baseline;
     int settled;
@@ -2462,7 +2532,6 @@
       log_valid[i] = 1'b0;
       log_alive[i] = 0;
       log_word[i] = 0;
-      log_seen[i] = 1'b0;
       log_reset[i] = 1'b0;
       log_test[i] = 1'b0;
       log_idle[i] = 0;
@@ -2512,6 +2581,7 @@
       "strobe": run_strobe();
       "sequence": run_sequence();
       "saturation": run_saturation();
+      "sat_before_word": run_sat_before_word();
       "apb": run_apb();
       "vectors": run_vectors();
       default: mismatch({"unknown test ", test_name});
