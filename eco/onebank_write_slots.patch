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
@@ -2058,6 +2058,7 @@
       $display("FIGURE dirwrite_translations_per_kcycle %0d", rate);
     end else begin
       $display("FIGURE onebank_translations_per_kcycle %0d", rate);
+      $display("FIGURE onebank_table_writes_per_kcycle %0d", int'(longint'(writes) * 1000 / (finish - start)));
     end
     $display("%s: %0d table writes in %0d cycles, %0d per slice per kcycle; at one write per 16 cycles the rate is %0d",
              name, writes, finish - start, int'(longint'(writes) * 250 / (finish - start)), directory_writes ? 3750 : 3500);
@@ -2070,6 +2071,12 @@
       error($sformatf("dirwrite: %0d directory writes taken in %0d cycles, below one per 16 cycles in each slice", writes,
                       finish - start));
     end
+    // An entry write takes its two slots within its 16 cycles, so every slice keeps up with one
+    // write per 16 cycles here too
+    if (!directory_writes && writes * 16 < int'(finish - start) * 4 * 97 / 100) begin
+      error($sformatf("onebank: %0d entry writes taken in %0d cycles, below one per 16 cycles in each slice", writes,
+                      finish - start));
+    end
   endtask
 
   // Words at row 0 and at every one-hot row of every bank, in every slice, as slice * 2048
