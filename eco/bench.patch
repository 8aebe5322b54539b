A tap-set write answered SLVERR at a reset must leave the old word however late the answer came, and every LANE_BANK must read 0 after a datapath reset with the lanes stopped.

--- a/tb/skew_tracker_tb_tests.svh
+++ b/tb/skew_tracker_tb_tests.svh
@@ -714,11 +714,13 @@
     end
   endtask
 
-  // A tap-set entry after a reset hit its write: an answered write holds
-  // the new word, a write refused from the start holds the old one, and no
-  // write may leave a mix of the two.
+  // A tap-set entry after a reset hit its write. A write answered OKAY has
+  // landed and one answered SLVERR has had no effect, however late the answer
+  // came. A write that the port's own reset dropped may have landed or not,
+  // but never leaves a mix of the two words.
   int handover_served = 0;
   int handover_refused = 0;
+  int handover_refused_late = 0;         // the address was taken before the reset
   int handover_dropped = 0;
 
   task automatic check_entry(int lookup, int entry, logic [63:0] old_word, logic [63:0] new_word,
@@ -736,19 +738,31 @@
       tap_known[lookup][entry] = 1'b0;
       return;
     end
-    if (!aborted && response === OKAY && {high, low} !== new_word) begin
-      error($sformatf("%s: write answered OKAY but entry %0d holds 0x%08h_%08h, written 0x%016h",
-                      what, entry, high, low, new_word));
-    end else if (!aborted && response === SLVERR && answer == 1 && {high, low} !== old_word) begin
-      error($sformatf("%s: refused write changed entry %0d to 0x%08h_%08h from 0x%016h",
-                      what, entry, high, low, old_word));
-    end else if ({high, low} !== old_word && {high, low} !== new_word) begin
-      error($sformatf("%s: entry %0d holds 0x%08h_%08h, neither 0x%016h nor 0x%016h",
-                      what, entry, high, low, old_word, new_word));
-    end
-    if (aborted) handover_dropped++;
-    else if (response === OKAY) handover_served++;
-    else handover_refused++;
+
+    if (aborted) begin
+      handover_dropped++;
+      if ({high, low} !== old_word && {high, low} !== new_word) begin
+        error($sformatf("%s: dropped write left entry %0d at 0x%08h_%08h, neither 0x%016h nor 0x%016h",
+                        what, entry, high, low, old_word, new_word));
+      end
+    end else if (response === OKAY) begin
+      handover_served++;
+      if ({high, low} !== new_word) begin
+        error($sformatf("%s: write answered OKAY but entry %0d holds 0x%08h_%08h, written 0x%016h",
+                        what, entry, high, low, new_word));
+      end
+    end else if (response === SLVERR) begin
+      handover_refused++;
+      if (answer != 1) handover_refused_late++;
+      if ({high, low} !== old_word) begin
+        error($sformatf("%s: write answered SLVERR%s but entry %0d holds 0x%08h_%08h, old 0x%016h, written 0x%016h",
+                        what, (answer != 1) ? " after its address was taken" : "", entry, high, low,
+                        old_word, new_word));
+      end
+    end else begin
+      error($sformatf("%s: write to entry %0d answered %b", what, entry, response));
+    end
+
     tap_table[lookup][entry] = {high, low};
     tap_known[lookup][entry] = 1'b1;
     tap_written_half[lookup][entry] = half_count;
@@ -808,6 +822,9 @@
     logic [63:0] new_word;
     logic [1:0] response;
     bit aborted;
+    logic [31:0] data;
+    logic [1:0] read_response;
+    bit read_aborted;
     int answer;
     string what;
     lookup = random_below(4);
@@ -819,11 +836,24 @@
     reset_assert_in_phase(datapath, port, phase);
     fork
       reset_release(datapath, port, RESET_CYCLES);
-      if (datapath && !port) datapath_write(tapset_address(lookup, entry, 1), new_word[63:32], response, aborted, answer);
+      if (datapath && !port) begin
+        datapath_write(tapset_address(lookup, entry, 1), new_word[63:32], response, aborted, answer);
+        datapath_read(tapset_address(lookup, entry, random_below(2)), data, read_response, read_aborted);
+        if (!read_aborted && read_response === SLVERR && data !== 32'h0) begin
+          error($sformatf("%s: tap-set read answered SLVERR with data 0x%08h", what, data));
+        end
+      end
       if (datapath && !port) check_during_reset();
     join
     first_access(datapath, port);
     if (datapath && !port) check_entry(lookup, entry, old_word, new_word, aborted, response, answer, what);
+
+    // The lanes are stopped, so no block ends between the reset and these reads.
+    if (datapath) begin
+      for (int lane = 0; lane < lane_count; lane++) begin
+        read_expect(lane_bank_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": LANE_BANK"});
+      end
+    end
   endtask
 
   task automatic test_resets();
@@ -899,8 +929,8 @@
     end
     note($sformatf("%0d reads in traffic, %0d loads and %0d breaks of divider_phase", traffic_count,
                    phase_loads, phase_breaks));
-    note($sformatf("writes hit by a reset: %0d served, %0d refused, %0d dropped with the port",
-                   handover_served, handover_refused, handover_dropped));
+    note($sformatf("writes hit by a reset: %0d served, %0d refused (%0d after the address was taken), %0d dropped with the port",
+                   handover_served, handover_refused, handover_refused_late, handover_dropped));
   endtask
 
   // TAP SETS
