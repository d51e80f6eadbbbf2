--- a/rtl/slice/tre_heap_compare.sv
+++ b/rtl/slice/tre_heap_compare.sv
@@ -1,4 +1,4 @@
-// Key order of two heap nodes: modular sequence first, then the arrival stamp.
+// Key order of two heap nodes: modular sequence first, then the later arrival stamp.
 //
 // The sequence term is the top bit of a_seq - b_seq. That bit is the exclusive or of the two top
 // bits and of the borrow out of the lower bits, and the borrow is a plain "less than" of the lower
@@ -43,17 +43,18 @@
   logic low_less;
   logic low_equal;
   logic top_differs;
-  logic stamp_before;
+  logic stamp_first;
 
   assign low_less = less[DEPTH][0];
   assign low_equal = equal[DEPTH][0];
   assign top_differs = a_seq[LOW_BITS] ^ b_seq[LOW_BITS];
 
   // STAMP TERM
-  assign stamp_before = (a_stamp < b_stamp);
+  // Inverted from the base, so that on one sequence the larger stamp, which is the later arrival, ranks first.
+  assign stamp_first = !(a_stamp < b_stamp);
 
   // With the top bits equal, the sequence term is the borrow and a tie falls to the stamp. With
   // them different, the sequences differ and the term is the inverted borrow.
-  assign a_first = top_differs ? !low_less : (low_less || (low_equal && stamp_before));
+  assign a_first = top_differs ? !low_less : (low_less || (low_equal && stamp_first));
 
 endmodule
