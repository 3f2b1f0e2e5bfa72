--- a/rtl/slice/atu_slice_table.sv
+++ b/rtl/slice/atu_slice_table.sv
@@ -2,7 +2,8 @@
 // each of its memory accesses takes a cycle in which no lookup uses that
 // memory, or after 8 cycles without one holds S0 for one cycle so that the
 // bubble frees the memory. An entry write reads, corrects and merges its word
-// before encoding it into a register and writing it back. Once its accesses
+// before encoding it into a register and writing it back, and holds S0 only
+// where its read or write-back would otherwise miss the 16-cycle spacing. Once its accesses
 // are made the operation frees the register with tbl_accept and leaves its
 // response in a queue, where a write waits on one of two drain trackers until
 // the commands translated before it have been accepted at the media.
@@ -77,6 +78,7 @@
   logic granted;
   logic write_issue;
   logic [3:0] wait_count;
+  logic entry_hold;
   logic [63:0] word;
   logic word_load;
   logic word_clk;
@@ -151,7 +153,19 @@
   assign bank_write = state == WRITE;
   assign granted = directory_access | (|bank_access);
   assign write_issue = (directory_access & directory_write) | ((|bank_access) & bank_write);
-  assign slot_hold = requesting & (wait_count == 4'd8);
+  // An entry write counts its cycles from the read on, since the count is
+  // not cleared for the write-back: cycle n after tbl_valid is count n - 1 in
+  // ACCESS, count + 2 in MERGE, + 3 in ENCODE and + 4 in WRITE. It holds S0
+  // in cycle 7 if the read is still waiting, and in cycle 11 if the
+  // write-back is, so that tbl_accept comes by cycle 14 and the next write
+  // can follow 16 cycles after this one. The write-back asks in MERGE or
+  // ENCODE only when a drain tracker is free; the response queue has room,
+  // since the read needed it and nothing has been pushed since.
+  assign entry_hold = ((state == ACCESS) & requesting & (wait_count == 4'd6))
+                    | ((state == MERGE) & (wait_count >= 4'd9) & tracker_free)
+                    | ((state == ENCODE) & (wait_count == 4'd8) & tracker_free)
+                    | ((state == WRITE) & requesting & (wait_count[2:0] == 3'd7));
+  assign slot_hold = op_merge ? entry_hold : requesting & (wait_count == 4'd8);
 
   // Read, correct, merge and encode
   assign word_load = ((state == CAPTURE) & ~op_directory) | ((state == MERGE) & op_merge) | (state == ENCODE);
@@ -252,7 +266,6 @@
         end
         ENCODE: begin
           state <= WRITE;
-          wait_count <= '0;
         end
         WRITE: begin
           if (granted) begin
--- a/tb/atu_tb.sv
+++ b/tb/atu_tb.sv
@@ -1984,7 +1984,7 @@
   endtask
 
   // Runs: every lookup misses, with table writes that take lookup slots
-  task automatic run_stream(bit directory_writes);
+  task automatic run_stream(bit directory_writes, int gap_period = 0);
     longint start;
     longint finish;
     int writes_posted;
@@ -1995,13 +1995,17 @@
     int e;
     int k;
     string name;
-    name = directory_writes ? "dirwrite" : "onebank";
+    name = directory_writes ? "dirwrite" : gap_period != 0 ? "onebankgap" : "onebank";
     if (directory_writes) begin
       $display("dirwrite: every lookup misses (72 blocks cycled per slice) while directory words are written");
     end else begin
       $display("onebank: every lookup misses on one bank, bank 0, 5, 2 and 7 in slices 0 to 3 (72 blocks cycled per slice),");
       $display("onebank: while entries of that bank are written");
     end
+    if (gap_period != 0) begin
+      $display("onebankgap: every %0dth lookup reads another bank, which frees the written bank's port that often",
+               gap_period);
+    end
     plan_standard();
     for (s = 0; s < 4; s++) begin
       stream_blocks[s].delete();
@@ -2015,7 +2019,28 @@
           stream_blocks[s].push_back((8 << 9) | b);
         end
       end
-      for (int i = 0; i < stream_blocks[s].size(); i += 2) begin
+      // Every gap_period-th block of the cycle on the next bank
+      if (gap_period != 0) begin
+        int busy_blocks [$];
+        int free_blocks [$];
+        busy_blocks = stream_blocks[s];
+        for (int b = 0; b < 512 && free_blocks.size() < 72; b++) begin
+          if (((200 + b) >> 1) % 8 == (5 * s + 1) % 8) begin
+            free_blocks.push_back((5 << 9) | b);
+          end
+        end
+        stream_blocks[s].delete();
+        for (int i = 0, j = 0, f = 0; i < 72; i++) begin
+          if (i % gap_period == gap_period - 1) begin
+            stream_blocks[s].push_back(free_blocks[f]);
+            f++;
+          end else begin
+            stream_blocks[s].push_back(busy_blocks[j]);
+            j++;
+          end
+        end
+      end
+      for (int i = 0; i < stream_blocks[s].size(); i += gap_period != 0 ? 1 : 2) begin
         e = ((stream_blocks[s][i] >> 9) == 5 ? 200 : 712) + (stream_blocks[s][i] & 511);
         word_plan.push_back(s * 2048 + (e >> 1));
       end
@@ -2038,8 +2063,10 @@
           void'(axi_post_write(directory_address(s, k), dir_plan[s][k], 1'b0));
         end else begin
           int b;
-          b = stream_blocks[s][test_random.below(stream_blocks[s].size())];
-          e = ((b >> 9) == 5 ? 200 : 712) + (b & 511);
+          do begin
+            b = stream_blocks[s][test_random.below(stream_blocks[s].size())];
+            e = ((b >> 9) == 5 ? 200 : 712) + (b & 511);
+          end while (((e >> 1) % 8) != (5 * s) % 8);
           void'(axi_post_write(entry_address(s, e), {4'd0, entry_plan[s][e]}, 1'b0));
         end
         writes_posted++;
@@ -2057,7 +2084,8 @@
     if (directory_writes) begin
       $display("FIGURE dirwrite_translations_per_kcycle %0d", rate);
     end else begin
-      $display("FIGURE onebank_translations_per_kcycle %0d", rate);
+      $display("FIGURE %s_translations_per_kcycle %0d", name, rate);
+      $display("FIGURE %s_table_writes_per_kcycle %0d", name, int'(longint'(writes) * 1000 / (finish - start)));
     end
     $display("%s: %0d table writes in %0d cycles, %0d per slice per kcycle; at one write per 16 cycles the rate is %0d",
              name, writes, finish - start, int'(longint'(writes) * 250 / (finish - start)), directory_writes ? 3750 : 3500);
@@ -2070,6 +2098,17 @@
       error($sformatf("dirwrite: %0d directory writes taken in %0d cycles, below one per 16 cycles in each slice", writes,
                       finish - start));
     end
+    // An entry write takes its two slots within its 16 cycles, so every slice keeps up with one
+    // write per 16 cycles here too
+    if (!directory_writes && writes * 16 < int'(finish - start) * 4 * 97 / 100) begin
+      error($sformatf("%s: %0d entry writes taken in %0d cycles, below one per 16 cycles in each slice", name, writes,
+                      finish - start));
+    end
+    // With a free cycle at least every fifth lookup, both accesses of a write find one before
+    // a hold falls due, so the lookups keep full rate
+    if (gap_period != 0 && gap_period <= 5 && rate < 3980) begin
+      error($sformatf("onebankgap: %0d translations per kcycle with a free cycle every %0d lookups", rate, gap_period));
+    end
   endtask
 
   // Words at row 0 and at every one-hot row of every bank, in every slice, as slice * 2048
@@ -2742,6 +2781,7 @@
       "backpressure": run_backpressure();
       "onebank": run_stream(1'b0);
       "dirwrite": run_stream(1'b1);
+      "onebankgap": run_stream(1'b0, 5);
       "tablewrites": run_tablewrites();
       "random": run_random();
       "scenarios": run_scenarios();
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -17,6 +17,7 @@
     "+test=backpressure",
     "+test=onebank",
     "+test=dirwrite",
+    "+test=onebankgap",
     "+test=tablewrites",
     "+test=random +seed=1",
     "+test=random +seed=2",
