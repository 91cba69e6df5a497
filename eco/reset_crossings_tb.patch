--- a/tb/fjc_tb.sv
+++ b/tb/fjc_tb.sv
@@ -9,6 +9,7 @@
 
   // CLOCKS
   real  clk_period = 0.6779;
+  real  pclk_period = PCLK_NS;
   logic clk = 1'b1;
   logic pclk = 1'b0;
 
@@ -22,9 +23,9 @@
     #3.141;
     forever begin
       pclk = 1'b1;
-      #(PCLK_NS / 2.0);
+      #(pclk_period / 2.0);
       pclk = 1'b0;
-      #(PCLK_NS / 2.0);
+      #(pclk_period / 2.0);
     end
   end
 
@@ -1043,8 +1044,14 @@
 
   // APB SIDE
 
+  // The reset asserts asynchronously, so a read whose setup phase ends after the fall
+  // returns the reset values.
   always @(negedge presetn) begin
     apb_fall_time = $realtime;
+    apb_en = 1'b0;
+    apb_rows = 0;
+    apb_entry = 0;
+    apb_row = 0;
     #0.01;
     if (apb_judging && apb_pready !== 1'b0)
       mismatch("apb_pready is not 0 right after presetn fell");
@@ -1067,8 +1074,7 @@
       apb_judging = 1'b1;
   end
 
-  // Register resets of a pclk edge are applied at the falling edge after it, so
-  // that a read captured at the rising edge sees the registers as they stood.
+  // The reset state of a pclk edge is applied at the falling edge after it.
   always @(negedge pclk) begin
     clear_t point;
     if (apb_reset_edge) begin
@@ -1086,7 +1092,7 @@
       apb_row = 0;
     end else if (apb_in_reset) begin
       apb_in_reset = 1'b0;
-      apb_ready_time = $realtime - PCLK_NS / 2.0;
+      apb_ready_time = $realtime - pclk_period / 2.0;
       reset_anchor = apb_ready_time;
       busy_bound = NEVER;
       for (int f = 0; f < 2; f++) begin
@@ -2353,6 +2359,273 @@
     core_cycles(40);
   endtask
 
+  // RESETS AGAINST THE REGISTER CROSSINGS
+
+  // A clear of STROBE_SEEN whose access phase ends 0.5 to 2 pclk cycles after rst_n
+  // rises, with a strobe taken between the rise and the clear. Both domains are out of
+  // reset when the clear ends, so it removes the strobe and the bit reads 0 after it.
+  task automatic run_clear_after_core_reset();
+    localparam int POSITIONS = 24;
+    localparam int READS = 12;
+    localparam real RESET_NS = 41.8;
+    int baseline;
+    int failed;
+    int ones;
+    int strobe_edge;
+    real offset;
+    real anchor;
+    real access_end;
+    real rise_target;
+    real fall_target;
+    real rise;
+    real nearest;
+    real farthest;
+    logic [31:0] status;
+    cycle_t cycle;
+
+    bring_up(50.0);
+    valid_percent = 100;
+    word_percent = 5;
+    core_cycles(40);
+
+    baseline = errors;
+    failed = 0;
+    nearest = NEVER;
+    farthest = 0.0;
+    for (int k = 0; k < POSITIONS; k++) begin
+      offset = 0.5 * pclk_period + k * 1.5 * pclk_period / (POSITIONS - 1);
+      apb_write(ADDR_STATUS, 32'h6);
+      pclk_cycles(10);
+
+      // The clear is issued at the fifth pclk edge after the anchor, so its access
+      // phase ends at the seventh. rst_n moves only at a falling clk edge, the last
+      // one before the planned time.
+      @(posedge pclk);
+      anchor = $realtime;
+      access_end = anchor + 7.0 * pclk_period;
+      rise_target = access_end - offset;
+      fall_target = rise_target - RESET_NS;
+      rise = NEVER;
+      strobe_edge = 0;
+      fork
+        begin
+          while ($realtime + 1.5 * clk_period <= fall_target)
+            @(posedge clk);
+          core_reset_hold = 1'b1;
+          while ($realtime + 1.5 * clk_period <= rise_target)
+            @(posedge clk);
+          rise = $realtime + clk_period / 2.0;
+
+          // strobe from the third edge after the rise, at least three cycles before the clear ends
+          strobe_edge = 3 + k % 5;
+          while (strobe_edge > 3 && rise + (strobe_edge + 2.5) * clk_period > access_end)
+            strobe_edge--;
+          for (int e = 1; e <= strobe_edge; e++) begin
+            cycle = plain_cycle(1'b1);
+            cycle.sync = e == strobe_edge;
+            script.push_back(cycle);
+          end
+          core_reset_hold = 1'b0;
+        end
+        begin
+          pclk_cycles(5);
+          apb_write(ADDR_STATUS, 32'h2);
+          if ($realtime - access_end > 0.01 || access_end - $realtime > 0.01)
+            mismatch("bench: the clear did not end at the planned pclk edge");
+        end
+      join
+
+      if (access_end - rise < nearest)
+        nearest = access_end - rise;
+      if (access_end - rise > farthest)
+        farthest = access_end - rise;
+      ones = 0;
+      for (int r = 0; r < READS; r++) begin
+        read_status(status);
+        if (status[1] !== 1'b0)
+          ones++;
+      end
+      if (ones > 0) begin
+        failed++;
+        mismatch($sformatf("STROBE_SEEN reads 1 in %0d of %0d reads after a clear that ended %0.2f ns after rst_n rose, strobe at edge %0d after the rise",
+                           ones, READS, access_end - rise, strobe_edge));
+      end
+    end
+    named_check("clear in the first pclk cycles after a core reset", failed == 0 && errors == baseline,
+                $sformatf("%0d positions with the clear ending %0.2f to %0.2f ns after rst_n rose, %0d failed",
+                          POSITIONS, nearest, farthest, failed));
+    wait_config();
+    core_cycles(40);
+  endtask
+
+  // Strobes through an APB reset, the last one less than a quarter of a pclk period
+  // before the APB logic leaves reset. The flags stay 0 until the core has seen the
+  // APB logic leave reset, so every strobe is lost and STROBE_SEEN reads 0 throughout.
+  // A 1 that later reads 0 again is reported apart. The reads start one or two pclk
+  // edges after the APB logic leaves reset.
+  task automatic run_flag_after_apb_reset();
+    localparam int LEADS = 12;
+    localparam int READS = 8;
+    localparam real PERIOD_NS = 10.26;   // 97.5 MHz
+    int baseline;
+    int failed;
+    int dropped;
+    int first_one;
+    bit lost;
+    bit flags [READS];
+    real lead;
+    real fall;
+    real release_edge;
+    real target;
+    logic [31:0] status;
+
+    bring_up(50.0);
+    valid_percent = 100;
+    word_percent = 5;
+    core_cycles(40);
+    @(posedge pclk);
+    pclk_period = PERIOD_NS;
+    pclk_cycles(4);
+
+    baseline = errors;
+    failed = 0;
+    dropped = 0;
+    for (int k = 0; k < 2 * LEADS; k++) begin
+      lead = 0.05 + (k % LEADS) * 0.25;
+      strobe();
+      pclk_cycles(6);
+      apb_write(ADDR_STATUS, 32'h2);
+      #21.4;
+      presetn = 1'b0;
+      fall = $realtime;
+      release_edge = NEVER;
+      fork
+        begin
+          do
+            @(negedge pclk);
+          while ($realtime - fall < 64.0);
+          presetn = 1'b1;
+          release_edge = $realtime + 1.5 * pclk_period;
+        end
+        begin
+          while (release_edge == NEVER) begin
+            @(posedge clk);
+            if (presetn === 1'b0 && $urandom_range(2) == 0)
+              strobe_request = 1'b1;
+          end
+          target = release_edge - lead;
+          while ($realtime + 2.0 * clk_period <= target)
+            @(posedge clk);
+          strobe_request = 1'b1;
+        end
+        begin
+          wait (presetn === 1'b1);
+          repeat (k < LEADS ? 2 : 3)
+            @(posedge pclk);
+          for (int r = 0; r < READS; r++) begin
+            read_status(status);
+            flags[r] = status[1] === 1'b1;
+          end
+        end
+      join
+
+      first_one = -1;
+      lost = 1'b0;
+      for (int r = 0; r < READS; r++)
+        if (flags[r] && first_one < 0)
+          first_one = r;
+        else if (!flags[r] && first_one >= 0)
+          lost = 1'b1;
+      if (lost)
+        dropped++;
+      if (first_one >= 0) begin
+        failed++;
+        mismatch($sformatf("STROBE_SEEN read 1 in read %0d%0s, last strobe %0.2f ns before the APB logic left reset, first read set up to edge %0d after it",
+                           first_one, lost ? " and then 0 with no clear" : "", lead, k < LEADS ? 1 : 2));
+      end
+    end
+    @(posedge pclk);
+    pclk_period = PCLK_NS;
+    pclk_cycles(4);
+    named_check("STROBE_SEEN after a strobe at the end of an APB reset", failed == 0 && errors == baseline,
+                $sformatf("%0d positions with the last strobe 0.05 to %0.2f ns before the release edge, pclk %0.2f ns, %0d failed, %0d of them read 1 and then 0",
+                          2 * LEADS, 0.05 + (LEADS - 1) * 0.25, PERIOD_NS, failed, dropped));
+    wait_config();
+    core_cycles(40);
+  endtask
+
+  // A read whose setup phase ends within one pclk period after presetn falls. The
+  // registers are in reset at that edge, so the read returns their reset values once
+  // the APB logic leaves reset, and so does a read after it.
+  task automatic run_read_into_apb_reset();
+    localparam int POSITIONS = 24;
+    logic [11:0] addresses [4] = '{ADDR_CTRL, ADDR_SEQ_LEN, ADDR_TBL_INDEX, ADDR_STATUS};
+    logic [31:0] reset_values [4] = '{32'd0, 32'd0, 32'd0, 32'd1};
+    int baseline;
+    int failed;
+    int pick;
+    bit good;
+    real ahead;
+    real fall;
+    real rise;
+    real done_time;
+    logic [31:0] held;
+    logic [31:0] value;
+
+    bring_up(50.0);
+    valid_percent = 100;
+    word_percent = 5;
+
+    baseline = errors;
+    failed = 0;
+    for (int k = 0; k < POSITIONS; k++) begin
+      pick = k % 4;
+      ahead = 0.25 + k * (pclk_period - 0.5) / (POSITIONS - 1);
+      apb_write(ADDR_CTRL, 32'd1);
+      apb_write(ADDR_SEQ_LEN, 32'd5);
+      apb_write(ADDR_TBL_INDEX, 32'h1C9);
+      wait_config();
+      strobe();
+      if (addresses[pick] == ADDR_STATUS)
+        pclk_cycles(6);
+
+      // setup phase from the next falling pclk edge, presetn low before it ends
+      @(posedge pclk);
+      apb_queue.push_back('{1'b0, addresses[pick], 32'd0});
+      apb_issued++;
+      #(pclk_period - ahead);
+      presetn = 1'b0;
+      fall = $realtime;
+      do
+        @(negedge pclk);
+      while ($realtime - fall < 64.0);
+      presetn = 1'b1;
+      rise = $realtime;
+      wait (apb_done >= apb_issued);
+      done_time = $realtime;
+      held = apb_result;
+      apb_read(addresses[pick], value);
+
+      // the held read ends at the first pclk edge after the APB logic leaves reset
+      good = held === reset_values[pick];
+      good &= done_time - rise > 2.5 * pclk_period - 0.01 && done_time - rise < 2.5 * pclk_period + 0.01;
+      if (addresses[pick] == ADDR_STATUS)
+        good &= value[2:1] === 2'b00;
+      else
+        good &= value === reset_values[pick];
+      if (!good) begin
+        failed++;
+        mismatch($sformatf("read of %h whose setup phase ended %0.2f ns after presetn fell returned %h, %0.2f ns after the rise, and %h after it",
+                           addresses[pick], ahead, held, done_time - rise, value));
+      end
+    end
+    named_check("read set up as presetn falls", failed == 0 && errors == baseline,
+                $sformatf("%0d positions with the setup phase ending %0.2f to %0.2f ns after the fall, over CTRL, SEQ_LEN, TBL_INDEX and STATUS, %0d failed",
+                          POSITIONS, 0.25, pclk_period - 0.25, failed));
+    wait_config();
+    core_cycles(40);
+  endtask
+
   task automatic run_apb();
     int baseline;
     int settled;
@@ -2511,11 +2784,48 @@
     end
   endtask
 
+  // Settings that a test leaves behind are put back before the next one in the same run.
+  task automatic run_test(string name);
+    script.delete();
+    valid_percent = 0;
+    data_mode = 0;
+    word_percent = 0;
+    word_low = -128;
+    word_high = 127;
+    word_hold = 1'b0;
+    test_mode_request = 1'b0;
+    vector_mode = 1'b0;
+    measuring = 1'b0;
+    $display("TEST %0s at %0.1f ns", name, $realtime);
+    case (name)
+      "workload": run_workload();
+      "gaps": run_gaps();
+      "core_reset": run_core_reset();
+      "apb_reset": run_apb_reset();
+      "both_resets": run_both_resets();
+      "reset_pulse": run_reset_pulse();
+      "strobe": run_strobe();
+      "sequence": run_sequence();
+      "saturation": run_saturation();
+      "sat_before_word": run_sat_before_word();
+      "clear_after_core_reset": run_clear_after_core_reset();
+      "flag_after_apb_reset": run_flag_after_apb_reset();
+      "read_into_apb_reset": run_read_into_apb_reset();
+      "apb": run_apb();
+      "vectors": run_vectors();
+      default: mismatch({"unknown test ", name});
+    endcase
+  endtask
+
   // MAIN
 
+  // A run may list several tests, separated by commas, and each gets 100 us.
+  string test_names [$];
+
   initial begin : watchdog
-    #100000.0;
-    $display("MISMATCH watchdog: the run did not end within 100 us");
+    wait (test_names.size() > 0);
+    #(100000.0 * test_names.size());
+    $display("MISMATCH watchdog: the run did not end within 100 us a test");
     $display("BENCH FAIL: watchdog");
     $error("watchdog");
     $finish;
@@ -2571,21 +2881,18 @@
     if (interpolate(-128, -128, 127, -128, 128) != 15)
       mismatch("bench model: the worked example does not give 15");
 
-    case (test_name)
-      "workload": run_workload();
-      "gaps": run_gaps();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "both_resets": run_both_resets();
-      "reset_pulse": run_reset_pulse();
-      "strobe": run_strobe();
-      "sequence": run_sequence();
-      "saturation": run_saturation();
-      "sat_before_word": run_sat_before_word();
-      "apb": run_apb();
-      "vectors": run_vectors();
-      default: mismatch({"unknown test ", test_name});
-    endcase
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
+
+    foreach (test_names[t])
+      run_test(test_names[t]);
     core_cycles(LATENCY + 4);
 
     $display("FIGURE cycles %0d", edge_count);
