--- a/rtl/fold_engine.v
+++ b/rtl/fold_engine.v
@@ -358,6 +358,9 @@
   wire drained = nothing_in_flight && (!fold_enable || heap_count == 11'd0);
   wire idle = nothing_in_flight && !fold_enable && !heap_busy && !destination_busy;
 
+  // A pop request that the heap would start but for its count
+  wire empty_pop = pop_request && !pop_valid && heap_count == 11'd0;
+
   // Hold takes the start pulse too, so that the ready flops are already low
   // in the first cycle of the self-test.
   wire hold = test_active || self_test_start;
@@ -573,6 +576,7 @@
     .group_open        (group_open),
     .gmap_count        (gmap_count),
     .bitmap_dropped    (bitmap_dropped),
+    .empty_pop         (empty_pop),
     .unknown_tag_unit  (unknown_tag_unit),
     .copied_unit       (copied_unit),
     .stale_unit        (stale_unit),
--- a/rtl/fold_registers.v
+++ b/rtl/fold_registers.v
@@ -27,6 +27,7 @@
 
   // Event pulses
   input  wire        bitmap_dropped,
+  input  wire        empty_pop,
   input  wire        unknown_tag_unit,
   input  wire        copied_unit,
   input  wire        stale_unit,
@@ -68,6 +69,7 @@
   reg [31:0] groups_closed;
   reg        self_test_refused;
   reg        bitmap_dropped_seen;
+  reg        empty_pop_seen;
   reg        unknown_tag_seen;
 
   // Decode
@@ -97,12 +99,14 @@
       fold_enable <= 1'b0;
       self_test_refused <= 1'b0;
       bitmap_dropped_seen <= 1'b0;
+      empty_pop_seen <= 1'b0;
       unknown_tag_seen <= 1'b0;
     end else begin
       if (write_control) begin
         fold_enable <= access_write_data[0];
       end
       self_test_refused <= refuse || (self_test_refused && !(write_status && access_write_data[8]));
+      empty_pop_seen <= empty_pop || (empty_pop_seen && !(write_status && access_write_data[9]));
       bitmap_dropped_seen <= bitmap_dropped || (bitmap_dropped_seen && !(write_status && access_write_data[10]));
       unknown_tag_seen <= unknown_tag_unit || (unknown_tag_seen && !(write_status && access_write_data[11]));
     end
@@ -154,7 +158,7 @@
   wire [31:0] status = {20'd0,
                         unknown_tag_seen,
                         bitmap_dropped_seen,
-                        1'b0,
+                        empty_pop_seen,
                         self_test_refused,
                         3'd0,
                         group_open,
