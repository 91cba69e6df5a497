--- a/rtl/fjc_apb_regs.sv
+++ b/rtl/fjc_apb_regs.sv
@@ -93,7 +93,9 @@
   // ACCESS PHASE OUTPUTS
   // Read data and the error are taken at the end of the setup phase and have
   // no reset, so that a transfer whose setup phase ends on the release edge
-  // still completes correctly. They hold while the access phase waits.
+  // still completes correctly. They hold while the access phase waits. A read
+  // set up in reset returns the reset values (READ MUX), since the registers
+  // take them at that same edge.
   logic [31:0] read_value;
   logic        error_q;
   logic [31:0] read_q;
@@ -154,23 +156,36 @@
   end
 
   // TABLE WRITE
-  // The macros write on the edge that completes the TBL_DATA transfer.
-  logic [ENTRY_BITS-1:0] entry_macro;
-  logic [ENTRY_BITS-1:0] entry_slot;
+  // The write port is registered, so that the asynchronous assertion of the
+  // reset reaches the macros' write enables only through a pclk edge. The
+  // macros write on the edge after the one that completes the TBL_DATA
+  // transfer, with the index and value of that transfer.
+  logic                        table_write;
+  logic [ENTRY_BITS-1:0]       entry_macro;
+  logic [ENTRY_BITS-1:0]       entry_slot;
+  logic [TABLE_MACROS-1:0]     macro_select;
+  logic [ENTRIES_PER_WORD-1:0] slot_select;
 
+  assign table_write = reset_n & write & select_data;
   assign entry_macro = entry / ENTRY_BITS'(ENTRIES_PER_WORD);
   assign entry_slot = entry % ENTRY_BITS'(ENTRIES_PER_WORD);
 
   for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : write_select
-    assign table_write_enable[macro] = reset_n & write & select_data & (entry_macro == ENTRY_BITS'(macro));
+    assign macro_select[macro] = entry_macro == ENTRY_BITS'(macro);
   end
 
-  for (genvar slot = 0; slot < ENTRIES_PER_WORD; slot++) begin : slot_select
-    assign table_write_slot[slot] = entry_slot == ENTRY_BITS'(slot);
+  for (genvar slot = 0; slot < ENTRIES_PER_WORD; slot++) begin : slot_decode
+    assign slot_select[slot] = entry_slot == ENTRY_BITS'(slot);
   end
 
-  assign table_write_row = row;
-  assign table_write_value = apb_pwdata[WORD_BITS-1:0];
+  always_ff @(posedge pclk) begin
+    table_write_enable <= {TABLE_MACROS{table_write}} & macro_select;
+    if (table_write) begin
+      table_write_row <= row;
+      table_write_slot <= slot_select;
+      table_write_value <= apb_pwdata[WORD_BITS-1:0];
+    end
+  end
 
   // CONFIGURATION HANDSHAKE
   // The holding register loads only while the crossing is idle. A write made
@@ -207,7 +222,8 @@
 
   // STICKY FLAG CLEARS
   // A clear is one four-phase handshake per flag. The flag reads 0 until that
-  // handshake ends, and a second write of one during it has no effect.
+  // handshake ends, and a second write of one during it has no effect. A
+  // clear written while the core is in reset ends once the core is out of it.
   logic [1:0] clear_write;
   logic [1:0] clear_busy;
 
@@ -218,8 +234,6 @@
     always_ff @(posedge pclk) begin
       if (!reset_n) begin
         clear_request[flag] <= 1'b0;
-      end else if (!core_ready_seen) begin
-        clear_request[flag] <= 1'b0;
       end else if (clear_write[flag] & ~clear_busy[flag]) begin
         clear_request[flag] <= 1'b1;
       end else if (clear_ack_seen[flag]) begin
@@ -235,23 +249,26 @@
   assign busy = config_request | config_ack_seen | config_pending | ~core_ready_seen;
   assign flags_shown = flags_seen & ~clear_busy;
 
+  // In reset every register reads its reset value.
   always_comb begin
     read_value = '0;
     if (select_id) begin
       read_value = ID_VALUE;
     end
-    if (select_ctrl) begin
-      read_value[0] = jitter_enable;
-    end
-    if (select_seq_len) begin
-      read_value[ROW_BITS-1:0] = rows_m1;
-    end
     if (select_status) begin
-      read_value[2:0] = {flags_shown, busy};
+      read_value[2:0] = reset_n ? {flags_shown, busy} : 3'b001;
     end
-    if (select_index) begin
-      read_value[ENTRY_BITS +: ROW_BITS] = row;
-      read_value[ENTRY_BITS-1:0] = entry;
+    if (reset_n) begin
+      if (select_ctrl) begin
+        read_value[0] = jitter_enable;
+      end
+      if (select_seq_len) begin
+        read_value[ROW_BITS-1:0] = rows_m1;
+      end
+      if (select_index) begin
+        read_value[ENTRY_BITS +: ROW_BITS] = row;
+        read_value[ENTRY_BITS-1:0] = entry;
+      end
     end
   end
 
--- a/rtl/fjc_core_regs.sv
+++ b/rtl/fjc_core_regs.sv
@@ -58,8 +58,9 @@
   end
 
   // STICKY FLAGS
-  // An event in the cycle of a clear wins. A reset of the APB side clears the
-  // flags, because they are part of its STATUS register.
+  // An event in the cycle of a clear wins. The flags are held at 0 while the
+  // APB side is seen in reset, because they are part of its STATUS register,
+  // so that they cross into the APB clock as levels at all times.
   logic [1:0] events;
   logic [1:0] clear;
 
@@ -71,7 +72,7 @@
       status_flags <= '0;
       clear_ack <= '0;
     end else begin
-      status_flags <= events | (status_flags & ~clear & {2{apb_ready_seen}});
+      status_flags <= apb_ready_seen ? events | (status_flags & ~clear) : 2'b00;
       clear_ack <= clear_seen;
     end
   end
