Functional ECO 2 of release 1.4: the DRR refill waits for a cycle without a pick.

The scheduler refilled the namespace credits only in a cycle that followed one
without a pick, because the charge of that pick and the refill both write the
credit registers. A refill behind a pick for another drive therefore slipped a
cycle, and a credit that also waited in the completion merge reached its bank
read after 7 cycles. With this change the refill is taken in that cycle too,
and the picked namespace gets its charge and its refill in one update. The
turn still follows the charge alone.

--- a/rtl/nqs_sched.sv
+++ b/rtl/nqs_sched.sv
@@ -189,7 +189,7 @@
     win           = any_masked ? (candidate & turn_mask_q & ~masked_before) : (candidate & ~full_before);
     win_before    = any_masked ? masked_before : full_before;
     pick          = any_candidate && !ctx_full;
-    refill        = !any_candidate && (|(eligible & ~active_q)) && !(|picked_q);
+    refill        = !any_candidate && (|(eligible & ~active_q));
   end
 
   // Winner fields
@@ -432,6 +432,15 @@
     picked_keeps_turn = picked_charged < 9'(picked_quantum);
   end
 
+  // A refill in the cycle after a pick applies to the picked namespace's credit after its charge
+  logic [8:0] picked_refilled;
+  logic       picked_refill_active;
+
+  always_comb begin
+    picked_refilled      = (picked_charged >= 9'(picked_quantum)) ? picked_charged - 9'(picked_quantum) : 9'd0;
+    picked_refill_active = 10'(picked_charged) < {1'b0, picked_quantum, 1'b0};
+  end
+
   // Turn and last pick. The winner keeps the turn for now. Until its bank is free it cannot win
   // again, so a search from it finds the same namespace as a search from the next one.
   always_ff @(posedge clk) begin
@@ -481,8 +490,8 @@
         spent_q[i]  <= '0;
         active_q[i] <= 1'b1;
       end else if (picked_q[i]) begin
-        spent_q[i]  <= picked_charged;
-        active_q[i] <= picked_keeps_turn;
+        spent_q[i]  <= refill ? picked_refilled : picked_charged;
+        active_q[i] <= refill ? picked_refill_active : picked_keeps_turn;
       end else if (refill) begin
         spent_q[i]  <= refilled[i];
         active_q[i] <= refill_active[i];
