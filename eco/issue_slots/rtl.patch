--- a/rtl/slice/tre_context_pipeline.sv
+++ b/rtl/slice/tre_context_pipeline.sv
@@ -64,6 +64,7 @@ module tre_context_pipeline #(
   input  logic [3:0]  release_level,
   input  logic [3:0]  issue_level,
   input  logic [2:0]  pops_outstanding,
+  input  logic        insert_issued,  // an insert leaves the issue queue in this cycle
   output logic        egress_push,
   output logic [79:0] egress_word,
   output logic        release_push,
@@ -159,7 +160,9 @@ module tre_context_pipeline #(
   assign issue_claimed = 5'(issue_level) + 5'(pops_outstanding) + 5'(p1_valid) + 5'(p2_issue_push);
   assign egress_free = (egress_claimed < 6'(EGRESS_DEPTH));
   assign release_free = (release_claimed < 5'(RELEASE_DEPTH));
-  assign issue_free = (issue_claimed < 5'(ISSUE_DEPTH));
+  // The claim never passes ISSUE_DEPTH. An insert issued now leaves its entry at the edge from
+  // which a transaction selected now first counts, so that transaction may have the entry.
+  assign issue_free = (issue_claimed < 5'(ISSUE_DEPTH)) || insert_issued;
 
   // Source priority
   // A configuration write in the check stage keeps the FIFO out for one cycle, so the
--- a/rtl/slice/tre_issue_queue.sv
+++ b/rtl/slice/tre_issue_queue.sv
@@ -40,7 +40,9 @@ module tre_issue_queue #(
   logic [3:0]       push_position;
   logic [DEPTH-1:0] from_staged;
 
-  assign pop_slot_free = (pops_outstanding < 3'(POP_SLOTS));
+  // The count never passes POP_SLOTS. A commit taken now frees its slot at the edge before the
+  // step slot that this cycle stages for, so that slot may take a pop.
+  assign pop_slot_free = (pops_outstanding < 3'(POP_SLOTS)) || commit_take;
 
   // ELIGIBLE ENTRIES
   always_comb begin
--- a/rtl/slice/tre_slice.sv
+++ b/rtl/slice/tre_slice.sv
@@ -152,6 +152,7 @@ module tre_slice (
   logic [63:0] issue_node;
   logic [3:0]  issue_level;
   logic [2:0]  pops_outstanding;
+  logic        insert_issued;
 
   tre_issue_queue #(
     .FLOWS    (FLOWS),
@@ -176,6 +177,8 @@ module tre_slice (
     .op_node         (op_node)
   );
 
+  assign insert_issued = op_valid && !op_pop;
+
   // PER-FLOW REGISTERS
   logic        flow_write_enable;
   logic [5:0]  flow_write_flow;
@@ -323,6 +326,7 @@ module tre_slice (
     .release_level         (release_level),
     .issue_level           (issue_level),
     .pops_outstanding      (pops_outstanding),
+    .insert_issued         (insert_issued),
     .egress_push           (egress_push),
     .egress_word           (egress_word),
     .release_push          (release_push),
