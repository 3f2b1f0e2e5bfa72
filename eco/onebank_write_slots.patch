--- a/rtl/slice/atu_slice_table.sv
+++ b/rtl/slice/atu_slice_table.sv
@@ -1,8 +1,10 @@
 // Table port of the slice. An operation waits in a one-entry register, and
 // each of its memory accesses takes a cycle in which no lookup uses that
-// memory, or after 8 cycles without one holds S0 for one cycle so that the
+// memory, or after 4 cycles without one holds S0 for one cycle so that the
 // bubble frees the memory. An entry write reads, corrects and merges its word
-// before encoding it into a register and writing it back. Once its accesses
+// before encoding it into a register and writing it back; when its read
+// needed a hold, it holds S0 once more as it merges, so that this bubble frees
+// the bank just as the write-back is ready. Once its accesses
 // are made the operation frees the register with tbl_accept and leaves its
 // response in a queue, where a write waits on one of two drain trackers until
 // the commands translated before it have been accepted at the media.
@@ -51,6 +53,9 @@
   output logic busy
 );
 
+  // Waiting cycles of an access before it holds S0
+  localparam logic [3:0] HOLD_WAIT = 4'd4;
+
   typedef enum logic [2:0] {
     IDLE,
     ACCESS,
@@ -77,6 +82,7 @@
   logic granted;
   logic write_issue;
   logic [3:0] wait_count;
+  logic write_ahead;
   logic [63:0] word;
   logic word_load;
   logic word_clk;
@@ -133,7 +139,8 @@
   // Slots. An access waits without counting while the response queue is
   // full, and a write also while both drain trackers are busy. The wait count
   // ignores the grant, which comes late from the cache compare, and is
-  // cleared before the next access anyway.
+  // cleared before the next access anyway. After HOLD_WAIT waiting cycles the
+  // access holds S0 for one cycle.
   assign directory_write = op == TBL_WR_DIR;
   assign access_writes = (state == WRITE) | ((state == ACCESS) & directory_write);
   assign access_ready = response_room & (tracker_free | ~access_writes);
@@ -151,7 +158,14 @@
   assign bank_write = state == WRITE;
   assign granted = directory_access | (|bank_access);
   assign write_issue = (directory_access & directory_write) | ((|bank_access) & bank_write);
-  assign slot_hold = requesting & (wait_count == 4'd8);
+  // An entry write whose read waited until the hold (its count went past
+  // HOLD_WAIT, and the count keeps its value until the write-back) asks for
+  // the write-back's slot ahead: it holds S0 in MERGE, so that the bubble
+  // passes S2 in the first cycle of WRITE. It asks only when the write-back
+  // will be ready then, since the response queue and the trackers only empty
+  // in between. A read that finds a double error has then spent the slot.
+  assign write_ahead = (state == MERGE) & op_merge & (wait_count > HOLD_WAIT) & response_room & tracker_free;
+  assign slot_hold = (requesting & (wait_count == HOLD_WAIT)) | write_ahead;
 
   // Read, correct, merge and encode
   assign word_load = ((state == CAPTURE) & ~op_directory) | ((state == MERGE) & op_merge) | (state == ENCODE);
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
