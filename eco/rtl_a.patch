--- a/rtl/bank_decide.sv
+++ b/rtl/bank_decide.sv
@@ -20,6 +20,7 @@
   input  logic [15:0]                   victim_hit,
   input  logic [15:0][15:0]             same_line,   // entries i and j hold one line
   input  logic [14:0]                   plru,
+  input  logic [15:0]                   chained,     // the way's line has more than one entry
   input  logic                          set_waiting, // requests of this set wait for the bank
   input  logic                          waiter_replay, // this replay is of such a request
   input  logic                          spare_entry,   // the request holds one of the bank's spare entries
@@ -183,6 +184,7 @@
   bank_victim u_victim (
     .plru      (plru),
     .candidate (candidate),
+    .chained   (chained),
     .victim    (victim),
     .found     (victim_found)
   );
--- a/rtl/bank_replacement.sv
+++ b/rtl/bank_replacement.sv
@@ -16,6 +16,7 @@
   input  logic               read_load,
   input  logic               check_load,
   output logic [14:0]        plru,
+  output logic [15:0]        chained,
   output logic               set_waiting,
   output logic               corrected,
   output logic               failed,
@@ -47,7 +48,6 @@
   // READ REGISTER
   logic                    read_clk;
   logic [ENTRY_W-1:0]      read_word;
-  logic [15:0]             chained;
   logic [3:0]              waiting;
 
   clock_gate u_read_gate (
--- a/rtl/bank_victim.sv
+++ b/rtl/bank_victim.sv
@@ -1,15 +1,27 @@
-// Victim way by the pseudo-LRU tree among the candidate ways.
+// Victim way by the pseudo-LRU tree among the candidate ways, unchained ones first.
 module bank_victim (
   input  logic [14:0] plru,
   input  logic [15:0] candidate,
+  input  logic [15:0] chained,
   output logic [15:0] victim,
   output logic        found
 );
 
+  // CHOICE SET
+  // The unchained candidates when there are any, else every candidate. The
+  // chained flags come early from the check register, so the candidate path
+  // grows only by the OR of the unchained candidates and a mux.
+  logic [15:0] unchained;
+  logic [15:0] choice;
+
+  assign unchained = candidate & ~chained;
+  assign choice    = (|unchained) ? unchained : candidate;
+
   // NODE DIRECTIONS
   // A node turns right when its tree bit says so and the right half holds a
-  // candidate, or when the left half holds none. Every node decides at once,
-  // so the depth is one level of subtree ORs and one AND over the path.
+  // way of the choice set, or when the left half holds none. Every node
+  // decides at once, so the depth is one level of subtree ORs and one AND over
+  // the path.
   logic [14:0] go_right;
 
   for (genvar level = 0; level < 4; level++) begin : g_level
@@ -19,8 +31,8 @@
       localparam int BASE = index * 2 * HALF;
       logic left_any;
       logic right_any;
-      assign left_any  = |candidate[BASE +: HALF];
-      assign right_any = |candidate[BASE + HALF +: HALF];
+      assign left_any  = |choice[BASE +: HALF];
+      assign right_any = |choice[BASE + HALF +: HALF];
       assign go_right[NODE] = right_any && (plru[NODE] || !left_any);
     end
   end
@@ -34,7 +46,7 @@
     localparam logic RIGHT_1 = 1'((way >> 2) & 1);
     localparam logic RIGHT_2 = 1'((way >> 1) & 1);
     localparam logic RIGHT_3 = 1'(way & 1);
-    assign victim[way] = candidate[way]
+    assign victim[way] = choice[way]
                       && (go_right[0] == RIGHT_0)
                       && (go_right[NODE_1] == RIGHT_1)
                       && (go_right[NODE_2] == RIGHT_2)
--- a/rtl/dir_bank.sv
+++ b/rtl/dir_bank.sv
@@ -332,6 +332,7 @@
 
   // REPLACEMENT WORD
   logic [14:0] plru;
+  logic [15:0] chained;
   logic        set_waiting;
   logic [3:0]  wait_add_q;
   logic        wait_sub_q;
@@ -353,6 +354,7 @@
     .read_load   (stage1_read),
     .check_load  (stage2_read),
     .plru        (plru),
+    .chained     (chained),
     .set_waiting (set_waiting),
     .corrected   (replacement_corrected),
     .failed      (replacement_failed),
@@ -456,6 +458,7 @@
     .victim_hit         (victim_hit),
     .same_line          (same_line),
     .plru               (plru),
+    .chained            (chained),
     .set_waiting        (set_waiting),
     .waiter_replay      (waiter_replay),
     .spare_entry        (pass_kind == PASS_CORE && pass_victim_tag[16]),
