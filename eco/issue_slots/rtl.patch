--- a/rtl/slice/tre_context_pipeline.sv
+++ b/rtl/slice/tre_context_pipeline.sv
@@ -64,6 +64,7 @@
   input  logic [3:0]  release_level,
   input  logic [3:0]  issue_level,
   input  logic [2:0]  pops_outstanding,
+  input  logic        insert_issued,  // an insert leaves the issue queue in this cycle
   output logic        egress_push,
   output logic [79:0] egress_word,
   output logic        release_push,
@@ -159,7 +160,9 @@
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
@@ -14,6 +14,7 @@
   input  logic [63:0]      push_node,
   output logic [3:0]       level,
   output logic [2:0]       pops_outstanding,  // issued pops whose commit has not entered
+  input  logic             commit_valid,
   input  logic             commit_take,
   // heap engine
   input  logic             issue_slot,
@@ -21,7 +22,8 @@
   output logic             op_valid,
   output logic             op_pop,
   output logic [5:0]       op_flow,
-  output logic [63:0]      op_node
+  output logic [63:0]      op_node,
+  output logic             insert_issued
 );
 
   logic             entry_pop  [DEPTH];
@@ -37,10 +39,14 @@
   logic             choice_valid;
   logic [2:0]       choice_index;
   logic             pop_slot_free;
+  logic             pop_room;
   logic [3:0]       push_position;
   logic [DEPTH-1:0] from_staged;
 
-  assign pop_slot_free = (pops_outstanding < 3'(POP_SLOTS));
+  // A pop is staged while a commit is offered, because a commit offered in the staging cycle is
+  // normally taken there and frees its slot for the step slot. The step slot checks the count
+  // again, so head match never holds more than POP_SLOTS results.
+  assign pop_slot_free = (pops_outstanding < 3'(POP_SLOTS)) || commit_valid;
 
   // ELIGIBLE ENTRIES
   always_comb begin
@@ -71,9 +77,14 @@
   end
 
   // STAGE REGISTER
-  assign fire = staged_valid && issue_slot && !flow_busy[op_flow];
+  assign pop_room = !op_pop || (pops_outstanding < 3'(POP_SLOTS));
+  assign fire = staged_valid && issue_slot && !flow_busy[op_flow] && pop_room;
   assign op_valid = fire;
 
+  // A staged entry's flow was free in the staging cycle and stays free in the step slot, so a
+  // staged insert always issues.
+  assign insert_issued = staged_valid && issue_slot && !op_pop;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       staged_valid <= 1'b0;
--- a/rtl/slice/tre_slice.sv
+++ b/rtl/slice/tre_slice.sv
@@ -152,6 +152,7 @@
   logic [63:0] issue_node;
   logic [3:0]  issue_level;
   logic [2:0]  pops_outstanding;
+  logic        insert_issued;
 
   tre_issue_queue #(
     .FLOWS    (FLOWS),
@@ -167,13 +168,15 @@
     .push_node       (issue_node),
     .level           (issue_level),
     .pops_outstanding(pops_outstanding),
+    .commit_valid    (commit_valid),
     .commit_take     (commit_take),
     .issue_slot      (issue_slot),
     .flow_busy       (flow_busy),
     .op_valid        (op_valid),
     .op_pop          (op_pop),
     .op_flow         (op_flow),
-    .op_node         (op_node)
+    .op_node         (op_node),
+    .insert_issued   (insert_issued)
   );
 
   // PER-FLOW REGISTERS
@@ -323,6 +326,7 @@
     .release_level         (release_level),
     .issue_level           (issue_level),
     .pops_outstanding      (pops_outstanding),
+    .insert_issued         (insert_issued),
     .egress_push           (egress_push),
     .egress_word           (egress_word),
     .release_push          (release_push),
