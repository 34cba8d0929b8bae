--- a/rtl/fold_heap.v
+++ b/rtl/fold_heap.v
@@ -84,7 +84,11 @@
   wire [14:0] sinking_key = sinking[14:0];
   wire [14:0] left_key = left_child[14:0];
   wire [14:0] right_key = right_child[14:0];
-  wire right_below_left = right_key < left_key;
+  wire [3:0] left_age = left_child[19:16];
+  wire [3:0] right_age = right_child[19:16];
+  // Siblings with equal counts resolve toward the older block, which has the larger age.
+  wire right_older = right_age > left_age;
+  wire right_below_left = (right_key < left_key) | ((right_key == left_key) & right_older);
   wire sinking_fits_left = sinking_key <= left_key;
   wire sinking_fits_right = sinking_key <= right_key;
   wire pick_right = right_exists & right_below_left;
